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
birth. The path manager drops ``pm_op_valid`` at the transfer edge.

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

``peaks_valid`` pulses in the second cycle after the edge that takes bin 255,
with the user, the number of entries and the eight (bin, power) entries in
list order, entry ``k`` at ``peaks_bin[8k+7:8k]`` and
``peaks_power[16k+15:16k]``. The path manager copies them and has 256 cycles
before the next list.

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
comes with the read data, and drops it at the edge after it samples
``dbg_done``. Each unit ignores ``dbg_valid`` in its ``dbg_done`` cycle. Only the
finger-state and outer-loop units take writes.

Pipelines and budgets
---------------------

The tracker pipeline runs 14 cycles from acceptance to ``rake_cmd_valid``
against the bound of 15. Its stages are given below under the finger tracker.

A 1,024-word SRAM gives its data 7.3 to 7.6 ns after its clock at the slow
corner, 7.8 to 8.0 ns with the 5% derate. Of the 9.645 ns period, 0.29 ns of
uncertainty leaves 1.1 to 1.4 ns for the wire and the capturing flip-flop, so
an SRAM output goes straight into a register within about 100 um of its pins.
The 256-word macros take 5.2 to 5.4 ns. SRAM address and data inputs have
about 5 ns to spare, so the SRAM clocks may arrive up to 0.5 ns before the
registers' clocks.

Peak picker and path manager
----------------------------

The peak picker takes one searcher bin every cycle and never stalls.
``srch_ready`` is a register that follows ``run``, so it depends on nothing
else. A taken beat spends one cycle in the pin registers and is placed into
the list in the next. The picker holds the list after the previous bin and
the list before it, because a bin that beats a held neighbour goes into the
older list. Both inserts are formed in parallel and one is selected, which
costs eight 16-bit compares and three levels of multiplexers in one cycle.
Bin 0 empties both lists. ``peaks_valid`` is high in the second cycle after
the edge that takes bin 255, and the list registers themselves carry the
list in that cycle. Entries at or above ``peaks_count`` hold stale values.
The path manager must copy the list in the ``peaks_valid`` cycle, because a
bin 0 that follows directly changes the list one edge later.

Profile schedule
~~~~~~~~~~~~~~~~

The path manager copies the list and starts two streams of work that run
side by side. The candidate filter works on its own memory port, and the
finger decisions work on finger words read through the tracker. Cycles are
counted from the cycle in which ``peaks_valid`` is high, and ``C`` stands
for ``CANDIDATES``.

.. list-table:: Candidate filter
   :header-rows: 1

   * - cycles
     - step
   * - 1 to C
     - read addresses ``user * 8 + c`` issued
   * - 4 to C+3
     - read data shifted into the candidate registers
   * - C+4 to C+11
     - match, one peak a cycle against every candidate at once
   * - C+12 to 3C+11
     - filter or decay, two cycles a candidate through one shared datapath
       while the registers rotate
   * - 3C+12 to 3C+35
     - enter, three cycles a peak (pair winners, then the slot, then the
       write)
   * - 3C+36 to 4C+35
     - write-back, one word a cycle, while the birth order is registered

The filter therefore ends in cycle 68 with eight candidates and in cycle 60
with six. The match is the only step whose logic grows with ``C``. Words at
``c >= CANDIDATES`` are never accessed after the sweep.

The eight finger reads are raised from cycle 1 and are served in phase 2 of
the finger-state port, so the last word arrives near cycle 29. The decisions
then run one step a cycle: eight kill steps, 28 merge steps (one pair each),
and the birth steps. Births wait until the filter has written back, and take
two cycles for each eligible candidate (select the strongest left, then
place it) and one more to end. A decision that needs an operation holds its
step until the tracker takes it. The operation costs one cycle for the room
check and then waits for ``pm_op_ready``, about 2 to 4 cycles when no report
on that finger is in flight. A profile makes at most eight operations,
because every finger is killed or born at most once and a finger born in the
profile is never chosen for the replacement.

.. list-table:: Cycle budget of one profile, eight candidates
   :header-rows: 1

   * - part
     - cycles
   * - finger reads
     - about 29
   * - kill and merge steps
     - 36
   * - candidate filter, which births wait for
     - 68
   * - birth steps
     - at most 18
   * - operations
     - at most 8 times (1 + wait)
   * - typical end, without waits
     - about 90
   * - typical end, eight operations
     - about 125
   * - available
     - 256

Selection logic
~~~~~~~~~~~~~~~

No step compares a whole set of candidates or fingers through a tree,
because three levels of 16-bit compares and multiplexers take about 10 ns at
the slow corner. An order is kept instead as one register bit for each pair,
and a selection is then a single level of AND-OR logic over those bits. The
steps are built as follows.

- Birth order. During the write-back the words pass through the head
  register in index order, so candidate ``d`` meets every later candidate
  ``c`` at position ``c - d``. Seven comparators against the head set the
  bit of each pair, with ``d`` ahead of ``c`` when its power is at least as
  high. A select step takes the pending candidate that no other pending
  candidate is ahead of, and registers its bin.
- Finger energy order. In the cycle after a finger word arrives, its energy
  is compared with the energies of the fingers read before it. The merge
  victim and the weakest finger for a replacement are read from these bits.
  The weakest finger is registered every cycle, over the fingers that are
  alive, not killed and not born in this profile.
- Merge pairs. A probe pair runs one step ahead of the pair being decided.
  Its delay test and its victim are registered as the step advances, so the
  step itself only checks that both fingers are still alive. The kill word
  is selected by a register that holds the finger of the current kill or
  merge step.
- Enter. The first cycle of a peak registers the weaker of each pair of
  candidates, the second takes the weakest of the four winners with six
  compares, and the third writes the word if a slot is free or the peak is
  stronger.
- Match. The bin of the next peak and its two neighbours are registered a
  cycle ahead, so the match needs only equality compares.
- Filter. The first cycle of a candidate registers the gap to its peak and
  the decayed power. The second makes the shift, the sum and the drop test
  as the words rotate.

Deadline and deferral
~~~~~~~~~~~~~~~~~~~~~

Operations are issued only up to 160 cycles after the copy. From then on, a
decision that needs an operation is deferred and counted at once, in the
same cycle, and the remaining steps run one a cycle, at most 54 of them. An
operation that was issued before the deadline is held until the tracker
takes it. The profile therefore ends inside 256 cycles as long as the
tracker takes every operation within 40 cycles of ``pm_op_valid``. A peak
list that arrives while the previous profile is still busy is dropped, and
an assertion flags it.

Other users of the candidate port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port serves, in this order of priority, the initialization sweep, the
profile's reads and write-back, and indirect reads. An indirect read waits
at most ``C`` cycles behind the profile, and ``dbg_done`` pulses four cycles
after the read is issued. After ``dbg_done`` the path manager takes no new
request until it has seen ``dbg_valid`` low. ``sweep_done`` rises
in the cycle after the last sweep write reaches the memory. When ``run``
falls, the profile is abandoned, ``pm_rd_valid`` and ``pm_op_valid`` fall
even if their transfer has not been made, and an indirect read in progress
is issued again once ``run`` is back.

APB, crossings and memory test
------------------------------

``config_crossing`` contains the APB slave and register bank
(``apb_registers``, on ``pclk``), two four-phase handshakes between the
clocks, and the event counters on the core side. ``memory_test`` sequences
the initialization sweep and owns the SRAM test ports.

APB slave
~~~~~~~~~

A transfer starts at the first ``pclk`` edge that sees ``psel`` high while no
transfer is in progress, which is normally the end of the setup phase. At that
edge the slave decodes ``paddr``, ``pwrite`` and ``pwdata`` straight from the
pins and loads ``prdata``, ``pready`` and ``pslverr``, so configuration
registers, errors and invalid commands complete with no wait state. This is
the only place in the block where logic sits between a pin and its first
register. The APB input delay of 9 ns leaves 11 ns of the 20 ns period for the
decode. A write to a register is made at the end of the access phase. Every
register has its own ``clock_gate``, enabled by its write select.

The reset synchronizer holds the slave in reset through the second ``pclk``
edge after ``presetn`` rises, so a transfer that meets it starts in its access
phase. A transfer whose setup phase is sampled at the first ``pclk`` edge
after ``presetn`` rises completes with two wait states, and one sampled at the
second edge with one.

Configuration handshake
~~~~~~~~~~~~~~~~~~~~~~~

The configuration is 160 bits. The APB side copies the register fields into a
held register and raises ``config_request`` in the same ``pclk`` cycle. The
core side sees the request through a ``synchronizer``, loads its own copy of
the configuration (the ``cfg_*`` outputs), and raises both its acknowledge and
``cfg_loaded``. The APB side drops the request when it sees the acknowledge,
and the core drops the acknowledge when it sees the request low. The held
register has no reset and loads only while the request and the synchronized
acknowledge are both low.

The APB side starts a transfer whenever the handshake is idle and either a
send is pending or the synchronized ``cfg_loaded`` is low. A send is pending
after ``presetn`` and after each write to a configuration register. A write
during a transfer leaves the send pending, so the new value follows in the
next transfer. The core's loaded flag is cleared by ``rst_n`` and stays low until the core
has loaded the configuration, so the APB side cannot miss a core reset,
however short it is.

