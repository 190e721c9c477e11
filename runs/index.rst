Runs
====

Each row is one run of the layout flow. Slack is the worst setup slack at the
slow corner after the stage's repair, as the flow reports it with ideal
clocks before the clock tree, and for run 005 also in the functional mode
(``make placed-timing``).

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells
     - std-cell area (mm2)
     - record
   * - 001
     - detailed placement
     - -1.10
     - -145.7
     - -0.50 (not repaired)
     - not routed
     - not routed
     - 69,066
     - 1.076
     - 001-first-placement.rst
   * - 002
     - detailed placement
     - -0.49
     - -54.0
     - -0.46 (not repaired)
     - not routed
     - not routed
     - 69,261
     - 1.079
     - 002-placement-on-measured-core.rst
   * - 003
     - detailed placement
     - -0.68
     - -25.4
     - not repaired
     - not routed
     - not routed
     - 54,799
     - 0.877
     - 003-placement-shared-datapath.rst
   * - 004
     - detailed placement
     - -0.31
     - -3.45
     - not repaired
     - not routed
     - not routed
     - 54,673
     - 0.873
     - 004-placement-shared-datapath-final.rst
   * - 005 base
     - detailed placement
     - -0.54 (func -0.33)
     - -10.7 (func -5.18)
     - not repaired
     - not routed
     - not routed
     - 54,550
     - 0.869
     - 005-placement-both-revisions.rst
   * - 005 strip
     - detailed placement
     - -0.40 (func -0.32)
     - -19.1 (func -6.47)
     - not repaired
     - not routed
     - not routed
     - 54,772
     - 0.872
     - 005-placement-both-revisions.rst
   * - 010
     - clock tree (run 002 and run 004 placements)
     - -1.03
     - -39.7
     - -0.02
     - not routed
     - not routed
     - 69,261 (run 002 netlist)
     - 1.079
     - 010-clock-tree.rst
   * - 011
     - global route, stopped
     - not reached
     - not reached
     - not reached
     - 6,300 to 18,100
     - not routed
     - 69,261 (run 002 netlist)
     - 1.079
     - 011-global-route-overflow.rst
   * - 012
     - global route probe after placement, slot accumulators moved
     - -0.44 (func -0.29)
     - -9.16 (func -5.04)
     - not repaired
     - 2,224 (run 005 placement: 13,266)
     - not routed
     - 54,792
     - 0.873
     - 012-open-south-east-corner.rst
   * - 013
     - clock tree (functional mode), global-route probes after placement
     - +0.002 (func, after the tree)
     - 0.0 (func)
     - +0.041 (func)
     - 1,549, then 3 with the east corridor
     - not routed
     - 59,381 (old core, after the tree)
     - 1.003
     - 013-east-corridor.rst
   * - 014
     - clock tree at three densities, global route
     - -0.14 (flow, after the tree), +0.005 (global route, after repair)
     - -0.49 (flow, after the tree)
     - +0.03 (flow, after the tree)
     - 1,660 at 0.75, 24 at 0.60, then 1 and 0 with the route-stage layers
     - not routed
     - 59,750 (after the tree)
     - 1.013
     - 014-density-and-route-layers.rst
   * - 015
     - GDS and the first full sign-off run (base)
     - -2.53 (func, routed, sign-off)
     - see the sign-off report
     - -0.27 (fast, sign-off)
     - 0
     - 0 router violations; decks not finished when recorded
     - about 59,900 before fill
     - 1.010
     - 015-first-routed-signoff.rst
   * - 016
     - GDS and full sign-off (base, before the ECO); ECO'd database through timing
     - -0.414 (func, routed, sign-off); -0.457 after the ECO
     - -3.95 (ECO extraction); -4.25 after the ECO
     - -0.405 (slow, sign-off); -0.034 (fast) after the ECO
     - 0
     - 0 router violations; drc and lvs PASS
     - 54,899 placed, about 60,000 routed
     - 1.009
     - 016-pocket-rc-gated-clocks.rst
   * - 017
     - GDS and full sign-off without recording (base); far-register clock buffers, route-stage repair, a clock rule not kept
     - -0.240 (func, routed, sign-off, after the ECO)
     - -0.531 (func, sign-off)
     - -0.234 (fast, sign-off)
     - 0
     - 0 router violations; sign-off found 103 opens and 154 minimum-area misses on the rule's clock nets
     - not counted (62,444 signal nets)
     - 1.058
     - 017-clock-slew-route-repair.rst
   * - 018
     - global route of the strip revision (trials at global route)
     - -1.624 before repair, -0.114 at the route gate (strip, Metal3 0.30)
     - -0.7 at the route gate
     - -0.754 at the route gate
     - 58 gcells at Metal3 0.40; 14 to 25 at density 0.52; 0 at Metal3 0.30
     - not routed
     - about 62,500 after the tree
     - not measured
     - 018-strip-global-route.rst
   * - 019
     - release 1.0 (commit 943584b, clean checkout): GDS and full sign-off of both revisions
     - base -0.028, strip -0.045 (func, routed, sign-off)
     - base -0.028, strip -0.045 (func, sign-off)
     - base -0.048, strip -0.134 (fast, sign-off)
     - 0 in both
     - 0 router violations; drc, lvs and antenna PASS in both
     - base 62,144, strip 62,537 placed cells (sign-off count)
     - base 1.053, strip 1.058
     - 019-release.rst
   * - 020
     - three ECO rounds with SRAM pin buffers, on run 019's routed databases (its checkout brought forward to 54b1b54): GDS and full sign-off of both revisions
     - base +0.026, strip +0.060 (func, routed, sign-off)
     - 0 in both (func, sign-off)
     - base -0.025, strip -0.136 (fast, sign-off)
     - 0 in both (route of run 019)
     - 0 router violations; drc, lvs and antenna PASS in both
     - not counted
     - base 1.059, strip 1.063
     - 020-eco-rounds.rst
   * - 021
     - trial: leaf clock buffers sg13g2_buf_8 and shared tie cells, from run 019's placements to global route
     - base -0.025, strip -0.224 (route gate)
     - base -0.0, strip -1.9 (route gate)
     - base -0.652, strip -0.704 (route gate)
     - 0 in both
     - not routed
     - 58,255 routed nets (base; run 019: 61,536)
     - 0.957 at the tree (base; run 019: 1.012)
     - 021-leaf-buffers-tie-cells.rst
   * - 022
     - the ECO again (SRAM input buffers at the pin) on run 020's checkout brought forward to b8b7c5a: GDS and full sign-off of both revisions
     - base +0.006, strip +0.055 (func, routed, sign-off)
     - 0 in both (func, sign-off)
     - base -0.0007, strip -0.134 (fast, sign-off)
     - 0 in both (route of run 019)
     - 0 router violations; drc, lvs and antenna PASS in both
     - not counted
     - base 1.058, strip 1.062
     - 022-eco-rerun.rst
   * - 023
     - clean checkout of e2002e9 (leaf clock buffers, shared tie cells, ECO reading its SDC after its extraction): base to GDS and sign-off (again at 89f63c2, open items and clock report only), SIGNOFF PASS and own checks PASS; strip to its third ECO round, which stopped on RSZ-0074; that round again with 72946a1's ECO, GDS and sign-off in a development variant (trial)
     - base +0.065 (func, routed, sign-off); strip +0.062 after ECO round 2 (ECO's extraction)
     - 0 (base, sign-off)
     - base +0.050 (fast, sign-off); strip +0.037 after ECO round 2
     - 0 in both (route gate)
     - base: 0 router violations; drc, lvs and antenna PASS
     - 58,969 placed (base)
     - base 1.000
     - 023-clean-run.rst
   * - 024
     - trial and analysis: scan chains by the tree's leaves (clock tree and global route of run 023's placed base); routed clock latency by gate against placement and global-route estimates (runs 022 and 023)
     - base_slo2 +0.027 (route gate)
     - -0.0 (route gate)
     - not read
     - 0 (base_slo2)
     - not routed
     - not counted
     - not read
     - 024-scan-leaf-order-clock-latency.rst
   * - 025
     - release 1.1: clean checkout of 342a321, both revisions to GDS and sign-off with --record, then the release bars of each; SIGNOFF PASS and own checks PASS in both; views, check-views, pin comparison, integration tables
     - base +0.065, strip +0.062 (func, routed, sign-off)
     - 0 in both (sign-off)
     - base +0.050, strip +0.049 (fast, sign-off)
     - 0 in both (route gate)
     - 0 router violations; drc, lvs and antenna PASS in both
     - base 58,969, strip 59,468 placed
     - base 1.000, strip 1.007
     - 025-release.rst
   * - 026
     - trials of an own clock tree on run 025's placements (tree stage, global route), and one routed trial (own1, base) to sign-off: SIGNOFF FAIL on ``rtl`` (pairing of renamed array registers), every other check PASS, own checks PASS
     - own1 base +0.082 (func, routed, sign-off)
     - 0 (sign-off)
     - own1 base +0.050 (fast, sign-off)
     - 0 in both (route gate, own1 and own4)
     - own1: drc, lvs and antenna PASS
     - own1 base 58,060 placed
     - own1 base 0.959
     - 026-own-clock-tree.rst
   * - 027
     - clean checkout of 570408d (own clock tree), both revisions; base: SIGNOFF FAIL on clocks alone (clock slew 160 ps on 2 pins), 29 checks and own checks PASS; the strip's sign-off and the release bars were stopped with that session and not run again
     - base +0.080 (sign-off), strip -0.024 (ECO's own extraction)
     - 0 (ECO's own extraction, base)
     - base +0.050, strip +0.050 (ECO's own extraction)
     - 0 in both (route gate)
     - base: drc, lvs and antenna PASS
     - base 57,803 placed
     - base 0.956
     - 027-release-candidate.rst
   * - 028
     - release 1.2: clean checkout of 90bd474 (own clock tree with the leaf bound), both revisions to GDS and sign-off with --record, then the release bars of each; SIGNOFF PASS and own checks PASS in both; views, check-views, pin comparison, integration tables; trials own5 to own7 of the tree alongside
     - base +0.067, strip +0.067 (func, routed, sign-off)
     - 0 in both (sign-off)
     - base +0.050, strip +0.050 (fast, sign-off)
     - 0 in both (route gate)
     - 0 router violations; drc, lvs and antenna PASS in both
     - base 57,936, strip 58,270 placed
     - base 0.958, strip 0.961
     - 028-release-1.2.rst
   * - 029
     - trials after release 1.2 on run 025's placements (tree stage and global route): small clusters merged into neighbours (own8), and a slew floor for the balance (own9, taken); register skew at global route 0.363 (base) and 0.310 ns (strip), 0.370 and 0.371 ns after own9's detailed route (ECO not finished)
     - base -0.081, strip -0.026 (route gate, own9)
     - -0.4, -0.0 (route gate)
     - base -0.300, strip -0.228 (route gate, before the ECO)
     - 0 in both (route gate)
     - own9 routed in detail in both; no sign-off
     - own9 base 57,025, strip 57,307 at global route
     - not read
     - 029-small-clusters.rst
   * - 030
     - trial of the spare groups (100, from 128 um of a group's centre), the capture registers beside their SRAMs and the RTL's register names, both revisions to global route; the strip's spare check failed (one register 151.5 um from its group), so the picker was changed to 137 um from a group's farthest cell and 105 groups
     - base +0.013, strip -0.093 (route gate)
     - 0.0, -0.9 (route gate)
     - base -0.311, strip -0.264 (route gate)
     - 0 in both (route gate)
     - not routed
     - base 57,593, strip 57,919 at global route (1,700 spares each)
     - not read
     - 030-spares-trial.rst
   * - 031
     - release candidate 1.3: clean checkout of 74afcc1, both revisions to GDS and sign-off with --record; base SIGNOFF FAIL (rtl pairing, the spare_removed fault's build), own checks PASS; register skew 0.528 ns (base); second build of the same commit for the layout digests
     - base +0.120 (func, routed, sign-off)
     - 0 (sign-off)
     - base +0.051 (fast, sign-off)
     - 0 in both (route gate)
     - 0 router violations; base drc, lvs and antenna PASS
     - base 58,283 placed (1,785 spares)
     - base 0.969 (0.941 without the spares)
     - 031-release-candidate-1.3.rst
   * - 032
     - trial of the metal-only ECO stage (make metal-eco) on a scratch copy of run 028's base with two added spare groups: an inverter pair on a two-pin net, to GDS; frozen (base layers, logic, pins) PASS
     - +0.067 before and after (slow, extracted as sign-off does)
     - 0
     - +0.050 before and after (fast, extracted)
     - not run (incremental route)
     - 0 router violations, 0 antenna violations; sign-off drc PASS (0)
     - 57,942 placed (run 028's 57,936 and 6 spares), unchanged
     - not read
     - 032-metal-eco-scratch.rst
   * - 033
     - metal-only ECO trial on a copy of run 031's final base: two spare inverters of spare_g07 in series on _040585_, to GDS; sign-off with [frozen] base layers, logic and pins against run 031's base: frozen PASS, rtl FAIL as run 031's base, drc still running when recorded
     - +0.063 before and after (flow's SDC, the ECO's extraction)
     - 0
     - +0.051 before and after (fast, the ECO's extraction)
     - not run (incremental route)
     - 0 router violations, 0 antenna violations
     - 58,283 placed, unchanged (two spares used)
     - not read
     - 033-metal-eco-trial.rst
   * - 034
     - trials of the clock trunk from run 031's placements (tree stage and the route stage's global route, 7 threads): SRAM-clear upper trunk groups (tk1, dropped), then pads in the trunk on the tree stage's global route (tk2 to tk5); base register skew 0.512 to 0.357 ns at global route
     - base -0.035 (route gate, tk5)
     - -0.1 (route gate)
     - base -0.327 (route gate)
     - 0 (route gate)
     - not routed
     - base 55,542 after the tree stage (tk5)
     - not read
     - 034-trunk-pads.rst
   * - 035
     - release 1.3: clean checkout of 0e4be47, both revisions to GDS and sign-off with --record, release bars, views, pin comparison; SIGNOFF PASS in both (and under --release), own checks PASS; register skew 0.297 / 0.306 ns; a second clean build of the same commit at 7 threads gave the recorded layout digests in both revisions (LAYOUT DIGEST PASS)
     - base +0.234, strip +0.127 (func, routed, sign-off)
     - 0 (sign-off)
     - base +0.051, strip +0.051 (fast, sign-off)
     - 0 in both (route gate)
     - 0 router violations; drc, lvs and antenna PASS in both
     - base 58,226, strip 58,654 placed (1,785 spares each)
     - base 0.969, strip 0.976 (0.942 and 0.948 without the spares)
     - 035-release-1.3.rst
   * - 036
     - metal-only ECO trial on a copy of run 035's final base: two spare inverters of spare_g07 in series on _040585_, to GDS; sign-off with [frozen] base layers, logic and pins against run 035's base: every check PASS (frozen, rtl, equiv, drc among them) but record, since the unreleased trial has no row in runs/signoff.csv
     - +0.234 before and after (flow's SDC, the ECO's extraction)
     - 0
     - +0.050 before and after (fast, the ECO's extraction)
     - not run (incremental route)
     - 0 router violations, 0 antenna violations; sign-off drc PASS
     - 58,226 placed, unchanged (two spares used)
     - not read
     - 036-metal-eco-trial-1.3.rst
   * - 037
     - trials of the TPC_ALTERNATE change in metal on copies of run 035's final databases: hold chain of spares ahead of the held bit, leaves off the gate outputs (their load cost the GUARD word 0.06 ns of hold), XOR gates receiving long nets (a strip route failed one antenna rule at 204 against 200); the committed tables route clean in both revisions; sign-off --only logic,timing PASS in both
     - base +0.234, strip +0.124 (func, sign-off's logic and timing groups)
     - 0
     - base +0.043, strip +0.051 (fast, sign-off)
     - not run (incremental route)
     - 0 router violations, 0 antenna violations in both (committed tables)
     - unchanged, 27 spares used in each
     - not read
     - 037-tpc-alternate-trials.rst

   * - 038
     - release 1.4: clean checkout (698a43e, moved to 1d94ec1 after the base stopped at the change's layout digest), both revisions' release 1.3 layouts rebuilt to run 035's digests, the TPC_ALTERNATE change in metal from 27 spares, sign-off of the change with --record, release bars, views, pin comparison; SIGNOFF PASS in both (and under --release), own checks PASS; a second application in another folder gave the recorded digests
     - base +0.234, strip +0.124 (func, routed, sign-off)
     - 0 (sign-off)
     - base +0.043, strip +0.051 (fast, sign-off)
     - not run (incremental route)
     - 0 router violations, 0 antenna violations; drc, lvs and antenna PASS in both
     - base 58,226, strip 58,654 placed (unchanged; 27 spares used each)
     - base 0.969, strip 0.976 (unchanged)
     - 038-release-1.4.rst
   * - 040
     - release 2.0: two clean checkouts (471c048 and b6a23b2, moved to a66b94e before the ECO and the first to 0391a9c before the strip's final stage), both revisions to GDS, sign-off with --record; base SIGNOFF FAIL on setup, strip SIGNOFF PASS (own checks FAIL on the spare check's area); a third ECO approach tried on a copy of the base
     - base -0.404, strip +0.118 (func, routed, sign-off); base trial +0.128 (ECO's extraction)
     - base -0.63 (sign-off, 4 endpoints)
     - base +0.050, strip +0.046 (fast, sign-off)
     - 0 at global route in both
     - 0 router violations; drc, lvs and antenna PASS in both
     - base 58,765, strip 59,340 placed
     - base 0.980, strip 0.989
     - 040-release-2.0.rst
   * - 042
     - release 2.0 with the outer-loop port mended (RTL b5ec754): one clean checkout, moved to later commits before sign-off; both revisions to GDS, the strip with the clock-skew ECO stage (72faa50); sign-off with --record and under the release bars; SIGNOFF PASS and own checks PASS in both
     - base +0.137, strip +0.089 (func, routed, sign-off)
     - 0.0 in both
     - base +0.051, strip +0.051 (fast, sign-off)
     - 0 at global route in both
     - 0 router violations; drc, lvs and antenna PASS in both
     - base 58,869, strip 59,235 placed
     - base 0.976, strip 0.982
     - 042-release-2.0-rebuild.rst
   * - 043
     - release 2.0's RTL with a diode beside each SRAM input and each gate that an SRAM output drives (d7aa79d): one clean checkout, moved to later commits that changed no layout stage's input; both revisions to GDS and sign-off with --record; base SIGNOFF FAIL on the faults check alone, then SIGNOFF PASS at b0e0be8, strip SIGNOFF OPEN on its setup goal; own checks OPEN in both (GDS antenna check, cell area)
     - base +0.125, strip +0.017 (func, routed, sign-off)
     - 0.0 in both
     - base +0.044, strip +0.032 (fast, sign-off)
     - 0 at global route in both
     - 0 router violations; drc, lvs and antenna PASS in both; GDS antenna check: 2 nets (base) and 1 net (strip) at 202.0 to 203.6 against 200, no SRAM net
     - base 60,888, strip 61,332 placed
     - base 0.987, strip 0.993
     - 043-sram-antenna-diodes.rst

The RTL is frozen from commit 4f2bfbc; runs 013 to 038 use it. Runs 037
and 038 add release 1.4's patch on a copy of it. Run 040 uses release
2.0's RTL, frozen at commit 0d41acd, and run 042 its RTL frozen again at
b5ec754, as does run 043. Runs 039 (``039-release-2.0-bench.rst``) and 041
(``041-outer-loop-port.rst``) ran the benches only and have no row here.
