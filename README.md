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

![Floorplan view of the routed base revision of release 2.0, run 042: SRAMs in blue, channel blockages in yellow, standard cells in grey; routing and fill left out](runs/042-base-floorplan.png)

**Run 043 rebuilt both revisions from release 2.0's RTL with an antenna
diode beside each SRAM input and beside each gate that an SRAM output
drives (commit d7aa79d), from one clean checkout. It is not a release.**
Release 2.0's GDS breaks the kit's antenna rule on one SRAM net, where a
diode or driver counts only from the metal that joins it
(`u_outer_loop_state.u_macro/A_BIST_ADDR[0]` at 238 on Metal4 against
200, measured on the GDS of commit 7299185 with the SRAM layouts;
sign-off's antenna check reads the routed database, where each SRAM is an
abstract, and passes). In run 043 no SRAM net of either revision is over
the limit (`make antenna-gds`), and three standard-cell nets are 1% to 2%
over it. Its open items, each in `signoff/pending` with its figure:

- the GDS antenna check: base 203.3 on `bist_din[53]` and 202.0 on
  `mbist_wdata[2]`, strip 203.6 on `mbist_wdata[11]`, each from Metal3 up
  on the inputs of hold delay cells (two of them behind input ports);
- the cell area without spares: base 958,544 um2 against release 2.0's
  951,350 um2, strip 964,702 um2 against 957,950 um2, 0.76% and 0.70%
  over, where the 2,073 and 2,126 SRAM diodes take 11,284 and 11,572 um2;
- the strip's setup, +0.017 ns at sign-off against release 2.0's goal of
  +0.062 ns (the slack check passes);
- the strip's register skew, 0.519 ns against the plan's 0.4 ns, as in
  release 2.0.

The verdicts of run 043 (`runs/043-sram-antenna-diodes.rst`):

    SIGNOFF FAIL ul_track_pc-base: 29 passed; failed: faults; not applicable: frozen, rebuilt, levels, record
    PASS  faults       4 of 4 items passed           (base, signoff run --only faults at b0e0be8)
    SIGNOFF PASS ul_track_pc-base: 30 passed; not applicable: frozen, rebuilt, levels, record   (b0e0be8, --record)
    SIGNOFF OPEN ul_track_pc-strip: 29 passed; open: goals; not applicable: rebuilt, levels, faults, record
    OWN CHECKS OPEN (base and strip: antenna_gds and spare_cells open, every other own check PASS)

The base's faults check failed on `spare_removed` alone, whose command
also judged the cell area; commit b0e0be8 leaves the area to the own
spare check, and a second full sign-off of the base at b0e0be8, with
`--record`, passed (06:50 to 07:47).

Run 043 against release 2.0, on sign-off's reports and extraction (slow
corner unless named):

| figure | base 2.0 (run 042) | base (run 043) | strip 2.0 (run 042) | strip (run 043) | release 2.0 target |
|---|---|---|---|---|---|
| setup WNS (func, slow) | +0.137 ns | +0.125 ns | +0.089 ns | +0.017 ns | +0.065 / +0.062 ns |
| hold WNS (fast, both modes) | +0.051 ns | +0.044 ns | +0.051 ns | +0.032 ns | met |
| register skew (slow) | 0.307 ns | 0.308 ns | 0.528 ns | 0.519 ns | 0.4 ns |
| register insertion (slow) | 1.961 ns | 1.936 ns | 2.208 ns | 2.260 ns | 2.60 ns |
| rake less searcher | +13 ps | -5 ps | +126 ps | +80 ps | 193 ps |
| clock network power | 6.57 mW | 6.58 mW | 6.64 mW | 6.65 mW | 7.06 / 7.10 mW |
| total power (typical, workload) | 32.67 mW | 32.68 mW | 33.24 mW | 33.26 mW | 33.74 / 34.25 mW |
| cell area without spares | 947,897 um2 | 958,544 um2 | 954,077 um2 | 964,702 um2 | 951,350 / 957,950 um2 |
| antenna cells (SRAM diodes) | not counted | 2,256 (2,073) | not counted | 2,371 (2,126) | |
| utilization (routed) | 43.09% | 43.56% | 49.74% | 50.28% | 45% / 54% |
| static IR drop (VDD) | 0.063% | 0.052% | 0.063% | 0.062% | 2.5% |
| flops on scan chains | 6,814 of 6,814 | 6,814 of 6,814 | 6,814 of 6,814 | 6,814 of 6,814 | all |
| placed cells | 58,869 | 60,888 | 59,235 | 61,332 | |

