Run 025: release 1.1, both revisions from one clean checkout of 342a321
=======================================================================

A clean clone of commit 342a321 into a new folder, with the build folder a
link to a new, empty cache folder and an empty HOME:
``make signoff VARIANT=base NUM_CORES=7`` on cores 0 to 6 from 08:17 UTC
and, once the base's placement was stamped, ``make gds VARIANT=strip
NUM_CORES=7`` on cores 7 to 13, then ``make signoff VARIANT=strip
NUM_CORES=7`` once the base's sign-off had ended. Both ``make signoff``
runs pass ``--record`` to the sign-off command. The release bars, ``signoff
run signoff/ul_track_pc.toml --release`` and ``signoff run
signoff/ul_track_pc_strip.toml --release``, then ran in runs of their own
(the base's on cores 0 to 6, the strip's on cores 7 to 13, side by side).
The checkout sat beside the working copy, so the sign-off command compared
the lock (``lock`` PASS in all four runs, where run 023's clone, in the
cache folder, had no lock to compare).

342a321 differs from run 023's e2002e9 in the ECO's handling of an
RSZ-0074 stop (72946a1), the scan-order procedures shared by the scan and
clock steps (dc4f333, the same order), the clock-tree step that orders
scan chains by leaves (off, ``SCAN_LEAF_ORDER = 0``), the clock-latency
script (a hook not called by the flow), the clock report reading sign-off's
extraction, the documents, and the open items: the strip's insertion row
was taken out ahead of the run on the figure of run 023's trial (2.678 ns),
for this run's own check to judge. Before the run the flow changes were
read for anything that could move the base away from run 023; none
changes a stage's result, and the run repeated run 023's base figure for
figure (the flow is deterministic at a fixed thread count).

Flow
----

.. code-block:: text

   stage (end, UTC)                          base                              strip
   synthesis                                 08:17:48                          (base netlist)
   floorplan                                 08:18:34                          08:25:15
   placement                                 08:24:09                          08:32:09
   clock tree                                08:27:27                          08:40:19
   global route and route gate               08:40:18, PASS: overflow 0,       09:02:10, PASS: overflow 0,
                                             setup -0.025 ns                   setup -0.224 ns
   detailed route                            09:35:39 (55 min)                 09:57:25 (55 min)
   ECO round 1 (own extraction after)        setup -0.001, hold -0.005 ns      setup -0.074, hold -0.015 ns
   ECO round 2                               setup +0.049, hold +0.050 ns      setup +0.062, hold +0.037 ns
   ECO round 3                               setup +0.065, hold +0.050 ns      setup +0.062, hold +0.050 ns
                                             (10:29:17, 54 min for three)      (11:02:06, 65 min for three)
   final database and GDS                    10:33:03                          11:05:46
   make signoff (sign-off and own checks)    10:33 to 11:14                    11:14 to 11:56
   release bars                              11:56 to 12:14                  12:01 to 12:23

The ECO's first round put in 8 port buffers in each revision, 16 (base)
and 21 (strip) SRAM pin buffers, and 66 (base) and 9 (strip) delay cells.
The strip's third round again stopped in the design repair after its
three delay cells (``ECO: design repair of the delay cells stopped:
RSZ-0074``) and went on, as commit 72946a1 makes it; its result equals the
trial of run 023 figure for figure.

Sign-off
--------

.. code-block:: text

   SIGNOFF PASS ul_track_pc-base: 30 passed; not applicable: frozen, rebuilt, levels, record
   OWN CHECKS PASS   (clock_insertion, utilization 44.15%, scan_shift, reset_sim)
   SIGNOFF PASS ul_track_pc-strip: 30 passed; not applicable: rebuilt, levels, faults, record
   OWN CHECKS PASS   (clock_insertion, utilization 50.98%, scan_shift, reset_sim, pin_comparison)
   SIGNOFF PASS ul_track_pc-base: 31 passed; not applicable: frozen, rebuilt, levels        (--release)
   SIGNOFF PASS ul_track_pc-strip: 31 passed; not applicable: rebuilt, levels, faults       (--release)

Under the release bars the record check compared the 19 figures of each
revision with the ones just recorded (``record 19 of 19 items passed``).
Every check line of the four runs and the own checks are in
``025-signoff.txt``. The figures went to ``runs/signoff.csv`` by
``--record`` (the base's the same as run 023's; the strip's the first
recorded from a full run since run 022).

