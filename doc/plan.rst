Design plan of ul_track_pc
==========================

The block tracks the code timing of every rake finger, decides which multipath
components the fingers follow, estimates each user's SIR once a slot, turns
it into a TPC command, and moves each user's SIR target on CRC results. It
serves one carrier of 128 users with up to eight fingers each and two receive
antennas. It is built flat in IHP SG13G2 with OpenROAD-flow-scripts and runs
at 103.68 MHz, 27 times the chip rate. What is visible at the ports and
registers is defined in the interface document. This plan covers how the
block is built.

Two revisions ship from one netlist. ``base`` has a die 1.6 times as wide as
tall. ``strip`` gives the north twelfth of that die to the searcher, keeps the
width and every west, south and east pin, and moves the north pins down with
the edge.

Units
-----

.. list-table::
   :header-rows: 1

   * - module
     - job
     - memory
   * - ``finger_tracker``
     - report acceptance, the three-slot schedule of the finger-state port,
       discriminator, loop filter, lock detector, births, kills and APB
       writes to finger state
     - finger state, 1024 x 64
   * - ``pilot_stats``
     - per-finger pilot sums and energies, folds into the slot accumulators
     - pilot statistics, 2 x 1024 x 64
   * - ``command_arbiter``
     - command queue and the ``rake_cmd`` output register
     -
   * - ``peak_picker``
     - sorted insert of one bin a cycle, peak list at the end of a profile
     -
   * - ``path_manager``
     - candidate filter, finger decisions, deferral under back-pressure
     - candidate paths, 1024 x 32
   * - ``sir_estimator``
     - folds and slot walk on one read-modify-write pipeline, SIR, TPC
     - slot accumulators, 256 x 64
   * - ``outer_loop``
     - CRC FIFO, target updates with same-user forwarding, target reads for
       the walk, APB access in CRC order
     - outer-loop state, 256 x 48
   * - ``config_crossing``
     - APB3 slave, configuration registers, both four-phase crossings, event
       counters
     -
   * - ``memory_test``
     - reset and initialization sequencing, SRAM test ports, test-enable window
     -

SRAMs, clock gates, synchronizers and reset synchronizers are used only
through the wrappers ``sram_1024x64``, ``sram_1024x32``, ``sram_256x64``,
``sram_256x48``, ``clock_gate``, ``synchronizer`` and ``reset_synchronizer``.
``CANDIDATES`` sets the candidate paths kept per user, 6 to 8. It changes the
path manager's parallel match logic, not its throughput.

Unit interfaces
---------------

All signals between units are synchronous to ``clk`` except the APB side of
``config_crossing``. Single-bit event outputs (``stale_report`` and the like)
are one-cycle pulses that ``config_crossing`` counts.

Sequencing
~~~~~~~~~~

``memory_test`` raises ``sweep_start`` for one cycle once ``cfg_loaded`` is
high after a core reset, and again after a memory test. Each unit that owns a
memory then writes every word and raises its ``sweep_done`` level until the
next ``sweep_start``. When all five are high ``run`` rises. While ``run`` is
low no unit accepts traffic: the port readies are low and strobes and CRC
results are ignored. ``func_enable`` gates every functional SRAM enable at the
top. It is low in memory test, in the test-enable window and while ``scan_en``
is high.

Finger-state port
~~~~~~~~~~~~~~~~~

``finger_tracker`` drives ``phase``, a free-running count 0, 1, 2. In phase 0
the port reads the word of the report just accepted. In phase 1 it writes back
the word of the report that finished. Phase 2 serves, in this order of
priority, write-only operations (births, kills, APB writes), path-manager
reads (``pm_rd_*``), APB reads and the initialization sweep. A write-only
operation enters the pipeline one cycle after a report's read phase, so that
its write lands in phase 2. The pilot memories keep the same phases.

Path manager to tracker
~~~~~~~~~~~~~~~~~~~~~~~

``pm_rd_valid``, ``pm_rd_addr`` and ``pm_rd_ready`` form a read request. Each
accepted read returns, in order, one ``pm_rd_resp_valid`` pulse with
``pm_rd_resp_data``.

