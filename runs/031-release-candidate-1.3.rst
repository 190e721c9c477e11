Run 031: release candidate 1.3, both revisions from one clean checkout of 74afcc1
================================================================================

A clean clone of commit 74afcc1 into a new folder, with the build folder a
link to a new, empty cache folder and an empty HOME, from 06:36 UTC:
``make signoff VARIANT=base NUM_CORES=7`` on cores 0 to 6 and, once the
base's placement was stamped, ``make gds VARIANT=strip NUM_CORES=7`` on
cores 7 to 13, then ``make signoff VARIANT=strip NUM_CORES=7`` once the
strip's GDS and the base's final database were written. Each revision's
release bars (``signoff run ... --release`` with an ``--out`` of its own),
views, check-views, clock report, power groups, layout picture and spare
check followed its sign-off. Every command's exit status went into a
status file. The driving script's last part (the second build and the
pin comparison) was stopped at 07:25 and taken over by a second script,
so that the second build could start as soon as the first build's GDS of
each revision was written instead of after its sign-off; the two chains
of the first build ran on unchanged.

74afcc1 differs from release 1.2 (90bd474) in the tree change of run 029
and in what run 030 tried: synthesis maps the small arrays word by word,
the memory-test capture registers stand beside their SRAM outputs, 105
spare groups are placed after global placement, registers beyond 140 um
of every group are pulled in after detailed placement, and the tree
stage destroys the builder's nets in the walk's order (ae1ceed).

Base revision
-------------

.. code-block:: text

   stage (base)                      finished   figures (flow's SDC unless named)
   placement                         06:45      7 registers pulled within 140 um of a spare group
   tree stage                        06:55      register skew 0.252 ns at the tree's balance
   route stage's global route        07:09      overflow 0, setup +0.002 ns, hold -0.326 ns (route gate PASS)
   detailed route                    07:36      0 violations
   ECO rounds 1, 2, 3                08:11      before +0.167 / -0.313 ns; after 1: -1.262 / +0.038;
                                                after 2: +0.063 / +0.051; round 3: nothing to repair
   final database and GDS            08:14      1 h 38 min from the start
   make signoff (exit 2)             08:55

The ECO's -1.262 ns after round 1 is the flow's SDC timing ``test_mode``
at a quarter of the period into the enable of the clock-gate copy
``u_config_crossing.u_core_config_gate.u_cell_clone_1``, through a chain
of ``buf_1`` fanout buffers of the round's design repair. The functional
mode, where ``test_mode`` is held low by case analysis, read +0.15 ns on
the same database and extraction (``report_checks`` with
``constraints/func.sdc``). Round 2's setup repair took the flow's view
back to +0.063 ns.

.. code-block:: text

   SIGNOFF FAIL ul_track_pc-base (not signed off): 28 passed; failed: rtl, faults; not applicable: frozen, rebuilt, levels, record
   FAIL  rtl     664 of 6953 registers' next states differ from the RTL (u_outer_loop.debug_busy, ...);
                 64 of 1516 macro inputs differ (u_outer_loop_state A_ADDR, A_DIN); 142 of 142 outputs proved equal
   ERROR faults  spare_removed: the fault's build failed (ODB-0372, the tie net's dont_touch)
   OWN CHECKS PASS  (clock_insertion, utilization 42.76%, scan_shift, reset_sim,
                     spare_cells: 105 groups, every register within 150 um, worst 140.0 um, spares 2.83%)

Every other check passed, among them equiv, slack, clocks, electrical,
gatesim, power, IR, DRC (2,327 s), LVS and antenna. The fault's build was
fixed after the run (8f298bb): on a copy of this final database it now
removes ``spare_g00_nand2_1`` and ``make spare-check`` fails with "group
spare_g00 lacks nand2_1".

.. code-block:: text

   figure (base, slow unless named)        target 1.3          release 1.2 (run 028)   run 031
   setup WNS (func)                        at least +0.065 ns  +0.067 ns               +0.120 ns
   hold WNS (fast, both modes)             met                 +0.050 ns               +0.051 ns
   register skew (make clock-report)       at most 0.4 ns      0.433 ns                0.528 ns (0.321 ns at fast)
   register insertion                      at most 2.60 ns     1.998 ns                2.137 ns
   rake less searcher mean                 within 193 ps       +51 ps                  +61 ps
   clock network (power_groups.py)         at most 6.95 mW     6.75 mW                 6.42 mW
   total power (typical, workload)                             33.25 mW                32.31 mW
   cell area                                                   957,820 um2             968,717 um2
   cell area without the spares            at most 967,400     957,820 um2             941,283 um2
   spares                                  1% to 3%            none                    27,434 um2, 2.83%
   utilization                             at most 45%         42.28%                  42.76%
   IR drop                                                     0.081% / 0.084%         0.066%
   placed cells                                                57,936                  58,283 (1,785 spares)
   delay cells                                                 1,903                   1,808

