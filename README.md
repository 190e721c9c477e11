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

![Floorplan view of the routed base revision, run 025: SRAMs in blue, channel blockages in yellow, standard cells in grey; routing and fill left out](runs/025-base-floorplan.png)

**Release 1.1 is commit 342a321 (tag `v1.1`): both revisions SIGNOFF
PASS** from one clean checkout of that commit, with every own check
passing in both. Run 025 cloned 342a321 into a new folder with an empty
build folder (a link to a new cache folder) and an empty HOME, and ran
`make signoff VARIANT=base NUM_CORES=7` and `make signoff VARIANT=strip
NUM_CORES=7` side by side on cores 0 to 6 and 7 to 13, each with
`--record`; then the release bars, `signoff run ... --release`, for each
revision in a run of its own (`runs/025-release.rst`). The verdicts:

    SIGNOFF PASS ul_track_pc-base: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ul_track_pc-strip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ul_track_pc-base: 31 passed; not applicable: frozen, rebuilt, levels      (--release)
    SIGNOFF PASS ul_track_pc-strip: 31 passed; not applicable: rebuilt, levels, faults     (--release)

Both revisions' hand-off views were written from run 025's final
databases and `make check-views` passed on each (11 of 11 items), and the
pin comparison of the two final databases passed (463 kept pins unmoved,
33 north pins in order at their offsets). Commits after 342a321 change
only documents, records, report scripts and the integration-table
target, and move the utilization check's OpenROAD call into a function
that the cell counter shares (that check, run from the later commit on
run 025's final databases, gives the same 44.15% and 50.98%); no flow
stage's inputs changed.
Release 1.0 was commit 943584b (run 019, SIGNOFF OPEN in both revisions).

**Release 1.2 is not made yet.** From commit cf53ca0 the flow builds its
own clock tree (`CLOCK_TREE_STYLE = own`, the plan's Clock tree section):
the tree builder's tree is taken out, every register passes a trunk, a
copy of its clock gate (or a buffer), a branch buffer and a leaf, and the
tree is sized for balance on placement parasitics and on a global route.
Release 1.1's tree stays available as `CLOCK_TREE_STYLE = builder`. Run
026 (`runs/026-own-clock-tree.rst`) tried it on run 025's placements; no
clean-checkout run of it has been made, and the targets table below is
still release 1.1's.

| figure (slow corner) | release 1.1, run 025 | own tree, run 026 trials |
|---|---|---|
| clock network power, sign-off | 12.89 mW base, 13.54 mW strip | 6.87 mW base (trial own1, routed, sign-off's power check) |
| total power, sign-off | 39.43 mW base | 33.32 mW base (own1) |
| register insertion | 2.690 ns base (sign-off extraction) | 2.164 ns strip at global route (own4) |
| register skew | 0.847 ns base (sign-off extraction) | 0.434 ns strip at global route (own4) |
| cell area at global route | 995,380 um2 strip | 951,727 um2 strip (own4) |

`scripts/power_groups.py` now counts the 1.1 flow's far-register and
fanout buffers as clock network, so run 025's clock network reads 12.89
and 13.54 mW, where the run's record gave 12.56 and 13.23 mW without them.

## Targets and results

Every figure comes from run 025 (clean checkout of 342a321); "routed"
figures use the final database and sign-off's extraction.

| target | requirement | base (run 025) | strip (run 025) |
|---|---|---|---|
| core clock | 103.68 MHz (9.645 ns) at slow, 1.08 V, 125 C | setup +0.065 ns; met | setup +0.062 ns; met |
| hold, both modes | no violation at any corner | +0.050 ns at fast; met | +0.049 ns at fast; met |
| port budgets, clock balance | rake and searcher registers within 2% (193 ps) | clocks check PASS; port skew 0.215 ns against 0.5 (clk, slow); rake less searcher -21 ps (`make clock-report`) | clocks check PASS; port skew 0.274 ns against 0.5 (clk, slow); rake less searcher -24 ps |
| clock slew | 150 ps at typical | 69.9 ps worst of 6,783 register pins; met | 60.4 ps worst; met |
| insertion delay | at most 2.7 ns | 2.690 ns at slow on sign-off's extraction; met | 2.678 ns at slow on sign-off's extraction; met |
| report interval, latency, stalls | 3 cycles, at most 15, none | 3, 14, 0 cycles (bench) | same netlist |
| outline | 1.6:1; strip the base less its north twelfth | 2,348.16 x 1,467.48 um (3,445,878 um2, goal at most 3,446,000) | 2,348.16 x 1,345.19 um |
| utilization | 45% base, at most 54% strip | 44.15% routed (`make utilization` PASS) | 50.98% routed (`make utilization` PASS) |
| kept pins | no west, south or east pin moves; north order and offsets kept | - | frozen logic and pin order PASS against the base's final database; `make pin-comparison` on the two final databases PASS (463 kept pins unmoved, 33 north pins in order at their offsets, `runs/025-pin-comparison.txt`) |
| global route of the strip on the shared floorplan | no overflow | 0 overflow, setup -0.025 ns at the route gate | 0 overflow, setup -0.224 ns at the route gate |
| static IR drop | at most 2.5% per rail | 0.070% VDD, 0.061% VSS at 39.43 mW | 0.102% VDD, 0.104% VSS at 40.85 mW |
| electrical | Liberty limits, port buffers | every item met | every item met |
| signal layers | Metal2 to Metal5, supply pins on TopMetal1 | routing check PASS | routing check PASS |
| DRC, LVS, antenna | clean | PASS (SRAMs as black boxes) | PASS (SRAMs as black boxes) |
| cells | about 31,000 placed (estimate); the limits' 62,000, which sign-off takes as planned and bounds at 93,000 | size check PASS: 43,651 synthesised cells, buffers and ties aside (90,976 with them); 58,969 placed after repair, the tree and the ECO (`doc/plan.rst`, section Size) | 59,468 placed, same netlist |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 caught | 99.7% lines, 99.4% branches; 96.7% and 100% of mutants caught | same RTL |
| register skew (the plan's budget) | 0.4 ns at slow | 0.847 ns at slow, 0.404 ns at fast; not met | 0.833 ns at slow, 0.439 ns at fast; not met |

## Closed and open

Closed (run 025): both revisions' sign-off, SIGNOFF PASS, with the
lock compared, and all their own checks (clock insertion on sign-off's
extraction, utilization, scan shift, reset simulation, and for the strip
the pin comparison); setup and hold in both modes at every corner, every
electrical item, the clock tree's sign-off checks, routing on Metal2 to
Metal5, DRC, LVS, antenna and IR drop in both; the strip's global route
with no overflow on the shared floorplan; the frozen logic and pin order
of the strip against the base. Earlier runs closed the two surviving
mutants (one killed by a directed control-bench run, one proven to change
no port: `make proof-fold-loaded`). The route gate takes the overflow from
the router's own table and fails on a missing or unreadable one (`make
route-gate-fault`). The hand-off views of both revisions are run 025's,
and the integration notes (`doc/integration.rst`) give run 025's status,
clock, IR and power figures, with the tables of pins, straps, macros and
scan chains generated from its final databases.

`signoff/pending` holds no open item: the strip's insertion row was
taken out in 342a321, ahead of run 025, and run 025 measured 2.678 ns.
The items below are open outside the sign-off command's checks.

Open:
- Release 1.2 (own clock tree): no clean-checkout run has finished. Run
  026's routed trial of the own tree (base) passed every sign-off check
  but `rtl`, which paired the renamed elements of
  `u_path_manager.pair_power` and `pair_index` with the wrong registers of
  the netlist (17 registers and 5 SRAM inputs "differ"; `equiv` proved the
  netlist equal to the synthesised one, and release 1.1's netlist, with the
  same register names, passed `rtl`). Run alone on the tree-stage
  databases of both trees, `rtl` passed, so the gate copies are not the
  cause; the pairing is lost between the tree and the final netlist.
  Keeping the RTL's register names through synthesis is the next step.
  Run 027, a clean-checkout run of 570408d, passed `rtl` on the base
  (`runs/027-release-candidate.rst`), so the failure depends on the
  netlist.
- Run 027's base: SIGNOFF FAIL on `clocks` alone (29 checks passed, own
  checks PASS): sign-off's clock slew (160 ps against 150 ps at
  typical on two pins of a leaf that the balance sized down to `buf_1`
  over 145 um); afb9050 bounds such a leaf to 40 um, not yet run through
  the flow. Its other
  figures met the 1.2 targets but skew: insertion 2.135 ns, skew 0.655 ns,
  clock network 6.81 mW, power 33.26 mW, cell area 956,256 um2. The
  strip's sign-off and the release bars had not ended at this commit.
- Register skew: 0.847 ns (base) and 0.833 ns (strip) at slow on
  sign-off's extraction for release 1.1, and 0.655 ns for the own tree's
  base in run 027 (0.434 ns for its strip at global route), against the
  plan's 0.4 ns budget; hold repair
  covers it, and no sign-off check fails on it. The tree is balanced on
  placement estimates, which see neither the detours of trunk nets around
  the SRAMs nor the cost of long nets that carry several clock gates;
  global-route parasitics predicted each gate's routed latency within a
  34 ps spread after a common offset, against 117 ps for the estimates
  (`runs/024-scan-leaf-order-clock-latency.rst`). Three attempts missed
  it: the gate moves that balance gated branches (run 016), the
  far-register buffers and the clock rule (run 017) and the leaf buffers
  (run 021). A balancing step on the global routes is written up as the
  next one and has not been run.
- Insertion has little room: 10 ps (base) and 22 ps (strip) under 2.7 ns.
  A change to the placement or the tree can take either over.
- Scan chains stay in placement's order by location. Ordering them by the
  tree's leaves was tried (run 024) and not taken: it saved no hold cell
  (the APB chain's hold cells come from the specification's 0.6 ns APB
  uncertainty, and the core chains needed 20 at the tree) and 0.14% of
  wire at global route. The step stays in the flow behind
  `SCAN_LEAF_ORDER = 0`.
- Metal density is not checked (no metal fill in the flow) and the SRAMs
  are black boxes to drc and lvs.
- The strip's third ECO round still meets RSZ-0074 in the design repair
  after its delay cells; the ECO reports it and goes on (commit 72946a1),
  and sign-off passed, but that repair did not run in that round.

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
passed in 11 minutes 51 seconds on 8 cores of this machine (commit
e8ec8ca), and in 22 minutes on one core (commit f7f2aad); CI passed it in 623 s for commit fcdc082. `make place VARIANT=strip` builds the strip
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
database before its sign-off. In run 025 (clean checkout of 342a321, 7
threads for each revision side by side) the base reached its GDS in 2
hours 16 minutes (detailed routing 55 minutes, the ECO's three rounds 54
minutes) and the strip in 2 hours 49 minutes (it starts after the base's
placement); each sign-off took 41 to 42 minutes, of which drc took 39 to
40. Each stage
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
