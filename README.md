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

![Floorplan view of the routed base revision, run 028: SRAMs in blue, channel blockages in yellow, standard cells in grey; routing and fill left out](runs/028-base-floorplan.png)

**Release 1.2 is the commit tagged `v1.2`: both revisions SIGNOFF
PASS** from one clean checkout of commit 90bd474, with every own check
passing in both. Run 028 cloned 90bd474 into a new folder with an empty
build folder (a link to a new cache folder) and an empty HOME, and ran
`make signoff VARIANT=base NUM_CORES=7` and `make signoff VARIANT=strip
NUM_CORES=7` on cores 0 to 6 and 7 to 13, each with `--record`; then the
release bars, `signoff run ... --release`, for each revision in a run of
its own (`runs/028-release-1.2.rst`). The verdicts:

    SIGNOFF PASS ul_track_pc-base: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ul_track_pc-strip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ul_track_pc-base: 31 passed; not applicable: frozen, rebuilt, levels      (--release)
    SIGNOFF PASS ul_track_pc-strip: 31 passed; not applicable: rebuilt, levels, faults     (--release)

Both revisions' hand-off views were written from run 028's final
databases and `make check-views` passed on each (11 of 11 items), and the
pin comparison of the two final databases passed (463 kept pins unmoved,
33 north pins in order at their offsets, `runs/028-pin-comparison.txt`).
The tagged commit differs from 90bd474 only in records and documents:
`runs/signoff.csv` as run 028's `--record` wrote it, the run records, the
layout pictures, this README, the plan and the integration notes. The
commit after the tag changes the report-excerpts script (it now finds a
worst path that ends on an SRAM) and adds run 028's excerpts; no flow
stage's inputs changed since 90bd474. Release 1.1 is commit 342a321 (tag `v1.1`, run 025) and builds from
its tag; release 1.0 was commit 943584b (run 019, SIGNOFF OPEN in both
revisions).

**Release 1.3 was not made in run 031, so release 1.2 stands.** The
current commit adds what a metal-only late change needs, and run 031
built commit 74afcc1 from a clean checkout for release 1.3
(`runs/031-release-candidate-1.3.rst`):

- 105 spare groups of 17 cells (two inverters, two NAND2, two NOR2, an
  AOI21, an OAI21, a 2:1 mux, an XOR2, a `buf_4`, two scan flip-flops with
  reset and four tie cells) placed after global placement, so that every
  register lies within 150 um of a complete group (the plan's Spare cells
  and Late changes sections, `make spare-check`);
- the memory-test capture registers beside their SRAM outputs;
- registers that keep the RTL's names through synthesis (the small arrays
  are mapped word by word, so `pair_power[2][5]` is `pair_power[2][5]` in
  the netlist);
- a tree stage that repeats exactly: its result was byte for byte the same
  in two folders and at 1 and 7 threads (run 031), once the builder's nets
  were no longer destroyed in the order of their memory addresses, which
  had made the base's route stage put in 1,769 buffers in one run and
  1,771 in another;
- a layout digest of each final database and GDS (`make layout-digest`,
  `make check-digest`) and a metal-only ECO stage (`make metal-eco`),
  tried on run 031's base with two spare inverters put in series on one
  net (run 033).

Run 031's base met setup (+0.120 ns), hold (+0.051 ns), clock-network
power (6.42 mW), cell area without the spares (941,283 um2), the spares'
share (2.83%) and the 150 um reach (worst 140.0 um), but signed off
FAIL: the `rtl` check paired 664 registers wrongly after the tree stage's
pin swaps (every output was proved equal to the RTL, and `equiv` passed;
the flow repairs without pin swaps since 90e81da), and the faults check
could not build the `spare_removed` fault, which is fixed since (8f298bb).
Its register skew was 0.528 ns at slow, above the 0.4 ns budget. The
strip's sign-off failed on setup by 3 ps at one endpoint. The figures in
the tables below are still release 1.2's.

Release 1.2 builds its own clock tree (`CLOCK_TREE_STYLE = own`, the
plan's Clock tree section): the tree builder's tree is taken out, every
register passes a trunk, a copy of its clock gate (or a buffer), a branch
buffer and a leaf, and the tree is sized for balance on placement
parasitics and on a global route. The RTL and the netlist are release
1.1's. Release 1.1's tree stays available as `CLOCK_TREE_STYLE = builder`.
Release 1.1 against 1.2, on sign-off's reports and extraction (slow corner
unless named; clock network by `scripts/power_groups.py`):

