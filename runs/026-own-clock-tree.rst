Run 026: an own clock tree for power, area and margin
=====================================================

Trials, not a sign-off run. Every trial starts from run 025's placed
databases of both revisions (clean checkout of 342a321), copied into
worktrees of the commit under test, each with its own build folder. The
tree stage ran at 4 threads; the figures come from ``make clock-report``
(slow and fast corner, one corner a session) on placement estimates, on a
global route of the clock-tree database (``openroad`` with the route
stage's layer settings and ``estimate_parasitics -global_routing
-spef_file``, here called "tree GRT"), or on the route stage's final global
routes, and from ``make clock-power`` with the activity of run 025's
sign-off.

Where the power goes
--------------------

Sign-off's per-instance table of run 025's base, joined with the activity
of its workload, splits the clock network (12.89 mW, with the far-register
and fanout buffers that ``scripts/power_groups.py`` left out before this
run) by the clock that each cell carries:

.. code-block:: text

   cells                                  count    power
   builder buffers on every clk edge        433   8.15 mW
   delay buffers on every clk edge           55   1.34 mW
   dummy loads                              431   0.45 mW
   buffers behind a clock gate            1,322   1.30 mW
   pclk buffers                             120   0.93 mW
   far-register and fanout buffers          249   0.34 mW
   clock gates (83)                          83   0.17 mW

The register tree was eleven ``sg13g2_buf_16`` deep (an H-tree with a
buffer every 200 um), and the delay buffers matched the gated branches to
it. The gated branches toggle in 1 to 20% of the cycles and cost little
power, but their H-trees hold most of the area.

The tree builder's settings
---------------------------

.. code-block:: text

   trial (base, tree stage)          insertion  skew    clock power (estimate)
   run 025 (200 um between buffers)  2.406      0.502   13.09 mW
   300 um                            2.209      0.545   12.17 mW
   400 um                            2.466      0.928   11.49 mW
   600 um                            2.097      0.604   11.35 mW
   600 um, sink_clustering_levels 2  (the same tree as 600 um)

Placement estimates, slow corner, ns. The estimate read run 025's tree
1.6% above sign-off's figure of the routed block (13.09 against 12.89 mW).
A longer spacing saves up to 1.7 mW and leaves the skew; no setting of the
builder reaches the power target, so the tree was rebuilt.

Own tree
--------