The APB side also sends a settled flag to the core, high while the handshake
is idle, nothing is pending and the core has loaded. ``cfg_loaded`` rises
only when the core has loaded and then seen the settled flag low and high
again, and it falls at each load. The sweep therefore starts on every
configuration write that completed before the APB side settled, including
writes made while the core was in reset.

The core's copy of the configuration resets to the register reset values,
but ``memory_test`` waits for ``cfg_loaded`` before the sweep, so no traffic
runs on them.

Access handshake
~~~~~~~~~~~~~~~~

Status reads and ``MEM_CMD`` use a second handshake with a held request of 79
bits: the kind (0 status read, 1 memory read, 2 memory write), the register
or memory number, the word address and the write data. The core side captures
the request into its own registers in the cycle that it sees the request
high, and then serves it:

- A status read is answered once ``run`` or ``test_active`` is high. It
  therefore waits while the core is in reset or initializing, and it is
  answered during memory test.
- A memory access is issued once ``run`` is high. The core drives the
  memory's ``dbg_valid`` bit with ``dbg_write``, ``dbg_addr`` and
  ``dbg_wdata`` until ``dbg_done``, and takes the read data in the cycle of
  ``dbg_done``.

The answer (64 bits, zero-extended) is loaded into a held register without
reset in the cycle that raises the acknowledge. It does not change until the
core has captured another request, which cannot happen before the APB side
has dropped its request. The APB side loads ``prdata`` or ``MEM_RDATA`` from
it one ``pclk`` cycle after it sees the acknowledge, and completes the
transfer in the next cycle.

If the core sees the request fall while it is serving, the access was
withdrawn by ``presetn``. A memory access that the core has already issued
to a unit runs to ``dbg_done``, and one that it has not issued is dropped.
In both cases the core sends no answer and returns to idle, where it takes
the next request.

Resets alone
~~~~~~~~~~~~

Both clocks must run while either reset is asserted.

.. list-table::
   :header-rows: 1

   * - reset
     - configuration handshake
     - access handshake
   * - ``rst_n`` alone
     - The core's acknowledge and ``cfg_loaded`` fall. If a request is high,
       the core loads the same held configuration again after release.
       Otherwise the APB side sees ``cfg_loaded`` low and sends the whole
       configuration again.
     - An access in flight is lost on the core side. The APB request stays
       high, so the core captures the same held request after release and
       serves it after the sweep. A write is then made again on the swept
       memory, and a status read returns the value after the reset.
   * - ``presetn`` alone
     - The request falls, the core drops its acknowledge, and after release
       the APB side sends the reset values. The core keeps its copy until
       they arrive.
     - The request falls and the waiting transfer ends. The core treats the
       access as withdrawn, as described above, and sends no answer.

A repeated configuration transfer loads the same held values, so it is
idempotent. A repeated indirect write writes the same word with the same data
after the sweep. Both held registers are loaded only while the request and
the acknowledge are both low, and a reset on either side changes neither of
them, so a reset can never give the other side a mixture of old and new
fields.

``presetn`` must be low for at least 4 ``pclk`` cycles. The APB side's
acknowledge synchronizers restart at zero, so before the APB side leaves
reset the core must have seen the request low and dropped its acknowledges.
That takes at most 4 ``clk`` cycles (39 ns), against at least 100 ns from the
assertion of ``presetn`` to the release of the APB side (4 cycles at the pin
and at least one more in the reset synchronizer). It also makes sure that the core sees a withdrawn
request low. ``rst_n`` must be low for at least 8 ``clk`` cycles, as the
interface document states. The crossings need no more, because ``cfg_loaded``
stays low until the next load.

Memory test sequence
~~~~~~~~~~~~~~~~~~~~

``memory_test`` registers every ``mbist_*`` input at its pin. Let edge 0 be
the ``clk`` edge at which the registered ``mbist_en`` first reads high.
Entry takes the same path from initialization and from normal running.

.. list-table::
   :header-rows: 1

   * - edge
     - event
   * - 1
     - ``run`` falls and ``test_active`` rises. The units stop taking traffic.
   * - 1 to 16
     - Pipelines in flight finish their SRAM accesses with ``func_enable``
       still high.
   * - 17
     - ``func_enable`` falls. The last functional access can be made at this
       edge.
   * - 19
     - ``bist_en`` rises. The macros first sample it at edge 20.
   * - 22
     - Test accesses open. A ``mbist_write`` or ``mbist_read`` sampled at
       edge 22 or later, with ``mbist_en`` sampled high at the same edge,
       reaches the macros at the next edge.

No enable of either port is high at edges 18 to 22, which are two edges
before and two after the edge at which the macros first see the new test
enable. A read sampled at edge ``t`` reaches the macro at ``t + 1``, its data
is registered at ``t + 2`` with no logic in front, and ``mbist_rdata``
changes at ``t + 3``. ``mbist_rdata`` holds the word until the next read. A
cycle with both strobes writes the word and reads the written value. Memory
numbers 6 and 7 access nothing and read as zero.

Let edge ``x`` be the edge at which the registered ``mbist_en`` first reads
low. Accesses sampled at edge ``x`` or later are ignored. ``bist_en`` falls
after edge ``x + 3``, and the macros first sample it at ``x + 4``.
``func_enable`` rises and ``test_active`` falls after edge ``x + 6``.
``sweep_start`` follows after edge ``x + 7``, and ``run`` rises when the units
report the sweep done.

``bist_en`` is the registered test enable gated with ``test_mode``, and
``func_enable`` is the registered enable gated with ``scan_en``. Both gates
are combinational because these pins are static in test. A change of
``test_mode`` while the test enable is high changes ``bist_en`` without the
window, and the memories are swept afterwards.

An assertion of ``rst_n`` during memory test clears the strobe registers at
once, so no enable of either port is high from the next edge on. The test
enable has no asynchronous reset and holds while a two-flop synchronizer
samples ``rst_n``. If edge ``r`` is the first at which the first flop samples
it low, the test enable falls at edge ``r + 2`` and the macros first see it
at ``r + 3``. No enable is high at edges ``r + 1`` to ``r + 5``, all inside
the reset's 8 cycles, so the window holds whatever ``rst_n`` does.

After a core reset, or when a memory test ends, ``memory_test`` waits for
``cfg_loaded`` and pulses ``sweep_start``. It first looks at ``sweep_done``
8 cycles after the pulse, so each unit must drop its ``sweep_done`` within 6
cycles of the edge at which it samples ``sweep_start``. ``run`` rises in the
cycle after all five are high.

Gated registers with a reset have their clock gate enabled while the reset
is asserted. A simulator that starts with the reset already low sees no
falling edge, and these registers would otherwise keep their initial values.

Finger tracker and pilot statistics
-----------------------------------

The finger-state port follows ``phase`` exactly. A report is read in phase 0,
written back in phase 1, and every other access takes phase 2.
``rake_rep_ready`` is raised only in phase 2, so an accepted report is read in
the very next cycle. Cycle 1 below is that read cycle, and acceptance is at
the edge that ends cycle 0.

Because every report is read in a phase 0 cycle, all reports in flight sit at
the same point of the three-cycle round. The tracker uses this to share its
arithmetic. A stage that works on a report for three cycles holds it in one
register set, loaded at the end of a fixed phase, and its squarers, divider
stages and multipliers serve one report at a time. A value gets a register of
its own only where it must outlive the set that holds it.

.. list-table:: Tracker pipeline
   :header-rows: 1

   * - cycle
     - work
   * - 1
     - finger-state read, interlock check, squares of the four early samples
   * - 2
     - squares of the late samples, early power ``E``
   * - 3
     - squares of the prompt samples, late power ``L``, state word registered
       from the SRAM, keep or drop, ``pilot_valid`` registered
   * - 4
     - ``Pn``, ``E - L``, ``E + L`` and three times ``E + L``, quotient bit 9,
       state word copied into the state registers
   * - 5 to 8
     - radix-4 division, two quotient bits a cycle, energy step registered in
       cycle 5, energy filter and lock detector by the end of cycle 7
   * - 9
     - quotient bit 0
   * - 10
     - products with ``KI`` and ``KP``
   * - 11
     - integrator with saturation, delay less the proportional term
   * - 12
     - delay clamp and the update command, ``cmd_push`` registered
   * - 13
     - command queued, word held for the write slot
   * - 14
     - write-back in phase 1, command in the output register

.. list-table:: Tracker register sets
   :header-rows: 1

   * - set
     - loaded at the end of
     - holds the report in cycles
     - contents
   * - report
     - cycle 0 (acceptance)
     - 1 to 4
     - the whole report
   * - state
     - cycle 4
     - 5 to 7
     - state word, ``Pn``, divisor and three times the divisor
   * - gain
     - cycle 7
     - 8 to 10
     - state word with the new energy, count and lock state, divisor
   * - delay
     - cycle 10
     - 11 to 13
     - state word for the command and the write-back
   * - write
     - cycle 13
     - 14
     - address, flags and the new delay

