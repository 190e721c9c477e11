Release 1.0: both revisions from a clean checkout of commit 943584b
===================================================================

Release 1.0 is commit 943584b (tag ``v1.0``). It was cloned into an empty
folder outside the working copy, with an empty HOME, and built by

.. code-block:: text

   make signoff VARIANT=base NUM_CORES=7           (cores 0-6)
   make gds VARIANT=strip NUM_CORES=7              (cores 7-13, once the base placement was stamped)
   make signoff VARIANT=strip NUM_CORES=7          (once the base GDS was stamped)

and then ``signoff run signoff/ul_track_pc.toml -D variant=base --release``
and ``signoff run signoff/ul_track_pc_strip.toml -D variant=strip --release``,
each in a run of its own. The clone lies outside the project's parent
folder, so the lock check had no lock to compare with (N/A); the working
copy's runs compare it. Both revisions' flows ran beside each other from
15:49 to about 18:37 (base verdict) and about 19:08 (strip verdict). The verdict lines
and own checks are in ``019-signoff.txt``, the figures in ``signoff.csv``
(written by ``--record``), the pin comparison in ``019-pin-comparison.txt``
and excerpts of the base's reports in ``019-report-excerpts.txt``.

What changed since run 017
--------------------------

- The clock tree has no double-width rule (run 017's sign-off found its
  nets open); the far-register buffers stay.
- The route stage's Metal3 adjustment is 0.30 (run 018).
- The ECO repairs with no global router running, guides every net by one
  full route afterwards, removes cells left unconnected, uses a long delay
  cell for hold misses over 0.15 ns, repairs slew and capacitance again
  after its delay cells, and splits nets over the fanout limit of 8.

Route
-----

.. code-block:: text

   revision  global-route setup (before repair, after two rounds)   route gate
   base      -1.224 ns, -0.037 ns                                    PASS: overflow 0, setup -0.135 ns, hold -0.599 ns
   strip     -1.624 ns, -0.151 ns                                    PASS: overflow 0, setup -0.114 ns, hold -0.754 ns

The strip's figures equal those of its trial in run 018 (variant
``strip_e4``, 4 threads), though this run used 7. Detailed routing ended
with 0 violations in both revisions.

ECO
---

.. code-block:: text

   base   ECO before: setup WNS  0.040 ns, TNS 0.000 ns, hold WNS -0.707 ns, TNS -79.631 ns
          after 46 delay cells (estimates): setup 0.041 ns, hold 0.020 ns
          ECO after:  setup WNS -0.028 ns, TNS -0.028 ns, hold WNS -0.048 ns, TNS -0.350 ns
   strip  after 10 delay cells (estimates): setup 0.028 ns, hold 0.020 ns

The fanout split took net5783 (base; two nets in the strip) under 8 loads,
and no cell was left unconnected.

Sign-off
--------

.. code-block:: text

   SIGNOFF OPEN ul_track_pc-base (not signed off): 27 passed; open: slack, electrical
   SIGNOFF OPEN ul_track_pc-strip (not signed off): 27 passed; open: slack, electrical

.. list-table::
   :header-rows: 1

   * - item
     - base
     - strip
   * - setup, func, slow
     - -0.028 ns, 1 endpoint: candidates A_DOUT[9] to u_memory_test
       cand_capture[9]
     - -0.045 ns, 1 endpoint: paddr[1] to prdata[13]
   * - hold, fast (both modes)
     - -0.048 ns, 16 endpoints: u_memory_test bist_din to the slot
       accumulators' A_BIST_DIN
     - -0.134 ns, 11 endpoints: srch_power[7] to u_peak_picker
       beat_power[7]
   * - electrical
     - A_DOUT[30] of the slot accumulators 77.8 fF against 64; 8 ports
       without a buffer
     - A_BIST_EN of the outer-loop SRAM 1.328 ns of slew against 1.0; 6
       ports without a buffer
   * - clocks (slew, port skew, insertion)
     - PASS; clock slew 134.4 ps worst (run 016: 321.9 ps on 24 pins)
     - PASS; clock slew 72.3 ps worst
   * - drc, lvs, antenna, routing, ir
     - PASS (drc 2,435 s); IR 0.084% VDD, 0.086% VSS
     - PASS (drc 2,374 s); IR 0.090% VDD, 0.143% VSS
   * - frozen logic and pin order
     - -
     - PASS, 0 changes against the base's final database
   * - own checks
     - utilization 46.47% FAIL (limit 45%); clock report, scan shift,
       reset simulation PASS
     - clock report FAIL (insertion 2.764 ns, limit 2.7); utilization
       53.58%, scan shift, reset simulation and pin comparison PASS

