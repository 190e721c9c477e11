Run 033: metal-only ECO trial on run 031's base
===============================================

A trial of ``make metal-eco`` on a copy of run 031's final base database,
the layout that release 1.3 would have shipped. It is not released. The
worktree held this commit's flow with the ECO stage; run 031's
``6_final.odb``, ``6_final.sdc`` and ``1_2_yosys.v`` were copied into its
build folder as the released layout.

The change keeps the function: two spare inverters of group ``spare_g07``
in series on net ``_040585_`` (``_119786_/Y`` to ``_119787_/B1``, 11.6 um,
3.86 ns of setup slack at slow on placement parasitics), picked as the
shortest two-pin net beside the group nearest the core's centre
(``eco/inverter_pair.tsv``):

.. code-block:: text

   connect    spare_g07_inv_0  A   _040585_
   move_load  spare_g07_inv_1  A   spare_g07_inv_0  Y
   move_load  _119787_         B1  spare_g07_inv_1  Y

Command, at 2 threads on two cores shared with run 031's sign-off:
``make metal-eco VARIANT=base ECO_NAME=inverter_pair NUM_CORES=2``.

The first attempt stopped at the first edit with ODB-0372: the flow gives
the spares' tie nets dont_touch, and the stage lifted it only on the
spare cells. The stage now lifts it on both nets of a moved pin for the
move only (5258bef). The second attempt:

.. code-block:: text

   METAL ECO: base layers unchanged after the edits (164333 cells, master, location and orientation each)
   METAL ECO: 4 nets touched: _040585_, spare_g07_inv_0_Y, spare_g07_inv_1_Y, spare_g07_lo_2
   METAL ECO: detailed routing left 0 violations
   METAL ECO: 2 nets that the ECO did not touch were rerouted: net5234, spare_g07_lo_3
   METAL ECO: 0 antenna violations
   METAL ECO: base layers unchanged after routing (164333 cells, master, location and orientation each)
   METAL ECO PASS: 3 edits, 4 nets routed again, 2 more rerouted, 0 violations
   METAL ECO start: worst setup slack 0.063 ns at slow, worst hold slack 0.051 ns at fast, on extracted parasitics
   METAL ECO final: worst setup slack 0.063 ns at slow, worst hold slack 0.051 ns at fast, on extracted parasitics
   METAL ECO final: _119787_/B1 setup slack 3.390 ns, hold slack 0.385 ns (start: 3.494 ns, 0.347 ns)

The stage took 15 minutes from the start to the routed database, and the
final report, GDS and the two extractions 6 minutes more (08:37 to 08:58
UTC). The worst slacks are the flow's SDC (the ECO's own extraction),
whose worst setup path runs from ``test_mode``; they are unchanged.

Sign-off of the trial
---------------------

``signoff run signoff/ul_track_pc_eco.toml -j 2 --out build/signoff/eco_trial``
with ``[frozen]`` keeping base_layers, logic and pins against run 031's
final base database:

The checks that had ended by 10:12 UTC (drc and faults were still
running):

.. code-block:: text

   PASS  frozen       3 of 3 items passed (base_layers, logic, pins against run 031's base)
   PASS  equiv, slack (42 of 42), clocks, electrical, lvs, antenna, routing, grid, ir, power, gatesim, mutants, ...
   FAIL  rtl          664 of 6953 registers' next states differ from the RTL (as run 031's base)

The frozen check found the base layers, the logic and the pins of the
released database kept: the two inverters in series count as an inverter
pair, which the logic item allows. The rtl failure is the one of the
layout that the trial started from (run 031's record); it is not the
ECO's. Sign-off's slack check passed all 42 items; its figures are in
the run's report, which is written when the run ends, and were not read
here.
