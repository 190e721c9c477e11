First placement of the base revision
====================================

This run took the RTL through synthesis, floorplan, power grid, scan
insertion and placement for the first time (``make place``, base revision,
8 threads). The core was sized for 45% with an assumed 0.70 mm2 of standard
cells (``STDCELL_AREA_UM2 = 700000``), which gives a 2,088 x 1,305 um die.
The RTL changed between the first pass and
the final run, so the synthesized counts of the first pass are given as such.
Timing is from the flow's SDC at the slow corner, with ideal clocks, placement
parasitics, 5% derate and the setup uncertainty, and with scan flops and clock
gates in.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - synthesized cells (with ABC buffers and ties), first pass
     - 115,587
   * - synthesized logic cells (without them), first pass
     - 56,038
   * - ABC buffers removed, tie cells added for flops without reset
     - 59,449 and 5,700
   * - flops, all swapped for scan flops
     - 8,310
   * - clock gates (``sg13g2_slgcp_1``), first pass
     - 81
   * - placed standard cells
     - 69,066
   * - standard-cell area
     - 1.076 mm2
   * - utilization (cells over core less macros)
     - 69.3%, against 45%
   * - worst setup slack
     - -1.10 ns, against -0.48 ns
   * - total negative setup slack
     - -145.7 ns
   * - worst hold slack (not yet repaired)
     - -0.50 ns
   * - scan chains stitched
     - 8 (7 of 1,100 or 1,101 flops on ``clk``, 1 of 604 on ``pclk``)

Stage run times were 1:35 for synthesis, 0:58 for the floorplan stages, 5:17
for global placement with scan stitching, 4:38 for repair and 1:52 for
detailed placement. ``make place`` from a clean build took 16:19.

On the placed database the place check passes (no unconstrained endpoint,
no constraint that matches nothing, legal macros, every supply pin on its
net), and ``signoff run --early`` ends with SIGNOFF PARTIAL, with ``sdc``,
``constrained`` and ``exceptions`` passed in both modes.

Failures on the way
-------------------

Timing-driven global placement stopped in the resizer's rebuffering:

.. code-block:: text

   [CRITICAL RSZ-2008] buffering pin wire9749/X: wire step options empty

The flow now places without timing drive and repairs setup after the
resizer (``flow/repair.tcl``), which brought the slack from -5.86 ns after
global placement to -1.02 ns before detailed placement.

The power grid first stopped with ``[ERROR PDN-0179] Unable to repair all
channels``. Metal5 straps across the rows blocked the Metal1 rails' stacked
vias to TopMetal1 for the other net. Metal5 straps are now laid only over the
SRAMs, where they cross the macros' Metal4 supply pins.

The first placed database failed the place check with 15,036 supply pins on
no net: cells added by placement and repair are not connected until the clock
tree stage. ``flow/connect.tcl`` now runs ``global_connect`` after detailed
placement, and the check passes.

The scan enable was first given input delays against both clocks, so its
``pclk`` delay reached ``clk`` flops through the crossing bound (-0.97 ns on
``SCE`` pins, TNS -554 ns). It now counts from ``clk`` alone.

Open points
-----------

- Utilization is 69.3% because the cells take 1.08 mm2, not 0.70 mm2. A core
  for 45% needs ``STDCELL_AREA_UM2`` of about 1,080,000 (core about
  3.49 mm2, die about 2.39 x 1.49 mm), so ``make check-floorplan`` fails until
  the area is set.
- The worst paths are in ``u_path_manager`` (``selected``,
  ``birth_pending``, about 10 ns of logic) and the division stages of
  ``u_finger_tracker``. Repair stops at -1.10 ns, so these need pipelining in
  the RTL.
- Hold, the clock tree, routing and the strip revision were not run.