| figure | base 1.1 (run 025) | base 1.2 (run 028) | strip 1.1 (run 025) | strip 1.2 (run 028) |
|---|---|---|---|---|
| clock network power | 12.89 mW | 6.75 mW | 13.54 mW | 6.98 mW |
| total power (typical, workload) | 39.43 mW | 33.25 mW | 40.85 mW | 34.03 mW |
| cell area | 1,000,221 um2 | 957,820 um2 | 1,006,948 um2 | 960,645 um2 |
| register insertion | 2.690 ns | 1.998 ns | 2.678 ns | 2.058 ns |
| register skew | 0.847 ns | 0.433 ns | 0.833 ns | 0.408 ns |
| rake less searcher mean arrival | -21 ps | +51 ps | -24 ps | -57 ps |
| setup WNS | +0.065 ns | +0.067 ns | +0.062 ns | +0.067 ns |
| hold WNS (fast) | +0.050 ns | +0.050 ns | +0.049 ns | +0.050 ns |
| clock-tree cells, clock gates | 2,199, 83 | 1,803, 246 | 2,175, 83 | 1,828, 257 |
| delay cells | 2,319 | 1,903 | 2,210 | 1,791 |
| placed cells | 58,969 | 57,936 | 59,468 | 58,270 |

The release's targets for these figures were: clock network at most
9.42 mW (base) and 9.92 mW (strip) and total power below 1.1's, cell area
at most 970,200 and 976,700 um2, insertion at most 2.60 ns with the rake
and searcher registers within 2% of the period, register skew at most
0.4 ns, setup at least 1.1's +0.065 and +0.062 ns, hold met. All are met
but register skew, which misses by 33 ps (base) and 8 ps (strip) after
three different attempts on the own tree (see Open below).

## Targets and results

Every figure comes from run 028 (clean checkout of 90bd474); "routed"
figures use the final database and sign-off's extraction.

