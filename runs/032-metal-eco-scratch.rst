Run 032: trial of the metal-only ECO stage on scratch spares
=============================================================

Release 1.3 carries spare cells in the base layers, so that a late
functional fix can be made in metal only. This run tried the stage that
makes such a fix, ``make metal-eco``, before any database with the flow's
own spares existed. It is no sign-off run, and its start is not a
release.

Start
-----

The start is a scratch copy of run 028's routed base (release 1.2's
``6_final.odb``), which has no spares. Two groups of spares were added to
it by a session kept in the build folder only, named as the flow names
them: ``spare_g00`` and ``spare_g01``, each with ``inv_0`` and ``inv_1``
(``sg13g2_inv_1``) and ``tie`` (``sg13g2_tielo``, net ``spare_gNN_lo`` on
both inverter inputs), dont_touch set. Each group replaced a
``sg13g2_fill_8`` (two inverters and a ``sg13g2_fill_2``) and a
``sg13g2_fill_4`` (the tie cell), and its tie net was routed by an
incremental global route and a detailed route (0 violations, 15 minutes
at 2 threads).

Group ``g00`` stands next to ``_005908_``, a two-pin net of 23.6 um from
``_085763_/Y`` (``sg13g2_xnor2_1``) to
``u_finger_tracker.integral_product[9]$_DFF_P_/D``, with 4.4 ns of setup
slack. The edits put the two inverters of ``g00`` in series on it:

.. code-block:: text

   connect    spare_g00_inv_0  A  _005908_
   move_load  spare_g00_inv_1  A  spare_g00_inv_0  Y
   move_load  u_finger_tracker.integral_product\[9\]$_DFF_P_  D  spare_g00_inv_1  Y

Run
---

``make metal-eco VARIANT=base ECO_NAME=inverter_pair
ECO_EDITS=<scratch edits> ECO_RELEASED=<scratch start> NUM_CORES=2`` on
cores 7 and 8:

.. code-block:: text

   METAL ECO: 4 nets touched: _005908_, spare_g00_inv_0_Y, spare_g00_inv_1_Y, spare_g00_lo
   [INFO DRT-0199]   Number of violations = 4.      (iterations 0 to 3: 4, 3, 3, 0)
   METAL ECO: detailed routing left 0 violations
   METAL ECO: 2 nets that the ECO did not touch were rerouted: net7555, net7556
   METAL ECO: 0 antenna violations
   METAL ECO: base layers unchanged after routing (165787 cells, master, location and orientation each)
   METAL ECO PASS: 3 edits, 4 nets routed again, 2 more rerouted, 0 violations

It took 20 minutes 16 seconds: the stage 14 minutes 35 seconds (pin
access 5 minutes 42 seconds, detailed routing 7 minutes 19 seconds, two
full passes), the final report 2 minutes 52 seconds, the GDS 8 seconds,
and one extraction each of the start and the result about a minute.
``net7555`` and ``net7556`` are the nets of two ``sg13g2_buf_1`` fanout
buffers next to the spares, which the router moved aside.

The stage's own estimate reads every net from placement with the
project's fitted layer parasitics (``flow/layer_rc.tcl``), and ``make
metal-eco-timing`` extracts the start and the result with sign-off's
rules and corner scaling, as the timing ECO does:

.. list-table::
   :header-rows: 1

   * - figure
     - start
     - result
   * - worst setup, slow, placement estimate
     - +0.186 ns
     - +0.186 ns
   * - worst hold, fast, placement estimate
     - -0.099 ns
     - -0.099 ns
   * - worst setup, slow, extracted
     - +0.067 ns
     - +0.067 ns
   * - worst hold, fast, extracted
     - +0.050 ns
     - +0.050 ns
   * - the moved load's setup, slow, extracted
     - 4.400 ns
     - 4.331 ns
   * - the moved load's hold, fast, extracted
     - 0.480 ns
     - 0.508 ns

The extracted start equals run 028's sign-off figures (+0.067 and
+0.050 ns). The placement estimate reads hold 0.15 ns below the
extraction, so only the extracted figures compare with sign-off's.

``signoff run signoff/ul_track_pc_eco.toml --only frozen,drc -D
eco_variant=base_inverter_pair -D released=<scratch start>`` compared
the result with the scratch start:

.. code-block:: text

   PASS  frozen       3 of 3 items passed, 121 s
   PASS  drc          3 of 3 items passed, 4271 s
   SIGNOFF PARTIAL ul_track_pc-base_inverter_pair (not signed off): 2 passed; not run: ...

Its frozen items read 0 changes each for base layers, logic and pins,
with 0 cells added, removed, resized or moved and 6 nets rerouted: the 4
that the edits touched and the 2 neighbours. The DRC took 71 minutes at
``-j 2``, against 31 to 33 in the release runs at 7 threads, which split
the kit's extra deck into parts where this run had it as one flat job.

What failed on the way
----------------------

- ``global_connect`` skips a dont_touch cell (ODB-0383), so the scratch
  spares came out with their supply pins on no net. The scratch session
  then lifted dont_touch around ``global_connect``. The stage does the
  same, and stops on any supply pin left on no net.
- ``report_worst_slack`` of this OpenROAD has no corner option. The stage
  prints ``sta::worst_slack -corner`` for slow and fast beside it.

Each of the stage's stops was run on the scratch start and failed the
stage with its own message: an unknown edit, a wrong number of fields, a
missing instance, pin or net, a second driver on a net, a floating input,
and a spare already taken (on this run's result).

Not done
--------

- No database with the flow's own spares existed, so
  ``eco/inverter_pair.tsv`` is not written, and the trial's edits stay in
  the build folder with the scratch start.
- The stop on DRT-1231 did not occur, so its rip-up and second route
  have not run. The base-layer check has only been seen to pass.
- The two rerouted neighbours were left as the router made them. Holding
  every other wire would need the routed nets turned into special nets in
  a scratch session and the new wiring spliced back, which was not tried.
- No other sign-off check of the result (timing, LVS, sign-off's
  antennas) was run.
