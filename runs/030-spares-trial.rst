Run 030: spare groups, capture registers at their SRAMs, RTL register names
==========================================================================

A trial of both revisions in the project's checkout at 571e4d8 (with the
merge of the spare check for the last two figures), through synthesis,
placement, the tree stage and the route stage's global route with its
repair and route gate, at 4 threads (base) and 3 threads (strip). It is
not a sign-off run. The figures come from the route gate, ``make
clock-report CLOCK_STAGE=grt``, ``make clock-power CLOCK_STAGE=grt`` with
the activity of run 028's sign-off of the same revision,
``scripts/cell_counts.py`` and ``make spare-check`` on the global-routed
databases.

Changes
-------

- Synthesis maps the RTL's small arrays to registers word by word before
  the stock script runs (``flow/synth_memories.tcl``, ``memory -nowiden
  -nordff``), so that ``pair_power[2][5]`` of the RTL is
  ``u_path_manager.pair_power[2][5]`` in the netlist, where release 1.2's
  netlist had ``pair_power[0][0..31]`` and ``pair_power[1][0..15]``.
- After global placement the 336 memory-test capture registers move beside
  the SRAM output that feeds each of them (``flow/sram_registers.tcl``).
- After the scan chains are stitched, 100 spare groups of 17 cells are
  placed on sites chosen greedily to cover the registers within 128 um of
  a group's centre (``flow/spares.tcl``, ``flow/spare_sites.py``).

Results
-------

.. code-block:: text

   figure (slow, route stage's global route)   run 029 (own9)     run 030
   base register skew                          0.363 ns           0.302 ns
   base register insertion                     2.127 ns           2.021 ns
   base rake - searcher                        +0.043 ns          +0.044 ns
   base route gate setup / hold                -0.081 / -0.300    +0.013 / -0.311 ns
   base clock network (estimate)               6.82 mW            6.55 mW
   base hold cells at the tree stage           595 (run 028)      1,413
   strip register skew                         0.310 ns           0.333 ns
   strip register insertion                    1.994 ns           1.994 ns
   strip rake - searcher                       +0.081 ns          +0.072 ns
   strip route gate setup / hold               -0.026 / -0.228    -0.093 / -0.264 ns
   strip clock network (estimate)              6.86 mW            6.82 mW
   overflow, both revisions                    0                  0
   placed cells at global route, base / strip  -                  57,593 / 57,919 (1,700 spares each)

The spare check passed on the base (100 groups, every register within
150 um of a group's farthest cell, worst 146.3 um; spares 26,127 um2,
2.72% of the cell area; 933,117 um2 without them) and failed on the
strip: ``u_memory_test.select_pin[1]`` lay 151.5 um from its nearest
complete group, since legalisation had moved it about 9.5 um after the
groups were placed. The picker now measures each register's distance to
the group's farthest cell instead of its centre, at 137 um, which leaves
13 um for legalisation, and places 105 groups: on run 030's placements
the greedy cover needs 102 (base) and 95 (strip) of them.

The tree stage put in 1,413 hold cells in the base against 595 in run
028. Not yet traced; the ECO's final count decides what it costs in area.

Register names and the rtl check
--------------------------------

The first form of the change also named the two flip-flops that synthesis
leaves anonymous (``_163045_`` drives ``u_memory_test.state[2]``, a bit of
the recoded state machine, and ``_163046_`` drives
``u_finger_tracker.pm_op_counted``) after their output nets. The sign-off
command's ``rtl`` check then failed on the tree-stage database
(``signoff run ... -D stage=4_cts --only rtl,equiv``): 664 of 6,954
registers' next states differed, 594 were unmatched, and 64 SRAM inputs
of the outer loop differed. ``equiv`` passed. Run alone on the
synthesised databases (``--only rtl``, 110 to 135 s each):

.. code-block:: text

   synthesised database                                        rtl
   release 1.2's netlist (run 028)                             PASS
   run 030's netlist, the two flip-flops named after outputs   FAIL  4 of 6 items
   run 030's netlist, the two flip-flops as synthesis left them PASS  6 of 6 items

and ``equiv`` proved run 030's netlist equal to release 1.2's (74 s), and
``gatesim`` passed on the synthesised netlist and the tree-stage database
(14 of 14). So the flow keeps the two
synthesised names, and the check pairs those registers by structure.

Not run
-------

No detailed route, extraction or sign-off.