| target | requirement | base (run 028) | strip (run 028) |
|---|---|---|---|
| core clock | 103.68 MHz (9.645 ns) at slow, 1.08 V, 125 C | setup +0.067 ns; met | setup +0.067 ns; met |
| hold, both modes | no violation at any corner | +0.050 ns at fast; met | +0.050 ns at fast; met |
| port budgets, clock balance | rake and searcher registers within 2% (193 ps) | clocks check PASS; port skew 0.214 ns against 0.5 (clk, slow); rake less searcher +51 ps (`make clock-report`) | clocks check PASS; port skew 0.172 ns against 0.5 (clk, slow); rake less searcher -57 ps |
| clock slew | 150 ps at typical | 134.5 ps worst of 6,783 register pins; met | 124.1 ps worst; met |
| insertion delay | at most 2.7 ns | 1.998 ns at slow on sign-off's extraction; met | 2.058 ns at slow on sign-off's extraction; met |
| report interval, latency, stalls | 3 cycles, at most 15, none | 3, 14, 0 cycles (bench) | same netlist |
| outline | 1.6:1; strip the base less its north twelfth | 2,348.16 x 1,467.48 um (3,445,878 um2, goal at most 3,446,000) | 2,348.16 x 1,345.19 um |
| utilization | 45% base, at most 54% strip | 42.28% routed (`make utilization` PASS) | 48.64% routed (`make utilization` PASS) |
| kept pins | no west, south or east pin moves; north order and offsets kept | - | frozen logic and pin order PASS against the base's final database; `make pin-comparison` on the two final databases PASS (463 kept pins unmoved, 33 north pins in order at their offsets, `runs/028-pin-comparison.txt`) |
| global route of the strip on the shared floorplan | no overflow | 0 overflow, setup +0.025 ns at the route gate | 0 overflow, setup -0.036 ns at the route gate |
| static IR drop | at most 2.5% per rail | 0.081% VDD, 0.084% VSS at 33.25 mW | 0.060% VDD, 0.054% VSS at 34.03 mW |
| electrical | Liberty limits, port buffers | every item met | every item met |
| signal layers | Metal2 to Metal5, supply pins on TopMetal1 | routing check PASS | routing check PASS |
| DRC, LVS, antenna | clean | PASS (SRAMs as black boxes) | PASS (SRAMs as black boxes) |
| cells | about 31,000 placed (estimate); the limits' 62,000, which sign-off takes as planned and bounds at 93,000 | size check PASS: 43,651 synthesised cells, buffers and ties aside (90,976 with them); 57,936 placed after repair, the tree and the ECO (`doc/plan.rst`, section Size) | 58,270 placed, same netlist |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 caught | 99.7% lines, 99.4% branches; 96.7% and 100% of mutants caught | same RTL |
| register skew (the plan's budget) | 0.4 ns at slow | 0.433 ns at slow, 0.216 ns at fast; not met | 0.408 ns at slow, 0.193 ns at fast; not met |

## Closed and open

Closed (run 028): both revisions' sign-off, SIGNOFF PASS, with the
lock compared, and all their own checks (clock insertion on sign-off's
extraction, utilization, scan shift, reset simulation, and for the strip
the pin comparison); setup and hold in both modes at every corner, every
electrical item, the clock tree's sign-off checks (clock slew, port skew),
routing on Metal2 to Metal5, DRC, LVS, antenna and IR drop in both; the
strip's global route with no overflow on the shared floorplan; the frozen
logic and pin order of the strip against the base; the clock-network
power, total power, cell area, insertion and setup targets of release
1.2. Earlier runs closed the two surviving mutants (one killed by a
directed control-bench run, one proven to change no port: `make
proof-fold-loaded`). The route gate takes the overflow from the router's
own table and fails on a missing or unreadable one (`make
route-gate-fault`). The hand-off views of both revisions are run 028's,
and the integration notes (`doc/integration.rst`) give run 028's clock,
IR and power figures, with the tables of pins, straps, macros and scan
chains generated from its final databases.

`signoff/pending` holds no open item. The items below are open outside
the sign-off command's checks.

Open:
- Release 1.3 (spares, repeatable build, metal-only ECO, skew budget):
  run 031's base signed off FAIL on the `rtl` check (below) and on the
  faults check's `spare_removed` build, which 8f298bb fixes. No 1.3 tag
  was made.
- The `rtl` check's pairing of registers followed the pin swaps of timing
  repair. On run 031's base it passed on the synthesised and the placed
  databases and after the own tree, and failed from the tree stage's first
  setup repair on, to the final database (664 registers paired wrongly,
  every output proved equal to the RTL, `equiv` PASS). The same repair run
  again without pin swaps passed it, while leaving out gate cloning or
  buffer removal did not, so the flow now repairs without pin swaps from
  the tree stage on (90e81da). The tree stage of 90e81da then passed
  `rtl` and `equiv` on the base; the route stage and the ECO with the
  change have not yet been run.
- Run 031's strip missed setup by 3 ps at one endpoint
  (`u_peak_picker.beat_power[1]` to `u_peak_picker.peaks_bin[43]`, -0.003
  ns against the strip's +0.062 ns floor); its `rtl` check passed.
- Register skew: 0.528 ns (base) at slow on sign-off's extraction in run
  031, against the plan's 0.4 ns budget and 0.302 ns at run 030's global
  route; the latest registers sit behind gate copies
  (`u_config_crossing.u_core_config_gate.u_cell_clone_3`, 1.002 ns at
  fast against a mean of 0.757 ns). Release 1.2: 0.433 ns (base) and
  0.408 ns (strip). Release 1.2's attempts: run 027 (0.655 ns on the
  base), run 028 (the leaf bound of afb9050) and trial own7 (delay cells
  for the earliest registers, 0.473 ns at the route stage's global
  route), then run 029's merging of small clusters (0.370 ns and 0.371 ns
  on the ECO's extraction before repair). Hold repair covers the skew,
  and no sign-off check fails on it.
- The second build of run 031's commit in another folder (same thread
  count) gave byte-identical databases from synthesis to the tree stage in
  both revisions and after the base's detailed route; its global-routed
  database differed only in OpenROAD's pin-access bookkeeping, which the
  detailed router rebuilds. The base's final layout digest (instances,
  wires and GDS, `runs/031-layout-digest.txt`) matched: `LAYOUT DIGEST
  PASS`. The strip's second build had not reached its GDS when this was
  written (`runs/031-release-candidate-1.3.rst`).
- Scan chains stay in placement's order by location. Ordering them by the
  tree's leaves was tried (run 024) and not taken: it saved no hold cell
  (the APB chain's hold cells come from the specification's 0.6 ns APB
  uncertainty, and the core chains needed 20 at the tree) and 0.14% of
  wire at global route. The step stays in the flow behind
  `SCAN_LEAF_ORDER = 0`.
- Metal density is not checked (no metal fill in the flow) and the SRAMs
  are black boxes to drc and lvs.