The report register is also the hold entry of the skid buffer, which is
possible because no report is accepted while one is held. Four squarers serve
the twelve terms. In cycle 1 they take the early samples from the candidate
(the port register, or the report register when a held report goes ahead), and
in cycles 2 and 3 the late and prompt samples from the report register. Each
power is one adder behind two carry-save levels. The read-data register loads
only in phase 1 and after a phase 2 read, so the state word stays in it for
cycles 3 and 4.

Quotient bit 9 needs no subtraction. It is set exactly when one of ``E`` and
``L`` is zero, and the remainder then starts at zero. Each radix-4 stage
subtracts one, two and three times the divisor from four times the remainder
at once and keeps the largest result that is not negative, so a stage costs
one carry chain. The remainder moves through its own register in each of
cycles 5 to 9, because a load select in front of a stage would lengthen that
chain.

The integrator and the delay are updated without negations. For a negative
``D`` the shifted product ``(D * K) >>> n`` is minus the magnitude shifted
right and rounded up, so each term is one adder with the magnitude inverted
and a carry in. The integrator register keeps the new integrator from cycle
12 to cycle 14 and supplies it to the write-back word directly.

The command is first offered in cycle 14, so the latency is 14 cycles. The
command is queued one cycle before the write-back because no operation can
write in a phase 0 cycle, so queue order is still finger-state write order.

Pilot statistics run the same round on both pilot memories. ``pilot_valid``
arrives in cycle 4, a phase 0 cycle, with the prompt values from the
tracker's report register. The two words are read in that cycle and written
back in cycle 8, six cycles before the finger-state write-back of the same
report. Two squarers form the prompt energies over cycles 5 and 6. Two
squarers of the sums and one multiplier for pilots times energy form the fold
terms of antenna 0 in cycle 8 and of antenna 1 in cycle 9.

.. list-table:: Pilot statistics pipeline
   :header-rows: 1

   * - cycle
     - work
   * - 4
     - read of both words in phase 0, request registered
   * - 5
     - words registered from the SRAMs, prompt squares of antenna 0
   * - 6
     - prompt squares of antenna 1, prompt energy of antenna 0
   * - 7
     - new sums, energy and pilot count registered
   * - 8
     - write-back of both words in phase 1 (zero on the last pilot), squares
       of the sums and pilots times energy for antenna 0
   * - 9
     - ``Sig_0`` and ``Int_0``, products for antenna 1
   * - 10
     - ``Sig_1`` and ``Int_1``
   * - 11
     - both antennas added into the fold registers
   * - 14
     - ``fold_valid``

The interference term is formed by one adder behind a carry-save level. The
inverted product plus both squares is the term inverted, and a term below zero
gives zero. The fold registers load at the end of cycle 11 and hold the fold
through cycle 14, in which ``fold_valid`` pulses. An indirect read of a pilot
memory is made in phase 2, loads the read registers in the next cycle, and is
answered from them with ``dbg_done`` one cycle later.

Interlock
~~~~~~~~~

A report is in flight from its read to its write-back. A report reads only if
no report in flight has the same address and no birth, kill or finger-state
APB write is waiting on that address. Otherwise it goes to the hold register
and is tried again in each later phase 0, while ``rake_rep_ready`` stays low.
The hold register and the port register are the two entries of the skid
buffer. A report on the same finger as an earlier report in flight also waits,
so that every report sees the write-back of the one before it.

A write-only operation is chosen at the end of a phase 0 cycle and writes in
the following phase 2. It is chosen only if no report that will still be in
flight at its write has its address, and the report read in that same phase 0
counts unless it has gone to the hold register. Birth and kill take priority
over an APB write. Phase 2 cycles that carry no write serve a path-manager read
first and then an APB read. ``pm_op_ready`` is high in the phase 1 cycle
between the choice and the write. ``dbg_done`` follows an APB write by one
cycle and an APB read by two.

A birth or kill sends its pilot clear with the finger-state write, and pilot
statistics apply it at the next phase 2. The finger has no report in flight
then, and its next report reads the pilot words at least one cycle later.

Command reservations and queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every report and every path-manager operation holds one queue entry from the
moment it can arrive until its command is pushed or the report is dropped. A
report's entry is taken when ``rake_rep_ready`` is raised and returned if no
report comes. An operation's entry is taken in the first cycle of
``pm_op_valid``. ``rake_rep_ready`` is raised only while at least three free
entries remain beyond every reservation, and ``pm_op_room`` only while two
remain. The second spare entry covers a path manager that raises
``pm_op_valid`` one cycle after it saw ``pm_op_room``.

A report holds its entry for 14 cycles, so at the full rate four earlier
reports hold entries at each decision, with up to two operations beside them.
``command_arbiter`` therefore has ten queue entries and the output register,
and ``cmd_free`` counts all 11. With ``rake_cmd_ready`` high the output
register drains one command a cycle, so the queue never builds up.

The output register advances on ``rake_cmd_ready`` taken straight from its
pin. Only that register, the read pointer and the free count depend on the
pin. A registered ready would halve the command rate, because the register
cannot learn of a transfer before the edge that makes it.

Initialization
~~~~~~~~~~~~~~

On ``sweep_start`` the tracker writes zero to every finger-state word and
``pilot_stats`` writes zero to both pilot memories, one word a cycle for
1,024 cycles. Each then holds ``sweep_done`` high. No other access is made
while a sweep runs, and while ``run`` is low the tracker takes no report, no
operation and no read.

SIR estimator and outer loop
----------------------------

Slot accumulators
~~~~~~~~~~~~~~~~~

Folds, the walk, indirect reads and the sweep share the one port of the
slot-accumulator memory. A fold is registered at the unit input and reads its
word in the next cycle (cycle ``c``). The word is registered from the SRAM in
cycle ``c + 1``, and in cycle ``c + 2`` the saturating sums go straight to the
SRAM data pins and are written. The next fold comes at least three cycles
later, so it reads after that write, and two folds for one word never
overlap. No merge register is needed. The adder path starts at the read
register, so the SRAM output still goes straight into a register, and it ends
at data pins whose setup time is negative in the slow-corner Liberty.

.. list-table:: Accumulator port, highest priority first
   :header-rows: 1

   * - access
     - when
   * - sweep write
     - every cycle of the sweep
   * - fold write
     - cycle ``c + 2`` of a fold
   * - fold read
     - the cycle after ``fold_valid``
   * - walk read
     - when the user's target has arrived
   * - indirect read
     - any free cycle while ``run`` is high

A fold and a fold write never meet, because folds are at least three cycles
apart. The walk does not read a word in the cycle after a fold has read it,
which is the one cycle in which the SRAM still holds the old word. This
interlock can only act on a fold accepted just before the walk starts, since
folds for the closed bank are dropped after that.

The walk does not write the word back. Each of the 256 words has a walked
flag, which is set one cycle after the walk reads the word and cleared when a
fold writes it or the sweep starts. A word with its flag set reads as zero to
folds, to the walk and to indirect reads. The flag is looked up from the
registered read address, one cycle after the read, to keep the 256-way select
off the port arbitration. The walk therefore needs one port cycle a user.
With folds at one in three cycles, folds take two port cycles in three and
leave the third to the walk. Writing zeros back would take twice that, and
the walk would last about 770 cycles at the full fold rate.

Walk schedule
~~~~~~~~~~~~~

Cycle ``s`` below is the cycle in which ``slot_strobe`` is high at the pin.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - ``s + 1``
     - strobe register, closed bank chosen, guard count loaded from ``GUARD``
   * - ``s + GUARD + 2``
     - walk starts, and the closed bank takes no more folds
   * - ``s + GUARD + 11``
     - first ``tpc_valid``, without CRC traffic
   * - ``s + GUARD + 392``
     - last ``tpc_valid``, without CRC traffic, at any fold rate

The closed bank takes the parity of the last ``report_seen`` pulse up to and
including cycle ``s + 1``. ``report_seen`` is high in the second cycle after
the edge that accepts a report, so exactly the reports accepted at edges
before the one that samples the strobe count. A report accepted at that
same edge counts for the next slot. A fold presented on ``fold_valid`` in
cycle ``s + GUARD + 1`` or earlier is added, and a fold for the closed bank
that comes later is dropped and pulses ``late_fold``. With ``fold_valid`` high
in the 14th cycle after the accepting edge, a last-pilot report accepted at the edge that ends
cycle ``s + GUARD - 13`` or earlier is still added, unless the report waited
in the tracker's skid buffer. Note that ``GUARD`` must therefore be at least
12 if you want every fold of a report accepted before the strobe to count in
that slot.

The walk fetches the targets ahead of its accumulator reads. The request for
user ``u + 1`` is raised in the cycle after the acknowledge for user ``u``,
and ``outer_loop`` answers two cycles after it reads the word, so a target
arrives every three cycles. Only ``target >>> 12`` is kept, in a four-entry
buffer indexed by the two low user bits, so the fetch can run four users
ahead of the TPC output. A user's accumulator read waits until its target has
arrived. The read is followed by the read register, the three logarithms,
the compare and the output register, so ``tpc_valid`` comes four cycles after
the read. Both the target fetch and the accumulator port give one user every
three cycles, so with the ports free the last command leaves 381 cycles after
the first. Folds take the accumulator port first, and when a fold's
read-modify-write meets a walk read at the full fold rate the walk slips by a
cycle. The main bench saw 383 cycles with folds back to back, and the budget
that the interface states is 400.

