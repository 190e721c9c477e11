# ul_track_pc

`ul_track_pc` is the WCDMA uplink timing-tracking and outer-loop power-control
block of a 130 nm uplink channel-processing chip. It tracks the code timing of
up to eight rake fingers for each of 128 users over two receive antennas,
decides which multipath components the fingers follow from the searcher's
power-delay profiles, estimates each user's SIR once a slot and sends a TPC
command, and moves each user's SIR target on the decoder's CRC results. It is
built in IHP SG13G2 with OpenROAD-flow-scripts at 103.68 MHz, with six SRAMs,
in two revisions from one netlist: `base`, and `strip`, which gives the north
twelfth of the outline to the searcher.

![Floorplan view of the routed base revision, run 019: SRAMs in blue, channel blockages in yellow, standard cells in grey; routing and fill left out](runs/019-base-floorplan.png)

The block is **not signed off**. Release 1.0 is commit 943584b. From a clean
checkout of it, `make signoff` (run 019) built both revisions to GDS and
gave **SIGNOFF OPEN** for each: every check of the sign-off command passes
but slack and electrical, whose misses stand in `signoff/pending`. Under the
release bars (`signoff run ... --release`) the same two groups fail
(SIGNOFF FAIL, 28 passed, for each revision). Setup
misses by 28 ps (base) and 45 ps (strip) on one endpoint each, hold by 48 ps
(base) and 134 ps (strip) at the fast corner, and scan ports meet their
flops without a port buffer. Of the project's own checks, the base
revision's routed utilization is 46.47% against its 45% target and the
strip's clock insertion 2.764 ns against 2.7 ns; the rest pass, the pin
comparison of the two final databases among them. Commits after 943584b change the ECO stage
(port buffers, a second round) and the records; their ECO was tried on run
019's routed base database and is not part of the release figures.

## Targets and results

Figures come from run 019, the release run of commit 943584b from a clean
checkout (`runs/019-release.rst`), unless another run is named. "Routed"
figures use the final database and its extracted parasitics.

