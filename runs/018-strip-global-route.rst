Strip revision: global route on the shared floorplan
====================================================

The strip revision (base netlist, north twelfth of the outline given to the
searcher) is placed on the base revision's floorplan, its scan chains
stitched in the base order. This record covers why its global route did not
clear and the change that made it clear on the shared floorplan, judged at
global route before any detailed routing. All runs started from the strip's
own placement and clock tree of the flow of commit 6b4a8e6 (no clock rule
beyond the builder's), each in a flow variant folder of its own, at 3 or 4
threads.

Congestion
----------

With the route stage's settings of the time (Metal3 adjustment 0.40,
Metal5 0.10), the global route ran its 100 extra iterations for 28 minutes
and ended over capacity; the flow then stopped in ORFS's incremental route
with GRT-0116. ``scripts/congestion_map.py`` on its report:

.. code-block:: text

   congested gcells: 58
     horizontal: 58
   regions of 100 um (x, y of the lower-left corner, um):
     horizontal    1500     700  9
     horizontal    1500     500  8
     horizontal    1500     400  7
     horizontal    1600     700  6
     horizontal    1500     600  6
     horizontal    1600     600  6
     horizontal    1600     500  5
     horizontal    1600     400  5
     horizontal    1500     300  4

Every marker stands in one of two gcell columns, x = 1,569.6 and 1,605.6 um
(35 and 23 markers), and is over by one track: 43 at capacity 22 and demand
23, the rest at capacities 23 to 26. The columns lie in the band between
pilot antenna 1 (ending at x = 1,619 um, pins facing up) and the slot
accumulators (pins facing down), where every net between the band's east
end and the rest of the block crosses.

The cell area there was read per 100 um bin (standard cells only, percent of
the bin), before and after the tree:

.. code-block:: text

   row y = 600 um, x = 1,400 to 1,900 um
   after placement (3_place)   66  63  65  64  69  68
   after the tree (4_cts)      91  99  98  99 100  92

The tree stage added 556 hold cells (``dlygate4sd3_1``, 9,079 um2) and 138
``buf_16`` clock buffers (6,259 um2) in the 500 x 100 um area x 1,400 to
1,900, y 600 to 700 alone. It is the configuration crossing, placed above
the APB pins at the south-east corner: the APB clock's hold uncertainty of
0.6 ns (a requirement) asks for about 0.65 ns on each of its register
paths, including the enable feedback of every configuration register and
its scan path. The base revision has the same cluster; its global route
needed 74 extra iterations to reach no overflow.

Attempts
--------

.. code-block:: text

   attempt                                   result at global route
   placement density 0.52 (was 0.60)          14 to 25 gcells over after 90 iterations, same two columns
   blockage of 75% density over the cluster   legalisation emptied the blocked region; after the
                                              tree its neighbours stood at 90 to 107%; stopped there
   Metal3 adjustment 0.30, density 0.52        0 overflow
   Metal3 adjustment 0.30, density 0.60        0 overflow, global route 62 s

Global placement does honour such a blockage: a trial at 40% read 22% in
the region after global placement, where 60% stood without it. A further
run that pointed the ORFS variable ``FASTROUTE_TCL`` at a file with Metal3
at 0.40 was no experiment: the route stage takes its adjustments from
``flow/route_layers.tcl``, which already set 0.40, and it ended like
the density-0.52 row (15 to 22 gcells over after 60 iterations).

Change
------

``flow/route_layers.tcl`` sets the Metal3 global-route adjustment to 0.30
for both revisions (commit 2f2d69b). Placement and the floorplan are
unchanged, so the base revision keeps its macros, channels, pins and
density; the base's own route runs with the same setting in the release
run.

The strip at 0.30 and density 0.60 went on through the route stage's
repair (variant ``strip_e4``, 4 threads):

.. code-block:: text

   Route repair 1: setup WNS -1.624 ns before repair
   Route repair 2: setup WNS -0.151 ns before repair