CRC updates and indirect accesses take free cycles of the outer-loop port
before the walk, but phase 3 of each port round belongs to the walk (see
Outer-loop port). A target read then waits at most four cycles, and the
request for the next user, three cycles after the read, finds the next
phase 3 at most five cycles after the read. Under any CRC and indirect
traffic a target therefore arrives at least every five cycles, the first
one at most four cycles late. The accumulator port gives one user every
three cycles, so it keeps up, and the last command leaves at most
``GUARD`` + 11 + 4 + 127 x 5 + 2 = ``GUARD`` + 652 cycles after the strobe,
two cycles being the fold slips. The interface states ``GUARD`` + 680. The
next strobe can come at ``GUARD`` + 1,024 at the earliest, so every walk
ends before it.

A slot strobe that comes while a walk runs is ignored, apart from
``frame_seen``. When ``run`` falls the walk ends, and the users that it has
not reached get no command in that slot.

Outer-loop port
~~~~~~~~~~~~~~~

An update needs three accesses of the outer-loop memory: word 1 (steps and
clamps) read, word 0 (target) read and word 0 written. The memory is one
single-port 256 x 48 array with two words per user, so these three accesses
are the least that one result can take, and a result every third cycle would
leave the port no cycle for the walk's 128 target reads or for indirect
accesses. The port therefore runs a fixed round of five cycles.

.. list-table:: Port round, highest priority first
   :header-rows: 1

   * - phase
     - access
   * - 0
     - word 1 read of an update that starts, else as in a free phase
   * - 1
     - word 0 read of the update started in phase 0, else as in a free phase
   * - 2
     - word 0 write of the update started one round earlier, else as in a
       free phase
   * - 3
     - walk target read, indirect write, indirect read
   * - 4
     - indirect write or read, walk target read

A free phase serves an indirect write, an indirect read and a walk target
read in that order. The sweep takes every cycle while it runs. One update
starts per round, 16 in 80 cycles, which sets the decoder's bound in the
interface. The walk owns phase 3 and an indirect access phase 4, so neither
a walk read nor an indirect read waits for results whatever their rate. An
indirect write waits only for the updates of the results ahead of it, at
most 16 rounds.

.. list-table:: CRC update, started in cycle ``x``
   :header-rows: 1

   * - cycle
     - work
   * - ``x`` (phase 0)
     - result taken from the FIFO, word 1 read
   * - ``x + 1`` (phase 1)
     - word 0 read, word 1 registered from the SRAM
   * - ``x + 2``
     - word 0 registered from the SRAM
   * - ``x + 3``
     - target plus step up or minus step down
   * - ``x + 4``
     - clamp to minimum and maximum
   * - ``x + 7`` (phase 2)
     - word 0 written

The next update starts in cycle ``x + 5`` and reads word 0 in cycle
``x + 6``, one cycle before this write. If it has the same user, it takes the
clamped target from the write register in its cycle ``x + 8`` instead of the
word that it read. An update that starts in cycle ``x + 10`` or later reads
the written word. This is how two results for one user in consecutive rounds
both count.

An indirect write is ordered by a count. When ``dbg_valid`` first reaches the
unit with ``dbg_write``, the count is loaded with the number of results that
the FIFO holds after that cycle, and every update that starts counts it down.
At zero no further update starts until the write is made. The write takes the
next cycle that no update uses (phase 3 only if the walk does not ask), so it
comes after the reads of every update ahead of it and no later than phase 4,
before the next update could start. An update ahead of it that has not yet
written the same word has its write and its forward cancelled, because the
indirect write comes later in CRC order. The write therefore lands behind
every result that was at the pins before the cycle in which ``dbg_valid``
reached the unit, and ahead of every later one, and no update loses its round
to it. An indirect read is answered in a free phase or phase 4, so it may see
a target before or after an update in flight.

CRC FIFO depth
~~~~~~~~~~~~~~

The decoder sends at most 16 results in any 80 cycles, and the outer loop
starts one update every five cycles while the FIFO holds a result, 16 in 80
cycles. A result enters the FIFO one cycle after the pin and waits at most
five cycles for the next phase 0. The worst case is 16 results back to back
into an empty FIFO. In their 16 cycles the loop starts at least three
updates, so 13 entries are held. The next result can come 80 cycles after the
first, when the loop has started all 16. Over any longer interval the decoder
adds at most 16 results for each further 80 cycles and the loop removes 16,
so the depth does not grow past 13. Indirect writes and the walk take no
update's round, so 16 entries leave three spare. A stream beyond the bound
fills the FIFO, and every result that finds it full is dropped and pulses
``crc_overflow``, while the walk and indirect accesses still get their
phases.

Initialization
~~~~~~~~~~~~~~

On ``sweep_start`` the slot-accumulator sweep writes zero to all 256 words
and clears every walked flag. The outer-loop sweep writes, for every user,
word 0 as ``DEFAULT_TARGET`` sign-extended and shifted left by 8 (24 bits,
upper bits zero) and word 1 as the default steps and clamps. Both sweeps take
256 cycles and also empty the pipelines and the CRC FIFO. While ``run`` is
low neither unit takes a fold, strobe, CRC result or indirect access.

Size
----

The requirements estimate the block at about 31,000 placed cells. The
specification's limits give 62,000 cells, twice the estimate, which the
sign-off command takes as the planned size: its size check bounds the
synthesized cells, buffers and ties aside, at 93,000 (run 028: 43,651,
PASS). The block as built is near 58,000 placed cells (57,936 base, 58,270
strip, run 028, release 1.2; 58,969 and 59,468 in run 025, release 1.1),
so the planned size is about 58,000 cells, not 31,000, and it stays under
the 62,000 of the limits. The counts below are by
``scripts/cell_counts.py``, which sorts every instance of a database by its
master (flops, clock gates, clock-tree buffers, other buffers, inverters,
delay cells, ties, logic, antenna cells, fill); placed cells are all
standard cells but fill.

.. list-table:: Cell counts (base revision unless named)
   :header-rows: 1

   * - stage
     - cells
     - what makes the count
   * - requirements' estimate
     - about 31,000 placed
     -
   * - first synthesis, ``CANDIDATES`` 8 (run 001)
     - 115,587 synthesized, 56,038 without ABC's buffers and ties
     - 8,310 flops, 81 clock gates; 69,066 placed once 5,700 tie cells for
       flops without reset were added
   * - synthesis, release runs (runs 025 and 028)
     - 90,976
     - 47,316 of them buffers that ABC leaves and the floorplan removes
       (``REMOVE_ABC_BUFFERS``)
   * - after the floorplan, release runs
     - 47,776
     - 32,095 logic cells, 6,783 scan flops, 83 clock gates, 4,690
       inverters, 4,125 tie cells on the reset pins of flops without one
   * - placed after repair, release runs (the same placement)
     - 54,899
     - 7,131 buffers of the placement's design and timing repair
   * - after the clock tree, release 1.1 (run 025)
     - 56,199
     - 2,199 clock-tree buffers, 1,718 hold delay cells, ties shared by
       neighbours (4,117 down to 886)
   * - final, release 1.1
     - 58,969
     - 9,360 buffers, 2,319 delay cells after the routed repair and the ECO,
       189 antenna cells
   * - after the clock tree, release 1.2 (run 028)
     - 55,344
     - the own tree: 1,803 clock-tree buffers and 163 copies of clock gates
       (246 gates), 1,513 hold delay cells, 886 ties
   * - final, release 1.2
     - 57,936
     - 9,364 buffers, 1,903 delay cells after the routed repair and the
       ECO, 166 antenna cells
   * - final, strip revision, release 1.2
     - 58,270
     - the same netlist placed in the strip's smaller core: 9,687 buffers,
       1,828 clock-tree buffers, 257 clock gates, 1,791 delay cells, 872
       ties, 267 antenna cells (release 1.1: 59,468)
   * - after the clock tree, release 1.3 (run 035)
     - 55,542
     - 1,785 spare cells, 1,575 clock-tree buffers (31 of them trunk
       pads) and 202 clock gates with their copies, 1,473 hold delay
       cells, 907 ties; 31,239 logic cells and 4,565 inverters from the
       netlist that maps the small arrays word by word
   * - final, release 1.3
     - 58,226
     - 9,256 buffers, 1,712 delay cells, 202 antenna cells; 56,441
       without the spares
   * - final, strip revision, release 1.3
     - 58,654
     - 9,440 buffers, 1,582 clock-tree buffers, 218 clock gates, 1,842
       delay cells, 920 ties, 280 antenna cells, the base's 1,785 spares

