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

![Placement of the base revision, run 005](runs/005-base-placement.png)

The block is **not signed off**. It is built through placement in both
revisions, and a clock tree has been built on an earlier placement; routing,
GDS and the full sign-off run are the next work.

## Targets and results

Figures come from the runs named, on the commits named; nothing here is
signed off. "Placed" figures use ideal clocks and placement parasitics.

| target | requirement | measured | run, commit |
|---|---|---|---|
| core clock | 103.68 MHz (9.645 ns) at slow, 1.08 V, 125 C | placed worst setup slack -0.33 ns base, -0.32 ns strip (functional mode, bound at placement -0.48 ns); not routed | run 005, 4f2bfbc |
| report interval | one report every 3 cycles | 3 cycles (`bench_report_interval_cycles`) | bench `workload`, 69334f4 |
| command latency | at most 15 cycles | 14 cycles (`bench_command_latency_cycles`) | bench `workload`, 69334f4 |
| searcher stalls | none | 0 cycles (`bench_search_stall_cycles`) | bench `workload`, 69334f4 |
| outline | 1.6:1, strip the base less its north twelfth | 2,237.76 x 1,398.72 um (1.60:1); strip 2,237.76 x 1,282.16 um | run 005, 4f2bfbc |
| utilization | 45% base, at most 54% strip | 44.4% base, 51.4% strip (placed) | run 005, 4f2bfbc |
| kept pins | no west, south or east pin moves; north pins keep order and offset | 463 kept pins unmoved, 33 north pins kept order and offset (placed) | run 005, 4f2bfbc |
| cells | about 31,000 placed (estimate), 62,000 planned ceiling | 54,550 placed (base) | run 005, 4f2bfbc |
| insertion delay | at most 2.7 ns, rake and searcher balanced within 2% (193 ps) | 2.534 ns slow, rake less searcher -30 ps (estimated parasitics, run 004 netlist) | run 010, 34daf7d |
| hold, both modes, fast corner | no violation | not repaired yet (before clock tree) | - |
| static IR drop | at most 2.5% per rail | not run | - |
| signal layers | Metal1 to Metal5 | flow set to Metal2 to Metal5; not routed | - |
| coverage | 90% of lines and branches | 99.5% lines, 99.0% branches (main bench alone) | CI function checks, 69334f4 |
| mutants | 26 of 30 and 14 of 20 caught | 93.3% and 90.0% (main bench alone) | CI function checks, 69334f4 |

## Closed and open

Closed: the specification and review table (`doc/`), the reference model, the
RTL of every unit at full size, both benches (all twelve runs pass), coverage
and mutants, the constraints in both modes, and the flow through placement of
both revisions on the designed floorplan, with scan flops and clock gates in
and eight chains stitched.

Open:
- Routing, GDS and the full `signoff run` in both modes have not been run, so
  no sign-off figure exists yet. Setup after the clock tree is -1.06 ns
  (run 010). Global routing did not converge (run 011), because every signal
  of the APB, scan and memory-test corner turned west through the 41 um
  channel above pilot antenna 1. Moving the slot accumulators up under the
  outer-loop macro, pins down, cut the overflow from 13,266 to 2,224 (run
  012); it is not yet zero, and the strip revision has not been placed with
  the new position.
- The power grid has Metal5 straps only over the SRAMs. Metal5 straps over
  the standard-cell rows stopped the grid generator (PDN-0179, channels left on
  Metal1), both with Metal1 joined to TopMetal1 and with Metal1 joined to
  Metal5. IR drop is unmeasured.
- The flow's SDC leaves `scan_en` and `test_mode` free and so times `scan_en`
  to the SRAM enables at the functional period, which gives the flow a -0.54
  ns figure that sign-off's modes do not have.
- The standard-cell area (0.87 mm2) and the cell count are above the plan's
  estimate; 5,700 of the cells are tie cells on the reset pins of flops
  without a reset.
- The peak picker's one-cycle sorted insert is the worst placed path.
- The four-state reset simulation and the scan shift simulation are not
  written yet. The project's RTL uses SystemVerilog features that Icarus
  does not read, so the four-state run will have to use the netlist.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ul_track_pc.toml --only lock,design,bench,coverage,mutants`, the
flow through placement (`make place`), the floorplan check and the early
sign-off on the placed database. In a fresh clone with an empty HOME it
passed in 11 minutes on this machine (commit d1f494c). `make place VARIANT=strip` builds the strip
revision from the base netlist. Each stage reruns when the content of its
inputs changes. Build results go to `build/`, which may be a link to a cache
folder.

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
