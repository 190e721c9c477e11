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

The block is **not signed off**. The design is through placement; the clock
tree, routing, GDS and the full sign-off run are the next work.

## Targets and results

FIGURES_TABLE

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ul_track_pc.toml --only lock,design,bench`, the
flow through placement (`make place`), the floorplan check and the early
sign-off on the placed database. `make place VARIANT=strip` builds the strip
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