Release 1.3's synthesis gives 89,014 cells (buffers and ties included),
and its final base holds 58,226 placed cells, 1,785 of them spares (run
035). The count is nearly twice the estimate. Of the final 57,936 placed cells
of release 1.2, 32,095 logic cells and 4,690 inverters come from
synthesis, with 6,783 scan flops and 83 clock gates; the other 14,285 are
what the floorplan, placement, tree, routed repair and ECO add: 9,364
buffers, 1,803 clock-tree buffers, 163 gate copies, 1,903 delay cells, 886
tie cells and 166 antenna cells. Every flop of the kit has a reset pin, so a flop without a reset
takes a tie cell on it (4,125 at the floorplan, shared by neighbours after
the tree). The first synthesis (run 001) gave 69,066 placed cells at
``CANDIDATES`` 8, and the shared datapath of runs 003 and 004 brought that
to 54,673 before the tree. ``CANDIDATES``, the candidate paths kept per
user, is 6 because the requirements accept 6 to 8 with unchanged throughput
and 6 is the value of that range nearest the estimate; it was set after run
004 and saved only 61 cells in run 005, since the candidate match is a small
part of the path manager. It stays at 6: the smallest accepted value costs
nothing in throughput and ends the filter 8 cycles sooner (cycle 60 against
68, see the profile schedule above).

Spare cells
~~~~~~~~~~~

From release 1.3 the block carries spare cells for a late functional fix
in metal only (see Late changes below). They come in groups of 17 cells,
and the mix covers a fix of a few gates and a register or two. From
release 2.0 one of the two NOR2 gates is a delay cell, so that a new
``pclk`` path can meet the 0.6 ns hold uncertainty with one or two cells
(release 1.4 needed a chain of ten logic gates for one such path):

.. list-table:: Spare group
   :header-rows: 1

   * - slot
     - cell
     - area (um2)
   * - ``inv_0``, ``inv_1``
     - ``sg13g2_inv_1``
     - 2 x 5.44
   * - ``nand2_0``, ``nand2_1``
     - ``sg13g2_nand2_1``
     - 2 x 7.26
   * - ``nor2_0``
     - ``sg13g2_nor2_1``
     - 7.26
   * - ``delay``
     - ``sg13g2_dlygate4sd3_1``
     - 16.33
   * - ``aoi21``, ``oai21``
     - ``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``
     - 2 x 9.07
   * - ``mux2``, ``xor2``
     - ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 18.14, 14.52
   * - ``buf4``
     - ``sg13g2_buf_4``
     - 14.52
   * - ``flop_0``, ``flop_1``
     - ``sg13g2_sdfrbpq_1``, the design's scan flip-flop with reset
     - 2 x 63.50
   * - ``tie_0`` to ``tie_3``
     - ``sg13g2_tielo``
     - 4 x 7.26

A group takes 270.4 um2 (261.3 um2 up to release 1.4). Its 31 inputs are
tied low by four tie cells, because a tie cell may drive no more than the
Liberty fanout limit of 8. A second delay cell, or a fifth tie cell that a
delay cell beside both NOR2 gates would need, would take the spares over
3% of the base's cell area.
A register may lie at most 150 um (Manhattan) from the farthest cell of a
complete group, so that a new gate's wires stay shorter than the block's
usual nets. The diamond of 150 um around one group covers 0.045 mm2 of
the 2.27 mm2 of standard-cell area (base), but the registers fill an
irregular band between the SRAMs, and a greedy cover of run 030's placed
registers at 137 um, the radius that leaves 13 um for legalisation,
needed 102 groups (base) and 95 (strip). The flow places 105 groups
(``SPARE_GROUPS``) in both revisions, 1,785 cells and 28,389 um2 from
release 2.0, 2.93% of release 1.4's base cell area (2.83% with the release
1.3 group), within the 1% to 3% that the release allows.
Legalisation still moved some registers by up to 40 um from their global
placement, so after detailed placement the registers left beyond 140 um
of every group are pulled towards the nearest one (7 in run 031's base).
The cell counts and areas of the README count the spares apart.

Floorplan
---------

The six macros cover 1.096 mm2: three 1,024 x 64 macros of 784.48 x 336.46 um,
the 1,024 x 32 macro of 416.64 x 336.46 um, the 256 x 64 macro of 784.48 x
118.78 um and the 256 x 48 macro of 596.48 x 118.78 um. The core is sized as
the macro area plus the standard-cell area of the routed design over the
utilization target. The clock-tree database of run 013 measured 1.003 mm2 of
standard cells, taps, ties, clock and hold buffers included, and 1.02 mm2
allows for the repair at global routing. A 45% base core is then 3.36 mm2, so
the base core is 2,328.0 x 1,445.5 um and the die 2,348.16 x 1,467.48 um
(1.6:1). ``flow/die_size.py`` does this sum, and ``STDCELL_AREA_UM2`` in
``flow/config.mk`` holds the area. Because the core is sized for the routed
area, placement alone fills only about 38.5% of it.

The strip revision keeps the width and the south edge and drops the north
twelfth, so its die is 2,348.16 x 1,345.19 um (1.75:1). Its core, less the
macros, is 1.98 mm2, and the same 1.02 mm2 fills 51.4% of it, which leaves
about 0.05 mm2 of growth below the 54% limit.

.. list-table:: Macro placement, base revision (um)
   :header-rows: 1

   * - instance
     - orientation
     - x
     - y
   * - ``u_finger_state``
     - R0
     - 10.5 to 795.0
     - 986.6 to 1,323.0
   * - ``u_candidates``
     - R0
     - 835.1 to 1,251.8
     - 986.6 to 1,323.0
   * - ``u_outer_loop_state``
     - R0
     - 1,661.7 to 2,258.2
     - 986.6 to 1,105.4
   * - ``u_pilot_ant0``
     - MX
     - 10.5 to 795.0
     - 11.3 to 347.8
   * - ``u_pilot_ant1``
     - MX
     - 835.1 to 1,619.6
     - 11.3 to 347.8
   * - ``u_slot_accumulators``
     - R0
     - 1,474.0 to 2,258.5
     - 824.0 to 942.8

The north row ends 20 um (one halo) below the strip line at 1,282.16 um, so
no macro lies in the north twelfth and the strip revision keeps every macro
in place. Channels between macros are 40 um with 20 um halos and soft
placement blockages. ``flow/macros.tcl`` finds the macros by instance and
master name and places them, and ``flow/pins.tcl`` places the pins by edge and
interface. The north pins sit above the channel between finger state and
candidates, and their offsets from the west edge are kept in
``flow/north_pins.tsv`` for the strip revision.

The south row fills the south edge up to x = 1,619.6 um, so the APB, scan and
memory-test pins come out at the south-east corner. The slot accumulators
therefore sit at the east end of the band one channel below the outer-loop
macro, in R0 with their pins facing down to the logic, and leave the region
above that corner open. With them one channel above pilot antenna 1 (MX), every
signal of the corner turned west through the 41 um channel between the two
macros, and the first global routes did not converge (runs 011 and 012).

The two east macros end 80 um (two channels) short of the east core edge.
The east pins sit in the channel between them, and Metal2 and Metal4, the
vertical layers, are blocked over every SRAM. With both macros against the
edge, that channel was closed to the east, and every net from its pins to
logic above or below had to cross a macro, which left 1,549 gcells of
vertical overflow (run 013). The corridor removes it.

The strip revision has no rows above the north row, so the logic that the
base places there moves into the band, and every net between the east end
of the band and the rest crosses it at x = 1,570 to 1,613 um, just east of
pilot antenna 1. The configuration crossing sits there too, above the APB
pins, and the hold cells that the APB clock's 0.6 ns hold uncertainty calls
for (556 of 1,667 at the tree stage) and its gated-clock buffers take its
rows from 65% to 91-100% after the tree. With the route stage's Metal3
adjustment at 0.40, the strip's global route left 58 gcells over by one
track in two gcell columns at x 1,570 and 1,606 um (capacity 22, demand 23),
and 14 to 25 with placement at a density of 0.52. A placement blockage of
75% density over the cluster was honoured by global placement but emptied
the region at legalisation, and was not kept. The route stage therefore
takes Metal3 at 0.30 in both revisions (``flow/route_layers.tcl``); the
strip's global route then ends with no overflow at the base's placement
density of 0.60 (run 018). Placement is unchanged.

Spares and capture registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The memory test's 336 capture registers (``fs_capture`` to
``ol_capture``) take their SRAM's outputs with no logic in front. Placed
by their other loads, those of the finger-state SRAM sat far from it,
and the worst setup path of release 1.2 ran from its ``A_DOUT[8]``
through 1.30 ns of wire and five wire buffers to ``fs_capture[8]``. After
global placement ``flow/sram_registers.tcl`` moves each capture register
beside the output pin that feeds it, just outside the macro's halo, with
odd and even bits in two rows because the pins stand 11.24 um apart and a
register is 16.8 um wide. Legalisation then puts them on the nearest free
sites.

``flow/spares.tcl`` places the spare groups right after the scan chains
are stitched, so that no spare flip-flop joins a chain. ``flow/spare_sites.py``
takes the registers' placed centres and every site where a group's four
rows fit inside the rows and outside the channel blockages, and picks
sites greedily, each covering the most registers not yet within 137 um of
the group's farthest cell, until every register is covered; the groups
left of the 105 go where they lie farthest from the others.
``flow/spare_reach.tcl`` pulls in the registers that detailed placement
leaves beyond 140 um. Each group's cells are then put
on their sites with FIRM status, so that no later legalisation moves
them, and the net of each tie cell and every spare but the flip-flops get
dont_touch. The same register set in the strip revision gives other sites
but the same names and cells, so its frozen-logic check compares like with
like.