**Release 2.0 is commit 309df0b with the records of run 042 (tag `v2.0`
on the commit that adds them): both revisions SIGNOFF PASS, with
`--record` and under the release bars, and every own check passing in
both.** Release 2.0 is the next all-layer stepping of both revisions. Its
RTL (frozen at b5ec754) holds the `TPC_ALTERNATE` change that release 1.4
made in metal, the fixes of design review rows F1, F2 and F4, and the
two mends of run 041: the outer-loop port, whose five-cycle round gives
the walk and indirect accesses their own cycles (the decoder's bound is
now 16 CRC results in any 80 cycles, and the last TPC command leaves at
most `GUARD` + 680 cycles after the strobe under any traffic), and the
SRAM test enable, which a core reset no longer moves next to a test
access. The layout flow times `scan_en` at the shift period and leaves
`test_mode` untimed (commit 4c8f2a7), each spare group has a delay cell,
each ECO round buffers slow drivers of failing paths (commit 51e179e),
and the strip revision adds a clock-skew ECO stage (commit 72faa50).

Run 042 cloned b5ec754 into a new folder with an empty build folder and
HOME and ran `make signoff` for each revision at 7 threads; the clone was
moved to later commits before sign-off, which changed no input of a base
stage, and the strip's skew stage was added after its ECO rounds had
ended at -0.148 ns (`runs/042-release-2.0-rebuild.rst` gives the times
and commits). The verdicts:

    SIGNOFF PASS ul_track_pc-base: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ul_track_pc-strip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ul_track_pc-base: 31 passed; not applicable: frozen, rebuilt, levels      (--release)
    SIGNOFF PASS ul_track_pc-strip: 31 passed; not applicable: rebuilt, levels, faults    (--release)
    OWN CHECKS PASS (base and strip)

The outline, the macros, the power grid and every pin of each revision
are release 1.4's (`make kept-layout-check`, and the strip's pin
comparison with the base). Release 2.0 against release 1.4, on
sign-off's reports and extraction (slow corner unless named):

| figure | base 1.4 (run 038) | base 2.0 (run 042) | strip 1.4 (run 038) | strip 2.0 (run 042) | release 2.0 target |
|---|---|---|---|---|---|
| setup WNS (func, slow) | +0.234 ns | +0.137 ns | +0.124 ns | +0.089 ns | +0.065 / +0.062 ns |
| hold WNS (fast, both modes) | +0.043 ns | +0.051 ns | +0.051 ns | +0.051 ns | met |
| register skew (slow) | 0.297 ns | 0.307 ns | 0.306 ns | 0.528 ns | 0.4 ns |
| register insertion (slow) | 2.148 ns | 1.961 ns | 2.159 ns | 2.208 ns | 2.60 ns |
| rake less searcher | +44 ps | +13 ps | +31 ps | +126 ps | 193 ps |
| clock network power | 6.85 mW | 6.57 mW | 6.89 mW | 6.64 mW | 7.06 / 7.10 mW |
| total power (typical, workload) | 32.76 mW | 32.67 mW | 33.25 mW | 33.24 mW | 33.74 / 34.25 mW |
| cell area without spares | 941,933 um2 | 947,897 um2 | 948,465 um2 | 954,077 um2 | 951,350 / 957,950 um2 |
| spares (share, registers within 150 um) | 2.83%, 6,554 of 6,783 | 2.91%, 6,814 of 6,814 | 2.81%, 6,482 of 6,783 | 2.89%, 6,814 of 6,814 | 1% to 3%, all |
| utilization (routed) | 42.79% | 43.09% | 49.41% | 49.74% | 45% / 54% |
| static IR drop (VDD) | 0.055% | 0.063% | 0.066% | 0.063% | 2.5% |
| flops on scan chains | 6,783 of 6,786 | 6,814 of 6,814 | 6,783 of 6,786 | 6,814 of 6,814 | all |
| placed cells | 58,226 | 58,869 | 58,654 | 59,235 | |

Every figure of the table meets its target but the strip's register
skew, 0.528 ns against the plan's 0.4 ns (0.645 ns in run 040). Sign-off
does not bound it and its clocks check passes. The strip's clock-skew ECO
causes it: its two delay cells moved the 16 registers of two leaves from
about 1.95 ns to 2.21 ns, where the next latest register is at 2.06 ns and
the earliest at 1.68 ns (see Closed and open).