| target | requirement | base | strip |
|---|---|---|---|
| core clock | 103.68 MHz (9.645 ns) at slow, 1.08 V, 125 C | setup -0.028 ns, 1 of 14,523 endpoints (candidates SRAM read to the memory test's capture); not met | setup -0.045 ns, 1 endpoint (APB paddr[1] to prdata[13]); not met |
| hold, both modes | no violation at any corner | -0.048 ns at fast on 16 endpoints (SRAM BIST data inputs of the slot accumulators), -0.024 ns at slow; not met | -0.134 ns at fast on 11 endpoints (srch_power[7] to the peak picker), -0.093 ns at slow; not met |
| port budgets, clock balance | rake and searcher registers within 2% (193 ps) | clocks check PASS; port skew 0.224 ns against 0.5 (clk); rake less searcher -11 ps (`make clock-report`) | clocks check PASS; port skew 0.291 ns against 0.5 (clk); rake less searcher -37 ps |
| clock slew | 150 ps at typical | 134.4 ps worst of 6,783 register pins; met (run 016: 321.9 ps) | 72.3 ps worst; met |
| insertion delay | at most 2.7 ns | 2.654 ns slow on routed parasitics; SRAMs 0.324 ns early | 2.764 ns slow; not met (`make clock-report` FAIL); SRAMs 0.346 ns early |
| report interval, latency, stalls | 3 cycles, at most 15, none | 3, 14, 0 cycles (bench) | same netlist |
| outline | 1.6:1; strip the base less its north twelfth | 2,348.16 x 1,467.48 um (3,445,878 um2, goal at most 3,446,000) | 2,348.16 x 1,345.19 um |
| utilization | 45% base, at most 54% strip | 46.47% routed (`make utilization` FAIL; run 016: 44.80%) | 53.58% routed (PASS) |
| kept pins | no west, south or east pin moves; north order and offsets kept | - | frozen logic and pin order PASS (0 changes); `make compare-pins` on the final databases PASS: 463 west, south and east pins unmoved to 1 nm, 33 north pins in order at their offsets (`runs/019-pin-comparison.txt`) |
| global route of the strip on the shared floorplan | no overflow | 0 overflow, setup -0.135 ns at the route gate | 0 overflow (run 018: 58 gcells), setup -0.114 ns at the route gate |
| static IR drop | at most 2.5% per rail | 0.084% VDD (1.0 mV), 0.086% VSS at 42.66 mW | 0.090% VDD (1.08 mV), 0.143% VSS at 44.04 mW |
| electrical | Liberty limits, port buffers | 1 capacitance miss (slot accumulators A_DOUT[30], 77.8 fF against 64); 8 ports without a buffer; not met | 1 slew miss (outer-loop SRAM A_BIST_EN, 1.33 ns against 1.0); 6 ports without a buffer; not met |
| signal layers | Metal2 to Metal5, supply pins on TopMetal1 | routing check PASS | routing check PASS |
| DRC, LVS, antenna | clean | PASS (SRAMs as black boxes) | PASS (SRAMs as black boxes) |
| cells | about 31,000 placed (estimate) | 90,976 synthesised (bound 93,000), 62,144 placed after repair and the tree | same netlist |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 caught | 99.7% lines, 99.4% branches; 96.7% and 100% of mutants caught | same RTL |

## Closed and open

Closed in run 019: the clock tree (clock slew, insertion, port-register
balance and port skew all pass at every corner, after registers far from
their buffer got their own), routing on Metal2 to Metal5 with no open or
short, DRC, LVS, antenna and IR drop on the base, the strip's global route
with no overflow on the shared floorplan, its frozen logic and pin order,
and the two surviving mutants (one killed by a directed control-bench run,
one proven to change no port: `make proof-fold-loaded`). The route gate
takes the overflow from the router's own table and fails on a missing or
unreadable one (`make route-gate-fault`). Hand-off views and their check
(`make views`, `make check-views`, `make check-views-fault`) and the
integration notes (`doc/integration.rst`) stand.

Open (each stands in `signoff/pending`, with its figure):
- Setup in both revisions by 28 and 45 ps on one endpoint each, and hold
  by 48 and 134 ps at fast. The ECO repairs on estimates for the nets that
  it changes, and its reroute moved slack by up to 0.07 ns (base) past
  them. A second ECO round from the first one's result is now in the flow
  (after the release); on a copy of run 019's base database it buffered
  the 8 bare ports, and a partial sign-off run (slack and electrical only)
  on it read setup met, hold -0.009 ns at fast on one endpoint, port buffers
  met and one SRAM output at 64.16 fF against 64 fF (`runs/019-release.rst`).
  The other checks have not been run on it.
- Port buffers: scan_in[0] to scan_in[4] and scan_out[4] to scan_out[6]
  (base; 6 ports in the strip) meet their scan flops directly, since the
  chains are stitched after the ports were buffered. The ECO buffers them
  in later commits (after the release).
- Clock insertion of the strip revision is 2.764 ns at slow against the
  plan's 2.7 ns (`make clock-report`); the sign-off clocks check passes.
- Electrical: one SRAM output over its 64 fF limit (base), one SRAM BIST
  enable over 1 ns of slew (strip).
- Utilization of the routed base is 46.47% against 45%: the APB clock's
  0.6 ns hold uncertainty costs about 1,700 hold cells at the tree stage,
  and the far-register clock buffers 233 more `buf_16`.
- Register skew on routed parasitics is 0.867 ns at slow against the
  plan's 0.4 ns budget; hold cells cover it. Scan chains are ordered by
  location, not yet by the tree's leaves.
- Metal density is not checked (no metal fill in the flow) and the SRAMs
  are black boxes to drc and lvs.

## RTL freeze

The RTL is frozen at commit 4f2bfbc (files in `rtl/` and `design.json`).
From here an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit. The clock-tree runs closed setup in the
functional mode with this RTL (run 013), so no RTL change was called for by
them; a trial of duplicated select registers was not taken, as it gained
nothing at the clock tree.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ul_track_pc.toml --only lock,design,bench,coverage,mutants`, the
flow through placement (`make place`), the floorplan check and the early
sign-off on the placed database. In a fresh clone with an empty HOME it
passed in 11 minutes on this machine (commit d1f494c); CI passed it in
615 s for commit 6b4a8e6. `make place VARIANT=strip` builds the strip
revision from the base netlist.

    make views

rebuilds what is out of date and writes the hand-off views of the final
database to `build/views/VARIANT` (`make write-views` writes them from the
database as it stands):

| file | contents |
|---|---|
| `ul_track_pc.odb`, `ul_track_pc.gds` | routed database and layout |
| `ul_track_pc.lef` | abstract |
| `ul_track_pc_slow.lib`, `_typ.lib`, `_fast.lib` | timing views, each written in an OpenROAD session of its own |
| `ul_track_pc.v`, `ul_track_pc_pg.v` | final netlist, without and with supply pins |
| `ul_track_pc_slow.spef`, `_typ.spef`, `_fast.spef` | parasitics, extracted as the ECO stage extracts them |
| `ul_track_pc_func.sdc`, `ul_track_pc_shift.sdc` | constraints of each sign-off mode, resolved on the final database |
| `ul_track_pc_pins.tsv` | pin order: port, side, layer and centre, clockwise from the south-west corner |

`make check-views` compares the abstract's pins, sides, layers and shapes
with the database's, and requires every port of the netlist in each timing
view with a check against, or an arc from, `clk` or `pclk`. The clocks, the
supplies, the constant outputs and the unread inputs of the netlist are
exempt, and an input may lack a hold check only where every mode's SDC cuts
its hold (the two resets). `make check-views-fault` shows it failing on a
damaged copy. `make pin-comparison` compares the pins of the two revisions'
final databases and writes `build/views/pin_comparison_6_final.txt`, and
`make compare-pins-fault` shows it failing on a west pin moved by one
database unit.

    make signoff
    make signoff VARIANT=strip

rebuild a revision from a clean checkout to GDS (synthesis, floorplan,
placement, clock tree, route, ECO, final, GDS), run `signoff run` on its
configuration (`signoff/ul_track_pc.toml`, or `signoff/ul_track_pc_strip.toml`,
which compares the strip with the base's final database) with `--record`,
and then `make own-checks`. The strip revision takes the base's netlist and
scan order, so it builds the base's placement first, and the base's final
database before its sign-off. In run 019 (clean checkout of 943584b, 7
threads for each revision side by side) the base reached its verdict in
about 2 hours 50 minutes, of which the drc check took 41 minutes. Each stage
reruns when the content of its inputs changes. Build results go to
`build/`, which may be a link to a cache folder. The release bars are then
applied by `signoff run signoff/ul_track_pc.toml --release` (and the strip's
file) in a run of its own. `make layout-picture` draws the floorplan view
of a final database (SRAMs, channel blockages and cells, without routing
or fill).

Tools the project needs, all on the build machine: the `signoff` command
(the project's sign-off; only SIGNOFF PASS is signed off), OpenROAD and
OpenROAD-flow-scripts, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout with its Python module, Python 3 and the IHP SG13G2 kit.

## Contents

| folder | contents |
|---|---|
| `doc/` | the specification (`plan.rst`, `interface.rst`) and the design review table |
| `rtl/` | the RTL, one module per file |
| `model/` | the Python reference model and the case generator |
| `tb/`, `tests/cases/` | the main and control benches and their generated case files |
| `constraints/` | the SDC by clock and interface, with the `func` and `shift` modes |
| `flow/` | the ORFS configuration and the floorplan, pin, power-grid, scan and repair scripts |
| `scripts/` | the project's own checks and the layout picture |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
