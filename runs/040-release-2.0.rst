Run 040: release 2.0, an all-layer build of both revisions
============================================================

Release 2.0 rebuilds both revisions from the RTL with the TPC_ALTERNATE
change in it (commit 0d41acd), the layout flow's test-signal timing set as
the sign-off modes have it (commit 4c8f2a7) and a delay cell in each spare
group. This run made two clean builds, each a clone of the repository in a
new folder with an empty build folder (a link to a new cache folder) and
an empty HOME, at 7 threads for each revision: the first signs off, and
the second repeats the layout for the digest.

How the run went
----------------

.. code-block:: text

   first build (/work/rel20, cache rel20), clone of 471c048
   01:24  make gds base (cores 0-6), make gds strip after the base's placement (cores 7-13)
   02:48  base routed: setup WNS -0.200 ns, hold WNS -0.316 ns at the ECO's first extraction
   03:37  stopped in the base's third ECO round and the strip's first (see ECO below)
   03:37  clone moved to a66b94e, which changes flow/eco.tcl and no other stage input;
          every stamp up to the route stayed current in both revisions
   second build (/work/rel20b, cache rel20b), clone of b6a23b2
   02:23  make gds base and strip (cores 8-14)
   03:37  stopped in the base's detailed route and the strip's global route
   03:37  clone moved to a66b94e; synthesis to clock tree current by content, the route run again
   first build, from a66b94e
   03:37  base and strip: ECO again from the routed databases
   04:42  strip: third ECO round crashed in OpenROAD (see ECO below), make gds exit 2
   04:47  base: final database; strip: clone moved to 0391a9c, ECO stamp written by hand
   04:48  make signoff base; make signoff strip (final, GDS, digest, sign-off)
   05:42  strip: SIGNOFF PASS, own checks FAIL on the spare check's area
   05:45  base: SIGNOFF FAIL (slack, goals), own checks PASS
   05:44  release bars of both stopped: they could not end before the session's landing
   second build, from a66b94e
   04:30  base and strip routed: route stamps with the first build's names
   05:20  base: first ECO round at -0.436 ns, the first build's figure
          still in its ECO rounds when the session's records were written

Commits 471c048, b6a23b2 and a66b94e differ only in the bench, its cases,
the design file's list of bench runs (which no layout stage reads since
471c048), the sign-off configurations, the records and ``flow/eco.tcl``.
``git diff 471c048 a66b94e -- rtl constraints flow Makefile mk
scripts/route_gate.py`` shows ``flow/eco.tcl`` alone. The two clean builds
gave byte-identical databases from placement to the clock tree in both
revisions (``3_place.odb`` and ``4_cts.odb`` compared by SHA-1 before the
second build was moved).

ECO: chains of rebuffer cells
-----------------------------

The base's detailed route ended at -0.200 ns of setup on the ECO's first
extraction, where release 1.4's ended at +0.234 ns on the same family of
paths (``u_finger_tracker.phase`` into ``u_pilot_stats.sum_square_reg``,
a deep XOR chain of the squarer). Each ECO round's setup repair then read
the path as met on its estimates and missed it on the extraction:

.. code-block:: text

   ECO before: setup WNS -0.200 ns, TNS -0.370 ns, hold WNS -0.316 ns, TNS -10.683 ns
   ECO after setup repair (estimates for changed nets): setup WNS 0.065 ns, ...
   ECO after: setup WNS -0.435 ns, TNS -1.360 ns, hold WNS 0.012 ns, TNS 0.000 ns
   ECO after setup repair (estimates for changed nets): setup WNS 0.069 ns, ...
   ECO with the extraction read again: setup WNS -0.452 ns, ...
   ECO after: setup WNS -1.042 ns, TNS -3.921 ns, hold WNS 0.030 ns, TNS 0.000 ns

The worst path after the second round carried two chains of
single-load ``sg13g2_buf_1`` rebuffer cells, six from the route stage
(``rebuffer11511`` to ``rebuffer11507`` and ``rebuffer11267``) and ten from
the ECO's second round (``rebuffer15779`` to ``rebuffer15770``), each about
0.1 ns, placed side by side. A scan of that database found 43 such chains
of three or more cells (244 cells) on paths below the ECO's setup margin.
Commit a66b94e takes out, at the start of each ECO round, every chain of
three or more rebuffer cells whose end misses the setup margin
(``remove_buffers``), and runs the round's setup repair without new
buffers (``-skip_buffering``), since the repair judges a new buffer's nets
on placement estimates.

