Integration notes of ul_track_pc
================================

``ul_track_pc`` tracks the code timing of the rake fingers of 128 users,
manages which paths the fingers follow, and sends one TPC command per user and
slot from its SIR estimate and outer loop. It is handed to the chip as a hard
block with six SRAMs inside, one supply pair (``VDD``, ``VSS``) and two
asynchronous clocks (``clk`` and ``pclk``). It comes in two revisions built
from one frozen netlist. ``base`` has the full outline. ``strip`` is the same
block with the north twelfth of that outline given to the searcher, which is
placed directly above it. Every west, south and east pin has the same
coordinates in both revisions, so you can change from one to the other without
touching the rest of the chip's floorplan.

These notes describe release 2.0. Both revisions were rebuilt in every layer
from new RTL, frozen at commit b5ec754, in run 042, a clean checkout with an
empty build folder and HOME. The checkout was moved to commit 72faa50, which
holds the strip's clock-skew ECO stage, before that stage ran. The RTL and the
flow stages of the base revision are the same at both commits. The outline,
macros, power grid and every pin of each revision are those of release 1.4.
``make kept-layout-check`` found release 1.4's outline, 498 pins with 682
shapes, six macros and power grid unchanged in both revisions, and the pin
comparison between the two revisions passed. Run 042 gave SIGNOFF PASS for
each revision, 30 checks passed in each, and again under the release bars,
31 passed in each. Every one of the project's own checks passed in both
revisions. The base has setup +0.137 ns and hold +0.051 ns, the strip
+0.089 ns and +0.051 ns. All figures in these notes are run 042's, on
sign-off's reports and extraction of the final databases, unless another
run is named.

Changes from release 1.4
------------------------

Nothing that you connect has moved, and the register addresses and fields are
those of release 1.4. The main changes that you see at the ports are these:

- ``TPC_ALTERNATE`` (bit 16 of ``GUARD``) is now part of the RTL, where
  release 1.4 added it in metal on spare cells. In test mode the bit keeps
  its value (release 1.4: it followed ``pwdata[16]``).
- The decoder must send at most 16 CRC results in any 80 cycles (release
  1.4: 16 in any 48). Results beyond that bound can be dropped, and each
  one dropped is counted in ``CRC_OVERFLOWS``.
- Under any traffic of CRC results and indirect accesses, the last TPC
  command of a slot leaves at most ``GUARD`` + 680 cycles after the slot
  strobe, so every walk ends before the next strobe can come.
