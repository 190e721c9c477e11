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

Open
----

- The full flow and sign-off of the kept tree (own4, commit 2873405) are
  in the section below once they end.
