East corridor and a core sized for the routed area
==================================================

This run took the current netlist (synthesis of commit b4421ea, the RTL of
d1f494c) through the clock tree on the floorplan of run 012 and looked at
why global routing still overflowed. All stages ran with ``make`` at 8
threads. The global-route probes are ``scripts/route_probe.tcl`` (the flow's
layer adjustments, 15 congestion iterations, ``-allow_congestion``) and
``scripts/congestion_map.py`` on its congestion report.

Clock tree on the old core
--------------------------

On the 2,237.76 x 1,398.72 um die the tree and its repair left the
functional mode at -0.31 ns (``make cts-timing``), on squares in pilot
statistics and the finger tracker and on the peak picker's insert, all
behind fanout trees of ``sg13g2_buf_1`` that the kit's fanout limit of 8
forces. Setup repair after placement and after the tree covered only 20% of
the violating endpoints (``TNS_END_PERCENT``). Standard cells grew from
0.873 mm2 placed to 1.003 mm2 after the tree (59,381 cells, 1,863 of them
hold buffers), which is 51.3% of the core less the macros.

Two changes followed. The core is now sized from the clock-tree area
(``STDCELL_AREA_UM2`` 1,020,000, with 1.7% for the repair at global routing),
which gives a die of 2,348.16 x 1,467.48 um at 45%. Repair covers every
endpoint. On that placement the tree closed the functional mode:

.. code-block:: text

   make cts-timing (slow corner, placement parasitics)
   worst slack max 0.002
   tns max 0.000
   worst slack min 0.041

The SRAM clock pins are now moved up their branches to 0.35 ns ahead of the
register mean (``flow/clock_tree.tcl``), so the reads get the early clock:

.. code-block:: text

   figure (ns)                 slow      fast
   register insertion         2.587     1.478
   SRAM insertion             2.048     1.123
   register skew              0.395     0.302
   SRAM mean offset          -0.349    -0.162
   rake - searcher           -0.003    -0.042
   CLOCK REPORT PASS

Overflow
--------

The probe on the larger placement still overflowed, almost all of it on the
vertical layers over the two east macros:

.. code-block:: text

   Metal4          515105         99521           19.32%             0 /  2 / 1194
   Total          1706511        514825           30.17%             5 /  3 / 1549
   congested gcells: 1447
     vertical: 1311
     horizontal: 136

Both east SRAMs (outer-loop state and slot accumulators) stood against the
east core edge, one channel apart, and the 20 east pins came out in that
channel. Metal2 and Metal4, the vertical layers, are blocked over every SRAM,
so a net from an east pin to logic above or below the pair had no path but
across a macro. Sparser Metal5 straps over the SRAMs (40 um in place of
10 um) were tried first and changed almost nothing (1,561), since the
overflow was vertical. Moving both macros 80 um (two channels) west of the
core edge opened a corridor along the east edge:

.. list-table::
   :header-rows: 1

   * - probe after placement
     - overflow
     - vertical gcells
     - wire length demand
   * - macros at the edge
     - 1,549
     - 1,311
     - 514,825
   * - Metal5 straps at 40 um
     - 1,561
     - 1,280
     - 513,475
   * - 80 um east corridor (kept)
     - 3
     - 0
     - 497,015

The corridor and the 40 um straps are kept (``flow/layout_plan.tcl``,
``flow/pdn.tcl``). The strip revision, placed on the same floorplan, probes at
an overflow of 1, passes the floorplan check (44.2% placed) and keeps every
pin (``make compare-pins`` PASS).

Not checked here: the probes route without the tree's clock nets and hold
buffers, and the placed figures are one placement each.