**Release 1.4 is commit 1d94ec1 with the records of run 038 (tag
`v1.4`): the TPC_ALTERNATE change, made in metal only on release 1.3's
layout of each revision, SIGNOFF PASS in both revisions**, with every
own check passing in both. The change adds bit 16 of `GUARD`
(`TPC_ALTERNATE`, see `doc/interface.rst`): with it set, a user for whom
the walk finds no estimate gets the walked bank's number as its command,
so that its commands alternate. Run 038 cloned 698a43e with an empty
build folder and HOME and ran `make signoff` for each revision at 7
threads. Each rebuilt release 1.3's layout (`LAYOUT DIGEST PASS` against
run 035's record in both), applied the patch and the edit table on the
spare cells, and signed the change off with its own configuration and
`--record`. The base's first run stopped at the changed layout's digest
(a script that took only `base` and `strip` as names), and both clones
were moved to 1d94ec1, which fixes that script and changes no input of
any stage, before the base's run was repeated from the digest
(`runs/038-release-1.4.rst` keeps every exit status). The tag stands on
the commit after 1d94ec1 that adds run 038's records, which differs from
it only in records and documents, as do the commits after it. The
verdicts:

    SIGNOFF PASS ul_track_pc-base_tpc_alternate: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS ul_track_pc-strip_tpc_alternate: 31 passed; not applicable: rebuilt, levels, record
    SIGNOFF PASS ul_track_pc-base_tpc_alternate: 32 passed; not applicable: rebuilt, levels     (--release)
    SIGNOFF PASS ul_track_pc-strip_tpc_alternate: 32 passed; not applicable: rebuilt, levels    (--release)

