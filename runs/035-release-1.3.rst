Run 035: release 1.3, both revisions from one clean checkout of 0e4be47
=======================================================================

A clean clone of commit 0e4be47 into a new folder, with the build folder a
link to a new, empty cache folder and an empty HOME, from 13:20 UTC, driven
by one script: ``make signoff VARIANT=base NUM_CORES=7`` on cores 0 to 6
and, once the base's placement was stamped, ``make gds VARIANT=strip
NUM_CORES=7`` on cores 7 to 13, then ``make signoff VARIANT=strip
NUM_CORES=7`` once the strip's GDS and the base's final database were
written. Each revision's release bars (``signoff run ... --release`` with
an ``--out`` of its own), views, check-views, clock report, power groups,
layout picture and spare check followed its sign-off, and the pin
comparison and the integration tables followed both. A second clean clone
of the same commit in another folder started ``make gds`` for the base as
soon as the first build's base GDS was written, and for the strip once
its base had placed and the first build's strip GDS was written, both at
7 threads, and compared each revision's layout digest with the first
build's record. Every command's exit status went into a status file,
copied below.

0e4be47 differs from run 031's commit (74afcc1) in the fault build of
``spare_removed`` (8f298bb), repair without pin swaps from the tree stage
on (90e81da), the pads in the clock trunk and the ECO's setup margin of
0.12 ns (run 034), and the metal-only ECO stage, which no stage of the
release flow runs.

Exit statuses
-------------

.. code-block:: text

   second build started 15:16:24
   make signoff base exit 0 15:55:13
   make gds strip exit 0 15:56:35
   signoff --release base exit 0 16:15:16
   views base exit 0 16:19:24
   check-views base exit 0 16:19:29
   clock-report base exit 0 16:20:13
   power-groups base exit 0 16:20:14
   layout-picture base exit 0 16:20:24
   spare-check base exit 0 16:20:26
   make signoff strip exit 0 16:35:32
   signoff --release strip exit 0 16:54:35
   views strip exit 0 16:57:49
   check-views strip exit 0 16:57:55
   clock-report strip exit 0 16:58:43
   power-groups strip exit 0 16:58:44
   layout-picture strip exit 0 16:58:54
   spare-check strip exit 0 16:58:59
   pin-comparison exit 0 16:59:28
   integration-tables exit 0 16:59:35

Base revision
-------------

.. code-block:: text

   stage (base)                      finished   figures (flow's SDC unless named)
   placement                         13:29      byte for byte run 031's 3_place.odb
   tree stage                        13:44      31 trunk pads; register skew 0.330 ns at the tree's
                                                balance on its own global route
   route stage's global route        14:02      overflow 0, setup -0.035 ns, hold -0.327 ns (route gate
                                                PASS); register skew 0.357 ns (make clock-report
                                                CLOCK_STAGE=grt)
   detailed route                    14:31      0 violations
   ECO rounds 1, 2, 3                15:12      before +0.234 / -0.323 ns; after 1: -0.409 / +0.041;
                                                after 2: +0.234 / +0.049; after 3: +0.234 / +0.050
   final database and GDS            15:16      1 h 56 min from the start
   make signoff (exit 0)             15:55

.. code-block:: text

   SIGNOFF PASS ul_track_pc-base: 30 passed; not applicable: frozen, rebuilt, levels, record
   OWN CHECKS PASS (clock_insertion, utilization, scan_shift, reset_sim, spare_cells)

The ECO's first round read -0.409 ns on the flow's SDC, which times
``test_mode`` into the clock-gate copies' enables; sign-off's modes hold it
constant. The second round repaired it.

