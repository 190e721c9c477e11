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

![Floorplan view of the routed base revision, run 019 (release 1.0): SRAMs in blue, channel blockages in yellow, standard cells in grey; routing and fill left out](runs/019-base-floorplan.png)

The block is **not signed off**. Release 1.0 is commit 943584b (run 019,
from a clean checkout: **SIGNOFF OPEN** for both revisions, and SIGNOFF FAIL
under the release bars). The latest full sign-off is run 022 (commit
b8b7c5a): run 019's checkout brought forward, with synthesis through route
kept from run 019 because their inputs' content was unchanged, and the ECO
(three rounds), GDS and `make signoff` run again for both revisions
(`runs/022-eco-rerun.rst`; run 020 before it, `runs/020-eco-rounds.rst`).
Its verdict is **SIGNOFF FAIL** for both revisions, only because every
electrical item now passes and the command fails a pending row with
nothing under it (those rows are removed since); slack stays open. Setup
is met in both (+0.006 ns base, +0.055 ns strip). Hold misses by 0.7 ps on
one scan path (base) and by 134 ps on five endpoints (strip) at the fast
corner. Of the project's own checks the base's routed utilization is
46.68% against 45% and the strip's clock insertion 2.763 ns against
2.7 ns; the rest pass. Commits after b8b7c5a make the ECO read its
extraction again before its delay cells (403bc24: on a trial of run 020's
base database, a partial sign-off of slack and electrical found nothing
failing) and change the clock tree (leaf buffers and shared tie cells,
run 021, judged at global route). Neither has been through a full run;
the next full run rebuilds from the clock tree.

## Targets and results

Figures come from run 022 (commit b8b7c5a; its route from run 019's clean
checkout of 943584b), unless another run is named. "Routed" figures use the
final database and its extracted parasitics.

| target | requirement | base | strip |
|---|---|---|---|
| core clock | 103.68 MHz (9.645 ns) at slow, 1.08 V, 125 C | setup +0.006 ns; met (run 019: -0.028 ns) | setup +0.055 ns; met (run 019: -0.045 ns) |
| hold, both modes | no violation at any corner | -0.0007 ns at fast on 1 endpoint (memory test acc_capture[46] to the SIR estimator's fold_interference_q[17] SCD); not met | -0.134 ns at fast on 5 endpoints (srch_power[7] to the peak picker), -0.052 ns at slow; not met |
| port budgets, clock balance | rake and searcher registers within 2% (193 ps) | clocks check PASS; port skew 0.228 ns against 0.5 (clk); rake less searcher -11 ps (`make clock-report`) | clocks check PASS; port skew 0.292 ns against 0.5 (clk); rake less searcher -40 ps |
| clock slew | 150 ps at typical | 133.7 ps worst of 6,783 register pins; met | 72.2 ps worst; met |
| insertion delay | at most 2.7 ns | 2.662 ns slow on routed parasitics; SRAMs 0.324 ns early | 2.763 ns slow; not met (`make clock-report` FAIL); SRAMs 0.347 ns early |
| report interval, latency, stalls | 3 cycles, at most 15, none | 3, 14, 0 cycles (bench) | same netlist |
| outline | 1.6:1; strip the base less its north twelfth | 2,348.16 x 1,467.48 um (3,445,878 um2, goal at most 3,446,000) | 2,348.16 x 1,345.19 um |
| utilization | 45% base, at most 54% strip | 46.68% routed (`make utilization` FAIL); run 021 trial: 43.58% at global route | 53.79% routed (PASS); run 021 trial: 50.40% at global route |
| kept pins | no west, south or east pin moves; north order and offsets kept | - | frozen logic and pin order PASS; `make compare-pins` on the final databases PASS (463 kept pins unmoved, 33 north pins in order at their offsets) |
| global route of the strip on the shared floorplan | no overflow | 0 overflow, setup -0.135 ns at the route gate (run 019) | 0 overflow (run 018: 58 gcells), setup -0.114 ns at the route gate (run 019) |
| static IR drop | at most 2.5% per rail | 0.084% VDD, 0.086% VSS at 42.67 mW | 0.090% VDD, 0.143% VSS at 44.05 mW |
| electrical | Liberty limits, port buffers | every item met: slew, capacitance, fanout, port buffers (run 020: one SRAM input slew; run 019: A_DOUT[30] 77.8 fF, 8 bare ports) | every item met (run 020: three SRAM input slews; run 019: A_BIST_EN 1.33 ns, 6 bare ports) |
| signal layers | Metal2 to Metal5, supply pins on TopMetal1 | routing check PASS | routing check PASS |
| DRC, LVS, antenna | clean | PASS (SRAMs as black boxes) | PASS (SRAMs as black boxes) |
| cells | about 31,000 placed (estimate) | 90,976 synthesised (bound 93,000), 62,144 placed after repair and the tree (run 019) | same netlist |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 caught | 99.7% lines, 99.4% branches; 96.7% and 100% of mutants caught | same RTL |

## Closed and open

Closed (run 022 unless named): setup in both revisions; every electrical
item (slew, capacitance, fanout, port buffers) in both; the clock tree's
sign-off checks (clock slew, port-register balance and port skew at every
corner); routing on Metal2 to Metal5 with no open or short; DRC, LVS,
antenna and IR drop in both; the strip's global route with no overflow on
the shared floorplan (run 019), its frozen logic and pin order and the pin
comparison; the two surviving mutants (one killed by a directed
control-bench run, one proven to change no port: `make proof-fold-loaded`).
The route gate takes the overflow from the router's own table and fails on
a missing or unreadable one (`make route-gate-fault`). Hand-off views and
their check (`make views`, `make check-views`, `make check-views-fault`)
and the integration notes (`doc/integration.rst`, figures of run 019)
stand.

Open (each stands in `signoff/pending`, with its figure and cause):
- Hold, base: one scan path at -0.0007 ns. Each ECO round read it as
  mended after hold repair with no cell added: repair estimates from
  placement the nets of the cells it touches. The ECO now reads its
  extraction again before its delay cells (403bc24); a fifth-round trial
  on run 020's base database added the delay cell, and a partial sign-off
  of it (slack and electrical only) found nothing failing
  (`runs/022-trial-signoff.txt`). Not yet in a full run.
- Hold, strip: srch_power[7] to the peak picker at -0.134 ns at fast. The
  capture register's clock arrives 0.29 ns after the registers' mean, and
  the ECO, which loads both corners, takes a different reference register
  for the port budget from sign-off's one-corner runs, so it does not see
  the miss.
- Utilization of the routed base, 46.68% against 45%: the tree builder
  used `sg13g2_buf_16` at every level and the netlist had a tie cell for
  each constant pin. Run 021 (trial to global route) gave leaf buffers
  `sg13g2_buf_8` and tie cells shared by up to 8 pins within 40 um: 43.58%
  at global route with no overflow, insertion 2.406 ns and skew 0.495 ns on
  estimates. It is in the flow (5e1d00e) but not yet through detailed
  routing and sign-off; whether the strip's frozen-logic check accepts tie
  cells shared differently in the two revisions is not yet known.
- Clock insertion of the strip revision, 2.763 ns at slow against the
  plan's 2.7 ns; register skew on routed parasitics 0.87 ns (base) and
  1.00 ns (strip) against the plan's 0.4 ns budget; scan chains are ordered
  by location, not yet by the tree's leaves.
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
