Far-register clock buffers, repair after global routing, and a clock rule not kept
=================================================================================

This run took the base revision from placement to GDS with the flow of
commit c8ed244 (clock tree with far-register buffers and a double-width,
double-spacing rule on 875 upper clock nets; slew, capacitance and setup
repair after global routing; the route gate) and then ran the whole
sign-off on the result with the configuration of commit 6b4a8e6, without
``--record`` (``signoff run signoff/ul_track_pc.toml -D variant=base``,
4 threads, logs outside the checkout). Placement, the clock tree and
global routing ran at 7 threads, detailed routing at 7, the ECO at 8. The
run is not signed off and its figures are not in ``signoff.csv``.

Clock tree
----------

Run 016's clock slew misses (321.9 ps at typical against 150 ps on 24
register clock pins) were leaf nets of the builder's register tree driving
flops up to 380 um away in sparse regions. ``flow/clock_tree.tcl`` now
moves each register that stands more than 120 um from the buffer that
clocks it behind a buffer of its own, in groups of at most 8 that span at
most 100 um. In this run that added 233 buffers on 173 nets. On placement
parasitics the tree read: register skew 0.510 ns at slow, insertion
2.423 ns, rake minus searcher port registers 0.000 ns, and no clock pin
over 120 ps.

Sign-off read the routed tree as follows (``017-signoff.txt``):

.. code-block:: text

   FAIL  clocks   16 of 17 items passed
                  fail pending/*: nothing fails under the pending row ul_track_pc:clocks: remove the row

so clock slew, insertion and the port-register balance all passed at every
corner; the one failure is the pending row that no longer has a miss
under it.

The double-width rule (the wire doubling of "Performance-Driven Dual-Rail
Routing Architecture for Structured ASIC Design Style", Chen and Liu, IEEE
TCAD 2010, section IV) is not kept. The detailed router reported no
violation, but sign-off found the rule's nets broken:

.. code-block:: text

   FAIL  routing  opens: 103 of 62,444 signal nets open, e.g. clk
                  (clkbuf_0_clk/A on Metal1 does not reach port clk)
                  Min_Area: 129 on Metal3, 11 on Metal4, 14 on Metal5, all on clock nets
   FAIL  drc      M3.d 129, M4.d 11, M5.d 14 (minimum metal area)
   FAIL  lvs      103 opens, e.g. delaynet_27_clk in 2 pieces
   FAIL  parasitics  103 of 62,432 loaded nets with no or partial parasitics

Each of the 103 opens and 154 area misses is on a net that carried the
rule. The strip revision's global route also did not clear with it (the
router took the rule off net by net, GRT-0273, for over 40 minutes).
Commit 6b4a8e6 took it out of the tree script; the builder's own rule on
its root nets stays.

Route
-----

Global routing ended with no overflow. Setup before the route-stage repair
was -2.726 ns on global-route parasitics; two rounds of slew, capacitance
and setup repair (each followed by legalisation and a full global route)
brought it to +0.05 ns, and the last full route with antenna repair read
-0.536 ns. The gate's setup bound was set to -0.6 ns, since the slack of
one netlist moves by about half a nanosecond between two full global
routes, and the ECO repairs on extracted parasitics. Routing the clock
nets on Metal3 to Metal5 only was tried at this stage too: global routing
took 3:36 instead of 1:41 and setup before repair read -3.79 ns instead of
-2.73 ns, so it is not kept. Detailed routing ended with 0 violations and
0 antenna violations in 54 minutes.

ECO
---

.. code-block:: text

   ECO before: setup WNS -0.041 ns, TNS -0.092 ns, hold WNS -1.366 ns, TNS -84.811 ns
   ECO after:  setup WNS -0.267 ns, TNS -3.528 ns, hold WNS -0.234 ns, TNS -0.495 ns

The worst hold before the ECO was u_sir_estimator.dbg_rdata[14]/Q to
dbg_rdata[11]/SCD at fast, the capture clock arriving late through two
long tree nets in the pocket beside the outer-loop SRAM (0.33 and
0.54 pF). Setup repair stopped on GRT-0703 (no route to a pin of a
changed net) with incremental global routing on.

Sign-off
--------

.. code-block:: text

   FAIL  structure   undriven: wire14956.A
   OPEN  electrical  slew: u_outer_loop_state A_BIST_ADDR[4] 2.625 ns at slow (limit 0.595), 4 pins;
                     fanout: wire5784 10 (limit 8)
   OPEN  slack       setup -0.240 ns func slow, paddr[9] to u_config_crossing prdata[10], 3 endpoints
                     hold  -0.234 ns func and shift fast, dbg_rdata[14] to dbg_rdata[11]/SCD, 10 endpoints
   PASS  power, antenna, grid, crossings, constrained, exceptions, sdc, corners
   SIGNOFF FAIL ul_track_pc-base (not signed off)

Causes read from the reports:

- ``wire14956``: a buffer that the ECO's repair left in place with no pin
  connected (the routed database before the ECO had it connected).
- The BIST address slew: the ECO's delay cells for hold at SRAM inputs go
  at the driver, so a ``dlygate4sd1_1`` drove the whole net to the SRAM.
- The setup miss on paddr[9]: five ``dlygate4sd3_1`` hold cells (0.61 to
  1.05 ns each at slow) sit on the path through the APB read multiplexer,
  put there for the APB clock's 0.6 ns hold uncertainty on the register
  paths that share it.
- The hold miss: six rounds of one short delay cell each took
  dbg_rdata[11]/SCD from -0.81 to -0.34 ns only.

The ECO without a global router during repair was then tried on a copy of
this run's routed database (flow variant ``base_ecotest``, 4 threads; the
script of commit 65dcc5d less its last three changes below). Setup repair
finished this time, and 79 delay cells went in over six rounds, but the
reroute took back what the estimates promised:

.. code-block:: text

   ECO before:                  setup WNS -0.041 ns, TNS -0.092 ns, hold WNS -1.366 ns, TNS -84.811 ns
   ECO after setup repair:      setup WNS  0.024 ns (estimates for changed nets)
   ECO after 79 delay cells:    setup WNS  0.011 ns, hold WNS -0.340 ns (estimates)
   ECO after:                   setup WNS -0.377 ns, TNS -5.985 ns, hold WNS -0.178 ns, TNS -0.331 ns

Its worst setup path is paddr[9] to prdata[10] again. Three of its hold
cells (hold15709 to hold15711, 0.74 to 0.94 ns each at slow) were put on
the APB read multiplexer by the ECO's own hold repair, which read 0.58 ns
of setup room at that endpoint on estimates. With the flow's constraints
(scan_en left free) the next worst are scan_en to SCE paths at the
functional period (-0.349 ns), which sign-off's modes do not time so; one
of them also carries an ECO hold cell (hold15474, 1.12 ns).

Changes that followed (commit 65dcc5d): the ECO repairs with no global
router running and guides every net by one full global route afterwards
(on this run's database its setup repair then finished, -0.041 to
+0.024 ns on estimates); it removes cells that repair leaves unconnected;
it puts the long delay cell ``dlygate4sd3_1`` where a pin misses hold by
more than 0.15 ns; and it repairs slew and capacitance again after the
delay cells.