Antenna diodes at the SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The router's antenna check stops at each SRAM's edge, so it sees neither
the SRAM's own Metal2 wire, which takes up to 41% of the kit's ratio of
200, nor the layer on which a net reaches its driver or diode. On the GDS
a gate is protected only from the metal that joins its diode or driver,
and on release 2.0's base the outer-loop state SRAM's ``A_BIST_ADDR[0]``
reached 238 on Metal4. Before global routing, ``flow/macro_diodes.tcl``
puts an ``sg13g2_antennanp`` beside each SRAM input, just beyond the halo
where the rows begin, and beside each gate that an SRAM output drives. A
tied input needs none when its tie cell lies within reach, because the
tie cell's drain protects it in the same way. The step runs again after
the route stage's repair and in each ECO round, and adds only what their
changes left without a diode. ``make antenna-gds`` checks the final GDS
with the kit's antenna deck, edited at run time so that a diode or driver
counts only from the metal that joins it.

Power grid
----------

The grid is Metal1 rails and TopMetal1 straps of 2.2 um at a 75.6 um pitch
over the core, with Metal5 straps of 2.2 um at a 40 um pitch over each SRAM,
crossing its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``) and joined
to the TopMetal1 straps. The TopMetal1 straps are the block's supply pins, on
which chip power from TopMetal2 lands. Metal5 straps over the standard-cell
rows stopped the grid generator with PDN-0179 (channels left on Metal1),
both when Metal1 joined TopMetal1 directly and when it joined Metal5, so the
core has none yet.

Constraints
-----------

The SDC (``constraints/ul_track_pc.sdc``) is arranged by clock and interface.
``func.sdc`` holds ``test_mode`` and ``scan_en`` at 0, ``shift.sdc`` holds
``test_mode`` at 1 and runs both clocks at 40 ns, and the flow reads the
common file with both pins free, so that repair sees shift and capture paths
too. Port budgets count from the mean clock arrival at the registers.

The flow's merged mode times each path at the tightest requirement that a
sign-off mode gives it, and no tighter. Functional paths keep the
functional periods. ``scan_en``, the scan inputs and every path into a scan
flop's ``SCD`` pin are bounded by the 40 ns shift period, since only shift
uses them (``set_max_delay``, hold kept). ``test_mode`` is 0 in the
functional mode and 1 in shift, so no sign-off mode times a path from it,
and the merged mode leaves it untimed (``set_false_path -from``). Its net is
still repaired for slew, capacitance and fanout. Up to release 1.4 the
merged mode timed both pins from ``clk`` at a quarter of the functional
period, and the ECO repaired -0.41 and -0.61 ns (run 035) on test paths into
copies of clock gates that no sign-off mode times. The flow reads the file
again after the scan swap, because the ``SCD`` pins exist only from then.
The sign-off modes' constraints are unchanged by this (their written SDC is
the same line for line). The clock gates' test enables, which only
``test_mode`` reaches, are the only endpoints that the merged mode leaves
unconstrained, and the placement check sets exactly those aside.

.. list-table:: Budgets that this specification sets
   :header-rows: 1

   * - ports
     - mode
     - budget
   * - every input
     - all
     - driven by ``sg13g2_buf_4``
   * - every output
     - all
     - 10 fF load
   * - ``mbist_*``
     - func, shift
     - 5.0 ns in and out on ``clk``
   * - ``scan_in``, ``scan_out``
     - shift
     - 10 ns, a quarter of the 40 ns period
   * - ``scan_in``, ``scan_out``
     - func
     - a quarter of the period of the chain's clock (2.41 ns on ``clk``, 5 ns on ``pclk``)
   * - ``scan_en``, ``scan_in``, paths into ``SCD``
     - flow's merged mode
     - 10 ns input budget on ``clk``, ``set_max_delay`` of 40 ns, hold kept
   * - ``test_mode``
     - flow's merged mode
     - untimed (``set_false_path -from``), constant in both sign-off modes
   * - crossings between ``clk`` and ``pclk``
     - all
     - ``set_max_delay -ignore_clock_latency`` of the faster period, hold removed
   * - ``rst_n``, ``presetn``
     - all
     - ``set_max_delay`` of their own clock's period, hold removed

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

Clock tree
----------

From release 1.2 the flow builds its own tree (``CLOCK_TREE_STYLE = own``,
``flow/clock_tree_own.tcl``). The tree builder still runs in the flow's
clock-tree step; the hook takes its tree out again (every buffer, inverter
and dummy load that it put below ``clk`` and ``pclk``), puts every clock pin
back on its port's net or its gate's output, and builds the tree below.
Releases up to 1.1 kept the builder's tree with the steps described at the
end of this section (``CLOCK_TREE_STYLE = builder``).

Why a tree of its own
~~~~~~~~~~~~~~~~~~~~~

Run 025's sign-off power table put 12.89 mW of the base's 39.43 mW in the
clock network (``scripts/power_groups.py``, every tree cell and gate), and
the activity of sign-off's workload shows where: 10.1 mW sits in cells that
toggle on every ``clk`` edge, 1.6 mW behind the clock gates, whose outputs
toggle in 1 to 20% of the cycles, and 1.1 mW on ``pclk``. The builder's
register tree was an H-tree with a buffer every 200 um and eleven
``sg13g2_buf_16`` from the pin to a leaf; every gated branch got an H-tree
of its own over the area of its registers (the memory test's capture
registers spread over 990 um), and 69 delay buffers and 431 dummy loads
balanced the gated branches against the register tree. Run 026 measured
the builder's tree with other spacings on run 025's placement: 600 um
between buffers took 1.7 mW and 0.3 ns of insertion off but left the skew
at 0.6 ns on placement estimates; multi-level sink clustering changed
nothing.

Levels
~~~~~~

Each register passes the same kinds of cells in the same order:

.. list-table::
   :header-rows: 1

   * - level (from the port)
     - cell
     - fanout
     - placed
   * - root
     - ``sg13g2_buf_16``
     - 1
     - beside the clock pin
   * - trunk, 2 or 3 levels (``clk``), 1 or 2 (``pclk``)
     - ``sg13g2_buf_16``, or ``buf_8`` by balancing
     - at most 8
     - at the centre of its loads; the trunk sinks are cut by location into
       groups of at most 8, each behind one buffer, and so on level by
       level until one buffer is left, so that every sink has the same
       depth
   * - trunk pads (from release 1.3), none to three in front of a trunk
       buffer whose subtree would be early (Trunk pads below)
     - ``sg13g2_buf_2`` (``buf_1`` to ``buf_8`` by balancing)
     - 1
     - beside the trunk buffer that it feeds
   * - head (trunk sink)
     - a copy of the register group's clock gate (``sg13g2_slgcp_1``), or for
       ungated registers ``sg13g2_buf_2`` (``buf_1`` to ``buf_4`` by
       balancing); SRAMs: ``sg13g2_buf_8`` beside the SRAM's clock pins
     - 1 (the branch buffer)
     - at the branch's centre
   * - branch buffer
     - ``sg13g2_buf_8`` (``buf_4`` to ``buf_16``; at most ``buf_8`` behind a
       gate copy, since a larger input slows the copy more than it gains)
     - at most 8 leaves within 400 um (half perimeter,
       ``CLOCK_BRANCH_SPAN_UM``)
     - at the centre of its leaves
   * - leaf
     - ``sg13g2_buf_4`` (``buf_1`` to ``buf_8``; ``buf_1`` only for at most
       three registers within 40 um)
     - at most 8 registers within 150 um (``CLOCK_LEAF_SPAN_UM``), the
       Liberty fanout limit
     - at the centre of its registers

After release 1.2 the flow merges, at each level, a group of at most two
items that the cutting leaves (``CLOCK_MERGE_MAX``) into the nearest group
with which it stays within 8 items, the level's span and clear of the
SRAMs (run 029): release 1.2's base had 80 leaves with one register and 12
first-level trunk buffers with one head, the earliest registers of the
block.

Clock gates and their registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The registers behind one gate are not kept together by placement; the gate
goes to them instead. The registers of each gate (and the ungated
registers of each clock) are cut by location, by halves along the longer
side, into leaf clusters of at most 8 that span at most 150 um, and the
leaves into branches of at most 8 that span at most 400 um. Each branch
gets its own copy of the gate, with the original's enable and test enable
(``GATE``, ``SCE``) and its clock from the trunk, placed at the branch's
centre; the first branch takes the original gate. No gated net then
crosses the floor, and every branch has the same three stages below the
trunk. The copies are cloned gates to the sign-off command's frozen and
equivalence checks (the names of the registers do not change), and the
enable nets, which now drive several copies, are buffered by the repairs
that follow. Registers are not moved.

SRAM clocks
~~~~~~~~~~~

An SRAM's clock pins hang on one ``sg13g2_buf_8`` beside them, which is a
trunk sink like a branch head. The SRAM then sees the trunk's arrival and
one buffer, while a register sees the trunk, a head, a branch buffer and a
leaf: the SRAM is ahead of the registers by about a head and a leaf less
one buffer, 0.35 to 0.45 ns at the slow corner, inside the 0.5 ns that its
address and data inputs allow (a 1,024-word read takes up to 7.6 ns of
the 9.645 ns period, while the inputs have about 5 ns to spare).

