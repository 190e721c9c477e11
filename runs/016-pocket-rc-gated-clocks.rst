Outer-loop pocket, fitted wire RC, balanced gated clocks and a working ECO
=========================================================================

This run took the base revision from the floorplan to GDS again (synthesis
unchanged, the frozen RTL of commit 4f2bfbc) after reading why run 015's
routed setup was 2.4 ns worse than its global route, and then ran the full
sign-off on it. Placement, the clock tree and routing ran with ``make`` at
6 threads (commit 75dc105, route gate of 0eabafe), the ECO, final and GDS
stages at 8 threads.

Cause
-----

Run 015's worst paths ended at the outer-loop SRAM. Its nets were 3 to 7
times their sign-off capacitance estimate: ``net6381``, a two-pin net of
382 um half-perimeter, had 0.678 pF of wire. Its route in the final DEF
went from the driver at (1,794, 794) south to y 539, west to x 834, north
to y 1,344 and back east, about 3.2 mm. Of the 455 nets whose route exceeded
1.5 times their half-perimeter plus 50 um, the longest detours all had pins
in x 1,586 to 2,000 um, y 760 to 1,130 um, at the SRAM's bottom edge: the
outer-loop macro sat bottom-aligned in the north row, so its 266 pins faced
the slot accumulators' top edge across one 44 um channel, and every net to
them entered that channel from its ends.

The flow's wire model was checked at the same time. ``scripts/rc_calibrate.py``
fitted per-layer values to the sign-off SPEF of run 015 (47,918 nets, R^2
0.972 for capacitance, 1.000 for resistance):

.. code-block:: text

   layer    C (fF/um)  kit value   R (ohm/um)  kit value
   Metal2   0.158      0.169       0.448       2.535
   Metal3   0.197      0.183       0.445       1.543
   Metal4   0.181      0.166       0.436       0.631
   Metal5   0.218      0.086       0.442       0.684
   Via1-4   -          -           20 a cut    2 a cut

So the kit's model was not the cause of the 2.4 ns (capacitance within 10%
on the lower layers), but it put Metal5 at 40% of its capacitance and
resistance at up to five times the extracted value. The fitted file,
``flow/layer_rc.tcl``, is now the flow's ``LAYER_PARASITICS_FILE``.

Changes
-------

- The outer-loop SRAM shares the north row's top edge (as the plan's
  drawing shows it), leaving a pocket of about 264 um of rows between its
  pins and the slot accumulators; the soft blockage of the old channel is
  gone. Pins, and every other macro, are unchanged.
- ``flow/clock_tree.tcl`` bypasses the two delay buffers that the tree
  builder put above the register tree, splits clock nets above a fanout of
  8 (7 nets, 16 buffers) and moves each of 70 clock gates to the tree net
  that brings its registers' mean arrival to the ungated registers' mean.
- The ECO stage extracts with the sign-off rules and scale, guides every net
  again, repairs setup (caught where it stops on RSZ-0074) and hold, adds
  delay cells where hold repair leaves endpoints, and reroutes the touched
  nets, including nets whose pins changed when a buffer was removed.

Placement and clock tree
------------------------

``make check-floorplan``: PASS, 54,899 cells, 38.7% placed. After the tree
and its repair (``make clock-report`` on 4_cts.odb, placement parasitics):

.. code-block:: text

   figure (ns)                 slow      fast
   register insertion         2.275     1.002
   SRAM insertion             1.810     0.806
   register skew              0.369     0.152
   register mean              2.031     0.904
   SRAM mean offset          -0.345    -0.152
   rake - searcher           -0.002    -0.021
   CLOCK REPORT PASS

The tree stage ended at setup -0.08 ns and hold +0.03 ns (flow SDC, both
corners, placement parasitics).

Route
-----

.. code-block:: text

   ROUTE GATE figures: setup WNS -0.482 ns, TNS -8.5 ns, hold WNS -0.384 ns
   ROUTE GATE figures: 0 nets with antenna violations
   ROUTE GATE figures: 0 overflowing gcells in congestion.rpt

The worst setup paths at global route were 18 endpoints of the pilot
statistics' square sums, behind an ``o21ai_1`` driving 0.14 pF; the worst
hold was a scan path (Q to SCD) across 0.6 ns of skew from two long
register-tree nets (0.35 and 0.38 pF). The gate's setup bound was set to
-0.5 ns for this run, leaving the rest to the ECO. Detailed routing ended
with no violation after two rounds of antenna repair (62 minutes).

Sign-off of the routed database before the ECO
----------------------------------------------