``flow/clock_tree_own.tcl`` takes the builder's tree out and gives every
register the same stages (the plan's Clock tree section). The trials:

.. code-block:: text

   trial  trunk            balance                 revision  tree stage      tree GRT        route stage GRT
   own1   groups of 8      none                    base      1.896 / 0.343   2.483 / 0.814   2.508 / 0.837
                                                   strip     1.935 / 0.439   2.885 / 1.238   2.360 / 0.747
   own2   H-tree           placement               base      2.049 / 0.280   3.032 / 1.156   (stopped, EST-0104)
                                                   strip     2.016 / 0.283   2.848 / 1.034   (stopped, EST-0104)
   o3b    H-tree, 300 um   placement               base      (not read)      2.887 / 0.745   -
   g1     groups of 8      placement, then GRT     base      -               2.308 / 0.555   -
                                                   strip     -               2.433 / 0.711   -
   1.1    builder          -                       base      2.406 / 0.502   2.734 / 0.787   (routed: 2.690 / 0.847)

Register insertion / register skew at slow, ns. g1 was built outside the
flow on the same databases (slow corner only). On release 1.1's tree the
tree GRT read 2.734 and 0.787 ns where sign-off's extraction of the routed
block read 2.690 and 0.847 ns, so a global route of the tree is the figure
to judge a tree by. Placement estimates do not see the detours: every
variant lost 0.3 to 0.9 ns of skew between the two.

The H-tree (own2) was balanced by construction on the floor, but its long
forks routed around the SRAMs (``clknet_own_clk_H1_1`` reached its two
ends 0.19 ns apart), and its extra levels added insertion. It is not kept.
Balancing on the global route within the tree stage took the base from
0.814 to 0.555 ns and the strip from 1.238 to 0.711 ns. The route stage's
repair stopped with EST-0104 when the same balance ran there (own2), so
the second balance runs inside the tree stage.

Routed own1 (base): the detailed route of own1's base, extracted by the
ECO's first round with sign-off's rules, read 2.512 ns of insertion and
0.952 ns of skew. Its latest registers sat behind one branch that
straddled the slot-accumulator SRAM: leaves 180 um north of the SRAM hung
on a branch buffer south of it, and each net of that branch took 0.3 ns.
From commit 2873405 leaf clusters, branches and the first trunk level are
cut until their box overlaps no SRAM.

Power and area at the tree stage
--------------------------------

.. code-block:: text

   figure (base)                       run 025 tree     g1
   clock network (estimate)            13.09 mW         6.48 mW
   total (estimate)                    39.21 mW         32.55 mW
   clock cells                         2,199 buffers,   1,741 buffers,
                                       431 dummy loads, 231 gates
                                       83 gates         (148 copies)
   hold buffers in the tree stage      1,718            331 (own1)

The strip's estimate is 6.68 mW (g1) against 13.54 mW from run 025's
sign-off.

Not kept, and why
-----------------

- ``repair_design`` in the tree stage after the tree's edits crashed
  (signal 11 in OpenSTA's network). The enable nets that drive several gate
  copies (up to 35 loads) are left to the route stage's design repair.
- The H-tree, and a trunk span of 300 um with repeaters on long H-tree
  forks (o3a, o3b): deeper, with more insertion and no less skew on the
  global route.

Routed trial own1 (base)
------------------------

Own1's base (no balancing, clusters across SRAMs allowed) went on from its
global route through detailed routing, the three ECO rounds, the final
database and ``make signoff`` in its trial worktree (7 threads):

.. code-block:: text

   SIGNOFF FAIL ul_track_pc-base (not signed off): 29 passed; failed: rtl; not applicable: frozen, rebuilt, levels, record
   OWN CHECKS PASS   (clock_insertion, utilization 42.32%, scan_shift, reset_sim)

   figure                         release 1.1 (run 025)   own1
   setup WNS (func, slow)         +0.065 ns               +0.082 ns
   hold WNS (fast)                +0.050 ns               +0.050 ns
   register insertion, slow       2.690 ns                2.495 ns
   register skew, slow / fast     0.847 / 0.404 ns        0.938 / 0.556 ns
   clock network power            12.89 mW                6.87 mW
   power                          39.43 mW                33.32 mW
   cell area                      1,000,206 um2           958,783 um2
   placed cells                   58,969                  58,060
   clock slew (typ)               69.9 ps                 89.8 ps

Equivalence with the synthesised netlist, structure, crossings,
electrical, clocks, slack, gatesim, power, IR, DRC, LVS and antenna passed
with the gate copies. The ``rtl`` check failed: it paired 17 registers of
``u_path_manager`` (``pair_power[1][*]`` of the RTL with the netlist's ``pair_power[1][*]``,
while the netlist's ``pair_power[0][16..31]`` found no partner), so their next states differ and five inputs of
the slot-accumulator SRAM with them; 30 points stayed undecided. The final
netlist's register names are the same as release 1.1's, whose ``rtl``
check passed, and ``equiv`` proved this netlist equal to the synthesised
one. The check was run again on the same database (below).

The ``rtl`` check run again alone on the same database
(``signoff run ... --only rtl``) failed the same way, so the pairing does
not change from run to run on one netlist. The registers that it pairs
wrongly are elements of the unpacked arrays ``pair_power`` and
``pair_index`` (``logic [15:0] pair_power [4]``), whose 48 flip-flops the
synthesised netlist names ``pair_power[0][0..31]`` and
``pair_power[1][0..15]`` where the RTL has ``pair_power[0..3][0..15]``, and
constant bits of ``pair_index`` that synthesis ties off. On release 1.1's
netlist the check paired them; the netlist of the own tree differs only in
the clock network and the repairs, not in these registers or their gates
(``u_path_manager.u_pair_gate`` in both). The same check, run alone on the
tree-stage databases (``4_cts.odb``) of release 1.1 and of own1, passed on
both: the gate copies do not make it fail. On own1's later databases it
failed the same way from the global route on (``5_1_grt``,
``5_3_fillcell`` and the first ECO round), so the pairing is lost in the
route stage's repair (design repair, which buffers the gate copies'
enables, and setup repair on the global routes), as release 1.1's netlist
did not lose it. ``equiv`` proved own1's final netlist
equal to the synthesised one, and the synthesised netlist's registers
passed ``rtl`` at the tree stage, so the failure is in the pairing, not in
the logic. The command's guide says proofs are surer when flip-flops keep
the RTL's names; that synthesis change is the next step. Until the check
passes, a run of the own tree cannot be signed off, and release 1.2 is not
made.

Kept tree at global route (own4, commit 2873405)
------------------------------------------------

Own4 adds the SRAM rule, the SRAM buffers' sizing and three balance
passes. The strip went through the tree stage and the route stage's
global route and repair (route gate PASS: overflow 0, setup -0.100 ns),
then was stopped for the clean-checkout run 027:

.. code-block:: text

   make clock-report VARIANT=strip CLOCK_STAGE=grt
   figure (ns)                 slow      fast
   register insertion         2.164     1.057
   SRAM insertion             1.627     0.886
   register skew              0.434     0.208
   register mean              1.905     0.934
   SRAM mean offset          -0.387    -0.156
   rake - searcher            0.022     0.033
   CLOCK REPORT PASS

   make clock-power (strip, global-routed database, run 025's activity)
   clock network     6.994 mW
   total            34.323 mW

   cell area at global route: 951,727 um2 (run 025's strip: 995,380 um2),
   1,353 delay cells (1,633)

The tree stage's log read, on its own global route, 0.443 ns (base) and
0.376 ns (strip) of late-arrival skew after balancing.

Checks of the new targets
-------------------------

``make clock-power`` with a missing activity file fails (``clock-power:
FAIL: no activity file``), and with a gate's output left out of the
activity it stops (``clock power: no activity for gate
u_finger_tracker.u_state_gate.u_cell_clone_8``). ``make clock-report
CLOCK_STAGE=grt`` without a global-routed database fails (``clock_report:
FAIL: no database``).

Open
----

- Run 027, a clean-checkout release run of 570408d (the own tree of
  2873405 with documents), was started at 20:26 UTC; its results are not
  in this record.
- The ``rtl`` check's pairing of renamed array registers (above).
- Register skew on the global route is 0.434 ns (strip), against the
  plan's 0.4 ns budget; on sign-off's extraction it is not yet measured
  for the kept tree.
