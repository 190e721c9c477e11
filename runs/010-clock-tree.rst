Clock tree of the base revision
===============================

These runs built the clock tree on the placed database of run 002, the base
revision before the west datapath of runs 003 and 004 (``make cts``,
8 threads), and repaired setup and hold after it in ``flow/clock_tree.tcl``.
The clock figures come from ``make clock-report`` with placement
parasitics, one corner a session. Slack comes from the
stage's own log, with both corners loaded.

First tree
----------

The first tree used leaf clusters of 8 sinks and a trunk buffer every 100 um.
The register tree was 17 buffers deep from the pin, and the tree builder
added delay buffers at its root to match the branches behind the clock gates:

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 79 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 1705 sinks.
   register insertion         3.031     1.624
   CLOCK REPORT FAIL: register insertion 3.031 ns at slow, above 2.7 ns

The sinks of the macro tree are the six SRAMs and the 73 clock gates. Setup
repair after the tree reached -0.65 ns, and hold repair then inserted 2,629
buffers. Legalizing those buffers moved cells by up to 271 um (HPWL up 14%)
and left the worst setup slack at -5.35 ns. The cells moved are in the
densest bins of the placement, below the outer-loop SRAM, where 100 um
squares hold up to 87% of cell area before the tree.

Fix
---

A trunk buffer every 200 um brought the insertion to 2.70 ns. The hold
margin of the tree stage is now 0.03 ns (``CTS_HOLD_MARGIN``), and the hook
repairs setup once more after the first legalization and legalizes again.

Two other trees were tried on the same placement and not kept. Buffers every
150 um with 100 um leaf clusters gave 2.84 ns. A ``sg13g2_buf_16`` placed at
the ``clk`` pin ahead of the tree gave 3.82 ns, because the tree builder then
started its trunk from the south edge.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - first tree
     - kept tree
   * - register insertion, slow / fast (ns)
     - 3.031 / 1.624
     - 2.699 / 1.487
   * - SRAM insertion, slow / fast (ns)
     - 3.070 / 1.549
     - 2.648 / 1.358
   * - register skew, slow / fast (ns)
     - 0.366 / 0.248
     - 0.443 / 0.266
   * - SRAM mean arrival less register mean, slow (ns)
     - +0.133
     - +0.085
   * - rake less searcher registers, slow / fast (ns)
     - +0.073 / +0.020
     - +0.045 / -0.027
   * - hold buffers
     - 2,629
     - 2,287
   * - largest move in legalization (um)
     - 271
     - 233, then 147
   * - worst setup slack (ns)
     - -5.35
     - -1.03
   * - total negative setup slack (ns)
     - -348.0
     - -39.7
   * - worst hold slack (ns)
     - +0.04
     - -0.02

The kept tree meets the insertion limit with 1 ps to spare at placement
parasitics, so routed parasitics can still push it over. The SRAMs are
clocked 85 ps after the register mean, not before it, so their read paths
get none of the allowed 0.5 ns. The rake and searcher registers are within
45 ps of each other, against 193 ps.

Current netlist
---------------

The kept settings were then run on the placement of run 004 (54,673 cells
before the tree). The pattern is the same. Legalizing 2,219 hold buffers
moved cells by up to 262 um and took setup to -5.88 ns, and the second
setup repair brought it back to -1.06 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - run 004 placement
   * - register insertion, slow / fast (ns)
     - 2.534 / 1.356
   * - SRAM insertion, slow / fast (ns)
     - 2.513 / 1.299
   * - register skew, slow / fast (ns)
     - 0.326 / 0.219
   * - SRAM mean arrival less register mean, slow (ns)
     - +0.078
   * - rake less searcher registers, slow / fast (ns)
     - -0.030 / -0.056
   * - worst setup slack, total (ns)
     - -1.06, -34.2
   * - worst hold slack (ns)
     - 0.00
   * - stage time
     - 3 min 25 s

Open points
-----------

- Insertion is set by the gated branches. ``u_memory_test.capture_clk``
  gates 386 registers spread over the whole die (average sink wire
  857 um, 6 to 7 levels behind the gate), and ``u_peak_picker.list_clk``
  and the pilot-statistics write gate are similar. One gate for each group
  of nearby registers would shorten those branches.
- Each legalization after the tree moves cells out of the densest bins and
  costs setup. A lower placement density or cell padding at placement
  would leave room for the tree and the hold buffers.
- The stage ends at -1.03 ns. The worst paths are in ``u_outer_loop``
  (``target_sum``), ``u_path_manager`` and the configuration gate enable.
