Opening the south-east corner for routing
=========================================

Run 011 showed global routing held up at the south-east corner. This run
measured that on the current netlist and tried two placements of the slot
accumulators. Each database was placed with ``make place`` (commit 4cfdfab
netlist, CANDIDATES 6, base revision, 5 threads) and then globally routed once
in a session of its own with the flow's layer adjustments (0.65 on Metal2,
0.5 on Metal3, 0.15 above), 30 congestion iterations and
``-allow_congestion``, before the clock tree. The probe script is the flow's
``fastroute.tcl`` settings followed by ``global_route``.

.. code-block:: text

   run 005 placement      Total  1477224  490131  33.18%  14 / 14 / 13266
   A: up, MX (pins up)    Total  1475458  589455  39.95%  11 / 13 /  6618
   B: up, R0 (pins down)  Total  1475458  544312  36.89%   9 /  6 /  2224

In the run 005 placement 12,595 of the 13,266 units of overflow lay on
gcells with no capacity, over pilot antenna 1 and the slot accumulators and
in the 41 um channel between them, on nets of pilot statistics, the memory
test's BIST bus (``bist_din``, ``bist_addr``) and the SRAM outputs. Both
trials move the slot accumulators to the east end of the band one channel
below the outer-loop macro (y 759.8 to 878.6 um), which opens the band above
the corner where the APB, scan and memory-test pins come out. Trial B also
turns the pins down (R0) to the logic between the macro and the corner.

.. list-table::
   :header-rows: 1

   * - figure
     - run 005
     - trial A
     - trial B
   * - global-route overflow
     - 13,266
     - 6,618
     - 2,224
   * - placed worst setup slack, flow SDC
     - -0.54 ns
     - -0.23 ns
     - -0.44 ns
   * - placed worst setup slack, functional mode
     - -0.33 ns
     - not measured
     - -0.29 ns
   * - utilization
     - 44.4%
     - not measured
     - 44.6%

Trial B is taken into ``flow/layout_plan.tcl``, with the floorplan check
expecting R0 for the slot accumulators. ``check_floorplan`` passed on trial
B's database. Its overflow is down by a factor of six but not zero, so
detailed routing is still not started. Neither trial was run through the
clock tree, and the strip revision was not placed with the new position.
