First routed base revision and sign-off run
===========================================

This run took the base revision through detailed routing, fill, the final
report and the GDS (``make gds``, 8 threads, commit fefe4c5 for the route and
f85f96b for the ECO and final stages), and then started ``make signoff``
(the sign-off command with ``--record`` at 15 threads, then the project's
own checks). The RTL is the frozen RTL of commit 4f2bfbc.

Route
-----

The route gate passed with no overflow and the following figures on
global-route parasitics, in the flow's SDC with both corners loaded:

.. code-block:: text

   ROUTE GATE figures: setup WNS -0.114 ns, TNS -0.4 ns, hold WNS -0.330 ns
   ROUTE GATE figures: 0 nets with antenna violations
   ROUTE GATE PASS

Detailed routing on Metal2 to Metal5 converged to no violation, and one
antenna violation found after it was repaired by a diode and a further
route:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.

The ECO stage extracted the routed database and read setup -1.633 ns and
hold -0.310 ns in the flow's SDC. Its repair then stopped:

.. code-block:: text

   [ERROR RSZ-0074] Failed to build tree from global routes for pin '_087789_/Y'
   and net '_007927_' at grid (1882800, 385200): found route to 1 pins, expected 2

The repair is therefore switched off (``ECO_REPAIR = 0``) and the stage
passes the routed database on unchanged. The final report gives a design
area of 2,105,985 um2, of which 1,096,052 um2 are the SRAMs, so the routed
standard-cell area is about 1.010 mm2.

Own checks
----------

``make own-checks`` on the final database and netlist:

.. code-block:: text

   FAIL  clock_insertion  CLOCK REPORT FAIL: register insertion 2.944 ns at slow, above 2.7 ns
   PASS  utilization      UTILIZATION PASS: 44.58%, limit 45.00%
   PASS  scan_shift       SCAN SHIFT PASS
   PASS  reset_sim        RESET SIM PASS

.. code-block:: text

   figure (ns)                 slow      fast
   register insertion         2.944     1.601
   SRAM insertion             2.074     1.021
   register skew              0.978     0.707
   SRAM mean offset          -0.368    -0.175
   rake - searcher           -0.078    -0.073
   parasitics: SPEF

With routed parasitics the insertion is 0.22 ns above the placement
estimate and the skew has doubled. The port groups stay within 2% of the
period, and the SRAMs are clocked 0.37 ns early at the slow corner.

Sign-off
--------

The checks that had finished when this record was written:

.. code-block:: text

   PASS  lock, design, bench, size, placement, antenna, grid, parasitics,
         equiv, corners, coverage
   FAIL  structure    8 constant outputs, 3 unread inputs not listed under [[allow]]
   FAIL  crossings    347 (func) and 3,739 (shift) crossings with no [[crossing]] entry
   FAIL  electrical   113 slew, 86 capacitance, 12 fanout misses at slow
   FAIL  slack        setup -2.5307 ns func slow, u_outer_loop.stage_valid[5] to
                      u_outer_loop_state.u_macro/A_MEN; hold -0.27083 ns at fast

After these, the crossings and the unused port bits were listed in the
configuration (commit aa0ad16), and ``signoff run --only structure,crossings``
on the same database passed both.

The run then went on:

.. code-block:: text

   PASS  constrained, exceptions, sdc, gatesim, mutants, power, rtl, ir, lvs
   FAIL  clocks       slew 471.73 ps at typical (at most 150) on 43 register clock pins
   FAIL  routing      Min_Area 8,565 on Metal2, 857 on Metal3, 326 on Metal4;
                      Metal_Spacing 6 on Metal2 (net _063111_ at 1313.27 936.41 um)
         note: no wire has a patch: extract_parasitics drops them, so write the
               database and the DEF before it

The Min_Area faults came from the ECO stage, which wrote the routed database
after extracting it, and extraction drops the router's patches. The run was
stopped in drc, the ECO now writes the database before extracting (commit
0fd354a), and ``make signoff`` was started again on the rebuilt final
database. IR drop passed with the TopMetal1 supply pins (93 pin shapes on
each net) as feed points.

What the figures point to: the outer-loop SRAM now stands 80 um west of the
core edge with its pins facing the channel, and its data and enable nets
run long (530 fF on one output), which gives both the worst setup path and
the worst capacitance. The gated clocks' root buffers drive up to 32 sinks,
above the kit's fanout of 8. Hold misses are left from the route stage,
where hold repair is handed to the ECO, whose repair does not run yet.

Second run
----------

On the rebuilt final database (commit 0fd354a) the routing check passed,
with the Metal2 spacing faults gone as well:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 736 s
   OPEN  slack        35 of 42 items passed
   OPEN  clocks       14 of 16 items passed
   PASS  structure, crossings, grid, equiv, coverage, macros, exceptions,
         constrained, sdc, mutants, gatesim, power

Then rtl and ir passed (IR drop 0.13% on VDD, 0.11% on VSS). Its lvs, drc,
goals, faults and record checks had not finished when
this record was committed, so the run has no verdict here and no line in
``runs/signoff.csv``.