The release bars (``--release``) of each revision were stopped a few
minutes after they started (exit 143 in the status file, 09:00 for the
base and 09:55 for the strip), since both revisions had already failed
their sign-off; views, check-views, clock report, power groups, layout
picture and spare check then ran (exit 0 for the base).

The worst setup path is now ``u_peak_picker.beat_power[2]`` to
``u_peak_picker.peaks_power[4]`` (+0.120 ns). The capture registers no
longer appear among the worst paths: release 1.2's worst path, from the
finger-state SRAM's ``A_DOUT[8]`` to ``u_memory_test.fs_capture[8]``
(+0.067 ns, 1.30 ns of wire), is gone with the registers beside the pins.

The rtl check
-------------

The check was run alone on the base's databases of this run and on
intermediate databases of its tree stage (the tree stage run again from
this run's placement with a database written after each step, in a
scratch folder at one thread; its ``4_1_cts.odb`` came out byte for byte
equal to this run's, written at 7 threads):

.. code-block:: text

   database (base)                                   rtl                 equiv
   synthesised (1_synth)                             PASS 6 of 6         -
   placed (3_place)                                  PASS 6 of 6         -
   tree stage, after the own tree                    PASS 6 of 6
   tree stage, after the tie cells are shared        PASS 6 of 6
   tree stage, after its first setup repair          FAIL 4 of 6
   tree stage, after its hold repair                 FAIL 4 of 6
   tree stage result (4_cts)                         FAIL 4 of 6         PASS
   tree stage result, spares removed                 FAIL 4 of 6
   first ECO round                                   FAIL 4 of 6
   final (sign-off)                                  FAIL 4 of 6         PASS
   strip, tree stage result (4_cts)                  PASS 6 of 6         PASS

So the tree stage's first setup repair (146 buffers, resizes and pin
swaps) turns the check from pass to fail. That repair was then run again
on the database before it (after the shared tie cells) with one kind of
move left out at a time, and the check run on each result:

.. code-block:: text

   setup repair of the tree stage (base)          moves                                     rtl
   as in the flow (control)                       15 buffers removed, 146 in, 134 pin swaps FAIL 4 of 6
   -skip_gate_cloning                             as the control                            FAIL 4 of 6
   -skip_buffer_removal                           146 in, 127 pin swaps                     FAIL 4 of 6
   -skip_pin_swap                                 15 removed, 161 in, no swaps              PASS 6 of 6

Pin swaps exchange logically equivalent inputs of a cell, so they change
no function, yet the check's pairing of registers follows them. The
flow now repairs without pin swaps from the tree stage on
(``SKIP_PIN_SWAP = 1`` for the tree stage's repair, ``-skip_pin_swap`` in
the route stage's and the ECO's repair, 90e81da). The whole tree stage
of 90e81da, run again from this run's base placement at one thread, made
no pin swap, ended at -0.15 ns of setup on the flow's SDC (this run's:
-0.09 ns) and passed ``rtl`` (6 of 6, 174 s) and ``equiv``. The route
stage and the ECO with the change have not yet been run. The first registers that it
reports as different, ``u_outer_loop.stage_forward[1]``,
``u_outer_loop.debug_busy`` and ``u_path_manager.peak_count[0]``, have the
same fan-in cone seven cells deep before and after that repair, every
output of the final netlist was proved equal to the RTL, ``equiv`` proved
the final netlist equal to the synthesised one, and ``rtl`` passed on the
synthesised netlist. The four registers ``u_path_manager.peak_count[0..3]``
are listed both as only in the RTL and only in the netlist, with the same
names in both. The check's pairing of registers therefore changes with
the repair of logic that it does not compare. The same kind of failure
was seen on run 026's own1 (release 1.2's names, no spares), whose route
stage's repair also swapped pins.

Second build
------------