With a66b94e the base's rounds took out 66, then 0, then 0 chain cells and
ended at -0.436, -0.404 and -0.404 ns; without new buffers the repair
could not reach the paths' weak drivers (``sg13g2_o21ai_1`` and
``sg13g2_xor2_1``, which the kit has in one size only, each driving 40 to
150 fF of wire at 0.57 to 0.80 ns of slew). The strip's rounds ended at
+0.083 and +0.118 ns, and its third round stopped on a crash of OpenROAD
in setup repair (signal 11 in ``GlobalRouter::getPinGridPositions``
under ``UnbufferMove``). Commit 0391a9c keeps the last round's database
when a later round crashes so, and the strip's ECO stamp was written by
hand with the second round's database in place (``5_route.odb``, SHA-1
c4e0317e, equal to ``5_eco_round2.odb``), which is what that recipe
does. The first build's clone was moved to 0391a9c before the strip's
final stage, and nothing but the Makefile's ECO recipe differs from
a66b94e.

.. code-block:: text

   round              base (a66b94e)                strip (a66b94e)
   route (start)      -0.200 ns / hold -0.316 ns    -0.573 ns / hold -0.251 ns
   1                  -0.436 ns / +0.013 ns         +0.083 ns / +0.027 ns
   2                  -0.404 ns / +0.030 ns         +0.118 ns / +0.046 ns
   3                  -0.404 ns / +0.051 ns         crashed (second round stands)

A third approach was tried on a copy of the base's final ECO database
(scratch flow variant ``base_trial``, not part of the flow or of any
commit): one ``sg13g2_buf_4`` at the output of each driver with more than
0.35 ns of slew on a path below the setup margin, placed at the driver.
Three were put in (after ``_082851_``, ``_084711_`` and ``_084955_``), and
the round's estimates read +0.128 ns.

.. code-block:: text

   ECO before: setup WNS -0.404 ns, TNS -0.631 ns, hold WNS 0.051 ns, TNS 0.000 ns
   ECO trial: buffer eco_slow_0 after _082851_/Y (slew 0.798 ns)
   ECO trial: buffer eco_slow_1 after _084711_/X (slew 0.574 ns)
   ECO trial: buffer eco_slow_2 after _084955_/Y (slew 0.722 ns)
   ECO after 3 slow-driver buffers (estimates for changed nets): setup WNS 0.128 ns, ...
   ECO after: setup WNS 0.128 ns, TNS 0.000 ns, hold WNS 0.051 ns, TNS 0.000 ns

The copy's final database was written (``do-finish``, ``do-gds``) and
``signoff run signoff/ul_track_pc.toml -D variant=base_trial`` judged it
without ``--record``: the slack check passed (42 of 42 items) with the
worst ``clk`` setup path at +0.1286 ns (``u_pilot_stats.sum_square_reg[26]``)
and ``pclk`` at +0.4977 ns, at the slow corner in the functional mode.
Commit 51e179e puts this step into every ECO round (``ECO_SLOW_DRIVER_NS``
0.35 ns, ``sg13g2_buf_4``). It has not been run in a full build, so
release 2.0 is not rebuilt with it here.

Sign-off
--------

.. code-block:: text

   SIGNOFF FAIL ul_track_pc-base (not signed off): 28 passed; failed: slack, goals; not applicable: frozen, rebuilt, levels, record
     fail setup/func/slow_1p08V_125C: -0.40392 ns (at least 0), u_finger_tracker.phase[1]$_DFF_PN0_/Q to u_pilot_stats.sum_square_reg[54]$_DFF_P_/D; 4 of 14667 endpoints miss, by 0.6301 ns in all
     fail setup_slack_ns: -0.40392 (at least 0.065)
   SIGNOFF PASS ul_track_pc-strip: 30 passed; not applicable: rebuilt, levels, faults, record

Every other check of the base passed, drc, lvs, antenna, IR, crossings,
equiv, rtl, gatesim and the faults among them. Both runs wrote their
figures to ``runs/signoff.csv`` (``--record``), which now holds run 040's
rows for ``ul_track_pc-base`` and ``ul_track_pc-strip`` in place of run
035's. The release bars (``--release``) were not run. The own checks:

.. code-block:: text

   base:  clock_insertion, utilization (43.24%), scan_shift (6790 of 6790 flops), reset_sim,
          kept_layout, spare_cells (951,301 um2 without spares, limit 951,350): PASS
   strip: clock_insertion, utilization (50.09%), scan_shift, reset_sim, pin_comparison
          (463 kept pins unmoved, 33 north pins in order), kept_layout: PASS
          spare_cells: FAIL, cell area without the spares 960,845 um2, above 957,950 um2

.. code-block:: text

   figure (sign-off, slow unless named)   base 1.4   base 2.0   strip 1.4   strip 2.0
   setup WNS (ns)                          +0.234     -0.404     +0.124      +0.118
   hold WNS, fast (ns)                     +0.043     +0.050     +0.051      +0.046
   register skew (ns)                       0.297      0.251      0.306       0.645
   register insertion (ns)                  2.148      1.937      2.159       2.408
   clock network power (mW)                 6.85       6.43       6.89        7.09
   total power (mW)                        32.76      32.90      33.25       33.97
   cell area without spares (um2)         941,933    951,301    948,465     960,845
   placed cells                            58,226     58,765     58,654      59,340
   IR drop, VDD (%)                         0.055      0.058      0.066       0.074

The strip's register skew (0.645 ns) is over the plan's 0.4 ns budget;
its insertion and the clocks check passed, and the cause was not looked
into in this run. Its cell area without spares is 0.3% over release
1.4's plus 1%.

Test-signal nets
----------------

``scripts/test_nets.py`` walked the buffer trees of ``scan_en`` and
``test_mode`` from their ports (buffers, inverters and delay cells, and
the loads past them) on the routed (before the ECO) and final databases:

.. code-block:: text

   database              port       cells  area um2  leakage nW  loads
   1.4 base routed       scan_en     1228    9064.7      140.93   6789
   1.4 base final        scan_en     1228    9064.7      140.93   6790
   1.4 base routed       test_mode    108    1790.8       47.31    212
   1.4 base final        test_mode    109    1801.7       47.56    213
   2.0 base routed       scan_en     1218    9001.2      140.06   6803
   2.0 base final        scan_en     1218    9001.2      140.06   6803
   2.0 base routed       test_mode    117    1905.1       50.09    218
   2.0 base final        test_mode    117    1905.1       50.09    218
   1.4 strip final       scan_en     1198    8828.9      136.85   6785
   1.4 strip final       test_mode    126    2151.9       57.52    223
   2.0 strip final       scan_en     1213    9006.7      141.03   6795
   2.0 strip final       test_mode    132    2240.8       59.88    231

Every cell on these nets is a buffer, and none is a delay cell in either
release. The ECO added one buffer to the base's ``test_mode`` net in
release 1.4 and none in release 2.0. Both nets are constant in the
functional workload, so these cells draw only their leakage (0.19 uW in
the base of either release). The trees are sized by the fanout limit
(about 6,800 scan enables) more than by timing. The clock-tree stage of
the first trial of these constraints (commit 4c8f2a7 with release 1.4's
RTL, stopped at the detailed route) put in 715 hold buffers, and run
040's clock-tree stage 1,475, as release 1.4's did (1,473), so the hold
repair's count is not a figure of the constraints alone.

Second build
------------

The second build's placement and clock-tree databases were the first
build's byte for byte, its route stamps took the same names, and its
ECO rounds ended at the first build's figures (base -0.436 and -0.404 ns
after its first two rounds, strip +0.083 ns after its first). It had
not reached its final databases when this record was written, so the
layout digest of ``runs/040-layout-digest.txt`` is not yet repeated. The
second build runs the ECO recipe of a66b94e, so its strip will stop where
the first build's did.

Views
-----

``make views VARIANT=strip`` wrote the strip's views, and ``make
check-views`` passed 8 of 11 items: the slow, typical and fast timing
views have no setup or recovery check on ``test_mode``
(``test_mode has no setup or recovery check against clk or pclk``). The
views are written with the layout flow's constraints, whose merged mode
now leaves ``test_mode`` untimed (commit 4c8f2a7), and the check accepts
an untimed input only for the clocks, supplies and unread inputs. This is
open.

What was not run
----------------

The release bars, the views of the base, the integration tables and a
full build with commit 51e179e.