Balancing
~~~~~~~~~

The levels are alike but their loads are not: a leaf with two registers is
faster than one with eight, and a trunk net near an SRAM routes around it.
``flow/clock_balance.tcl`` therefore sizes the tree level by level from the
root down. A cell whose registers' late arrival is more than 30 ps
(``CLOCK_BALANCE_NS``) before their clock's mean takes the next smaller
size of its level, and one that is later takes the next larger, in three
passes. Each SRAM's buffer is sized towards 0.35 ns
(``SRAM_CLOCK_ADVANCE_NS``) ahead of that mean. The balance runs first on
placement parasitics and then, in the same step, on a global route of the
whole design with the route stage's settings (``CLOCK_BALANCE_GRT``),
because the detours around the SRAMs are what placement estimates miss.
Run 024 found that global-route parasitics predict each branch's routed
latency within 34 ps after a common offset, against 117 ps for placement
estimates, and run 026 measured release 1.1's tree on a global route of
its clock-tree database at 2.734 ns of insertion and 0.787 ns of skew,
against 2.690 and 0.847 ns on sign-off's extraction of the routed block.
The late arrival alone is balanced, since with both corners loaded the
early arrival is the fast corner's. After release 1.2 a cell is not made smaller
where the slew at its loads would pass 0.12 ns at slow
(``CLOCK_BALANCE_SLEW_NS``): a weak cell on a long or loaded net follows
the wire estimate, and three such cells, sized down on the tree's own
global route, came 0.3 ns late on the route stage's (run 029).

Trunk pads
~~~~~~~~~~

The trunk's nets are long. A first-level trunk net of run 031's base
spanned 1,293 um (half perimeter) from the south of an SRAM to buffers
north and west of it, and on sign-off's extraction its far loads took the
clock 0.23 ns after its near ones. A wire's delay grows with the square of
its length, and sizing can't speed a trunk buffer that is already
``buf_16``, so the outputs of the lowest trunk level spread over 0.38 ns
(1.123 to 1.507 ns at slow) and the registers below the late ones set the
skew (0.528 ns).

From release 1.3 the tree stage evens out the trunk on its own global
route (``ot_pad_trunk`` in ``flow/clock_balance.tcl``). Each cell of the
lowest trunk level lags the latest one by some time. From the level below
the top down, a trunk cell takes as many pads, in series in front of its
input, as the least lag of the lowest-level cells below it allows, and
that delay comes off their lags; a lowest-level cell then takes one pad
for each ``CLOCK_PAD_NS`` (0.12 ns) of what is left, where that is more
than ``CLOCK_PAD_MIN_NS`` (0.06 ns). No cell takes more than
``CLOCK_PAD_MAX`` (3). A pad is a ``sg13g2_buf_2`` (``CLOCK_PAD_CELL``)
beside the cell, and the balance sizes it with the rest of the tree
(``buf_1`` to ``buf_8``). The late subtrees keep their time and the early
ones come up to them, so the insertion moves little. Every legalisation
after the first balance runs inside an incremental global route, which
routes the moved cells' nets and the pads' new nets again before the
balance reads the tree; a second full global route in the same session
left them unrouted. Run 034 records the trials (a rule that kept the upper
trunk levels clear of the SRAMs made the strip worse and was dropped).

Expected figures
~~~~~~~~~~~~~~~~

The stage delays at the slow corner, from Liberty at a 0.1 ns input slew,
are about 0.15 to 0.2 ns for a ``buf_16`` trunk buffer with up to 0.3 pF,
0.19 ns for a gate copy into one ``buf_8`` input, 0.13 to 0.23 ns for a
branch buffer and 0.13 to 0.2 ns for a leaf. With a root buffer, three
trunk levels, head, branch buffer and leaf, that gives about 1.3 ns of
cells, and the long trunk nets add 0.2 to 0.5 ns of wire, so the register
insertion should lie near 2.0 to 2.2 ns at slow, 0.4 to 0.6 ns below
release 1.1's 2.69 ns and under the 2.6 ns that leaves 100 ps of margin.
Equal stages and sizing leave about 0.3 ns of skew on placement estimates;
on the global routes run 026's kept tree read 0.434 ns (strip).

Power follows from the cells that toggle on every edge: about 75 trunk
buffers, 60 ungated heads and branch buffers, 250 ungated leaves and the
clock pins of the gate copies, where release 1.1 had 433 buffers, 55 delay
buffers and 431 dummy loads. Sign-off's power check of run 026's routed
trial own1 (base) read 6.87 mW of clock network and 33.32 mW in all,
against 12.89 and 39.43 mW for release 1.1. The tree's cells take about
38,000 um2 (strip, own4), against about 78,000 um2 of release 1.1's tree, and the
tree stage's hold repair put in 469 buffers (base, own4) against 1,718.

Release 1.2 (run 028) and release 1.3 (run 035) measured, on sign-off's
extraction and power table of the final databases:

.. code-block:: text

   figure (slow)                 release 1.1 (run 025)     release 1.2 (run 028)     release 1.3 (run 035)
                                 base        strip         base        strip         base        strip
   register insertion            2.690 ns    2.678 ns      1.998 ns    2.058 ns      2.148 ns    2.159 ns
   register skew                 0.847 ns    0.833 ns      0.433 ns    0.408 ns      0.297 ns    0.306 ns
   SRAM mean offset              -0.330 ns   -0.341 ns     -0.384 ns   -0.381 ns     -0.362 ns   -0.367 ns
   clock network power           12.89 mW    13.54 mW      6.75 mW     6.98 mW       6.85 mW     6.89 mW
   clock-tree cells              2,199       2,175         1,803       1,828         1,575       1,582
   clock gates (with copies)     83          83            246         257           202         218
   delay cells, final            2,319       2,210         1,903       1,791         1,712       1,842
   cell area                     1,000,221   1,006,948     957,820     960,645       969,367     975,899 um2

The insertion came out at the low end of the estimate, and the skew above
the 0.3 ns that equal stages promised: at the base's global route 95% of
the registers lay within 0.2 ns, and the spread came from a few lone
registers with a chain of their own, whose lightly loaded cells are as
fast at every size (run 028's record), so release 1.2 missed the skew
budget below by 33 ps (base) and 8 ps (strip). Release 1.3 meets it with
the trunk pads (0.297 and 0.306 ns): its insertion is 0.15 ns above 1.2's,
since the early subtrees were brought up to the late ones, and its clock
network took 6.85 mW (base) against 1.2's 6.75 mW.

The builder's tree of releases up to 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

With ``CLOCK_TREE_STYLE = builder`` the flow keeps the builder's tree, with
leaf clusters of 8 sinks and a trunk buffer every 200 um, and
``flow/clock_tree_builder.tcl`` bypasses the delay buffers above the
register tree, splits nets above a fanout of 8, moves clock gates to
balance their branches (within 600 um), moves each SRAM's clock pin up its
branch to arrive 0.35 ns before the registers' mean, puts registers more
than 120 um from their buffer behind a buffer of their own and makes the
leaf buffers ``sg13g2_buf_8``. A double-width, double-spacing rule on the
tree's upper nets (the wire doubling of "Performance-Driven Dual-Rail
Routing Architecture for Structured ASIC Design Style", Chen and Liu, IEEE
TCAD 2010, section IV) was tried in run 017 and not kept: the strip had no
routing room for it, and sign-off found its nets broken. Release 1.1's
register skew was 0.847 ns (base) at slow; three attempts to bring it
under 0.4 ns on that tree missed (runs 016, 017 and 021).

The hook then reads the SDC again with the tree marked built, so that every
port budget counts from the registers' mean arrival, and repairs setup and
hold at both corners.

Skew budget
~~~~~~~~~~~

The skew that the tree may leave follows from the hold margin of the shortest
paths and the setup margin of the longest. The shortest are scan shifts, a
register's output straight into its neighbour's scan input. At the fast
corner the register's clock-to-output is 0.14 ns, its hold requirement is
-0.10 ns and the hold uncertainty is 0.05 ns, so two neighbours may be clocked
at most 0.19 ns apart before a delay cell is needed, which scales to about
0.4 ns at the slow corner. The SDC's 5% derate applies on the part of the
two clock paths that is not shared, which is most of the 0.9 to 1.2 ns of
fast-corner insertion below the trunk's first fork, so it takes about 0.08
ns of the 0.19 ns. The longest paths, in the pilot statistics, leave
no setup margin to give away. The budget is therefore 0.4 ns of register skew
at the slow corner and 0.19 ns between neighbouring registers at the fast
corner. What is left above it is repaired with hold buffers, which cost area
and, on the scan paths, nothing else.