- The SRAMs' test enable holds through a core reset (see `Scan and memory
  test`_).

.. list-table:: Register bit added in release 1.4, in the RTL from release 2.0
   :header-rows: 1

   * - address
     - name
     - access
     - fields (reset value)
   * - 0x014
     - ``GUARD``
     - RW
     - 15:0 GUARD (0x0100), 16 TPC_ALTERNATE (0)

The interface specification gives both bounds (Interface of ul_track_pc,
sections Decoder results and strobes, and TPC commands).

Inside the block, each spare group has a delay cell
(``sg13g2_dlygate4sd3_1``) in place of one of its two NOR2 gates, and the
strip revision has 2 clock delay cells and 16 delay cells at scan inputs
from its clock-skew ECO stage (see `Clocks`_). The netlist is new, so the
scan chains, the timing views and the parasitics are new too, and your test
program must be generated again for the new chains (see `Scan and memory
test`_).

.. list-table:: Release 2.0 (run 042) against release 1.4 (run 038)
   :header-rows: 1

   * - figure
     - base 1.4
     - base 2.0
     - strip 1.4
     - strip 2.0
   * - setup WNS, slow
     - +0.234 ns
     - +0.137 ns
     - +0.124 ns
     - +0.089 ns
   * - hold WNS, fast
     - +0.043 ns
     - +0.051 ns
     - +0.051 ns
     - +0.051 ns
   * - register insertion of ``clk``, slow
     - 2.148 ns
     - 1.961 ns
     - 2.159 ns
     - 2.208 ns
   * - register skew, slow
     - 0.297 ns
     - 0.307 ns
     - 0.306 ns
     - 0.528 ns
   * - rake less searcher mean arrival, slow
     - +44 ps
     - +13 ps
     - +31 ps
     - +126 ps
   * - clock network power
     - 6.85 mW
     - 6.57 mW
     - 6.89 mW
     - 6.64 mW
   * - total power (typical, workload)
     - 32.76 mW
     - 32.67 mW
     - 33.25 mW
     - 33.24 mW
   * - static IR drop, VDD / VSS
     - 0.055% / 0.054%
     - 0.063% / 0.051%
     - 0.066% / 0.056%
     - 0.063% / 0.069%
   * - spare groups complete and unused
     - 100 of 105
     - 105 of 105
     - 100 of 105
     - 105 of 105
   * - registers within 150 um of such a group
     - 6,554 of 6,783
     - 6,814 of 6,814
     - 6,482 of 6,783
     - 6,814 of 6,814
   * - scan chain lengths, ``clk`` / ``pclk``
     - 881 to 883 / 605
     - 885 to 887 / 607
     - 881 to 883 / 605
     - 885 to 887 / 607

Outline and revisions
---------------------

Both outlines have their origin at the south-west corner. You can reproduce
them from the configured standard-cell area and utilization target:

.. code-block:: text

   $ python3 flow/die_size.py --cell-area 1020000 --utilization 0.45 --variant base
   0.00 0.00 2348.16 1467.48 10.08 11.34 2338.08 1456.14 1467.48
   $ python3 flow/die_size.py --cell-area 1020000 --utilization 0.45 --variant strip
   0.00 0.00 2348.16 1345.19 10.08 11.34 2338.08 1333.85 1467.48

The first four numbers are the die, the next four the core, and the last is
the base die height, from which the strip line is derived. The rows of 3.78 um
fill the core from its south edge, so the core in the databases (the table
below) ends at the top of the last whole row, 0.84 um (base) and 3.29 um
(strip) below the core that the script gives.

.. list-table:: Outlines
   :header-rows: 1

   * - revision
     - die (um)
     - aspect
     - core (um)
     - state
   * - ``base``
     - 2,348.16 x 1,467.48
     - 1.60
     - (10.08, 11.34) to (2,338.08, 1,455.30)
     - signed off: SIGNOFF PASS in run 042 (release 2.0)
   * - ``strip``
     - 2,348.16 x 1,345.19
     - 1.75
     - (10.08, 11.34) to (2,338.08, 1,330.56)
     - signed off: SIGNOFF PASS in run 042 (release 2.0)

The strip revision keeps the west, south and east edges and moves the north
edge down by 122.29 um, which is one twelfth of the base height. The searcher
receives the rectangle from y = 1,345.19 um to y = 1,467.48 um over the full
width of 2,348.16 um. No macro reaches into that rectangle. The highest SRAM
edge is at y = 1,324.60 um, and the six SRAMs are placed identically in both
revisions. Only the standard cells are placed again in the strip revision.

The macro table below and the pin, supply and scan-chain tables further on are
generated by ``make integration-tables`` (``scripts/integration_tables.py``)
from the final databases of both revisions (``6_final.odb``, run 042), and
``make integration-tables INTEGRATION_DOC=doc/integration.rst`` puts them
in these notes in place of the tables marked "(generated)". The target
writes the tables to ``build/views/integration_tables_6_final.rst`` and
fails if a scan chain cannot be traced, if the two revisions have
different ports, if they place a macro differently, or if a table has no
place in the notes. Run 042's pin, supply and macro tables are the same as
release 1.4's, and only the scan chains changed.

.. list-table:: Macros (generated)
   :header-rows: 1

   * - instance
     - master
     - orientation
     - x (um)
     - y (um)
     - strip revision
   * - ``u_outer_loop_state.u_macro``
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - R0
     - 1,661.70 to 2,258.18
     - 1,205.82 to 1,324.60
     - unchanged
   * - ``u_finger_state.u_macro``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - R0
     - 10.50 to 794.98
     - 986.58 to 1,323.04
     - unchanged
   * - ``u_candidates.u_macro``
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - R0
     - 835.14 to 1,251.78
     - 986.58 to 1,323.04
     - unchanged
   * - ``u_slot_accumulators.u_macro``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - R0
     - 1,474.02 to 2,258.50
     - 824.04 to 942.82
     - unchanged
   * - ``u_pilot_ant0.u_macro``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - MX
     - 10.50 to 794.98
     - 11.34 to 347.80
     - unchanged
   * - ``u_pilot_ant1.u_macro``
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - MX
     - 835.14 to 1,619.62
     - 11.34 to 347.80
     - unchanged

Pins
----

Signal pins are 0.26 x 0.6 um on Metal2 at a pitch of 1.44 um on the north and
south edges, and 0.6 x 0.26 um on Metal3 at a pitch of 1.68 um on the west and
east edges. Each touches the die edge. The rake interface is on the west edge,
the searcher on the north edge, and the decoder results, strobes and TPC
commands on the east edge. The clocks, resets, APB, scan and memory-test pins
are on the south edge. Pin centres are given along the edge, as x on the north
and south edges and as y on the west and east edges.

.. list-table:: Signal pins by interface (generated)
   :header-rows: 1

   * - interface
     - pins
     - edge
     - layer
     - pin centres along the edge (um)
     - strip revision
   * - rake reports
     - 162
     - west
     - Metal3
     - 503.16 to 773.64
     - unchanged
   * - rake commands
     - 34
     - west
     - Metal3
     - 775.32 to 830.76
     - unchanged
   * - searcher profiles
     - 33
     - north
     - Metal2
     - 791.52 to 837.60
     - same x, 122.29 um lower
   * - decoder results and strobes
     - 11
     - east
     - Metal3
     - 948.36 to 965.16
     - unchanged
   * - TPC commands
     - 9
     - east
     - Metal3
     - 966.84 to 980.28
     - unchanged
   * - clocks and resets
     - 4
     - south
     - Metal2
     - 812.16 to 816.48
     - unchanged
   * - APB
     - 81
     - south
     - Metal2
     - 1,814.40 to 1,929.60
     - unchanged
   * - scan
     - 18
     - south
     - Metal2
     - 1,931.04 to 1,955.52
     - unchanged
   * - memory test
     - 144
     - south
     - Metal2
     - 1,956.96 to 2,162.88
     - unchanged

The west pins lie between the finger-state and pilot-statistics macros, and
the east pins above the slot accumulators. All of them are far below the
strip line, so none of them is affected by the strip. The clock and reset pins
sit at the channel between the two pilot-statistics macros, and the APB, scan
and memory-test pins at the south-east corner.

The 33 searcher pins are placed west to east in the order ``srch_valid``,
``srch_ready``, ``srch_user[0]`` to ``srch_user[6]``, ``srch_bin[0]`` to
``srch_bin[7]`` and ``srch_power[0]`` to ``srch_power[15]``, above the
channel between the finger-state and candidate macros. The base revision
writes their x offsets from the west die edge to its results,
``make north-pins`` copies them to ``flow/north_pins.tsv``, and the strip
revision places the same pins at the same offsets on its own north edge. The
searcher's south edge therefore meets the same pin row in both revisions,
122.29 um lower in the strip revision.

``make compare-pins`` compares the pins of the two revisions' databases to
one database unit (1 nm), and ``make signoff VARIANT=strip`` runs it on the
final databases among the strip revision's own checks. In run 042 it passed
on the final databases: 196 west, 247 south and 20 east pins unmoved in layer
and coordinates, 33 north pins in the same order at the same x offsets on the
strip's north edge at y = 1,345.19 um, and the 31 TopMetal1 straps of each
supply at the same layer, x and width. ``make pin-comparison`` writes the same
comparison to a file. The pin order of each revision is also handed off as a
file (see `Hand-off views`_).

``make kept-layout-check`` compares a revision's final database with a list
generated from release 1.4's final database of the same revision: the die and
core, every pin shape, the six macros and the power grid's wires and vias. It
passed in both revisions of run 042, so a chip floorplan made for release 1.4
takes release 2.0 as it is.

Port budgets
------------

Every input is captured in a register next to its pin, and every output is
driven from a register next to its pin, with two exceptions.
``rake_cmd_ready`` drives the enable of the command output register and the
read pointer of the command queue directly, because a registered ready would
halve the command rate. The APB slave decodes ``paddr``, ``pwrite`` and
``pwdata`` straight from the pins at the edge that starts a transfer.

The budgets below are the external delays in the block's constraints. They
count from the mean clock arrival at the block's registers, not from the clock
pin, so the outside logic must launch and capture on a clock that you balance
to that arrival (see `Clocks`_). Every minimum delay is 0 ns, so the data at a
pin must not change before that mean arrival. Every input is driven by an
``sg13g2_buf_4`` and every output drives 10 fF in the constraints. The
functional budgets apply in both modes.

.. list-table:: External delays (maximum, ns)
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``rake_rep_valid``, ``rake_rep_data``, ``rake_cmd_ready``
     - ``clk``
     - 3.9
     -
   * - ``rake_rep_ready``, ``rake_cmd_valid``, ``rake_cmd_data``
     - ``clk``
     -
     - 3.9
   * - ``srch_valid``, ``srch_user``, ``srch_bin``, ``srch_power``
     - ``clk``
     - 4.3
     -
   * - ``srch_ready``
     - ``clk``
     -
     - 4.3
   * - ``crc_valid``, ``crc_user``, ``crc_ok``, ``slot_strobe``,
       ``frame_strobe``
     - ``clk``
     - 5.0
     -
   * - ``tpc_valid``, ``tpc_user``, ``tpc_up``
     - ``clk``
     -
     - 5.3
   * - ``psel``, ``penable``, ``pwrite``, ``paddr``, ``pwdata``
     - ``pclk``
     - 9.0
     -
   * - ``prdata``, ``pready``, ``pslverr``
     - ``pclk``
     -
     - 9.0
   * - ``mbist_en``, ``mbist_sel``, ``mbist_addr``, ``mbist_wdata``,
       ``mbist_write``, ``mbist_read``
     - ``clk``
     - 5.0
     -
   * - ``mbist_rdata``
     - ``clk``
     -
     - 5.0
   * - ``scan_in[6:0]``, ``scan_out[6:0]``
     - ``clk``
     - 2.41 (functional), 10.0 (shift)
     - 2.41 (functional), 10.0 (shift)
   * - ``scan_in[7]``, ``scan_out[7]``
     - ``pclk``
     - 5.0 (functional), 10.0 (shift)
     - 5.0 (functional), 10.0 (shift)
   * - ``scan_en``
     - ``clk``
     - 10.0 (shift), held at 0 in the functional mode
     -

``test_mode`` is a constant in both modes (0 in the functional mode, 1 in
shift). ``rst_n`` and ``presetn`` have no external delay. Their paths from the
pin to the first stage of their reset synchronizer are bounded by the period of
their own clock (9.645 ns and 20 ns, 40 ns in shift) without clock latency, and
their hold is not checked. The two clocks are asynchronous, and data crosses
between them inside the block only through synchronized four-phase handshakes,
so you must not time paths between ``clk`` and ``pclk`` at the chip level.

.. list-table:: Clocks in the constraints
   :header-rows: 1

   * - clock
     - period, functional (ns)
     - period, shift (ns)
     - setup uncertainty (ns)
     - hold uncertainty (ns)
   * - ``clk``
     - 9.645 (103.68 MHz)
     - 40.0
     - 0.29
     - 0.05
   * - ``pclk``
     - 20.0 (50 MHz)
     - 40.0
     - 0.6
     - 0.6

Cells and nets carry a 5% derate, early and late. In run 042 every endpoint
of both revisions meets setup and hold in both modes at every corner.

Clocks
------

``clk`` and ``pclk`` enter on the south edge (see the pin table). One tree
from ``clk`` reaches every core register and SRAM, and the specification
limits its register insertion to 2.7 ns at the slow corner in both revisions.
The registers behind the rake pins and those behind the searcher pins must
have the same mean clock arrival within 2% of the period (193 ps), so that you
can balance the rake and the searcher to one latency. The SRAM clocks are
taken from the tree about 0.35 ns ahead of the registers' mean arrival, and
never more than 0.5 ns, which gives the SRAM read paths more time.

``make clock-report`` measures these figures on the newest database of a
revision. Run 042's figures, on sign-off's extraction of the final
databases:

.. list-table:: Clock tree of ``clk`` (run 042, on sign-off's extraction)
   :header-rows: 1

   * - figure
     - base
     - strip
   * - register insertion, slow corner
     - 1.961 ns
     - 2.208 ns
   * - register insertion, fast corner
     - 0.856 ns
     - 0.934 ns
   * - registers' mean arrival, slow and fast
     - 1.735 and 0.750 ns
     - 1.805 and 0.769 ns
   * - rake-port registers' mean arrival less the searcher-port registers', slow
     - +13 ps
     - +126 ps
   * - SRAM clocks ahead of the registers' mean arrival, slow
     - 0.376 ns
     - 0.370 ns
   * - register skew (arrival spread), slow and fast
     - 0.307 and 0.174 ns
     - 0.528 and 0.262 ns

The strip revision has a clock-skew ECO stage after its routing ECO. It puts
a delay cell (``sg13g2_dlygate4sd1_1``) in front of two leaf buffers of the
pilot statistics, so that the 16 registers behind them are clocked later and
the sum-of-squares paths into them (from ``u_finger_tracker.phase`` into
``u_pilot_stats.sum_square_reg``) meet setup, and it gives each of those
registers' scan inputs the same cell, so that their short shift paths keep
their hold. Those registers are the latest of the tree
(``u_pilot_stats.sum_square_reg[55]`` 0.298 ns after the mean at slow), and
the strip's register skew of 0.528 ns at slow is above the budget of 0.4 ns
(Design plan of ul_track_pc, section Skew budget). Every hold check of the
strip is met in both modes at every corner (+0.051 ns at fast). The base
revision has no such stage.

The timing views are written with the propagated clock, so their arcs from
``clk`` include this insertion. When you build the chip's clock tree, balance
the launching and capturing registers of the rake and the searcher to the
block's mean register arrival, not to its ``clk`` pin. The APB budgets
count from the mean arrival at the ``pclk`` registers in the same way. The
project's clock report does not measure the ``pclk`` tree; sign-off's
clocks check of run 042 gives the mean arrival at the 290 ``pclk`` port
registers as 1.373 ns (base) and 1.343 ns (strip) at slow, 0.598 and 0.594
ns at fast, with those registers within 0.119 ns (base) and 0.081 ns
(strip) of their mean at slow, against 0.6 ns.

Resets
------

Both resets are active low. They assert asynchronously and release through a
two-stage synchronizer in their own clock domain, so you may release them at
any time relative to the clocks. Both clocks must run while either reset is
asserted. Asserting both together acts as a power-on reset. The minimum
lengths below come from the interface specification (Interface of
ul_track_pc, section Resets).

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - minimum length
     - effect
   * - ``rst_n``
     - ``clk``
     - 8 cycles
     - Clears the core. After release the APB side sends the whole
       configuration again and the SRAMs are initialized.
   * - ``presetn``
     - ``pclk``
     - 4 cycles
     - Returns the APB registers to their reset values. The core keeps
       running on the configuration that it holds until the reset values
       arrive.

After ``rst_n`` rises the block waits for the configuration from the APB side
and then writes every SRAM word, which takes 1,024 ``clk`` cycles. Until that
is done ``rake_rep_ready`` and ``srch_ready`` stay low. The east ports have no
ready, so CRC results and strobes that arrive meanwhile are ignored.
``STATUS.ready`` reads 1 when the block is running. An APB read of a status
register, and every indirect memory access, holds ``pready`` low while the core
is in reset or initializing, so your APB master must accept a long wait there.
In test mode (``test_mode`` high) the synchronizers are bypassed and both reset
pins reach the flip-flops directly.

Power
-----

The power grid is Metal1 rails under the rows and TopMetal1 straps over the
whole core, with Metal5 straps over each SRAM that join the SRAMs' Metal4
supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``) to the TopMetal1 straps.
``VDDARRAY!`` is tied to ``VDD`` inside the block, so the block has a single
supply. The TopMetal1 straps are the block's supply pins. They run
north-south over the full height of the die, 2.2 um wide, with ``VSS`` and
``VDD`` alternating every 37.8 um (75.6 um between straps of one net).

.. list-table:: Supply pins (generated)
   :header-rows: 1

   * - net
     - revision
     - layer
     - straps
     - width (um)
     - x of the straps (um)
     - length (um)
     - pin shapes
     - share of the die width (%)
   * - VDD
     - base
     - TopMetal1
     - 31
     - 2.20
     - 60.38 to 2,330.58
     - 1,467.48
     - 93
     - 2.90
   * - VDD
     - strip
     - TopMetal1
     - 31
     - 2.20
     - 60.38 to 2,330.58
     - 1,345.19
     - 93
     - 2.90
   * - VSS
     - base
     - TopMetal1
     - 31
     - 2.20
     - 22.58 to 2,292.78
     - 1,467.48
     - 93
     - 2.90
   * - VSS
     - strip
     - TopMetal1
     - 31
     - 2.20
     - 22.58 to 2,292.78
     - 1,345.19
     - 93
     - 2.90

The block draws nothing on TopMetal2. Land the chip's power on the TopMetal1
straps with TopMetal2 straps running east-west (the preferred direction of
TopMetal2 in the kit), with TopVia2 at each crossing of a strap of the same
net. Cross every strap of both nets. The straps keep their x positions in the
strip revision and only end lower, so the same TopMetal2 pattern serves both
revisions below y = 1,345.19 um.

The specification limits the block's static IR drop to 2.5% of the supply per
rail (30 mV at 1.2 V) at the sustained workload. This limit is the block
level's share of the chip's budget, because the drops of the two levels add.
In the sign-off of run 042 the base revision measured 0.063% on ``VDD``
(0.757 mV) and 0.051% on ``VSS`` (0.609 mV) at 32.67 mW, and the strip
revision 0.063% (0.754 mV) and 0.069% (0.831 mV) at 33.24 mW (typical
corner, the bench's sustained workload, activity from a run without cell
delays, so glitch power is left out). That is less than 3% of the block's
share.

.. list-table:: Power by group, run 042 (``scripts/power_groups.py`` on sign-off's per-instance table)
   :header-rows: 1

   * - group
     - base (mW)
     - strip (mW)
   * - clock network (tree buffers and clock gates)
     - 6.57
     - 6.64
   * - flops
     - 10.01
     - 10.08
   * - SRAMs
     - 9.12
     - 9.13
   * - the rest
     - 6.96
     - 7.38
   * - total
     - 32.67
     - 33.24

The drop assumes ideal supplies at all 93 pin shapes of each
net on TopMetal1, that is, along the whole length of every strap. Your
analysis must therefore include the TopMetal1 straps between your TopVia2
landings, together with the chip's own grid from the pads down. The block
assumes that the chip reserves 2.5% per rail for it. If the chip is held to
the sign-off command's default limit of 5% per rail, the block takes half of
the chip's budget and the chip's grid must stay within the other half.
Current density in the straps (electromigration) is not checked.

Scan and memory test
--------------------

Scan is full, with mux-D scan flip-flops in eight chains. Chains 0 to 6 hold
the ``clk`` registers and chain 7 the ``pclk`` registers, so no chain crosses
a clock. The strip revision takes the base revision's chain order unchanged.

.. list-table:: Scan chains (generated)
   :header-rows: 1

   * - chain
     - clock
     - flops, base
     - flops, strip
   * - 0
     - clk
     - 887
     - 887
   * - 1
     - clk
     - 887
     - 887
   * - 2
     - clk
     - 887
     - 887
   * - 3
     - clk
     - 887
     - 887
   * - 4
     - clk
     - 887
     - 887
   * - 5
     - clk
     - 887
     - 887
   * - 6
     - clk
     - 885
     - 885
   * - 7
     - pclk
     - 607
     - 607

For shift, hold ``test_mode`` high, raise ``scan_en`` and run both clocks at
25 MHz (40 ns). Each chain shifts one bit at each rising edge of its own
clock, from ``scan_in[n]`` to ``scan_out[n]``. With ``test_mode`` high every
clock gate passes its clock and the reset synchronizers follow their pins.
The SRAMs are not on the chains, and their functional enables are held low
while ``scan_en`` is high. Functional operation is undefined while
``test_mode`` is high. After it falls, apply ``rst_n`` or complete a memory
test, so that the SRAMs are initialized again, before you use the block. After
a scan shift, apply ``presetn`` and write the configuration again before you
apply ``rst_n``, because a shift changes the APB registers.

``make scan-shift`` traces every chain in the final netlist and shifts a
marker and 128 random bits through each in a gate-level simulation. In run
042 it found all 6,814 flops of each revision on the chains and passed in
both revisions.

The memory-test pins give the chip's test controller direct access to each SRAM
through the macros' BIST ports. They are registered at the pins on ``clk``, and
``test_mode`` must be low, because the SRAMs' test enable is held low in test
mode. While ``mbist_en`` is high the functional ports are not ready. Write and
read strobes (``mbist_write``, ``mbist_read``) are served from the 22nd ``clk``
edge after the first edge that samples ``mbist_en`` high, and read data appears
on ``mbist_rdata`` at the third rising edge after the edge that samples
``mbist_read``. When ``mbist_en`` falls, the SRAMs are initialized again and
the ports come ready. From release 2.0 a core reset during a memory test cuts
the strobes at once, while the SRAMs' test enable holds until a synchronizer
has sampled ``rst_n`` and then falls inside the reset's eight cycles. The
macros' window of quiet edges around a change of their test enable therefore
holds under a core reset too. The full sequence is defined in the interface
specification (Interface of ul_track_pc, section Memory test).

.. list-table:: Memory selection
   :header-rows: 1

   * - ``mbist_sel``
     - memory
     - macro
     - address bits used
     - data bits used
   * - 0
     - finger state
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 9:0
     - 63:0
   * - 1
     - pilot statistics, antenna 0
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 9:0
     - 63:0
   * - 2
     - pilot statistics, antenna 1
     - RM_IHPSG13_1P_1024x64_c2_bm_bist
     - 9:0
     - 63:0
   * - 3
     - candidate paths
     - RM_IHPSG13_1P_1024x32_c2_bm_bist
     - 9:0
     - 31:0
   * - 4
     - slot accumulators
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 7:0
     - 63:0
   * - 5
     - outer-loop state
     - RM_IHPSG13_1P_256x48_c2_bm_bist
     - 7:0
     - 47:0
   * - 6, 7
     - none
     -
     -
     -

Unused upper bits of ``mbist_rdata`` read as zero, and so do memory numbers 6
and 7.

Spare cells
-----------

Both revisions carry the same 105 spare groups, 1,785 cells and 28,386 um2
(2.91% of the base's cell area, 2.89% of the strip's), for a fix in metal
only. All of them are unused in release 2.0. The groups sit in the
standard-cell rows so that every register has a complete group within
150 um (Manhattan, to the group's farthest cell). Each group fills four rows
of 19.2 um: the two flip-flops in the lower rows and the gates and tie cells
above them. From release 2.0 a delay cell takes the place of one of the two
NOR2 gates, so that a new ``pclk`` path can meet the 0.6 ns hold uncertainty
with one or two cells.

.. list-table:: One spare group
   :header-rows: 1

   * - instances
     - cell
     - count
   * - ``spare_gNN_inv_0``, ``_inv_1``
     - ``sg13g2_inv_1``
     - 2
   * - ``spare_gNN_nand2_0``, ``_nand2_1``
     - ``sg13g2_nand2_1``
     - 2
   * - ``spare_gNN_nor2_0``
     - ``sg13g2_nor2_1``
     - 1
   * - ``spare_gNN_delay``
     - ``sg13g2_dlygate4sd3_1``
     - 1
   * - ``spare_gNN_aoi21``
     - ``sg13g2_a21oi_1``
     - 1
   * - ``spare_gNN_oai21``
     - ``sg13g2_o21ai_1``
     - 1
   * - ``spare_gNN_mux2``
     - ``sg13g2_mux2_1``
     - 1
   * - ``spare_gNN_xor2``
     - ``sg13g2_xor2_1``
     - 1
   * - ``spare_gNN_buf4``
     - ``sg13g2_buf_4``
     - 1
   * - ``spare_gNN_flop_0``, ``_flop_1``
     - ``sg13g2_sdfrbpq_1``
     - 2
   * - ``spare_gNN_tie_0`` to ``_tie_3``
     - ``sg13g2_tielo``, on nets ``spare_gNN_lo_0`` to ``_lo_3``
     - 4

Every spare input is tied low and no output is connected. The spare
flip-flops' clock, data, scan and reset pins are tied too, so they are in
no scan chain and on no clock tree, and static timing lists their clock
pins as unclocked. All spares are placed FIRM, and all but the flip-flops
carry dont_touch with their tie nets. ``make spare-check`` measures the
distances and the area on a database: in run 042 all 6,814 registers of
each revision had a complete group within 150 um, and the farthest lay
139.6 um (base) and 139.4 um (strip) from the farthest cell of its nearest
complete group. ``make metal-eco`` reconnects free spares of a released
final database in metal only from a table of edits, as release 1.4's
change was made.

Hand-off views
--------------

``make views VARIANT=base`` or ``make views VARIANT=strip`` rebuilds the flow
stages of that revision that are out of date, up to the GDS, and writes the
views of its final database to ``build/views/base`` or ``build/views/strip``.
``make write-views`` writes them from the final database as it stands,
without rebuilding. Each step runs in an OpenROAD session of its own on a
copy of the final database. Release 2.0's views come from run 042's
signed-off final databases of both revisions.

.. list-table::
   :header-rows: 1

   * - file
     - contents
   * - ``ul_track_pc.odb``
     - final database
   * - ``ul_track_pc.gds``
     - layout with the SRAM and standard-cell layouts merged in, without
       metal fill
   * - ``ul_track_pc.lef``
     - abstract with the pins, and obstructions over the whole outline on
       every layer that the block uses (Metal1 to TopMetal1)
   * - ``ul_track_pc_slow.lib``, ``ul_track_pc_typ.lib``,
       ``ul_track_pc_fast.lib``
     - timing views, one corner a session, written from the block's
       constraints in the layout flow's merged mode without their driving
       cells. That mode times ``scan_en`` and the scan inputs at the 40 ns
       shift period and leaves ``test_mode`` untimed
   * - ``ul_track_pc.v``, ``ul_track_pc_pg.v``
     - final netlist, without and with supply pins
   * - ``ul_track_pc_slow.spef``, ``ul_track_pc_typ.spef``,
       ``ul_track_pc_fast.spef``
     - parasitics of each corner, extracted as the ECO stage extracts them
   * - ``ul_track_pc_func.sdc``, ``ul_track_pc_shift.sdc``
     - constraints of the functional and shift modes, resolved on the final
       database
   * - ``ul_track_pc_pins.tsv``
     - pin order: port, side, layer and centre, clockwise from the south-west
       corner

Because the abstract obstructs every layer up to TopMetal1, the chip can
route over the block only on TopMetal2. ``make check-views`` compares the
abstract's pins, sides, layers and shapes with the database, and requires
every port of the netlist in each timing view with a check against, or an arc
from, ``clk`` or ``pclk``. It leaves out the eight constant outputs
(``rake_cmd_data[31:24]``), the three unread inputs
(``rake_rep_data[14:12]``) and ``test_mode``, which every sign-off mode holds
constant. ``make check-views-fault`` shows that check failing on a damaged
copy. Both revisions' views were written from run 042's final databases
(``make write-views`` in its checkout), and ``make check-views`` passed on
each (11 of 11 items).

What was not checked
--------------------

Both revisions are signed off (run 042), and their DRC, LVS, antenna,
routing, clocks and IR checks passed. Sign-off's antenna check reads the
routed database, where each SRAM is an abstract. On the GDS with the SRAM
layouts, where a diode or driver protects a gate only from the metal that
joins it, release 2.0's base holds ``A_BIST_ADDR[0]`` of the outer-loop
state SRAM at 238 against the kit's ratio of 200. Run 043, which is not
released, puts a diode beside every SRAM input and every gate that an SRAM
output drives, and leaves no SRAM net over the limit in either revision.
Your chip-level antenna check should count the SRAMs' own wire. Metal
density, the inside of the SRAMs and current density in the supply straps
were not checked at all. The strip's register skew of 0.528 ns at slow is above the plan's
budget of 0.4 ns (see `Clocks`_). No check of sign-off or of the project
judges that figure, and the hold checks that the budget stands for are met.

Metal density
~~~~~~~~~~~~~

The flow runs no metal fill, so the layout has no filler shapes and the DRC
check of the sign-off did not judge density (its note reads "density was not
checked"). Density is therefore unchecked, not passed, and your fill step must
cover the whole outline of the block. The kit's KLayout density deck judges
the rules below. The global rules count over the whole chip, while the window
rules are judged in every 800 x 800 um window (stepped by 400 um), and several
such windows lie entirely on the block.

.. list-table:: Density rules of the kit (layout rules, sections 5.6 to 5.25)
   :header-rows: 1

   * - layer
     - global density
     - in any 800 x 800 um window
   * - Activ
     - at least 35% (AFil.g), at most 55% (AFil.g1)
     - at least 25% (AFil.g2), at most 65% (AFil.g3)
   * - GatPoly
     - at least 15% (GFil.g)
     -
   * - Metal1
     - at least 35% (M1.j), at most 60% (M1.k)
     - at least 25% (M1Fil.h), at most 75% (M1Fil.k)
   * - Metal2 to Metal5
     - at least 35% (M2.j to M5.j), at most 60% (M2.k to M5.k)
     - at least 25% (M2Fil.h to M5Fil.h), at most 75% (M2Fil.k to M5Fil.k)
   * - TopMetal1
     - at least 25% (TM1.c), at most 70% (TM1.d)
     -
   * - TopMetal2
     - at least 25% (TM2.c), at most 70% (TM2.d)
     -

On TopMetal1 the block has only its supply straps, which cover 5.81% of its
outline, and it has no TopMetal2, so both top layers need fill over the block.
The density of the other layers inside the block is not yet measured.

The kit's fill scripts leave out areas marked with the layer's nofill
datatype and TRANS (the metal fill also areas marked NoMetFiller), and
otherwise keep their filler spacing to the drawn shapes (for example 0.42 um
to metal on Metal1 to Metal5, M1Fil.c to M5Fil.c). The SRAM layouts carry the
kit's SRAM marker layer, inside which the kit's DRC deck applies rules of its
own to the SRAM (Cnt.c.SRAM, for example), but none of these exclusion
layers. They draw Activ, GatPoly and Metal1 to Metal4. To keep filler out of
the SRAMs, mark their outlines (see the macro table) as nofill on those
layers. Note that GFil.i limits a GatPoly nofill shape to 400 x 400 um, and
every one of the six macros is wider than that, so each needs several such
shapes. The SRAMs draw nothing on Metal5 and above, where fill over them is
limited only by its spacing to the block's own straps and wires. Fill also
adds coupling capacitance that the delivered parasitics do not contain.

SRAMs in DRC and LVS
~~~~~~~~~~~~~~~~~~~~

The sign-off's DRC and LVS treat the six SRAMs as black boxes. DRC checks the
spacing from the block's shapes to the SRAMs' metal, but not the inside of the
macros. LVS compares the pins of each SRAM instance and finds that each macro's
layout equals the kit's GDS, but it does not extract the macros at transistor
level. The latest recorded results are drc, lvs and antenna PASS in both
revisions' sign-offs of run 042 (release 2.0). If your chip-level LVS
extracts the SRAMs, use the kit's netlist of each macro and the SRAM
integration rules of the kit's KLayout LVS deck.

Release 1.4
-----------

Release 1.4 is commit 1d94ec1 (tag ``v1.4``) and remains buildable from that
commit. It is release 1.3's layout of each revision with ``TPC_ALTERNATE``
added in metal only on 27 spare cells in five groups (run 038). Its outlines,
pins, macros and power grid are those of release 2.0, so the pin, supply and
macro tables above apply to it too. Its figures are in the table of `Changes
from release 1.4`_. If you integrate release 1.4, these points differ:

- The decoder must send at most 16 CRC results in any 48 cycles.
- ``TPC_ALTERNATE`` follows ``pwdata[16]`` while ``test_mode`` is high, so
  write ``GUARD`` again or apply ``presetn`` after test mode.
- Its scan chains hold 883 flops (chains 0 to 5), 881 (chain 6) and 605
  (chain 7). The two ``pclk`` flops of its change are on no chain, so your
  test program leaves them out.
- Its views are written in its own checkout with ``make views
  ECO=tpc_alternate`` to ``build/views/base_tpc_alternate`` and
  ``build/views/strip_tpc_alternate`` (run 038, ``make check-views``: 11 of
  11 items in each).
