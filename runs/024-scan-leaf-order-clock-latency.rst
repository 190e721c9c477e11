Run 024: scan chains by the clock tree's leaves, and where the routed tree's skew comes from
============================================================================================

Trial and analysis, not a sign-off run. Two parts:

- the clock latency of run 022's routed base, read register by register on
  sign-off's extraction and on the placement estimates with which the tree
  was built (``scripts/clock_report.py --by-gate``);
- a clock-tree stage that stitches the scan chains again by the tree's
  leaves (``flow/scan_leaf_order.tcl``, ``SCAN_LEAF_ORDER``), run in
  development variants of the working copy at 1 thread from run 023's
  placed base database (clean checkout of e2002e9), and judged against run
  023's own clock-tree stage, which started from the same placement.

``SCAN_LEAF_ORDER`` stays 0 in ``flow/config.mk``: at global route its
gain was 0.14% of wire, and it saved no hold cell (below).

Routed skew against the tree's estimates
----------------------------------------

Run 022's base read 0.498 ns of register skew and 2.423 ns of insertion at
slow on the placement estimates, and 0.931 ns and 2.791 ns on sign-off's
extraction of the same final database (``make clock-report`` had read
2.662 ns on the flow's own extraction, ``6_final.spef``; see below). By the
clock gate above each register (late arrival at slow, median of the
gate's registers, ns):

.. code-block:: text

   clock gate                                    registers  routed  estimated  routed - estimated
   u_finger_tracker.u_state_gate                       143   1.979      2.120             -0.141
   u_command_arbiter.g_entry[4].u_entry_gate            24   1.937      2.075             -0.138
   u_finger_tracker.u_start_gate                        25   2.030      2.167             -0.137
   u_finger_tracker.u_op_gate                           77   1.972      2.108             -0.136
   u_finger_tracker.u_report_gate                      157   1.976      2.111             -0.135
   u_finger_tracker.u_square_gate                       88   1.961      2.096             -0.135
   ...
   u_path_manager.g_candidate[4].u_word_gate            32   2.326      2.178             +0.148
   u_path_manager.u_peak_gate                          203   2.363      2.190             +0.173
   u_peak_picker.u_list_gate                           427   2.398      2.225             +0.173
   u_path_manager.g_candidate[0].u_word_gate            32   2.385      2.129             +0.256
   u_outer_loop.u_fifo_gate                            128   2.406      2.147             +0.259
   u_outer_loop.u_sum_gate                              42   2.369      2.109             +0.260
   u_outer_loop.u_step_gate                             48   2.400      2.132             +0.268
   u_sir_estimator.u_fold_gate                          58   2.557      2.118             +0.439
   u_pilot_stats.u_first_gate                           68   2.562      2.117             +0.445

On the estimates the medians of the gates with 20 registers or more lie
between 2.031 and 2.385 ns; routed, between 1.925 and 2.562 ns. Most
branches came out up to 0.14 ns earlier than estimated, and a few up to
0.45 ns later.
The latest registers (fold, first and the outer loop's FIFO) hang on one
net, ``delaynet_27_clk``: the clock-tree script's gate balancing
(``flow/clock_tree.tcl``, gated branches) moved those three gates onto it,
each within the 600 um reach of its driver, so that it spans 1,151 um
(half perimeter) with seven loads and routed to 2,109 um. Its estimate
counted about 0.1 ns for 600 um of wire to each gate; the routed net cost
0.53 ns from its buffer to the fold gate's output, against 0.38 ns
estimated. Trunk nets also route well beyond their estimate where SRAMs lie
between their pins: ``clknet_1_1_1_clk`` spans 335 um and routed to 1,187
um (Metal5 521, Metal4 482, Metal3 145, Metal2 38 um), which put 0.40 ns
into the next buffer against 0.13 ns estimated. Lengths are from the final
DEF of run 022's base, delays from the paths of
``report_checks -format full_clock_expanded`` on each parasitics.

The tree is built and balanced on placement estimates, which see neither
the detours nor the true cost of a long net with several gates on it.

Global-route parasitics as a predictor
--------------------------------------

The same clock-tree database of run 022's base (run 019's, from the clean
checkout of 943584b) was routed globally again in a development variant
whose global-route hook, ``flow/clock_latency_grt.tcl``, reads the
registers' latency by gate on the global routes' parasitics and stops (1
thread). Against sign-off's extraction of the routed database, for the 68
gates with 20 registers or more (slow, median of each gate's registers):

.. code-block:: text

   parasitics                       routed less this: mean   st. dev.   min      max      spread of the gates' medians
   placement estimates (the tree's)                 -0.006      0.149   -0.141   +0.445   0.354 ns (routed: 0.637 ns)
   global-route estimates                           -0.143      0.110   -0.758   -0.061   0.897 ns

On the global routes the latency reads 0.13 ns high for nearly every gate
(half of them within -0.147 to -0.110 ns), and they rank the late
branches as routing does: fold 2.625 and first 2.631 ns (routed 2.557 and
2.562), the outer loop's FIFO 2.530 (2.406). Two gates read 0.75 ns high
(``u_outer_loop.u_clamp_gate``, 20 registers, and ``u_path_manager.u_pair_gate``,
51), which would have to be understood before a balancing step could
trust them.

The same hook on run 023's clock-tree database (clean checkout of e2002e9,
leaf buffers ``sg13g2_buf_8``), against run 023's routed base on sign-off's
extraction (68 gates of 20 registers or more, slow):

.. code-block:: text

   parasitics                       routed less this: mean   st. dev.   min      max      spread of the gates' medians
   placement estimates (the tree's)                 -0.032      0.117   -0.149   +0.336   0.359 ns (routed: 0.565 ns)
   global-route estimates                           -0.133      0.034   -0.256   -0.073   0.525 ns

Here the global routes predict every gate's routed latency to within a
common offset of -0.133 ns with a spread of 34 ps, against 117 ps for the
estimates on which the tree was balanced; the latest gates read late on
both (fold 2.524 and first 2.534 ns on the global routes, 2.447 and 2.444
ns routed).

The next attempt at the 0.4 ns skew budget therefore has two parts, not
yet run: gate balancing that keeps a moved gate's net short (a buffer of
its own at the chosen tap, or a reach counted over the whole net), and a
balancing step after global routing that reads the latency on the global
routes' parasitics, less their common offset, and delays the early
branches (``insert_buffer -load_pins`` on their leaf nets, as the tree
builder ignores latency set on pins).

Insertion on sign-off's extraction
----------------------------------

``make clock-report`` read the final database with the flow's own
extraction (``6_final.spef``), which is not sign-off's: on run 022's base it
gave 2.662 ns of insertion at slow against 2.791 ns on sign-off's slow SPEF
of the same file, so the project's insertion check passed the base where
sign-off's parasitics put it 0.091 ns over the 2.7 ns limit. From the
commit of this record, ``make clock-report`` reads sign-off's SPEF of each
corner when sign-off's copy of the final database is the same file, and
the report names the files that it read.

Scan chains by the tree's leaves
--------------------------------

Placement stitches each chain before the tree exists, in a loop by
location (``flow/scan_chains.tcl``). The trial stage keeps each chain's
flops, scan-in net and scan-out port, groups the flops by the leaf net that
clocks them and walks the groups in columns about 40 um wide, north and
south in turn; the second version also cuts each column into bands of 200
um and takes a band's leaves latest clock first, in steps of 0.1 ns, so
that a shift into the next leaf meets a capture clock no later than its
launch clock. From the stage's log (shift pairs of 6,775 flop-to-flop
pairs; wiring as Manhattan distance from flop to flop):

.. code-block:: text

   clock-tree stage                       pairs on one leaf  into a leaf >0.1 ns later  shift wiring   hold endpoints  hold buffers  hold cells on SCD
   run 023 (placement's order)                          968                        344    387,063 um             1903          1718       620 (600 on pclk)
   by leaf and location (base_slo)                     4939                   (not read)  228,102 um             1903          1738       620
   by leaf, latest first (base_slo2)                   4939                        123    265,923 um             1895          1727       614 (604 on pclk)

The order does not change the hold repair: almost every scan input that
takes a hold cell at this stage is on the APB clock's chain, whose hold
uncertainty is 0.6 ns (the specification's APB clock), so that every one
of its shift pairs needs about 0.5 ns of delay whatever their order; the
core clock's chains took 20 hold cells in placement's order and 10 by
leaves. What the leaf order gains is 31 to 41% less shift wiring.

Global route of base_slo2 (1 thread), against run 023's global route of the
same placement and tree in placement's scan order (7 threads):

.. code-block:: text

   figure                                  run 023 (placement's order)   base_slo2 (by leaf, latest first)
   overflow                                0                             0
   wirelength, first route                 5,299,567 um                  5,280,955 um (-0.35%)
   wirelength, after the repair rounds     5,324,868 um                  5,317,336 um (-0.14%)
   route gate setup WNS                    -0.025 ns                     +0.027 ns
   repair buffers, first round             1,627                         1,696
   utilization (make utilization)          43.58%                        43.68%

Routed, the saving is far below the flop-to-flop figure, since most
scan-out pins sit on nets that also carry the flop's functional loads and
a scan input joins such a net at its nearest point. Both routes are within
the gate's noise (run 017 saw the gate's setup move by half a nanosecond
between two routes of one netlist).

Not adopted: the leaf order saves no hold cell, 0.14% of wire and no
utilization, and in the strip revision, which must keep the base's order,
it would set its chains by the base's leaves, not its own: on run 023's
strip tree the base's leaf order put 1,510 of 6,775 pairs on one leaf
(661 in placement's order), with 702 mm of flop-to-flop wiring (833 mm in
placement's order; the strip's placement differs from the base's, which
sets the order for both). The step stays in the flow, switched off.

Open
----

- Register skew stays above the plan's 0.4 ns budget (0.931 ns on run
  022's sign-off extraction at slow) with its cause above; the two fixes
  named there are not yet run.
- The scan chains stay in placement's order by location; ordering them
  by the tree's leaves was tried and not taken, for the reasons above. A
  shift path into a leaf clocked later than its launch leaf still takes a
  hold cell where the two are more than about 0.19 ns apart at fast, as
  the plan's skew budget allows for.
