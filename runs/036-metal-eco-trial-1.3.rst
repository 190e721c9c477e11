Run 036: metal-only ECO trial on release 1.3's base
===================================================

A trial of ``make metal-eco`` on a copy of run 035's final base database,
the layout of release 1.3. It is not released. A worktree of the release
commit (0e4be47) got a build folder of its own, into which run 035's
``6_final.odb``, ``6_final.sdc`` and ``1_2_yosys.v`` of the base were
copied as the released layout. The change keeps the function, as in run
033: two spare inverters of group ``spare_g07`` in series on net
``_040585_`` (``_119786_/Y`` to ``_119787_/B1``), from
``eco/inverter_pair.tsv``. The net and its two pins are the same in run
035's layout as in run 031's, since synthesis and placement repeat.

Commands, at 2 threads on cores 13 and 14, shared with run 035's
sign-off and second build, started once run 035's base GDS was written
(15:16 UTC):

.. code-block:: text

   make metal-eco VARIANT=base ECO_NAME=inverter_pair NUM_CORES=2         exit 0, 15:38
   signoff run signoff/ul_track_pc_eco.toml -j 2 --out build/signoff/eco_trial   exit 1, 17:15

The stage's log:

.. code-block:: text

   METAL ECO: 3 edits read
   METAL ECO: base layers unchanged after the edits (164163 cells, master, location and orientation each)
   METAL ECO: 4 nets touched: _040585_, spare_g07_inv_0_Y, spare_g07_inv_1_Y, spare_g07_lo_2
   METAL ECO: detailed routing left 0 violations
   METAL ECO: 1 nets that the ECO did not touch were rerouted: net5234
   METAL ECO: 0 antenna violations
   METAL ECO: base layers unchanged after routing (164163 cells, master, location and orientation each)
   METAL ECO PASS: 3 edits, 4 nets routed again, 1 more rerouted, 0 violations
   METAL ECO start: worst setup slack 0.234 ns at slow, worst hold slack 0.050 ns at fast, on extracted parasitics
   METAL ECO final: worst setup slack 0.234 ns at slow, worst hold slack 0.050 ns at fast, on extracted parasitics
   METAL ECO final: _119787_/B1 setup slack 3.440 ns, hold slack 0.365 ns (start: 3.555 ns, 0.326 ns)

The routed database was written 16 minutes after the start (6_1_fill at
15:32), and the final report and GDS 5 minutes later.

Sign-off of the trial, with ``[frozen]`` keeping base_layers, logic and
pins against run 035's final base database:

.. code-block:: text

   PASS  frozen       3 of 3 items passed (base_layers, logic, pins against run 035's base)
   PASS  lock, design, size, structure, crossings, placement, electrical, parasitics,
         slack (42 of 42), corners, routing, equiv, bench, lvs, antenna, grid,
         exceptions, clocks, constrained, sdc, power, coverage, ir, macros, gatesim,
         rtl, mutants, drc (5,453 s at 2 threads on shared cores), goals
   ERROR record       0 of 1 items passed: runs/signoff.csv has no row for
                      ul_track_pc-base_inverter_pair: run once with --record, and commit it
   SIGNOFF FAIL ul_track_pc-base_inverter_pair (not signed off): 30 passed; failed: record;
                not applicable: rebuilt, levels, faults

The frozen check found the base layers, the logic and the pins of the
released database kept. Unlike run 033, whose starting layout failed the
``rtl`` check, this trial passed ``rtl`` and ``equiv`` as well, and drc.
The one failure is the ``record`` check: the trial's design name has no
row in ``runs/signoff.csv``, since the trial was run without
``--record``. It is a trial and is not released, so its figures were not
recorded; a real metal-only release would be run with ``--record`` and
its row committed. The worst setup and hold slacks that sign-off read
(+0.234 ns, +0.051 ns) are the released base's.