No cell was added, removed, moved or resized (sign-off's `frozen` check
with the base layers and pins of each revision's release 1.3 database):
27 spares in five groups carry the change in each revision, and every
hold path was met in metal. A second application of each change in
another folder, from copies of the rebuilt release 1.3 databases, gave
the recorded layout digests. Release 1.3 against release 1.4, on
sign-off's reports and extraction (slow corner unless named):

| figure | base 1.3 (run 035) | base 1.4 (run 038) | strip 1.3 (run 035) | strip 1.4 (run 038) |
|---|---|---|---|---|
| setup WNS (target +0.065 / +0.062 ns) | +0.234 ns | +0.234 ns | +0.127 ns | +0.124 ns |
| hold WNS (fast, both modes) | +0.051 ns | +0.043 ns | +0.051 ns | +0.051 ns |
| register skew (at most 0.4 ns) | 0.297 ns | 0.297 ns | 0.306 ns | 0.306 ns |
| nets rerouted (sign-off) | - | 71 | - | 65 |
| spares used | none | 27 | none | 27 |
| clock network power | 6.85 mW | 6.85 mW | 6.89 mW | 6.89 mW |
| total power (typical, workload) | 32.76 mW | 32.76 mW | 33.24 mW | 33.25 mW |

**Release 1.3 is commit 0e4be47 with the records of run 035 (tag
`v1.3`): both revisions SIGNOFF PASS** from one clean checkout of
0e4be47, with every own check passing in both. Run 035 cloned 0e4be47
into a new folder with an empty build folder (a link to a new cache
folder) and an empty HOME, and ran `make signoff VARIANT=base
NUM_CORES=7` and `make signoff VARIANT=strip NUM_CORES=7` on cores 0 to
6 and 7 to 13, each with `--record`; then the release bars, `signoff run
... --release`, for each revision in a run of its own
(`runs/035-release-1.3.rst`, which keeps every command's exit status).
The verdicts:

    SIGNOFF PASS ul_track_pc-base: 30 passed; not applicable: frozen, rebuilt, levels, record
    SIGNOFF PASS ul_track_pc-strip: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS ul_track_pc-base: 31 passed; not applicable: frozen, rebuilt, levels      (--release)
    SIGNOFF PASS ul_track_pc-strip: 31 passed; not applicable: rebuilt, levels, faults     (--release)

The tag stands on bd444bf, which differs from 0e4be47 only in records
and documents, as do the commits after it:
`runs/signoff.csv` as run 035's `--record` wrote it, the run records, the
report excerpts, the layout pictures, this README, the plan and the
integration notes. Release 1.2 is commit f3fb21a (tag `v1.2`, run 028)
and release 1.1 commit 342a321 (tag `v1.1`, run 025); both build from
their tags.

Release 1.3 adds what a metal-only late change needs, on release 1.2's
RTL:

- 105 spare groups of 17 cells (two inverters, two NAND2, two NOR2, an
  AOI21, an OAI21, a 2:1 mux, an XOR2, a `buf_4`, two scan flip-flops with
  reset and four tie cells) placed after global placement, so that every
  register lies within 150 um of a complete group; the same set in both
  revisions (the plan's Spare cells and Late changes sections, `make
  spare-check`);
- the memory-test capture registers beside their SRAM outputs;
- registers that keep the RTL's names through synthesis (the small arrays
  are mapped word by word, so `pair_power[2][5]` is `pair_power[2][5]` in
  the netlist; `pair_index[k][0]` likewise), and timing repair without pin
  swaps from the tree stage on, after which sign-off's `rtl` check pairs
  every register (it had not after release 1.2's repair);
- a build that repeats exactly: the tree stage destroys the builder's nets
  in the walk's order, not in the order of their memory addresses, which
  had made two runs of one commit part (1,769 against 1,771 route-stage
  buffers); a layout digest of each final database and GDS (`make
  layout-digest`, `make check-digest`), recorded by `make signoff`
  (`runs/035-layout-digest.txt`); a second clean build of 0e4be47 in
  another folder at the same thread count gave byte-identical databases
  from synthesis to the tree stage in both revisions and each revision's
  final layout digest (`LAYOUT DIGEST PASS`: base 164,163 instances,
  57,351 nets with their wires, 378 GDS structures; strip 146,262
  instances, 57,701 nets, 378 structures), with the final databases the
  same byte for byte and the GDS files the same but for their time
  stamps (`runs/035-release-1.3.rst`, Second build);
- pads in the clock trunk, put in on the tree stage's own global route
  where the trunk's long nets leave some subtrees early (run 034), which
  brought the register skew under the plan's 0.4 ns budget;
- a metal-only ECO stage (`make metal-eco`), tried on a copy of run 035's
  base with two spare inverters put in series on one net and judged by
  `signoff run` with `[frozen]` base layers, logic and pins against the
  released database (run 036: 0 routing violations, base layers
  unchanged; every check of its sign-off passed, frozen, `rtl`, `equiv`
  and drc among them, but `record`, since the trial, which is not
  released, was run without `--record` and has no row in
  `runs/signoff.csv`).

Release 1.2 against 1.3, on sign-off's reports and extraction (slow corner
unless named; clock network by `scripts/power_groups.py`):

| figure | base 1.2 (run 028) | base 1.3 (run 035) | strip 1.2 (run 028) | strip 1.3 (run 035) |
|---|---|---|---|---|
| setup WNS | +0.067 ns | +0.234 ns | +0.067 ns | +0.127 ns |
| hold WNS (fast) | +0.050 ns | +0.051 ns | +0.050 ns | +0.051 ns |
| register skew | 0.433 ns | 0.297 ns | 0.408 ns | 0.306 ns |
| register insertion | 1.998 ns | 2.148 ns | 2.058 ns | 2.159 ns |
| rake less searcher mean arrival | +51 ps | +44 ps | -57 ps | +31 ps |
| clock network power | 6.75 mW | 6.85 mW | 6.98 mW | 6.89 mW |
| total power (typical, workload) | 33.25 mW | 32.76 mW | 34.03 mW | 33.24 mW |
| cell area | 957,820 um2 | 969,367 um2 | 960,645 um2 | 975,899 um2 |
| cell area without the spares | 957,820 um2 | 941,933 um2 | 960,645 um2 | 948,465 um2 |
| spares | none | 1,785 cells, 2.83% | none | 1,785 cells, 2.81% |
| utilization | 42.28% | 42.79% | 48.64% | 49.41% |
| placed cells | 57,936 | 58,226 | 58,270 | 58,654 |
| clock-tree cells | 1,803 | 1,575 | 1,828 | 1,582 |
| delay cells | 1,903 | 1,712 | 1,791 | 1,842 |

Release 1.3's targets for these figures were: setup at least +0.065 ns
(base) and +0.062 ns (strip), hold met, register skew at most 0.4 ns,
insertion at most 2.60 ns with the rake and searcher registers within 2%
of the period, clock network at most 6.95 mW and 7.19 mW (1.2's plus
3%), cell area without the spares at most 967,400 and 970,250 um2 (1.2's
plus 1%), spares 1% to 3% of the cell area with every register within
150 um of a complete group. All are met in both revisions.

## Targets and results

Every figure comes from run 042 (clean checkout, release 2.0); "routed"
figures use the final database and sign-off's extraction.

| target | requirement | base (run 042) | strip (run 042) |
|---|---|---|---|
| core clock | 103.68 MHz (9.645 ns) at slow, 1.08 V, 125 C | setup +0.137 ns; met | setup +0.089 ns; met |
| hold, both modes | no violation at any corner | +0.051 ns at fast; met | +0.051 ns at fast; met |
| port budgets, clock balance | rake and searcher registers within 2% (193 ps) | clocks check PASS; port skew 0.174 ns against 0.5 (clk, slow); rake less searcher +13 ps (`make clock-report`) | clocks check PASS; port skew 0.298 ns; rake less searcher +126 ps |
| clock slew | 150 ps at typical | 82.7 ps worst (sign-off's clocks check); met | 87.6 ps worst; met |
| insertion delay | at most 2.7 ns | 1.961 ns at slow on sign-off's extraction; met | 2.208 ns at slow on sign-off's extraction; met |
| report interval, latency, stalls | 3 cycles, at most 15, none | 3, 14, 0 cycles (bench) | same netlist |
| outline | 1.6:1; strip the base less its north twelfth | 2,348.16 x 1,467.48 um (3,445,878 um2, goal at most 3,446,000) | 2,348.16 x 1,345.19 um |
| utilization | 45% base, at most 54% strip | 43.09% routed (`make utilization` PASS) | 49.74% routed (`make utilization` PASS) |
| kept pins | no west, south or east pin moves; north order and offsets kept | every pin of release 1.4 kept, with every shape (`make kept-layout-check` PASS) | the same against the strip's release 1.4 list; pin comparison with the base PASS (463 kept pins unmoved, 33 north pins in order at their offsets) (`runs/042-pin-comparison.txt`) |
| static IR drop | at most 2.5% per rail | 0.063% VDD, 0.051% VSS at 32.67 mW (0.757 and 0.609 mV of 1.2 V) | 0.063% VDD, 0.069% VSS at 33.24 mW |
| electrical | Liberty limits, port buffers | every item met | every item met |
| signal layers | Metal2 to Metal5, supply pins on TopMetal1 | routing check PASS | routing check PASS |
| DRC, LVS, antenna | clean | PASS (SRAMs as black boxes); on the GDS with the SRAM layouts, `A_BIST_ADDR[0]` of the outer-loop state SRAM at 238 against 200 (measured on the GDS of 7299185, not run here); run 043: no SRAM net over, two other nets at 202.0 and 203.3 | PASS (SRAMs as black boxes); run 043: no SRAM net over, one other net at 203.6 |
| cells | about 31,000 placed (estimate); the limits' 62,000, which sign-off takes as planned and bounds at 93,000 | size check PASS; 58,869 placed (`doc/plan.rst`, section Size) | 59,235 placed |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 caught | 99.7% lines, 99.4% branches (99.5% and 99.0% by the design's own bench); 96.7% and 100% of mutants caught | same RTL |
| register skew (the plan's budget) | 0.4 ns at slow | 0.307 ns at slow, 0.174 ns at fast; met | 0.528 ns at slow, 0.262 ns at fast; missed (see Closed and open) |
| spare cells | a complete group within 150 um of every register, 1% to 3% of the cell area | 105 groups, each with a delay cell; 6,814 of 6,814 registers within 150 um (worst 139.6 um); 2.91% | 6,814 of 6,814 (worst 139.4 um); 2.89% |

Release 2.0's own targets (runs 039, 041 and 042; release 1.4's are in
run 038's record):

| target | release 2.0 |
|---|---|
| 1. specification first | met: `doc/interface.rst` (commit 31f7198, before the RTL) gives bit 16's test-mode behaviour, the held word under either reset and the slot parity after a memory test; b5ec754 gives the decoder's bound of 16 results in 80 cycles and the fixed walk bound with the RTL that needs them; `doc/plan.rst` gives the merged mode's constraints, the spare group with a delay cell and the outer-loop port's round; `doc/design_review.rst` rows F1 to F5 with their runs |
| 2. RTL | met: each RTL commit names its row, Open item or failing test; the walk fault shown by `walk_fold_read` and `walk_fold_write` on release 1.4's RTL, the reset fault by `request_resets` (run 039); the outer-loop port by `walk_crc` and `crc_read`, the test enable by `memtest_reset`, each failing on 0d41acd and passing on b5ec754 (run 041); RTL frozen at b5ec754 |
| 3. bench | met: release 1.4's bench plus the new runs (run 039's record lists every changed line); the walk checks have a fixed bound, `GUARD` + 680, in both benches, in place of the terms that grew with the CRC results; coverage 99.7% lines and 99.4% branches; mutants 29 of 30 and 20 of 20 caught (the known `fold_loaded` survivor, proved equal at the ports by `make proof-fold-loaded`); interval 3, latency 14, no searcher stall; the outer loop's unit testbench against a model (`make outer-loop-unit`, run 041) |
| 4. constraints | met: the merged mode times `scan_en`, the scan inputs and the scan data pins at 40 ns and leaves `test_mode` untimed (commit 4c8f2a7); the sign-off modes' written SDC is unchanged; CI's placement check passes with the clock-gate test enables that only `test_mode` reaches set aside; the test nets hold 1,214 and 129 buffers in the base and 1,222 and 128 in the strip, no delay cell (release 1.4's base: 1,228 and 109; run 042's record) |
| 5. layout kept | met: `make kept-layout-check` PASS in both revisions against the generated lists of release 1.4 (`kept/`); the check fails on a pin moved by one database unit (`make kept-layout-fault`); the strip's pin comparison with the base PASS |
| 6. scan | met: 6,814 of 6,814 flops on the chains of their clocks in both revisions (`make scan-shift` PASS, chains of 885 to 887 flops on `clk` and 607 on `pclk`) |
| 7. spares | met: a delay cell in each of the 105 groups, 2.91% (base) and 2.89% (strip) of the cell area, every register within 150 um of a complete group (worst 139.6 um), `make spare-check` PASS in both |
| 8. timing, power, area | met but for the strip's register skew (0.528 ns against 0.4 ns), which the strip's clock-skew ECO causes; every other figure of the release table above within its target |
| 9. sign-off | met but for the strip's full repeat: SIGNOFF PASS in both revisions with `--record` and under the release bars, every own check PASS, layout digest in `runs/042-layout-digest.txt`; a second clean build repeated the base's digest to the GDS and the strip's placement and clock tree byte for byte |
| 10. rebuild | met: `make signoff` and `make signoff VARIANT=strip` from a clean checkout build and sign off release 2.0 (run 042 built from one clean clone, moved to later commits that changed no input of a built stage); release 1.4 builds from 1d94ec1 |
| 11. hand-off | met: views of both revisions written from run 042's final databases, `make check-views` 11 of 11 items in each (`test_mode`, which every sign-off mode holds constant, now counts as a static input); the pin comparison; the integration notes give release 2.0's figures |

## Closed and open

Closed by release 2.0 (runs 039 to 042):
- The walk fault (first command at `GUARD` + 12 or + 13 with a fold on
  the port), the held configuration under a `presetn` near a request and
  the slot parity after a memory test (run 039, RTL 0d41acd).
- The outer-loop port: CRC results were lost at the decoder's stated rate
  with indirect writes, and walks and indirect reads waited as long as
  results came. The port's five-cycle round gives the walk and indirect
  accesses their own cycles, and the decoder's bound is the update rate,
  16 results in any 80 cycles (run 041, RTL b5ec754). A stream at one
  result every third cycle, beyond the bound, drops results (each counted
  in `CRC_OVERFLOWS`), which no schedule of three port cycles a result on
  the one 256 x 48 memory can avoid (`doc/plan.rst`, Outer-loop port).
- The walk's bound: the last TPC command leaves at most `GUARD` + 680
  cycles after the strobe under any CRC and indirect traffic (the plan
  derives `GUARD` + 652; the control bench measured at most `GUARD` + 649),
  so every walk ends before the next legal strobe. Both benches check it
  with no term that grows with the results, and `walk_crc` sends results
  at the decoder's bound from before the walk to the next legal strobe.
- The memory test's SRAM test enable under a core reset right after a
  test access (`memtest_reset`, run 041).
- The metal-ECO configuration (`signoff/ul_track_pc_eco.toml`) runs the
  same control-bench runs as the revisions' configurations.
- The flow's merged mode no longer times `scan_en` and `test_mode` from
  `clk` at a quarter of the functional period (commit 4c8f2a7), and the
  views' check counts `test_mode` as a static input (11 of 11 items).
- The base's setup at sign-off (-0.404 ns in run 040; +0.137 ns in run
  042 with the slow-driver buffering of commit 51e179e in each ECO round)
  and the strip's cell area without spares (960,845 um2 in run 040;
  954,077 um2 in run 042).
- The two `pclk` flops of the change that release 1.4 left out of scan:
  all three registers of the change are on the chains of their clocks.

Closed by run 043: the SRAM nets that broke the kit's antenna rule on
the GDS, where a diode or driver counts only from the metal that joins
it (238 on `A_BIST_ADDR[0]`); no SRAM net of run 043 is over the limit.
The fault `deferred_op_reset` (`deferred_op` without its reset in the
path manager), which passed every test, now fails the control bench's
run `deferred_reset`.

`signoff/pending` lists run 043's open items: the GDS antenna check in
both revisions, the cell area without spares in both, and the strip's
setup goal (figures above). Open:
- Three standard-cell nets of run 043 are over the kit's ratio of 200 on
  the GDS, each on the input of a hold delay cell (`sg13g2_dlygate4sd3_1`)
  from Metal3 up: base `bist_din[53]` 203.3 and `mbist_wdata[2]` 202.0,
  strip `mbist_wdata[11]` 203.6. The two ports' nets have no driver
  inside the block, and `bist_din[53]` joins two delay cells 211 um
  apart. The flow's `check_antennas` passed them, so its repair never saw
  them. No repair for them was run.
- The SRAM diodes take the cell area without spares over release 2.0's
  limits in both revisions (0.76% and 0.70%); without them both are under.
- The strip's setup at sign-off is +0.017 ns against release 2.0's
  +0.062 ns. The clock-skew stage took the sum_square paths of the pilot
  statistics from -0.212 ns after the ECO rounds (run 042: -0.148 ns) to
  +0.011 ns on its estimates.
- The strip's register skew is 0.528 ns at slow against the plan's 0.4 ns
  (0.645 ns in run 040, 0.519 ns in run 043; the base's is 0.307 ns). The clock-skew stage
  (`flow/eco_skew.tcl`) takes it from the plan's skew budget: its two
  `sg13g2_dlygate4sd1_1` cells delay their leaves from about 1.95 ns to
  2.21 ns, which makes those 16 registers the latest in the tree. The next
  latest is at 2.06 ns and the earliest at 1.68 ns (late arrivals on
  sign-off's extraction). The setup path needs at least 0.24 ns of that
  delay to reach its goal, which alone puts the leaf 0.50 ns after the
  earliest register, so this repair and the 0.4 ns budget cannot both
  hold. A version of the stage that chose the cell by measured delay
  within the budget found no cell that fits (a trial on a copy of run
  042's strip, not committed). Sign-off's clocks check passes and the
  rake and searcher registers lie within 126 ps of each other.
- The strip's layout digest is repeated in part: a second clean clone
  built the strip's placement and clock tree byte for byte and the base to
  its GDS at run 042's digest (`LAYOUT DIGEST PASS`), and run 042's strip
  repeated its skew stage, final stage and GDS to the recorded digest, but
  no second clean build took the strip past its clock tree.
- The clock-skew ECO stage runs in the strip revision only. The base met
  setup without it and was signed off before the stage existed; its
  stage hashes leave the base's databases unchanged.
- An indirect write of outer-loop state waits for the updates of the
  results queued ahead of it (up to 85 cycles after `dbg_valid` in the
  unit testbench); the interface gives no latency for it beyond
  `pready` being held.
- The comment above the APB slave's transfer start in
  `rtl/apb_registers.sv` still says that a setup phase in the two cycles
  after `presetn` takes one wait state; the interface and the plan give
  the behaviour (two wait states at the first edge, one at the second).
  The RTL is frozen, so the comment was left.
- The F2 check is bound into `config_crossing` by the control bench and
  is inactive in sign-off's mutant runs, which build the bench around a
  flattened design (run 039). `request_resets` checks the configuration
  that the core ends up with, not the one it holds while `presetn` is low.
  The monitor that `deferred_reset` binds into `path_manager` is inactive
  there too. The run still reads `DEFERRED` after every reset, but nothing
  then shows that a reset of its window fell with a deferral pending.
- The main bench's walks have no CRC or indirect traffic near them, so
  its check of the fixed walk bound under traffic is exercised only by
  the control bench.
- The metal-only ECO trial's sign-off (run 036) ended SIGNOFF FAIL on
  the `record` check alone (no row for the trial's design name in
  `runs/signoff.csv`; the trial is not released and was run without
  `--record`).
- Scan chains stay in placement's order by location. Ordering them by the
  tree's leaves was tried (run 024) and not taken. The step stays in the
  flow behind `SCAN_LEAF_ORDER = 0`.
- Metal density is not checked (no metal fill in the flow) and the SRAMs
  are black boxes to drc and lvs.

## RTL freeze

The RTL is frozen again at commit b5ec754. Against release 2.0's first
freeze (0d41acd) it changes two units, each for a fault that a test shows
on 0d41acd (run 041): the outer-loop port, which served exactly one CRC
result every three cycles and left the walk's target reads and indirect
accesses no cycle at that rate, and the memory test's SRAM test enable,
which a core reset moved next to a test access. The interface and the
plan changed in the same commit. 0d41acd's changes against release 1.4's
patched RTL each name their reason: `GUARD` bit 16 with the word's hold
multiplexer (review row F1), the held configuration kept while `presetn`
is asserted (F2), and the walk's first read ahead of its target (F4).
From here an RTL change needs a reason from a report, a review finding or
a failing test, named in its commit. Releases 1.1 to 1.4 kept the RTL
frozen at commit 4f2bfbc, release 1.4 with its change as a patch on a
copy.

## Build and test

The test command, which CI runs through `.ci/run`, is

    make ci

It runs `signoff run signoff/ul_track_pc.toml --only lock,design,bench,coverage,mutants`, the
outer loop's unit testbench and its write-order faults (`make
outer-loop-unit outer-loop-unit-fault`), the control bench's fault
`deferred_op_reset` (`make deferred-reset-fault`), the GDS antenna check
on its two probes (`make antenna-gds-fault`), the flow through placement
(`make place`), the floorplan check and the early sign-off on the placed
database. In a fresh clone with an empty HOME,
`.ci/run` passed in 9 minutes 52 seconds on 8 cores of this machine
(commit bbfe66f), and `make ci` in 22 minutes on one core (commit
f7f2aad); CI passed it in 623 s for commit fcdc082. For release 2.0's
bench and constraints, `.ci/run` in a fresh clone of b6a23b2 with an
empty HOME and build folder passed in 1,373 s on one core, and in a
fresh clone of d978b05 (run 040's records and the ECO changes) in
1,112 s on six cores. For release 2.0 with the outer-loop port
mended, `.ci/run` in fresh clones passed for 18b6376 in 936 s on five
cores and for 562d815 (run 042's records) in 627 s on eight. With the
control bench's fault and the GDS antenna probes, `.ci/run` in a fresh
clone of caf2f00 with an empty HOME passed in 2,174 s on one core, and
for 69a675c (run 043's records) in 1,461 s on seven. `make place VARIANT=strip` builds the strip revision from the base
netlist.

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
supplies, the constant outputs, the unread inputs of the netlist and the
inputs that every mode's SDC holds constant (`test_mode`) are exempt, and
an input may lack a hold check only where every mode's SDC cuts its hold
(the two resets). `make check-views-fault` shows it failing on a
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

The control bench's run `deferred_reset` asserts the core reset in each
cycle of a 25-cycle window around the births that a full command queue
defers, and reads `DEFERRED` after each reset. `make deferred-reset` builds
the control bench and runs it alone. `make deferred-reset-fault` runs it on a
copy of the RTL with `tests/faults/deferred_op_reset.patch` applied, in
which `deferred_op` has no reset, and passes only when every error of that
run is a nonzero `DEFERRED` read after a reset. The sign-off's fault
`deferred_op_reset` plants the same patch under `make deferred-reset`.

    make signoff
    make signoff VARIANT=strip

make release 2.0 of a revision from a clean checkout. Each builds the
revision's layout to GDS (synthesis, floorplan, placement, clock tree,
route, ECO, in the strip the clock-skew ECO, final, GDS), writes its
layout digest, runs `signoff run` on
the revision's configuration (`signoff/ul_track_pc.toml` or
`signoff/ul_track_pc_strip.toml`) with `--record`, and then the own
checks (`make own-checks`): clock insertion, utilization, scan shift,
reset simulation, the kept layout against release 1.4's list, the GDS
antenna check, the spare cells and, for the strip, the pin comparison
with the base. `make antenna-gds` runs the kit's antenna deck on the final
GDS, SRAM layouts included, edited at run time so that a diode or driver
protects a gate only from the metal that joins it (sign-off's antenna
check reads the routed database, where each SRAM is an abstract); it
takes about half an hour. The strip
revision takes the base's netlist and scan order, so it builds the base's
placement first, and its sign-off reads the base's final database, which
it builds if it is missing: run the strip's `make signoff` after the
base's has passed its GDS stage, or in another clone, so that two makes
never build the base's stages at once. Each stage reruns when the content
of its inputs changes. Build results go to
`build/`, which may be a link to a cache folder.

Release 1.4 builds from its own commit: check out 1d94ec1 (or tag `v1.4`)
and run `make signoff` and `make signoff VARIANT=strip` there, which
rebuild release 1.3's layout, check its digest against run 035's record,
apply the TPC_ALTERNATE patch and edit tables and sign the change off
(run 038). In this tree the change is part of the RTL, so `make eco-copy`
no longer applies release 1.4's patch, and the metal-ECO targets serve a
later change. `ECO=NAME` points the checks, views, digests, clock report
and pictures at such a change's layout. `make kept-layout-check` compares
a revision's final database with the committed list of release 1.4's
(`kept/release_1.4_VARIANT.txt`, outline, pins with every shape, macros
and power grid), and `make kept-layout-fault` shows it failing on a pin
moved by one database unit. `make release-1.4-copy` writes release 1.4's
patched sources to `build/release_1.4`, and `make bench-on-release-1.4`
and `make release-1.4-bench` run either bench on the other release's RTL
(run 039). `scripts/test_nets.py LABEL=ODB ...` counts the buffers and
delay cells on the `scan_en` and `test_mode` nets. The release bars are then
applied by `signoff run` with `--release` on the same configuration in a
run of its own. `make clock-report` reads a final database with sign-off's extraction of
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
(`-D eco_variant=VARIANT_NAME -D released=PATH`). With
`METAL_ECO_STOP=global` the stage stops after the global route and times
every moved pin on global-route parasitics, for a trial. A change with a
folder of its own in `eco/` keeps its patches there (`make eco-copy`
applies them to a copy of the sources in `build/eco/NAME`, and `make
eco-synth` maps it with the flow's synthesis) and one edit table for each
revision (`eco/NAME/VARIANT.tsv`). `make eco-paths ECO_NAME=NAME` reports
the worst setup and hold path through each cell of the change on
sign-off's extraction.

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
| `tb/`, `tests/cases/` | the main and control benches, the outer loop's unit testbench, and the generated case files |
| `constraints/` | the SDC by clock and interface, with the `func` and `shift` modes |
| `flow/` | the ORFS configuration and the floorplan, pin, power-grid, scan, repair and ECO scripts (the strip's clock-skew ECO in `eco_skew.tcl`) |
| `scripts/` | the project's own checks, the layout picture and the report scripts |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
