Placement density and the route-stage layers
============================================

With the east corridor of run 013 in place, the clock tree and global
routing were run on the full flow (``make gds``, 8 threads). Global routing
did not converge, although the placement probe had shown only 3 overflowing
gcells.

Overflow after the clock tree
-----------------------------

The route stage ran its congestion rounds for over 40 minutes without
reaching zero and was stopped. A probe on its clock-tree database
(``scripts/route_probe.tcl``, 15 iterations, the tree's non-default rules
cleared) showed where:

.. code-block:: text

   Total          1708784        622090           36.41%             6 /  9 / 1660
   regions of 100 um (x, y of the lower-left corner, um):
     vertical      1700     500  115
     vertical      1700     800  110
     vertical      1600     500  87

Routing demand was 25% above the placement probe's (622,090 against
497,015), and the overflow now lay in the logic south-east of the centre,
between pilot antenna 1 and the slot accumulators. The nets there are the
debug read buses of the slot accumulators and the outer loop, the SRAM
outputs and the configuration clocks, where the clock tree, 1,857 hold
buffers and their legalization (moves of up to 290 um) packed cells that
placement had set at a target density of 0.75.

A target density of 0.60 spreads the placement over the core, which is now
sized for the routed area. Two densities were taken through the clock tree:

.. list-table::
   :header-rows: 1

   * - target density
     - 0.75
     - 0.60 (kept)
     - 0.50
   * - clock-tree probe overflow
     - 1,660
     - 24
     - 0
   * - flow setup WNS after the tree (ns)
     - -0.23
     - -0.14
     - -0.44
   * - register insertion, slow (ns)
     - 2.587 (run 013 placement)
     - 2.724
     - 2.837
   * - rake less searcher, slow (ns)
     - -0.003
     - -0.195
     - -0.111

The spread costs clock insertion, which passes 2.7 ns at 0.60 by 24 ps with
placement parasitics, and at 0.50 setup too. 0.60 is kept.

Route-stage layers
------------------

At 0.60 the route stage still stopped on 9 horizontal gcells at the macros'
corners (GRT-0116). ``flow/route_layers.tcl``, sourced before global
routing only, sets Metal3 to 0.40 and Metal5 to 0.10, so that placement
keeps its own estimate. The probe then reached no overflow in 38 s:

.. code-block:: text

   Total          1830686        591849           32.33%             0 /  0 /  0

The flow's own timing-driven route still left one gcell, on the east edge of
the slot accumulators, after 30 iterations, so the route stage now allows
100.

Repair at global routing
------------------------

With no overflow, the flow's own repair on global-route parasitics took
setup from -1.42 ns to +0.005 ns (183 buffers, 127 resized cells). Its hold
pass then stalled on the scan input of ``u_outer_loop.write_target[6]`` at
-0.067 ns: 175 buffers in 450 iterations without a change in the worst hold
slack, followed by more than 30 minutes of incremental routing, after which
the stage was stopped. The route stage now skips the flow's incremental
repair and repairs in ``flow/route_gate.tcl`` instead: setup over every
endpoint, then hold with at most 100 iterations. What hold misses remain go
to the ECO stage on the extracted database, whose hold pass has the same
bound.