- The flow's SDC times `scan_en` and `test_mode` at a quarter of the
  period, where sign-off holds them in the functional mode. Run 028's
  record traced their nets: every buffer on them comes from the
  electrical repair (fanout, wire length, slew), none from timing repair,
  so the SDC was left as it is.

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
sign-off on the placed database. In a fresh clone with an empty HOME,
`.ci/run` passed in 9 minutes 52 seconds on 8 cores of this machine
(commit bbfe66f), and `make ci` in 22 minutes on one core (commit
f7f2aad); CI passed it in 623 s for commit fcdc082. `make place VARIANT=strip` builds the strip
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

`make spare-check` checks the spare groups of the revision's newest
database (or `SPARE_ODB`). Every group must be complete and placed, every
register must have a complete group within 150 um (Manhattan, to the
group's farthest cell), and every spare input must be tied while its
outputs stay unloaded. The spares must take 1% to 3% of the cell area,
counted as sign-off counts it (every cell with a signal pin, so fill and
decap are left out). `SPARE_SAME_AS` names a database that must hold the
same spares, and the strip's own check gives the base's final database.
`make layout-digest` writes the SHA-256 digests of a revision's final
instances, routed wires and GDS (time stamps zeroed) into
`DIGEST_RECORD`, and `make check-digest DIGEST_RECORD=...` recomputes them
and names the first instance, net or GDS structure that differs. `make
signoff` writes the digest before the sign-off run, whose faults
`spare_removed` and `cell_moved` show both checks failing.

    make signoff
    make signoff VARIANT=strip

rebuild a revision from a clean checkout to GDS (synthesis, floorplan,
placement, clock tree, route, ECO, final, GDS), run `signoff run` on its
configuration (`signoff/ul_track_pc.toml`, or `signoff/ul_track_pc_strip.toml`,
which compares the strip with the base's final database) with `--record`,
and then `make own-checks`. The strip revision takes the base's netlist and
scan order, so it builds the base's placement first, and the base's final
database before its sign-off. In run 028 (clean checkout of 90bd474, 7
threads for each revision side by side) the base reached its GDS in 1
hour 46 minutes (detailed routing 30 minutes, the ECO's three rounds 42
minutes) and the strip in 2 hours 11 minutes (it starts after the base's
placement; its ECO took 60 minutes); each sign-off took 33 to 34 minutes,
of which drc took 31 to 33. Each stage
reruns when the content of its inputs changes. Build results go to
`build/`, which may be a link to a cache folder. The release bars are then
applied by `signoff run signoff/ul_track_pc.toml --release` (and the strip's
file) in a run of its own. `make clock-report` reads a final database with sign-off's extraction of
each corner when sign-off has judged that very file, and otherwise with
the flow's own (it names the files it read). `make layout-picture` draws the floorplan view
of a final database (SRAMs, channel blockages and cells, without routing
or fill). Three report scripts serve the run records and documents:
`scripts/cell_counts.py LABEL=ODB ...` counts each database's cells by
kind, `scripts/power_groups.py build/signoff/ul_track_pc-VARIANT` sums
sign-off's per-instance power by group, and `scripts/report_excerpts.py`
copies the worst paths, the check items, the clock report and the last
congestion table of a sign-off. `make integration-tables
INTEGRATION_DOC=doc/integration.rst` writes the integration notes' pin,
strap, macro and scan-chain tables from both final databases into the
notes.

    make metal-eco VARIANT=base ECO_NAME=NAME ECO_RELEASED=PATH NUM_CORES=2

changes a released final database in metal only, on the spare cells that
the base layers carry for a late functional fix. The edits come from
`eco/NAME.tsv` (or `ECO_EDITS`), one a line, in the format given in
`mk/metal_eco.mk`. The stage (`flow/metal_eco.tcl`) copies the database
and the `.sdc` beside it into a flow variant of its own, `VARIANT_NAME`,
applies the edits inside an incremental global route, rips up every net
whose pins changed, routes them in detail and writes `6_1_fill.odb`, from
which the flow's final report and GDS follow. It stops on an edit that it
can't apply (a missing instance, pin or net, a spare that is not free, a
second driver, an input left floating), on a routing or antenna
violation, and when any cell was added, removed, moved, flipped or given
another master. Note that the detailed router may also reroute nets that
the edits did not touch; the stage's log counts them. `make
metal-eco-timing` prints the worst slack of the start and of the result,
and the slack at each moved load, on sign-off's extraction.
`signoff/ul_track_pc_eco.toml` judges the result against the released
database, with `[frozen]` keeping the base layers, the logic and the pins
(`-D eco_variant=VARIANT_NAME -D released=PATH`).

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
| `scripts/` | the project's own checks, the layout picture and the report scripts |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