A second clean clone of 74afcc1 in another folder (``/work/rel14b``,
build folder in its own cache folder, empty HOME) ran ``make gds`` for
the base from 08:14 on cores 0 to 6 and for the strip once its base was
placed and the first build's strip GDS was written, both at 7 threads,
as in the first build. The first build's sign-off and the second build
shared the cores. Byte comparison (``cmp``) of the databases against the
first build's, as far as the second build had come at 09:43:

.. code-block:: text

   database        base                           strip
   1_synth.odb     same                           same
   2_floorplan.odb same                           same
   3_place.odb     same                           same
   4_cts.odb       same                           same
   5_1_grt.odb     differs (see below)            not yet built
   5_2_route.odb   same                           not yet built
   5_3_fillcell    same                           not yet built

The global-routed database differs only in the bytes of OpenROAD's
pin-access bookkeeping (the list of pins kept under an access point), as
a separate study of two route-stage runs from one tree-stage database
found; detailed routing builds pin access again, and its databases came
out the same. The base's ECO rounds read the same figures in both
builds. The second build's base GDS was written at 10:09, and ``make
check-digest`` against the first build's record (``make signoff`` writes
it, ``runs/031-layout-digest.txt``) passed:

.. code-block:: text

   LAYOUT DIGEST PASS: base matches .../rel14/build/digest/layout-digest.txt (164333 instances, 57391 nets with their wires, 378 GDS structures)

The strip's second build had not reached its GDS when this was written.

Strip revision
--------------

.. code-block:: text

   stage (strip)                     finished   figures (flow's SDC)
   route stage's global route        07:45      overflow 0, setup -0.001 ns (route gate PASS)
   ECO rounds 1, 2, 3                08:55      before +0.040 / -0.273 ns; after 1: -0.025 / +0.041;
                                                after 2: -0.001 / +0.049
   final database and GDS            08:58      2 h 13 min after its placement began (06:45)
   make signoff (exit 2)             09:38

.. code-block:: text

   SIGNOFF FAIL ul_track_pc-strip (not signed off): 29 passed; failed: slack; not applicable: rebuilt, levels, faults, record
   FAIL  slack   setup/func/slow_1p08V_125C: -0.00304 ns, u_peak_picker.beat_power[1]$_DFF_PN0_/Q to
                 u_peak_picker.peaks_bin[43]$_DFFE_PN0P_/D; 1 of 14658 endpoints miss
   PASS  rtl, equiv, frozen (logic and pin order against the base's final database)
   OWN CHECKS PASS  (clock_insertion, utilization 49.31%, scan_shift, reset_sim, pin_comparison,
                     spare_cells: 105 groups, worst 139.9 um, spares 2.82%, the base's 1,785 spares)

.. code-block:: text

   figure (strip, slow unless named)       target 1.3          release 1.2 (run 028)   run 031
   setup WNS (func)                        at least +0.062 ns  +0.067 ns               -0.003 ns
   hold WNS (fast, both modes)             met                 +0.050 ns               +0.052 ns
   register skew (make clock-report)       at most 0.4 ns      0.408 ns                0.586 ns (0.365 ns at fast)
   register insertion                      at most 2.60 ns     2.058 ns                2.179 ns
   rake less searcher mean                 within 193 ps       -57 ps                  -60 ps
   clock network (power_groups.py)         at most 7.19 mW     6.98 mW                 6.71 mW
   total power (typical, workload)                             34.03 mW                32.97 mW
   cell area                                                   960,645 um2             973,957 um2
   cell area without the spares            at most 970,250     960,645 um2             946,523 um2
   utilization                             at most 54%         48.64%                  49.31%
   IR drop                                                     0.054% to 0.060%        0.065%
   placed cells                                                58,270                  58,566 (1,785 spares)

The strip's route stage and ECO read its worst setup path near zero on
the flow's SDC (-0.001 ns after the second round), and the third round
found nothing it could repair within its margin; sign-off's extraction
put the same path 2 ps lower.

Register skew
-------------

The skew rose from 0.302 ns (base) and 0.333 ns (strip) at run 030's
global route to 0.528 and 0.586 ns on sign-off's extraction of the final
databases. ``make clock-report --by-gate`` on the base (fast corner) puts
the latest registers behind copies of clock gates, such as
``u_config_crossing.u_core_config_gate.u_cell_clone_3`` (45 registers,
1.002 ns against a mean of 0.757 ns), ``u_path_manager.u_pair_gate`` and
``u_memory_test.u_capture_gate.u_cell_clone_11``. Not traced further in
this run.