The ECO stage of this database stopped in its detailed route (DRT-1010,
below) and passed the routed database on unchanged, so the final database
and GDS of ``make gds`` (commit 0eabafe's ECO, with the fixes to it that
followed) are the routed database itself. ``make signoff`` then ran the
whole sign-off on it with ``--record`` (8 threads) and the own checks:

.. code-block:: text

   OPEN  slack        setup -0.41424 ns func slow, u_finger_tracker.phase[0] to
                      u_pilot_stats.sum_square_reg[26]; 16 of 14,523 endpoints
                      hold  -0.40487 ns func slow, -0.35001 ns fast (286 endpoints),
                      u_sir_estimator.dbg_rdata[14]/Q to dbg_rdata[11]/SCD
   OPEN  electrical   slow: 17 slew, 24 capacitance, 1 fanout (wire5784, 10) misses
   OPEN  clocks       clock slew at typical 324.58 ps (limit 150) on 24 of 6,783 pins

Against run 015 (setup -2.53 ns on 178 endpoints; 113 slew, 86 capacitance
and 12 fanout misses; clock slew 472 ps on 43 pins) the outer-loop paths
are gone from the worst list and the fanout-32 gated roots are split. The
verdict lines and own checks are in ``016-signoff.txt``.

ECO
---

The ECO's own extraction of this database read setup -0.414 ns and hold
-0.405 ns, the same as the sign-off run. Getting its repair to run took
five trials, the first three on run 015's routed database and the last
two on this one, each stopped by a fault of the OpenROAD build here:

.. code-block:: text

   repair_timing under global_route -start_incremental   RSZ-0074 (stored guides miss pins)
   repair_timing without incremental routing             segfault in GRouteDbCbk
   stored guides removed first                           segfault in GRouteDbCbk
   every net guided again, then incremental               RSZ-0074 on one net, caught
   detailed_route after extraction in the same session    DRT-1010 on 40 nets

The stage now extracts in a session of its own, guides every net again,
repairs setup until RSZ-0074 stops it (its changes kept), repairs hold,
adds delay cells where hold repair leaves endpoints, and reroutes 1,931
touched nets with the other nets' stored guides given back. On a copy of
this database (variant ``ecotest``, 6 threads) it ended with 0 router
violations and, on fresh extraction:

.. code-block:: text

   ECO before: setup WNS -0.414 ns, TNS -3.953 ns, hold WNS -0.405 ns, TNS -24.744 ns
   ECO after:  setup WNS -0.457 ns, TNS -4.251 ns, hold WNS -0.034 ns, TNS -0.034 ns

Setup repair stopped on RSZ-0074 after taking setup to -0.342 ns on
estimates; the rerouting cost 0.11 ns of it back, so setup stays open.

Sign-off of the ECO'd database
------------------------------

``make signoff`` on the database repaired by the ECO of commit 6780098
(8 threads) was stopped after its timing and electrical checks, because
the antenna check had found 19 rerouted nets breaking the rule (worst
ratio 227.44 on a net to the candidates' A_DIN[24]). Its figures:

.. code-block:: text

   FAIL  antenna      19 nets
   OPEN  slack        setup -0.45689 ns func slow, 18 of 14,523 endpoints (same path)
                      hold -0.033832 ns fast, 2 endpoints, u_memory_test.bist_addr[5]
                      to the candidates' A_BIST_ADDR[5]; slow and typical hold met
   OPEN  electrical   slow: 11 slew, 21 capacitance, 1 fanout misses

The ECO now repairs antennas after its route (commit affce25).

Layout
------

``runs/016-base-routed.png`` is the final DEF of the ECO'd database of
commit 6780098 (``scripts/layout_picture.py``): the outer-loop SRAM at the
top right shares the north row's top edge, with the pocket of its logic
between it and the slot accumulators.

Sign-off of the final ECO'd database
------------------------------------

With antenna repair in the ECO (commit affce25), ``make signoff`` rebuilt
the ECO, final and GDS stages and ran the whole sign-off with ``--record``
(8 threads). The ECO's own extraction read setup -0.435 ns and hold
-0.018 ns after 19, then 1, then 0 antenna violations. The sign-off run:

.. code-block:: text

   PASS  antenna      0 nets break an antenna rule
   OPEN  slack        setup -0.43505 ns func slow, 17 of 14,523 endpoints
                      hold -0.018132 ns fast, 2 endpoints (SRAM BIST address pins);
                      slow and typical hold met
   OPEN  electrical   slow: 11 slew, 20 capacitance, 1 fanout misses
   OPEN  clocks       clock slew 321.92 ps at typical on 24 pins
   SIGNOFF OPEN: 27 passed, drc (2,470 s), lvs, ir and antenna among them; open slack, clocks, electrical

Its verdict lines and own checks are in ``016-eco-signoff.txt``, and its
figures in ``signoff.csv``.