.. code-block:: text

   figure                                base                          strip
   setup WNS (func, slow)                +0.065 ns                     +0.062 ns
   hold WNS (fast)                       +0.050 ns (shift)             +0.049 ns (func)
   clock slew (typ)                      69.9 ps                       60.4 ps
   port skew, clk, func, slow            0.215 ns (at most 0.5)        0.274 ns
   register insertion, slow / fast       2.690 / 1.201 ns              2.678 / 1.232 ns
   register skew, slow / fast            0.847 / 0.404 ns              0.833 / 0.439 ns
   rake less searcher mean, slow         -21 ps                        -24 ps
   IR drop VDD / VSS                     0.070% / 0.061%               0.102% / 0.104%
   power (typ, workload)                 39.43 mW                      40.85 mW
   placed cells, cell area               58,969, 1.000 mm2             59,468, 1.007 mm2
   routed utilization (own)              44.15%                        50.98%
   wire length                           4.249e6 um                    4.655e6 um
   drc, lvs, antenna, routing            PASS                          PASS

Worst paths (sign-off, extracted parasitics; whole paths in
``025-report-excerpts-base.txt`` and ``025-report-excerpts-strip.txt``):

- Base setup, +0.065 ns at slow: the finger-state SRAM read
  ``u_finger_state.u_macro/A_DOUT[36]`` to the memory test's
  ``u_memory_test.fs_capture[36]``, through the ECO's SRAM output buffer
  and three wire buffers (7.70 ns of SRAM access of the 9.645 ns period).
- Base hold, +0.050 ns at fast, shift mode: the scan path
  ``u_config_crossing.cfg_default_target[8]`` to ``u_outer_loop.dbg_done``
  (SCD), the ECO's hold margin.
- Strip setup, +0.062 ns at slow: the same SRAM read on bit 0
  (``u_finger_state.u_macro/A_DOUT[0]`` to ``u_memory_test.fs_capture[0]``).
- Strip hold, +0.049 ns at fast, functional mode: the APB input
  ``pwdata[19]`` to ``u_config_crossing.u_apb_registers.g_register[9].word[19]``.

Own checks
----------

The clock report on sign-off's extraction of each final database:

.. code-block:: text

   figure (ns)                 base slow  base fast  strip slow  strip fast
   register insertion          2.690      1.201      2.678       1.232
   SRAM insertion              1.945      0.884      1.964       0.866
   register skew               0.847      0.404      0.833       0.439
   register mean               1.992      0.868      2.001       0.876
   SRAM mean offset           -0.330     -0.144     -0.341      -0.162
   rake mean                   1.968      0.847      2.015       0.874
   searcher mean               1.988      0.875      2.039       0.889
   rake - searcher            -0.021     -0.028     -0.024      -0.015
   CLOCK REPORT PASS (both)

The strip's insertion, 2.678 ns, is under the 2.7 ns limit, so the
removal of its open row stands. Utilization 44.15% (base, limit 45%) and
50.98% (strip, limit 54%); scan shift and the reset simulation passed in
both; the strip's own pin comparison passed.

Views, pin comparison, tables, pictures
---------------------------------------

``make views`` for each revision in the release checkout (the base's on
core 14 while the base's sign-off ran, 4 minutes; the strip's on cores 0 to
6 while the strip's sign-off ran), then ``make check-views``: ``CHECK
VIEWS PASS``, 11 of 11 items, in both. ``make pin-comparison`` on the two
final databases: ``PASS: no pin on the three kept edges moved (463
compared), 33 north pins kept order and offset`` (``025-pin-comparison.txt``).
``make integration-tables`` from the two final databases (with
``scripts/integration_tables.py`` of the working copy, which adds the
``--doc`` splice): PASS, and the four tables came out the same as the ones
of run 016's placements. ``make layout-picture`` for each revision:
``025-base-floorplan.png`` and ``025-strip-floorplan.png``. Cell counts by
kind (``scripts/cell_counts.py``) are in the plan's size section.

Open
----

- Register skew above the plan's 0.4 ns budget in both revisions (see the
  README; run 024 reads where it comes from).
- Insertion is 10 ps (base) and 22 ps (strip) under its limit.
