Run 022: the ECO again with SRAM input buffers at the pin; trials of a fourth and fifth round
============================================================================================

Trials of more ECO rounds on run 020's databases
------------------------------------------------

Both in development variants of the working copy, 2 threads, from run
020's third-round databases (commit 54b1b54's ECO; the fifth round with
one change, below).

.. code-block:: text

   trial                            base (ECO's own extraction)         strip
   run 020, round 3 (for reference) setup +0.039 ns, hold -0.025 ns     setup -0.080 ns, hold -0.007 ns
   round 4, unchanged ECO           setup +0.065 ns, hold -0.025 ns     setup -0.087 ns, hold -0.007 ns
   round 5, extraction read again   setup +0.065 ns, hold +0.051 ns     not run

A fourth round left the same misses: they are not noise of the reroute. In
the base's fourth round the hold repair's table reads

.. code-block:: text

   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% |  -0.025 |  -0.025 | u_sir_estimator.fold_interference_q[17]$_DFF_P_/SCD
       final |       0 |       0 |            0 |    +0.0% |   0.051 |   0.000 | u_slot_accumulators.u_macro/A_DIN[47]

so the miss disappeared with no cell added: repair estimates from placement
the nets of the cells that it sizes (setup repair had sized one cell just
before), and the estimate of this path's nets is 0.076 ns kinder than the
extraction. The delay-cell step after hold repair, which reads what is
left, then found nothing. The fifth-round trial reads the extraction again
after hold repair (``::eco_read before``), and the delay-cell step put
``eco5_hold_0`` on ``fold_interference_q[17]/SCD``.

The strip's setup miss after each round (-0.08 ns) may be the same effect
on setup repair; no trial has yet read it.

Run 022
-------

Run 020's checkout brought forward to commit b8b7c5a (the ECO of a6718ca:
an SRAM input over its slew limit gets its buffer at the pin, wired by
odb; the clock-tree change of 723145c held back so that the tree and route
are kept), and ``make signoff`` for both revisions as in run 020, from
00:25.

.. code-block:: text

   round  base (ECO's own extraction)                    strip
   1      setup -0.107 ns, hold -0.060 ns                setup -0.022 ns, hold -0.042 ns
   2      setup -0.026 ns, hold -0.002 ns                setup +0.067 ns, hold -0.030 ns
   3      setup +0.015 ns, hold -0.001 ns                setup +0.055 ns, hold -0.031 ns

The first round put 10 (base) and 19 (strip) buffers at SRAM pins, the
inputs now at the pin; the later rounds found no SRAM pin over its limit
less 20%.

.. code-block:: text

   SIGNOFF FAIL ul_track_pc-base (not signed off): 27 passed; failed: electrical; open: slack
   SIGNOFF FAIL ul_track_pc-strip (not signed off): 27 passed; failed: electrical; open: slack

Electrical "failed" only on its pending rows: every electrical item passed
in both revisions (slew, capacitance, fanout, port buffers), and the
sign-off command fails a pending row under which nothing fails. The rows
are removed in the commit that adds this record.

.. list-table::
   :header-rows: 1

   * - figure
     - base, run 020
     - base, run 022
     - strip, run 020
     - strip, run 022
   * - setup (func, slow)
     - +0.026 ns
     - +0.006 ns (paddr[0] to prdata[30])
     - +0.060 ns
     - +0.055 ns
   * - hold (worst corner)
     - -0.025 ns fast, 1 endpoint
     - -0.0007 ns fast, 1 endpoint (the same scan path)
     - -0.136 ns fast, 4 endpoints
     - -0.134 ns fast, 5 endpoints (srch_power[7] to the peak picker), -0.052 ns slow
   * - electrical
     - 1 SRAM input slew
     - met
     - 3 SRAM input slews
     - met
   * - clock slew, port skew
     - 134.2 ps; 0.227 ns
     - 133.7 ps; 0.228 ns
     - 71.9 ps; 0.297 ns
     - 72.2 ps; 0.292 ns
   * - drc, lvs, antenna, IR
     - PASS
     - PASS (IR 0.084% VDD, 0.086% VSS)
     - PASS
     - PASS (IR 0.090% VDD, 0.143% VSS)
   * - utilization (own)
     - 46.73%
     - 46.68% (FAIL, 45%)
     - 53.81%
     - 53.79% (PASS, 54%)
   * - register insertion, skew (own, slow)
     - 2.654 ns, 0.860 ns
     - 2.662 ns, 0.867 ns (PASS)
     - 2.767 ns, 1.006 ns
     - 2.763 ns, 0.998 ns (FAIL, 2.7 ns)

Scan shift, reset simulation, the strip's frozen logic and pin order and
the pin comparison of the two final databases PASS. The verdict lines and
own checks are in ``022-signoff.txt``, the figures in ``signoff.csv``.

The base's one hold miss (0.7 ps) is the scan path of the trials above.
Run 022's ECO (commit b8b7c5a) does not yet read the extraction again
before its delay cells; commit 403bc24 does, and the fifth-round trial
with it read on its own extraction setup +0.065 ns and hold +0.051 ns. A
partial sign-off of that trial database (``signoff run ... -D
variant=base_r20 --only slack,electrical``; ``022-trial-signoff.txt``)
found no slack or electrical item failing; it failed only on the pending
rows of run 020, under which nothing failed. The other checks were not run
on it, and it is a development variant, not a build from committed files.

The strip's hold miss stays for the cause given in run 020's record: the
capture register's clock is 0.29 ns after the registers' mean, and the ECO,
which loads slow and fast together, reads the port budget against another
reference register than sign-off, which loads one corner at a time.
