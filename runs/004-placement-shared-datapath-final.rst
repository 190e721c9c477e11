Placement of the shared west datapath on a resized core
=======================================================

This run placed commit 34daf7d, in which the finger tracker and pilot
statistics share their arithmetic over the three-cycle report interval and
the path manager keeps its orders as pairwise bits, on a core sized for
0.88 mm2 of standard cells (``make place``, base revision, 7 threads).

.. code-block:: text

   3_4_place_resized.log: Instance count before 48302, after 54583
   3_4_place_resized.log: worst slack max -0.31
   3_4_place_resized.log: tns max -3.45
   check_floorplan: die 2237.76 x 1398.72 um, strip line at 1282.16 um
   check_floorplan: 54673 cells, 873454 um2, utilization 44.7%
   check_floorplan: 6887 scan flops, 0 plain flops, 8 chains
   check_floorplan: PASS

.. list-table::
   :header-rows: 1

   * - figure
     - run 002
     - run 004
   * - die (um)
     - 2,393 x 1,496
     - 2,238 x 1,399
   * - placed cells
     - 69,261
     - 54,673
   * - standard-cell area
     - 1.079 mm2
     - 0.873 mm2
   * - utilization
     - 45.1%
     - 44.7%
   * - worst setup slack after repair
     - -0.49 ns
     - -0.31 ns
   * - total negative slack
     - -54.0 ns
     - -3.45 ns

Placed timing at the slow corner, with scan flops, clock gates, 5% derate and
the setup uncertainty in and ideal clocks, is now within 5% of the period
(-0.48 ns). The remaining misses are the peak picker's one-cycle sorted
insert, as in run 003, and a few SRAM-output capture registers that the clock
tree's early SRAM clock is meant to relieve. Hold is repaired after the clock
tree. The standard-cell area is 0.87 mm2 against the plan's estimate of 0.65
to 0.75 mm2, and the placed count 54,673 against the estimate of 31,000; 5,700
of those cells are tie cells on the reset pins of flops without a reset.

The first synthesis counted 56,038 logic cells with CANDIDATES at 8 (run 001),
and this run placed 54,673 cells, both far above the estimate of 31,000.
CANDIDATES is therefore set to 6, the value of the accepted range (6 to 8)
nearest the estimate, in the next commit, and run 005 places that netlist.
