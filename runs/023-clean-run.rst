Run 023: both revisions from a clean checkout with leaf clock buffers, shared tie cells and the ECO reading its port budgets as sign-off does
=============================================================================================================================================

A clean clone of commit e2002e9 into an empty build folder, with an empty
HOME: ``make signoff VARIANT=base NUM_CORES=7`` on cores 0 to 6 and, once
the base's placement was stamped, ``make gds VARIANT=strip NUM_CORES=7`` on
cores 7 to 13, from 02:49 UTC. (A start at 80e9805 was stopped during
synthesis, nine minutes in, to take e2002e9.) Compared with run 022 the
run carries the clock-tree change of run 021 (leaf buffers
``sg13g2_buf_8``, tie cells shared by up to 8 pins within 40 um), the
ECO's second reading of its extraction before the delay cells (403bc24)
and e2002e9: the ECO reads the block's SDC only after its extraction, as
sign-off reads it, so that each port budget's reference register (the
register nearest the mean clock arrival) is chosen on extracted
parasitics. Before e2002e9 the ECO chose it with no parasitics: on run
022's strip it took ``u_outer_loop.fifo_entry[0][0]`` and read the hold of
``srch_power[7]`` into the peak picker at +0.09 ns where sign-off read
-0.134 ns; read after the extraction, the ECO's own report gave hold
-0.133 ns and setup +0.055 ns, sign-off's -0.134 and +0.055 ns.

Flow
----

.. code-block:: text

   stage (log time, UTC)                     base                              strip
   synthesis to placement                    02:50 to 02:58                    (base netlist) to 03:07
   clock tree                                03:02                             03:16
   global route and route gate               03:19, PASS: overflow 0,          03:38, PASS: overflow 0,
                                             setup -0.025 ns                   setup -0.224 ns
   detailed route                            04:20                             04:38
   ECO round 1 (own extraction after)        setup -0.001, hold -0.005 ns      setup -0.074, hold -0.015 ns
   ECO round 2                               setup +0.049, hold +0.050 ns      setup +0.062, hold +0.037 ns
   ECO round 3                               setup +0.065, hold +0.050 ns      stopped: RSZ-0074
   final database and GDS                    05:15                             not reached

The ECO's first round before repair read setup -0.002 ns and hold -0.691
ns on the base (the route stage leaves hold to the ECO) and setup -0.173
ns and hold -0.843 ns on the strip; it put in 8 port buffers in each, 16
(base) and 21 (strip) SRAM pin buffers, and 66 (base) and 9 (strip) delay
cells after hold repair.

The strip's third round stopped in the design repair that follows the
delay cells:

.. code-block:: text

   ECO: hold 0.037 ns at u_config_crossing.u_apb_registers.g_register[1].word[19]$_DFFE_PN0P_/D, delay cell eco3_hold_0 (sg13g2_dlygate4sd1_1)
   ...
   ECO after 3 delay cells (estimates for changed nets): setup WNS 0.062 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns
   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_105690_/Y' and net '_025585_' at grid (284400, 450000): found route to 1 pins, expected 2

The net is not one that the round had touched. The ECO stage ends on the
error, so the strip has no final database from this run. From commit
72946a1 the ECO reports such a stop and goes on, as it already did for
setup repair; the strip's third round was run again with it in a
development variant (below).

Base sign-off
-------------