Under the release bars (``--release``, each in a run of its own after
``make signoff``), an open item fails:

.. code-block:: text

   SIGNOFF FAIL ul_track_pc-base (not signed off): 28 passed; failed: slack, electrical
   SIGNOFF FAIL ul_track_pc-strip (not signed off): 28 passed; failed: slack, electrical

The same two groups fail, with the figures above; the record check now
passes, as ``make signoff`` had written this run's figures.

Clock report of the base (``make clock-report``, routed parasitics):
insertion 2.654 ns slow and 1.404 ns fast, register skew 0.867 and
0.571 ns, SRAMs 0.324 ns ahead of the register mean, rake less searcher
-11 ps. The register skew is over the plan's 0.4 ns budget at slow; the
hold cells cover it, and the scan chains are still ordered by location
only. The strip: insertion 2.764 ns, skew 0.977 ns, rake less searcher
-37 ps.

Causes
------

- The slack misses are what the ECO's estimates read as met: it repairs
  on placement estimates for the nets that it changes, and its reroute
  moved setup by 0.069 ns and hold by 0.068 ns (base). The base's hold
  misses are SRAM BIST data inputs, delayed at their drivers; the strip's
  worst starts at an input port (srch_power[7]). Both ECOs ended their
  delay cells with hold at +0.020 ns on estimates.
- The port-buffer misses come from the scan chains, which are stitched
  after global placement, once ``buffer_ports`` has buffered the ports:
  scan_in ports meet their first flop and some scan_out ports their last
  flop directly. Runs 016 and 017 had the same miss, under the pending
  electrical row.
- Utilization: about 1,700 hold cells at the tree stage (the APB clock's
  0.6 ns hold uncertainty on every configuration register and its scan
  path) and 233 far-register clock buffers (``buf_16``) came after the
  core was sized from run 016's area.

After the release
-----------------

The ECO in later commits buffers bare ports (wired by odb, since
``insert_buffer`` could not find the port nets: RSZ-3001) and runs a
second round from the first one's result. Both were tried on a copy of
this run's filled base database in the working copy (flow variant
``base_r19``, 6 threads). The first round gave this run's figures again
(setup -0.028 ns, hold -0.048 ns, to the picosecond). The second round
buffered the 8 bare ports and then stopped in design repair on EST-0104
(inconsistent parasitics state), since cells added by odb leave the
estimator behind; the script now estimates again after them. Tried again
(the script of commit bd9cd33), the second round put in the 8 port
buffers, repaired setup and hold on 69 cells and 137 nets, and read on its
own extraction:

.. code-block:: text

   ECO before (round 2): setup WNS -0.028 ns, TNS -0.028 ns, hold WNS -0.048 ns, TNS -0.350 ns
   ECO after  (round 2): setup WNS  0.046 ns, TNS  0.000 ns, hold WNS -0.009 ns, TNS -0.009 ns

These are the ECO's own figures. ``signoff run signoff/ul_track_pc.toml
-D variant=base_r19 --only slack,electrical`` (7 threads; a partial run,
no sign-off) on that trial's final database then read:

.. code-block:: text

   OPEN  slack       40 of 42 items passed: setup met at every corner and mode;
                     hold -0.009 ns at fast, 1 endpoint (u_memory_test acc_capture[46] to
                     u_sir_estimator fold_interference_q[17]/SCD)
   OPEN  electrical  17 of 19 items passed: port buffers met; slot accumulators'
                     A_DOUT[6] at 64.16 fF against 64 fF at slow

The other checks were not run on it. While the first round ran, the script file was edited, and OpenROAD,
which reads a script as it goes, ran the changed lines after the round's
last command and stopped; the round's database had been written by then.
A flow script must not be edited while a stage runs from it.

Hand-off views
--------------

``make write-views VARIANT=base`` and then ``VARIANT=strip``, each followed
by ``make check-views``, were started in the release checkout on run 019's
final databases (2 threads) after the sign-off runs. All four ended with
exit status 0:

.. code-block:: text

   base   check_views: 11 of 11 items pass   CHECK VIEWS PASS
          ul_track_pc.lef: PASS  (196 west, 33 north, 20 east, 247 south; 280 on Metal2, 216 on Metal3)
          ul_track_pc_slow.lib: PASS  (341 inputs and 142 outputs timed; untimed: clk pclk (clocks),
                                VDD VSS (supplies), 8 constant outputs, 3 unread inputs)
   strip  check_views: 11 of 11 items pass   CHECK VIEWS PASS

The views are build outputs in the release checkout and are not committed.
