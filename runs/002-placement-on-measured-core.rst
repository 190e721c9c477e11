Placement on a core sized from the measured area
================================================

The first placement (run 001) put 1.076 mm2 of standard cells on a core sized
for 0.70 mm2, at 69.3% utilization and -1.10 ns worst setup slack. This run
sized the core for the measured area (``STDCELL_AREA_UM2 = 1080000``, 45%)
and otherwise ran the RTL of commit 8e74981 with
``make place``, base revision, 8 threads.

.. code-block:: text

   check_floorplan: die 2393.28 x 1495.92 um, strip line at 1371.26 um
   check_floorplan: 69261 cells, 1078929 um2, utilization 45.1%
   check_floorplan: FAIL: utilization is 45.1%, above 45.0%
   3_4_place_resized.log: Instance count before 62113, after 69232
   3_4_place_resized.log: worst slack max -0.49
   3_4_place_resized.log: tns max -54.01

.. list-table::
   :header-rows: 1

   * - figure
     - run 001
     - run 002
   * - die (um)
     - 2,088 x 1,305
     - 2,393 x 1,496
   * - placed cells
     - 69,066
     - 69,261
   * - utilization
     - 69.3%
     - 45.1%
   * - worst setup slack after repair
     - -1.10 ns
     - -0.49 ns
   * - total negative slack
     - -145.7 ns
     - -54.0 ns

The wider die relieved the repair, and the worst paths are now the path
manager's strongest-candidate selection (u_path_manager birth_pending, -0.61
ns in the detailed-placement report) and the pilot-statistics write data into
the antenna 1 SRAM (-0.48 ns), which crosses half the die. Both are RTL work,
and the standard-cell area is about twice the plan's estimate, so the core
will be sized again once the west datapath's shared arithmetic lands. Hold is
not repaired before the clock tree, and the detailed-placement report shows a
-0.46 ns hold miss from ``scan_in[7]``, which that repair is for.

The early sign-off on this database passed lock, sdc, constrained and
exceptions in both modes (SIGNOFF PARTIAL, as an early run must be).