.. code-block:: text

   figure (base, slow unless named)        target              release 1.2 (run 028)   release 1.3 (run 035)
   setup WNS (func)                        at least +0.065 ns  +0.067 ns               +0.234 ns
   hold WNS (fast, both modes)             met                 +0.050 ns               +0.051 ns
   register skew (make clock-report)       at most 0.4 ns      0.433 ns                0.297 ns (0.134 ns at fast)
   register insertion                      at most 2.60 ns     1.998 ns                2.148 ns
   rake less searcher mean                 within 193 ps       +51 ps                  +44 ps
   clock network (power_groups.py)         at most 6.95 mW     6.75 mW                 6.85 mW
   total power (typical, workload)                             33.25 mW                32.76 mW
   cell area                                                   957,820 um2             969,367 um2
   cell area without the spares            at most 967,400     957,820 um2             941,933 um2
   spares                                  1% to 3%            none                    27,434 um2, 2.83%
   worst register to a complete group      at most 150 um      -                       140.0 um
   utilization                             at most 45%         42.28%                  42.79%
   IR drop (VDD / VSS)                                         0.081% / 0.084%         0.055% / 0.054%
   clock slew (typical)                    at most 150 ps      134.5 ps                101.7 ps
   placed cells                                                57,936                  58,226 (1,785 spares)
   clock-tree cells                                            1,803                   1,575 (31 pads)
   delay cells                                                 1,903                   1,712

The ``rtl`` and ``equiv`` checks passed on the tree-stage databases of
both revisions as well (``signoff run ... -D stage=4_cts --only
rtl,equiv``, 17:00 to 17:05: base rtl 6 of 6 in 163 s, equiv 6 of 6;
strip rtl 6 of 6 in 149 s, equiv 6 of 6).

The worst setup path is ``u_finger_tracker.phase[0]`` to
``u_pilot_stats.sum_square_reg[27]`` (+0.234 ns,
``runs/035-report-excerpts-base.txt``).

Strip revision
--------------

.. code-block:: text

   stage (strip)                     finished   figures (flow's SDC unless named)
   placement                         13:38      byte for byte run 031's 3_place.odb
   tree stage                        14:00      28 trunk pads; register skew 0.314 ns at the tree's
                                                balance on its own global route
   route stage's global route        14:22      overflow 0, setup -0.130 ns, hold -0.263 ns (route gate
                                                PASS); register skew 0.381 ns (make clock-report
                                                CLOCK_STAGE=grt)
   detailed route                    15:04      0 violations
   ECO rounds 1, 2, 3                15:53      before -0.290 / -0.267 ns; after 1: -0.614 / +0.002;
                                                after 2: +0.127 / +0.050; after 3: +0.127 / +0.050
   final database and GDS            15:56      2 h 18 min after its placement began (13:29)
   make signoff (exit 0)             16:35

.. code-block:: text

   SIGNOFF PASS ul_track_pc-strip: 30 passed; not applicable: rebuilt, levels, faults, record
   OWN CHECKS PASS (clock_insertion, utilization, scan_shift, reset_sim, pin_comparison, spare_cells)

.. code-block:: text

   figure (strip, slow unless named)       target              release 1.2 (run 028)   release 1.3 (run 035)
   setup WNS (func)                        at least +0.062 ns  +0.067 ns               +0.127 ns
   hold WNS (fast, both modes)             met                 +0.050 ns               +0.051 ns
   register skew (make clock-report)       at most 0.4 ns      0.408 ns                0.306 ns (0.210 ns at fast)
   register insertion                      at most 2.60 ns     2.058 ns                2.159 ns
   rake less searcher mean                 within 193 ps       -57 ps                  +31 ps
   clock network (power_groups.py)         at most 7.19 mW     6.98 mW                 6.89 mW
   total power (typical, workload)                             34.03 mW                33.24 mW
   cell area                                                   960,645 um2             975,899 um2
   cell area without the spares            at most 970,250     960,645 um2             948,465 um2
   spares                                  1% to 3%            none                    27,434 um2, 2.81%
   worst register to a complete group      at most 150 um      -                       139.9 um
   utilization                             at most 54%         48.64%                  49.41%
   IR drop (VDD / VSS)                                         0.060% / 0.054%         0.066% / 0.056%
   clock slew (typical)                    at most 150 ps      124.1 ps                83.3 ps
   placed cells                                                58,270                  58,654 (1,785 spares)
   clock-tree cells                                            1,828                   1,582 (28 pads)
   delay cells                                                 1,791                   1,842

The worst setup path runs from ``u_memory_test.run`` to the outer-loop
state SRAM's ``A_MEN`` (+0.127 ns, ``runs/035-report-excerpts-strip.txt``).
The strip holds the base's 1,785 spares, cell for cell (``make
spare-check`` with the base's final database). Its frozen check (logic
and pin order against the base's final database) passed, and so did the
pin comparison of the own checks (463 kept pins unmoved, 33 north pins in
order at their offsets).