The first ``make signoff`` of the base (from 05:15) passed every check
that had finished, slack included (42 of 43 items), and failed the slack
group only on its pending row, under which nothing failed any more
(``nothing fails under the pending row ul_track_pc:slack: remove the
row``). It was stopped during drc, since its verdict could only be FAIL,
and sign-off was run again from 05:46 in the same checkout, brought
forward to commit 89f63c2, which differs from e2002e9 only in the open
items (the base's rows removed), in ``make clock-report`` reading
sign-off's extraction (below) and in the clock report's listing by gate;
no flow stage's inputs changed, so ``make signoff`` ran ``signoff run``
and the own checks alone.

.. code-block:: text

   SIGNOFF PASS ul_track_pc-base: 29 passed; not applicable: lock, frozen, rebuilt, levels, record
   OWN CHECKS PASS   (clock_insertion, utilization 44.15%, scan_shift, reset_sim)

.. code-block:: text

   figure                                run 022 (b8b7c5a)             run 023 (e2002e9, sign-off at 89f63c2)
   setup WNS (func, slow)                +0.006 ns                     +0.065 ns
   hold WNS (fast)                       -0.0007 ns (1 endpoint)       +0.050 ns
   clock slew (typ)                      133.7 ps                      69.9 ps
   port skew, clk, func (slow/typ/fast)  0.228 ns at slow              0.215 / 0.139 / 0.089 ns (at most 0.5)
   IR drop VDD / VSS                     0.084% / 0.086%               0.070% / 0.061%
   power                                 42.67 mW                      39.43 mW (clock 12.89, run 022: 16.08)
   placed cells, cell area               62,436, 1,057,534 um2         58,969, 1,000,221 um2
   routed utilization (own)              46.68%                        44.15%
   wire length                           4,276,980 um                  4,248,642 um
   drc, lvs, antenna, routing            PASS                          PASS (0 router violations)

The figures went to ``runs/signoff.csv`` by ``--record``; verdict lines
and own checks are in ``023-signoff.txt``, the worst setup and hold paths,
the clocks, IR, DRC, antenna and routing items, the clock report and the
global route's congestion in ``023-report-excerpts.txt``, and the layout
picture in ``023-base-floorplan.png``.

The worst setup path is an SRAM read (``u_finger_state.u_macro/A_DOUT[36]``
to the memory test's ``fs_capture[36]``, +0.065 ns); the worst hold path at
fast is a scan shift (``u_config_crossing.cfg_default_target[8]`` to
``u_outer_loop.dbg_done`` SCD, +0.050 ns, the ECO's hold margin). The scan
path that run 022 missed by 0.7 ps no longer binds: the ECO's second
reading of its extraction put delay cells on what hold repair's estimates
had left.

The release bars were then applied in the same checkout, with the
figures just recorded (``signoff run signoff/ul_track_pc.toml --release``,
a run of its own): ``SIGNOFF PASS ul_track_pc-base: 30 passed``, the
record check comparing 19 figures. (A first attempt compared against the
checkout's earlier ``signoff.csv``, which had been set aside by hand, and
failed the record check on three figures; it does not count.) No release
is tagged, since the strip revision is not signed off.

Own checks
----------

Routed utilization 44.15% (PASS, 45%). The clock report on sign-off's
extraction of the final database:

.. code-block:: text

   figure (ns)                 slow      fast
   register insertion         2.690     1.201
   SRAM insertion             1.945     0.884
   register skew              0.847     0.404
   register mean              1.992     0.868
   SRAM mean offset          -0.330    -0.144
   rake mean                  1.968     0.847
   searcher mean              1.988     0.875
   rake - searcher           -0.021    -0.028
   CLOCK REPORT PASS

Insertion is 10 ps under the 2.7 ns limit. Up to run 022 the clock report
read the flow's own extraction (``6_final.spef``), which on run 022's base
gave 0.129 ns less insertion at slow than sign-off's extraction of the
same database (2.662 against 2.791 ns): measured as run 022's own check
measured it, run 022's base passed insertion, and on sign-off's
parasitics it did not. From 89f63c2 (and dc4f333 with ac44ef3 on the main line) the
report reads sign-off's SPEF of each corner whenever sign-off's copy of
the final database is the same file, and names the files it read.

Register skew, 0.847 ns at slow and 0.404 ns at fast, stays above the
plan's budget of 0.4 ns at slow; run 024 reads where it comes from.

Strip
-----

The strip's third round was run again with commit 72946a1's ECO (the
stop reported, the round going on) in a development variant
(``strip_e23``) of the working copy, from run 023's second-round database,
7 threads, followed by the final database, GDS, and a full ``signoff run``
of the strip's configuration in run 023's checkout (``-D
variant=strip_e23``, no ``--record``), which compared it with run 023's
base final database for the frozen logic and pin order. This is a trial,
not a build from committed files.

.. code-block:: text

   ECO: design repair of the delay cells stopped: RSZ-0074
   ECO after: setup WNS 0.062 ns, TNS 0.000 ns, hold WNS 0.050 ns, TNS 0.000 ns

   SIGNOFF FAIL ul_track_pc-strip_e23 (not signed off): 29 passed; failed: record; not applicable: lock, rebuilt, levels, faults
   ERROR record       0 of 1 items passed
           error run: runs/signoff.csv has no row for ul_track_pc-strip_e23: run once with --record, and commit it

Every check passed but the record check, which has no recorded figures of
a development variant to compare with. Setup +0.062 ns and hold +0.049 ns
(sign-off); clock slew 60.4 ps; port skew 0.274 ns (clk, slow, at most
0.5); IR drop 0.102% VDD and 0.104% VSS at 40.85 mW; frozen logic and pin
order 0 changes; drc, lvs and antenna PASS. The shared tie cells, grouped
by each revision's own placement, did not break the frozen-logic check.
The project's checks on the trial's final database, run by hand with the
same scripts: clock report on sign-off's extraction, insertion 2.678 ns at
slow, skew 0.833 ns (PASS against 2.7 ns); utilization 50.98% (PASS, 54%);
pin comparison with run 023's base PASS (463 kept pins, 33 north pins);
scan shift PASS; reset simulation PASS.

Open
----

- The strip revision from committed files: the next full run takes
  72946a1's ECO. The trial above says what to expect, and is not that run.
- Register skew above the plan's budget in both revisions (run 024).
