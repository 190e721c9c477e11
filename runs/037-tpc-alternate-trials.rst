Run 037: trials of the TPC_ALTERNATE change in metal
=====================================================

Trials of the edit tables for release 1.4 on copies of run 035's final
databases (release 1.3, whose layout digest the release run checks
again). Each trial ran ``flow/metal_eco.tcl`` in a scratch flow folder:
the edits, the incremental global route and, where named, the detailed
route, then ``flow/metal_eco_timing.tcl`` on the routed database with
sign-off's extraction. The stage's timing uses the flow's SDC, which
leaves ``test_mode`` and ``scan_en`` free and so times both modes at once.
None of these trials is released.

Trial 1: no hold chain
----------------------

The first table put GUARD bit 16 on a ``buf_4`` leaf from the GUARD
gate's output, took its data from ``pwdata[16]`` behind its hold delay
(``net4237``), and fed the held bit straight from the GUARD bit. Stopped
after the global route (``METAL_ECO_STOP=global``), on global-route
parasitics at the fast corner:

.. code-block:: text

   METAL ECO: spare_g02_flop_0/D setup slack 18.098 ns, hold slack -0.233 ns, global-route parasitics
   METAL ECO: spare_g77_flop_0/D setup slack 8.634 ns, hold slack -0.072 ns, global-route parasitics
   METAL ECO: _152920_/A1 setup slack 5.255 ns, hold slack 0.159 ns, global-route parasitics

The held bit (``spare_g02_flop_0``) was short of hold as the plan
expected. Clocking the GUARD bit early helps only its own data pin: the
bit then launches early into the held bit, which makes that path worse.
The read-back is fed through the existing read-word gate
(``_152920_``), whose path to ``prdata[16]`` already carries the
delay of the read multiplexer, so it needs no chain.

Trial 2: hold chain, leaves on the gate outputs
-----------------------------------------------

A chain of the held group's ten logic gates (XOR, multiplexer, two
inverters, two NAND, two NOR, AOI and OAI, each wired as a buffer or an
inverter, even in number) went ahead of the held bit's data pin, and a
spare multiplexer ahead of the GUARD bit's. Routed at 4 threads: 0
violations, 0 antenna violations, 12 untouched nets rerouted. On the
extracted database every new pin had positive hold, but the registers of
the two gates whose outputs took the new leaves lost about 0.06 ns:

.. code-block:: text

   u_config_crossing.u_apb_registers.g_register[4].word[3]$_DFFE_PN0P_/D   -0.01 (VIOLATED)   func and shift, fast
   held gate clone 2: worst hold 0.065 ns before the change, 0.005 ns after

The gate cell (``sg13g2_slgcp_1``) is weak, and each new leaf hung about
90 um of wire on its output, which clocked the word's registers late.
The fix: the GUARD bit's leaf is driven from the GUARD gate's branch net
(``clkbuf_own_branch_247``, two loads), and, since every branch of the
held gate drives eight leaves, the held bit's leaf from a held leaf with
room (``clkbuf_own_leaf_1125``, four loads). The GUARD bit, now clocked
with its word, takes an XOR gate as well ahead of its data pin.

Trial 3: the generated tables
-----------------------------

``scripts/tpc_alternate_edits.py`` now writes both revisions' tables
from release 1.3's final netlist and DEF, with the rules above. The
strip's route at 4 threads stopped on an antenna violation:

.. code-block:: text

   Net: u_config_crossing.configuration\[160\]
     Pin:   spare_g25_aoi21/A2 (sg13g2_a21oi_1)
       Layer: Metal4   Cumulative area ratio:  204.08   Required ratio:  200.00 (Cumulative area) (VIOLATED)
   METAL ECO FAIL: 0 routing violations, 1 antenna violations, 0 supply pins on no net

A diode would be a new cell. Every new net that runs between groups now
ends on the group's XOR gate (input gate area 0.4433 um2, against 0.2418
for the AOI21's), which halves the ratio. The core copy also moved next
to the flop that follows it in the scan chain (``cfg_guard[0]``).

Trial 4: the committed tables
-----------------------------

Routed at 7 threads, the release run's count. Both revisions passed the
stage:

.. code-block:: text

   base:  METAL ECO PASS: 55 edits, 55 nets routed again, 16 more rerouted, 0 violations
   strip: METAL ECO PASS: 55 edits, 55 nets routed again, 11 more rerouted, 0 violations

Hold of the new paths at the fast corner, extracted, on the flow's SDC
(worst of both modes):

.. list-table::
   :header-rows: 1

   * - path
     - base
     - strip
     - how it was met
   * - ``pwdata[16]`` into GUARD bit 16
     - +0.153 ns
     - +0.499 ns
     - behind the existing hold delay of ``pwdata[16]``, a spare XOR gate and multiplexer
   * - GUARD bit 16 into held bit 160
     - +0.122 ns
     - +0.127 ns
     - ten-gate spare chain, held bit on a leaf of its own under a held leaf
   * - GUARD bit 16 into ``prdata[16]``
     - +0.308 ns
     - +0.372 ns
     - through the read word's existing gates and read multiplexer
   * - core copy into ``tpc_up``
     - +0.292 ns
     - +0.124 ns
     - ``clk`` path, 0.05 ns of uncertainty
   * - scan: ``guard_left[13]`` into the core copy, the core copy into ``cfg_guard[0]``
     - +0.232, +0.248 ns
     - +0.228, +0.187 ns
     - ``clk`` shift path

The GUARD bit's hold multiplexer path does not exist, since the patched
RTL loads the bit on its gated clock alone.

Sign-off of both trials, ``--only logic,timing``, against run 035's
final database of each revision:

.. code-block:: text

   SIGNOFF PARTIAL ul_track_pc-base_tpc_alternate (not signed off): 14 passed; ...
     figures: setup_slack_ns=0.23425 hold_slack_ns=0.042794
   SIGNOFF PARTIAL ul_track_pc-strip_tpc_alternate (not signed off): 14 passed; ...
     figures: setup_slack_ns=0.12386 hold_slack_ns=0.050593

``rtl``, ``equiv``, ``crossings``, ``frozen`` (base layers and pins),
``electrical``, ``clocks`` and ``slack`` passed in both, so the spares'
output nets, which take the RTL registers' names, pair with the patched
RTL's registers. The base's hold fell from +0.051 to +0.043 ns at fast:
the GUARD bit's leaf loads the GUARD gate's branch net a little.

The spare check with each table (``make spare-check ECO=tpc_alternate``)
passed: 27 spares used as the table says, 100 of 105 groups still
complete and unused, and 6,554 (base) and 6,482 (strip) of 6,783
registers still within 150 um of one (worst 215.7 and 236.3 um). The
scan shift of the base passed with the core copy on a ``clk`` chain and the two
``pclk`` flops left out of scan, as the table says.

The rest of the base trial's sign-off
-------------------------------------

The base trial's configuration then ran every other check but drc, at 2
threads on one core (20:15 to 20:56): lock, design, bench (12 runs, the
two new control runs among them), coverage (99.5% of lines and 99.0% of
branches by the design's own bench), mutants (96.7% and 95.0%, the
survivor at ``pilot_stats.sv:338`` that release 1.3 proves equal at the
ports), gatesim, placement, macros, grid, routing, antenna, power, ir,
lvs and faults (``spare_left_out``: the spare check fails on the table
without ``spare_g67_aoi21``) passed. ``goals`` failed, because that run
measured no timing figures. Its setup and hold goals rest on the logic and
timing run above (+0.234 and +0.043 ns). drc was left to the release run.

Against the unpatched RTL
-------------------------

The base trial's configuration with the design file and control bench of
release 1.3 (``-D copy=.``), ``--only rtl``, failed as it must, since the
layout now holds the change:

.. code-block:: text

   FAIL  rtl          4 of 6 items passed, 310 s
           fail registers: 853 of 6945 registers' next states differ from the RTL: u_outer_loop.debug_busy, ...
           fail macros: 64 of 1516 macro inputs differ from the RTL: u_outer_loop_state.u_macro/A_ADDR[0], ...
           note: 13 registers of the final netlist have no partner: spare_g02_flop_0, spare_g54_flop_0, spare_g77_flop_0, ...
   SIGNOFF FAIL ul_track_pc-base_tpc_alternate (not signed off): 0 passed; failed: rtl

With the patched copy's design file the same check passed (6 of 6 items,
above).