Release bars, views and pins
----------------------------

.. code-block:: text

   SIGNOFF PASS ul_track_pc-base: 31 passed; not applicable: frozen, rebuilt, levels      (--release)
   SIGNOFF PASS ul_track_pc-strip: 31 passed; not applicable: rebuilt, levels, faults     (--release)
   check_views: 11 of 11 items pass, CHECK VIEWS PASS                                     (base, strip)
   compare_pins: PASS: no pin on the three kept edges moved (463 compared), 33 north pins kept order and offset
   integration_tables: 4 tables replaced in doc/integration.rst, integration_tables: PASS (no table changed)

The pin comparison is ``runs/035-pin-comparison.txt``, the layout
pictures ``runs/035-base-floorplan.png`` and ``runs/035-strip-floorplan.png``
(``make layout-picture``), and the layout digests that ``make signoff``
wrote before each sign-off ``runs/035-layout-digest.txt``.

Second build
------------

A second clean clone of 0e4be47 (``/work/rel15b``, build folder in its own
cache folder, empty HOME) ran ``make gds`` for the base from 15:16 and
for the strip once its base had placed and the first build's strip GDS
was written, both at 7 threads, as in the first build. It shared the
cores with the first build's sign-offs and release bars and with run 036;
at 16:39 its processes were allowed onto all 15 cores instead of 7 each
(the thread count stayed at 7). Byte comparison (``cmp``) with the first
build's databases at 16:50:

.. code-block:: text

   database        base                           strip
   1_synth.odb     same                           same
   2_floorplan.odb same                           same
   3_place.odb     same                           same
   4_cts.odb       same                           same
   5_1_grt.odb     differs (pin-access bookkeeping, as in run 031)   not yet built
   5_2_route.odb   same                           not yet built
   5_3_fillcell    same                           not yet built

(The strip's columns were filled in later, below.)

The second build's base GDS was written at 17:22, and ``make
check-digest`` against the first build's record passed:

.. code-block:: text

   LAYOUT DIGEST PASS: base matches /var/cache/ul_track_pc/rel15/build/digest/layout-digest.txt (164163 instances, 57351 nets with their wires, 378 GDS structures)

The strip's second build wrote its detailed route at 17:46. Compared
then with the first build: ``5_1_grt.odb`` differs (the pin-access
bookkeeping, as for the base), ``5_2_route.odb`` and
``5_3_fillcell.odb`` are the same. Its ECO was still running when that
session ended, which stopped it.

In the next session (26 December, from 18:05 UTC) the same clone and
build folder ran ``make gds VARIANT=strip NUM_CORES=7`` again, on cores 0
to 6 with an empty HOME and nothing else running. The stages from
synthesis to the fill before the ECO were current by their content
hashes and did not rerun; the ECO's three rounds ran from their start, as
the flow does when its stamp is missing. Then ``make check-digest``
against the first build's record, which is the same file as
``runs/035-layout-digest.txt`` (``cmp``). Exit statuses:

.. code-block:: text

   start 18:05:38
   make gds strip: 0  18:51:23
   check-digest strip: 0  18:51:33

.. code-block:: text

   layout_digest: strip instances as recorded
   layout_digest: strip nets with their wires as recorded
   layout_digest: strip GDS structures as recorded
   LAYOUT DIGEST PASS: strip matches /var/cache/ul_track_pc/rel15/build/digest/layout-digest.txt (146262 instances, 57701 nets with their wires, 378 GDS structures)

Every ``ECO`` line of the second build's strip log (105 lines, three
rounds) is the same as the first build's, and ``cmp`` finds
``5_eco_round3.odb`` and ``6_final.odb`` the same in both builds. The two
GDS files differ in 2,274 bytes, which are the time stamps of the library
and of its 378 structures; the digest sets those to zero, and the rest of
the streams agree. The base's GDS files differ in the same way, and its
``6_final.odb`` files are the same.

So the second build gave the release record's digests in both revisions
(target 4 of release 1.3). No released database needs to be committed.
