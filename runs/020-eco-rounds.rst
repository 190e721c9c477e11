Run 020: three ECO rounds with SRAM pin buffers on run 019's routed databases
=============================================================================

Both revisions, in run 019's release checkout (a clean clone of 943584b,
with an empty HOME, built through route in run 019), brought forward to a
later commit with ``git checkout`` and built again by

.. code-block:: text

   make signoff VARIANT=base NUM_CORES=7     (cores 0-6)
   make gds VARIANT=strip NUM_CORES=7        (cores 7-13), then make signoff VARIANT=strip

Synthesis, floorplan, placement, clock tree and route kept run 019's
results, since the content hashes of their inputs were unchanged between
943584b and the commits below (the Makefile names each stamp by them); the
ECO, final, GDS and sign-off stages ran again. This is therefore not a
build from an empty folder, and the README says so where it cites it.

First start (commit 1c2febe)
----------------------------

The commit gave the ECO three rounds, setup and hold margins of 0.05 ns,
port buffers and buffers at SRAM pins over their Liberty capacitance or
slew limit less 20% (``::eco_macro_pins``, limits read from
``report_check_types`` for each net). The first round ended at:

.. code-block:: text

   base   ECO after: setup WNS -0.814 ns, TNS -1.040 ns, hold WNS -0.084 ns, TNS -0.205 ns
   strip  ECO after: setup WNS -0.108 ns, TNS -0.431 ns, hold WNS -0.015 ns, TNS -0.041 ns

and the second round stopped in both revisions on

.. code-block:: text

   [ERROR EST-0104] inconsistent parasitics state
   Error: eco.tcl, 264 EST-0104

at its first ``repair_design``: the SRAM pin check reads the extraction
through ``report_check_types`` before the fill cells are removed, and only
the port buffers' branch estimated again before repair. Fix (54b1b54):
estimate from placement and read the extraction again before repair in
every round.

The base's -0.814 ns was one APB read path, ``paddr[0]`` to
``u_config_crossing.u_apb_registers.prdata[10]``. Read on the first round's
database (``report_checks``, slow corner):

.. code-block:: text

   estimates from placement for every net   -0.22 ns
   extraction                               -0.81 ns
   the ECO's own estimate before routing    +0.053 ns (worst of all paths)

Hold repair had put six ``sg13g2_dlygate4sd3_1`` on that path (hold15430,
hold15431, hold15569 to hold15572; 0.62 to 0.94 ns each at slow), one of
them legalized 90 um from its driver and load. The APB clock's 0.6 ns hold
uncertainty makes these paths both hold- and setup-bound. Fix (54b1b54):
hold repair keeps 0.5 ns of setup slack on the estimates
(``ECO_HOLD_SETUP_MARGIN``).

Second start (commit 54b1b54)
-----------------------------

.. code-block:: text

   round  base (ECO's own extraction)                    strip
   1      setup -0.068 ns, hold -0.101 ns                setup -0.221 ns, hold -0.010 ns
   2      setup -0.026 ns, hold -0.024 ns                setup -0.031 ns, hold -0.006 ns
   3      setup +0.039 ns, hold -0.025 ns                setup -0.080 ns, hold -0.007 ns

Each round's repair read both as met on its estimates (setup >= 0.05 ns,
hold >= 0.05 ns); the reroute moved them by up to 0.1 ns. Cells touched:
930 and 864 in the first round, 130 and 79 in the second.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN ul_track_pc-base (not signed off): 27 passed; open: slack, electrical
   SIGNOFF OPEN ul_track_pc-strip (not signed off): 27 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 019
     - base, run 020
     - strip, run 019
     - strip, run 020
   * - setup (func, slow)
     - -0.028 ns
     - +0.026 ns (met)
     - -0.045 ns
     - +0.060 ns (met)
   * - hold (worst corner)
     - -0.048 ns fast, 16 endpoints
     - -0.025 ns fast, 1 endpoint
     - -0.134 ns fast, 11 endpoints
     - -0.136 ns fast, 4 endpoints
   * - capacitance
     - A_DOUT[30] 77.8 fF (64)
     - met
     - met
     - met
   * - slew
     - met
     - A_BIST_DIN[17] 0.712 ns (0.5952)
     - A_BIST_EN 1.328 ns (1.0)
     - A_BIST_DIN[15], [9] and one more, worst 0.783 ns (0.5952)
   * - port buffers
     - 8 ports bare
     - met
     - 6 ports bare
     - met
   * - clock slew, port skew
     - PASS
     - PASS (134.2 ps; 0.227 ns)
     - PASS
     - PASS (71.9 ps; 0.297 ns)
   * - drc, lvs, antenna, IR
     - PASS
     - PASS (IR 0.086% VSS)
     - PASS
     - PASS (IR 0.144% VSS)
   * - utilization (own)
     - 46.47%
     - 46.73% (FAIL, 45%)
     - 53.58%
     - 53.81% (PASS, 54%)
   * - register insertion, skew (own, slow)
     - 2.654 ns, 0.867 ns
     - 2.654 ns, 0.860 ns (PASS)
     - 2.764 ns
     - 2.767 ns, 1.006 ns (FAIL, 2.7 ns)

The strip's frozen logic and pin order, and the pin comparison of the two
final databases, PASS.

What is left, and its cause
---------------------------

- Slew at SRAM BIST data inputs (both revisions): the SRAM pin check put
  its buffer at the driver (``insert_buffer -net``), so the long wire stayed
  on the SRAM pin; hold repair then delayed the same nets, and each round
  added another buffer (strip ``A_BIST_DIN[15]``: 0.32, 0.73, 0.79 ns over
  three rounds). These pins' Liberty limit is 0.5952 ns at slow and 0.38 ns
  at fast. Fix (a6718ca): the input's buffer stands at the SRAM pin, wired
  by odb; a probe on the base's third-round database read 0.02 ns at the pin
  on estimates after it.
- Base hold, ``u_memory_test.acc_capture[46]`` to
  ``u_sir_estimator.fold_interference_q[17]/SCD`` at fast: each round's hold
  repair read it as mended (four hold buffers in round 3, WNS +0.051 ns on
  estimates), and the extraction after the reroute read it at -0.024 and
  -0.025 ns, the path still through the two delay cells of round 1 only.
  Not yet found why the repair's buffers do not land on it.
- Strip hold, ``srch_power[7]`` to ``u_peak_picker.beat_power[7]`` at fast
  (-0.136 ns): the capture register's clock arrives 0.30 ns after the
  registers' mean at slow (the worst port register in the clocks check) and
  0.28 ns after the SDC's reference register at fast. The ECO's extraction
  read the strip's hold at -0.007 ns: the SDC's ``at_mean_arrival`` chooses
  its reference register over every corner loaded, and the ECO loads slow
  and fast together, where sign-off loads one corner at a time. The ECO
  therefore does not see this miss.
- Base utilization 46.73%: see run 021 (leaf clock buffers and shared tie
  cells, 43.58% at global route).
- Strip insertion 2.767 ns and routed skew (0.86 ns base, 1.01 ns strip)
  against the plan's 0.4 ns budget: open.
