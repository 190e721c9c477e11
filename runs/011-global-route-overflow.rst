Global route of the base revision
=================================

This run took the clock-tree database of run 010 into global routing
(``make route``, 8 threads), with the layer adjustments of
``flow/fastroute.tcl`` (0.65 on Metal2, 0.5 on Metal3, 0.15 on Metal4 and
Metal5) and signals on Metal2 to Metal5. The placement under it is the one
of run 002 (69,261 cells before the tree), not the netlist of runs 003
and 004. Detailed routing, fill, the final report and the GDS were not
run, so no DRC count exists yet.

Result
------

Global routing did not converge. The router ran its 30 congestion
iterations four times, dropping the non-default rule of a few more clock
nets before each round, and was stopped after 38 minutes:

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_3_1_clk_regs
   [INFO GRT-0102] Start extra iteration 19/30

The congestion reports written every five iterations held between 6,300
and 18,100 units of overflow, with no trend downwards. About 70% of it lies
over SRAM footprints, where Metal2 to Metal4 are blocked, and more than
half of it is vertical.

A second global route on the same database, in a session of its own, with
lighter adjustments (0.3 on Metal2 and Metal3, 0.1 above) and
``-allow_congestion``, finished after 24 minutes with overflow on every
layer at 31% average usage:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          445137        174570           39.22%             1 /  9 / 2939
   Metal3          527394        272631           51.69%            15 /  1 / 2734
   Metal4          579425         82747           14.28%             1 /  9 / 1532
   Metal5          700782        168838           24.09%             6 /  1 / 1045
   Total          2252738        698786           31.02%            23 / 20 / 8250
   worst slack max -4.36
   tns max -347.39
   worst slack min -1.11

A third, with 0.5 on Metal2, 0.35 on Metal3 and 0.15 above, had not
finished its fourth round after 27 minutes and was stopped. The overflow is
therefore local and does not follow the layer adjustments, and detailed
routing was not started.

Cause
-----

The 243 APB, scan and memory-test pins lie on the south edge between
x = 1,837 and 2,185 um. North of them the slot-accumulator SRAM spans from
x = 1,598 um to the east core edge, so no vertical route can pass it to the
east. West of it, pilot statistics antenna 1 reaches x = 1,620 um, so
the corner's signals must turn west through the 41 um channel between the
top of that SRAM (y = 348 um) and the bottom of the slot accumulators
(y = 389 um). This is also the channel into which the pins of pilot
statistics antenna 1 face. The reports put 1,100 to 3,500 units of overflow
in the window x = 1,500 to 1,700 um, y below 520 um. The rest is in the
dense band below the outer-loop SRAM (x = 1,800 to 2,200 um, y = 600 to
1,000 um), the same bins that the tree's legalization emptied in run 010.

Setup is also far from the gate of -0.2 ns. The tree stage ended at
-1.03 ns, and the lighter route read -4.36 ns before its repair, because
its detours lengthen the nets through the congested windows.

Fix
---

None was applied in this run. The floorplan needs a vertical channel past
the slot accumulators, either at the east core edge or by moving the
corner pins, or a wider channel above pilot statistics antenna 1. The
placement needs room around the outer-loop SRAM for the tree and hold
buffers. Both belong to the floorplan and placement stages.

.. list-table::
   :header-rows: 1

   * - figure
     - flow adjustments (0.65, 0.5, 0.15)
     - lighter (0.3, 0.3, 0.1)
   * - result
     - stopped after 4 rounds, 38 min
     - routed with congestion, 24 min
   * - total overflow
     - 6,300 to 18,100 in the round reports
     - 8,250
   * - worst setup slack (ns)
     - not reached
     - -4.36, before repair
   * - worst hold slack (ns)
     - not reached
     - -1.11, before repair
   * - DRC count
     - not routed
     - not routed
