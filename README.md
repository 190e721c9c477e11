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

![Routed base revision, run 015](runs/015-base-routed.png)

The block is **not signed off**. The base revision is routed without a
router violation and streamed to GDS by `make signoff`, and the first full
sign-off run on it finds setup, hold, electrical and clock misses, which
stand in `signoff/pending`. The RTL is frozen.

## Targets and results

Figures come from the runs named, on the commits named. "Routed" figures
use the final database and its extracted parasitics.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 103.68 MHz (9.645 ns) at slow, 1.08 V, 125 C | routed setup -2.53 ns in the functional mode (178 endpoints, worst into the outer-loop SRAM's enable); not met | run 015, f85f96b |
| hold, both modes | no violation at any corner | -0.27 ns at fast (266 endpoints); not met | run 015, f85f96b |
| report interval | one report every 3 cycles | 3 cycles (`bench_report_interval_cycles`) | run 015 bench, f85f96b |
| command latency | at most 15 cycles | 14 cycles (`bench_command_latency_cycles`) | run 015 bench, f85f96b |
| searcher stalls | none | 0 cycles (`bench_search_stall_cycles`) | run 015 bench, f85f96b |
| outline | 1.6:1, strip the base less its north twelfth | base 2,348.16 x 1,467.48 um (1.60:1), strip 2,348.16 x 1,345.19 um | run 015, f85f96b |
| utilization | 45% base, at most 54% strip | 44.58% base (routed); strip 50.75% after the clock tree | run 015; strip run 014 |
| kept pins | no west, south or east pin moves; north pins keep order and offset | PASS: 463 kept pins unmoved, 33 north pins kept order and offset (placed) | run 014, fefe4c5 |
| cells | about 31,000 placed (estimate), 62,000 planned ceiling | 90,976 synthesised (size check PASS, bound 93,000); about 59,900 placed before fill | run 015, f85f96b |
| insertion delay | at most 2.7 ns, rake and searcher balanced within 2% (193 ps) | 2.944 ns slow (not met), rake less searcher -78 ps; SRAMs 0.37 ns early | run 015, f85f96b |
| static IR drop | at most 2.5% per rail | 0.13% VDD (1.56 mV), 0.11% VSS, fed at the 93 TopMetal1 pin shapes of each net | run 015 second sign-off run, 0fd354a |
| signal layers | Metal2 to Metal5, supply pins on TopMetal1 | routed on Metal2 to Metal5; sign-off routing check PASS | run 015, 0fd354a |
| coverage | 90% of lines and branches | 99.5% lines, 99.0% branches (main bench alone) | run 015, f85f96b |
| mutants | 26 of 30 and 14 of 20 caught | 29 of 30 and 19 of 20 (mutants PASS again in run 015) | function checks, a64987d |

## Closed and open

Closed: the specification and review table (`doc/`), the reference model, the
full-size RTL, both benches (all twelve runs pass), coverage and mutants in
CI, the constraints in both modes, and the flow from RTL to GDS with scan
flops, clock gates and eight stitched chains, an early SRAM clock, the east
corridor and a core sized from the measured area. The project's own checks
run from make: `make clock-report`, `make utilization`, `make scan-shift` and
`make reset-sim` (the last two on the final netlist; `make scan-shift-fault`
and `make reset-sim-fault` show each failing on a broken netlist), and
`make own-checks` runs them all against `signoff/pending`.

Open (each stands in `signoff/pending`):
- Setup misses by 2.53 ns and hold by 0.27 ns after routing. The route
  stage's repair closes setup on global-route parasitics (-0.11 ns), but the
  extracted database is far worse on the long nets of the outer-loop SRAM.
  The ECO stage's repair on the routed database stops with RSZ-0074 and is
  switched off (`ECO_REPAIR = 0`), so hold is not repaired after routing.
- Electrical limits: 113 slew, 86 capacitance and 12 fanout misses at slow,
  among them the gated clocks' root buffers (fanout 32 against 8).
- The clock slew limit (150 ps at typical) is missed on 43 register clock
  pins behind the gated clocks' root buffers.
- Register insertion is 2.944 ns at slow against 2.7 ns, with 0.98 ns of
  skew; the tree builder balances the gated branches with delay buffers at
  the register root.
- The second full `signoff run` of run 015 (on commit 0fd354a) had passed
  lock, design, bench, size, placement, structure, grid, crossings, equiv,
  coverage, macros, exceptions, constrained, sdc, mutants, gatesim, power
  routing, rtl and ir, and left slack and clocks open, when these figures were
  taken; its lvs, drc, goals, faults and record checks were still
  running, so `runs/signoff.csv` holds no line of it yet. The first run
  passed rtl, ir (TopMetal1 pins as feed points) and lvs on the database
  with the dropped patches.
- The strip revision is placed and its global route passed the gate
  (setup -0.15 ns, no overflow); its detailed route was stopped to give the
  sign-off run the machine.
- Hand-off views (LEF, Liberty, SPEF, SDC) have no make target yet.
- Two mutants survive (pilot_stats.sv:338 `fold_loaded` inverted and
  sir_estimator.sv:459 `debug_busy`); reasoning, not a proof, says that
  neither changes a port.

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
passed in 11 minutes on this machine (commit d1f494c); placement now repairs
every endpoint and takes longer. `make place VARIANT=strip` builds the strip
revision from the base netlist.

    make signoff

rebuilds the base revision from a clean checkout to GDS (synthesis,
floorplan, placement, clock tree, route, ECO, final, GDS), runs
`signoff run signoff/ul_track_pc.toml --record` and then `make own-checks`.
It has not been timed as one run. Each stage reruns when the
content of its inputs changes. Build results go to `build/`, which may be a
link to a cache folder.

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