``pm_op_room`` is high when the command queue can take one more command
beyond every report and operation already in flight. The path manager raises
``pm_op_valid`` only in a cycle where ``pm_op_room`` is high, and that cycle
reserves the entry. It then holds ``pm_op_kind`` (1 birth, 2 kill),
``pm_op_addr`` and ``pm_op_word`` until ``pm_op_ready``. For a birth
``pm_op_word`` is the whole new word. For a kill it is the word as read, and
the tracker writes only ``alive``. The tracker builds the command from the
operation and queues it when the write is made, and it clears the finger's
pilot words through ``pilot_clear_*``, with ``pilot_clear_skip`` set for a
birth.

Pilot statistics and folds
~~~~~~~~~~~~~~~~~~~~~~~~~~

``pilot_valid`` carries a kept report to ``pilot_stats``, at most once in three
cycles, with its address, parity, last flag and the four prompt values
``{PQ1, PI1, PQ0, PI0}``. ``fold_valid`` carries a fold to ``sir_estimator``,
at most once in three cycles, with no back-pressure. ``report_seen`` and
``report_parity`` mark every accepted report, kept or dropped, for the choice
of the closed bank.

Command queue
~~~~~~~~~~~~~

``cmd_push`` writes ``cmd_word`` into the queue of ``command_arbiter``, whose
``cmd_free`` counts the free entries. The tracker accepts a report only when
``cmd_free`` exceeds the commands that reports and operations in flight will
push.

Peak list
~~~~~~~~~

``peaks_valid`` pulses in the cycle after bin 255 is taken, with the user,
the number of entries and the eight (bin, power) entries in list order, entry
``k`` at ``peaks_bin[8k+7:8k]`` and ``peaks_power[16k+15:16k]``. The path manager
copies them and has 256 cycles before the next list.

Targets
~~~~~~~

``sir_estimator`` requests a user's target with ``target_req`` and
``target_user`` held until ``target_ack``, which comes with ``target_value``,
word 0 bits 23:0 of the outer-loop memory.

Indirect access
~~~~~~~~~~~~~~~

``dbg_valid`` has one bit for each memory, numbered as ``MEM_ADDR.memory``.
The core side of ``config_crossing`` holds one bit high with ``dbg_write``,
``dbg_addr`` and ``dbg_wdata`` until the matching ``dbg_done`` pulse, which
comes with the read data. Only the finger-state and outer-loop units take
writes.

Pipelines and budgets
---------------------

The tracker pipeline runs 12 cycles from acceptance to ``rake_cmd_valid``
against the bound of 15: SRAM read in cycles 1 and 2, power terms in cycles 1
to 3, discriminator sums in cycles 3 and 4, the division in cycles 5 to 7, the
loop filter in cycles 8 and 9, the lock detector and command in cycle 10,
write-back and queueing in cycle 11 and the output register in cycle 12.

A 1,024-word SRAM gives its data 7.3 to 7.6 ns after its clock at the slow
corner, 7.8 to 8.0 ns with the 5% derate. Of the 9.645 ns period, 0.29 ns of
uncertainty leaves 1.1 to 1.4 ns for the wire and the capturing flip-flop, so
an SRAM output goes straight into a register within about 100 um of its pins.
The 256-word macros take 5.2 to 5.4 ns. SRAM address and data inputs have
about 5 ns to spare, so the SRAM clocks may arrive up to 0.5 ns before the
registers' clocks.

Clocks and resets
-----------------

``clk`` and ``pclk`` are asynchronous. Configuration crosses from APB to core
as held registers loaded on a synchronized four-phase request. Status reads
and indirect accesses cross the same way, with the answer held in the core
until the APB side has taken it. Each domain has a reset synchronizer with
asynchronous assertion, bypassed from the pin in test mode.

Clock gating uses ``clock_gate``, whose test enable is ``test_mode``, on each
unit's pipeline registers and on the APB register bank. Scan is full, in
eight chains: seven on ``clk`` and one on ``pclk``, so no chain crosses a
clock, and no chain ends on a synchronizer's first stage.