You can measure the tree with ``make clock-report``: register and SRAM
insertion, register skew, the SRAMs' offset from the register mean, and the
mean arrival at the rake-port registers less that at the searcher-port
registers, at the slow and fast corners, on sign-off's extraction once
sign-off has judged the final database. It fails above 2.7 ns of register
insertion, above 2% of the period between the two port groups, or with the
SRAMs more than 0.5 ns early. ``make clock-report CLOCK_STAGE=grt`` reads
the global-routed database on the route stage's own global-route SPEFs,
the figure to judge a tree change by. ``make clock-power`` estimates the
power by group of a database on placement parasitics with the activity of
an earlier sign-off run (``CLOCK_ACTIVITY``); it read release 1.1's tree
1.6% above sign-off's power check.

Late changes
------------

A late fix is made in metal only on the released layout: no cell of the
base layers is added, removed or moved, and the change is wired from the
spares. Two things let a fix be copied into the layout register by
register. The netlist's registers carry the RTL's names, because the
flow maps the RTL's small arrays to registers word by word before
synthesis (``flow/synth_memories.tcl``); Yosys's memory pass otherwise
merges words, and ``pair_power``'s four 16-bit words came out as
``pair_power[0][0..31]`` and ``pair_power[1][0..15]``. Two flip-flops are
left unnamed by synthesis (a bit of the recoded memory-test state machine
and a merged flag), and the sign-off command's rtl check pairs them by
structure. And the build repeats exactly, so that the released layout
can be made again from its commit: the release record gives a digest of
each revision's final layout (``make layout-digest``), and ``make
check-digest`` recomputes it from a database. A second clean build of
release 1.3's commit in another folder at the same thread count gave the
recorded digests in both revisions (run 035, Second build).

To make a fix, you find the spares nearest to the logic that changes. The
groups are named ``spare_gNN_SLOT`` with the slots of the table above, and
``make spare-check`` lists the worst distance from any register to a
complete group. A spare that a fix has used has an input off its tie net
or a loaded output, so the check shows which groups are still free. The
metal-only ECO (``make metal-eco``) takes its edits from a table in
``eco/``, reconnects the spares on the released final database, routes
the touched nets again and writes the report and GDS of a new flow
variant. Its sign-off configuration holds a ``[frozen]`` table against
the released final database, which keeps the base layers (every cell and
fill in its place, which makes the change metal-only) and the pins; it
keeps the logic too where the fix keeps the function, as the trial with
two spare inverters in series does. A functional fix leaves logic out of
the list and is compared with its new RTL by the rtl and equiv checks.
Run 036 tried the stage on a copy of release 1.3's base (two inverters of
``spare_g07`` in series on one net): 16 minutes at 2 threads to the
routed database, no routing violation, the base layers unchanged, and
every sign-off check passed against the released database, frozen among
them, except ``record``, which asks for a row in ``runs/signoff.csv``
that the unreleased trial does not have. A released change is signed off
with ``--record`` and its row committed.

Release 1.4: alternating TPC
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 adds ``TPC_ALTERNATE`` (bit 16 of ``GUARD``, see the
interface document) as a metal-only change on release 1.3's layout of
each revision. The sources of release 1.3 stay as they are, so that
``make gds`` still builds its layout, which ``make signoff`` checks
against the digest of run 035 before it goes on. The change itself is
kept in ``eco/tpc_alternate``:

- ``10_rtl.patch`` and ``20_bench.patch``, which ``make eco-copy`` applies
  to a copy of the sources in ``build/eco/tpc_alternate`` (RTL, model,
  case generator, both benches, the new case and the design file);
- ``base.tsv`` and ``strip.tsv``, the edit tables, which
  ``scripts/tpc_alternate_edits.py`` generates from each revision's final
  netlist and DEF of release 1.3 (``make eco-edits``); ``make
  eco-edits-check`` regenerates them from the layout just built and
  fails on any difference.

``make eco-synth`` maps the patched copy with the flow's own synthesis.
Its netlist is the change's ``files.synth``, so that equiv compares the
changed layout with the new RTL. Each revision's change has its own
sign-off configuration (``signoff/ul_track_pc_tpc_alternate.toml`` and
``signoff/ul_track_pc_strip_tpc_alternate.toml``) with the same limits,
the patched copy's design file and control bench, a ``[frozen]`` table
that keeps the base layers and the pins of the revision's release 1.3
database, and the release's setup targets as goals.

The change takes 27 spares in each revision, from five groups:

.. list-table:: Spares of the change
   :header-rows: 1

   * - group (base, strip)
     - cells used
     - function
   * - ``spare_g77``, ``spare_g02``
     - flop, buf4, XOR, mux
     - GUARD bit 16 on a leaf of its own, data from ``pwdata[16]``
   * - ``spare_g02``, ``spare_g15``
     - flop, buf4 and all ten logic gates
     - held bit 160 behind a hold chain
   * - ``spare_g54``, ``spare_g57``
     - flop, buf4, XOR
     - core copy ``cfg_tpc_alternate``, in a scan chain
   * - ``spare_g67``, ``spare_g12``
     - NAND, NOR, inverter, AOI, XOR
     - the command rule ahead of the ``tpc_up`` register
   * - ``spare_g06``, ``spare_g25``
     - AOI, inverter, XOR
     - bit 16 of the read word at 0x014

Every new register keeps its spare's instance name, and its output net
takes the RTL register's name (``u_config_crossing.configuration[160]``,
``u_config_crossing.held_configuration[160]``, ``cfg_tpc_alternate``), by
which the rtl, equiv and crossing checks pair it. Each new register has
a ``buf_4`` leaf of its own. The GUARD bit's leaf hangs on the GUARD
gate's branch net. The held bit's hangs on one of the held gate's
leaves, because each of that gate's branches already drives eight
leaves and a leaf on the gate's output clocked the gate's other
registers 0.06 ns late (run 037, trial 2), which left no hold margin on
them. The core copy's leaf hangs on a branch of the core configuration
gate.

``pclk`` holds 0.6 ns of hold uncertainty, so every new ``pclk`` path
needs about 0.5 ns of data delay at the fast corner. The write data comes
from ``pwdata[16]`` behind its existing hold delay and two spare gates,
the patched RTL loads the bit on its gated clock alone (no hold
multiplexer), and the held bit's data passes a chain of ten spare gates
wired as buffers and inverters. The read-back enters the read word
through its existing gates. Run 037 lists each path's hold. Every new
net between groups ends on an XOR gate, whose input has the largest gate
area of a group, because a long route into a small gate broke an
antenna rule and a diode would be a new cell.

The core copy joins a ``clk`` scan chain ahead of ``cfg_guard[0]``. The
two new ``pclk`` flops stay off the chains. A ``pclk`` shift path needs
the same 0.5 ns as a functional one, and splitting a chain to insert them
leaves at least one link without delay, which only a second chain of
spare gates could make up. ``make scan-shift ECO=tpc_alternate`` reads
the edit table, counts the used spare flops as registers and lists the
two that are left out of scan. ``make spare-check ECO=tpc_alternate``
reads the used spares from the table, checks the rest as before and
counts the registers that still have a complete group within 150 um.

Run 038 released the change (commit 1d94ec1): from a clean checkout,
``make signoff`` rebuilt each revision's release 1.3 layout to run 035's
digest and signed off the change, SIGNOFF PASS in both revisions and
under the release bars. The change routed in 5 minutes at 7 threads with
no violation, moved 71 (base) and 65 (strip) nets in sign-off's count,
and left setup at +0.234 and +0.124 ns, hold at +0.043 and +0.051 ns,
the register skew at 0.297 and 0.306 ns and the power within 0.01 mW of
release 1.3. Every hold was met in metal, so the second attempt with
delay cells in free sites was not needed.

Checks of the netlist and layout
--------------------------------

Besides the sign-off command, ``make own-checks`` runs the project's own
scripts on the newest database and netlist.

.. list-table::
   :header-rows: 1

   * - target
     - check
   * - ``clock-report``
     - insertion, skew and port-group balance, as above
   * - ``utilization``
     - standard-cell area (fill aside) over the core less the macro outlines, at most 45% (base) or 54% (strip)
   * - ``scan-shift``
     - traces every chain from ``scan_in`` to ``scan_out`` in the final netlist and shifts a marker and 128 random bits through each in Icarus, with ``scan_en`` and ``test_mode`` high and both clocks at 25 MHz
   * - ``reset-sim``
     - four-state Icarus run of the final netlist with the kit's cell and SRAM models: no control output is unknown during or after both resets, and ``srch_ready`` rises after initialization
   * - ``spare-check``
     - every spare group complete and placed, every register within 150 um of one, spare inputs tied and outputs unloaded, dont_touch on all but the flip-flops, the spares at 1% to 3% of the cell area, and the cell area without them under the release's limit; the strip revision holds the base's spare set
   * - ``antenna-gds``
     - the kit's antenna rules on the final GDS with the SRAMs' layout, where a diode or driver protects a gate only from the metal that joins it

A check that fails and is listed in ``signoff/pending`` is reported as open.
``make scan-shift-fault`` and ``make reset-sim-fault`` run the two
simulations on broken copies of a netlist (a moved scan input, a scan enable
tied low, a flop without reset) and pass only when each copy fails.
``make antenna-gds-fault`` runs the antenna check on two probes, a gate
under 250 times its area of Metal4 and the same gate with a diode joined
on Metal1, and passes only when the first fails and the second passes.
