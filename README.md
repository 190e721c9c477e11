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

![Floorplan view of the routed base revision with the TPC_ALTERNATE change, run 038: SRAMs in blue, channel blockages in yellow, standard cells in grey; routing and fill left out](runs/038-base-floorplan.png)

**Release 1.4 remains the release. Release 2.0, the next all-layer
stepping of both revisions, is built but not signed off:** run 040 (two
clean checkouts, built at commit a66b94e and signed off at 0391a9c, which
differ only in the ECO recipe's handling of a crash) gave these verdicts:

    SIGNOFF FAIL ul_track_pc-base (not signed off): 28 passed; failed: slack, goals
    SIGNOFF PASS ul_track_pc-strip: 30 passed; not applicable: rebuilt, levels, faults, record
    OWN CHECKS PASS (base)
    OWN CHECKS FAIL (strip: spare_cells, the cell area without spares; the other six PASS)

The base revision misses setup at the slow corner (-0.404 ns, 4 endpoints against the target of
+0.065 ns) on the pilot statistics' sum-of-squares paths
(`u_finger_tracker.phase` into `u_pilot_stats.sum_square_reg`), which
release 1.4's layout met at +0.234 ns. Its detailed route ended at
-0.200 ns, and two ECO approaches left -1.042 ns (repair with buffers,
which strung chains of single-load buffers that read as met on the
repair's estimates) and -0.404 ns (those chains taken out and repair
without buffers, commit a66b94e). A third approach, tried on a copy of
the base's final ECO database, buffers each slow driver of such a path at
the driver (three `sg13g2_buf_4` cells) and read +0.128 ns on the ECO's
extraction after the reroute (and +0.129 ns at sign-off, whose slack check passed in both modes at every corner on that copy). Commit 51e179e puts it
into each ECO round; a full build with it has not been run. No tag `v2.0`
is set, and the figures of release 2.0 below come from run 040's
databases.

Release 2.0 against release 1.4, on sign-off's reports and extraction
(slow corner unless named; run 038 and run 040):

| figure | base 1.4 (run 038) | base 2.0 (run 040) | strip 1.4 (run 038) | strip 2.0 (run 040) | release 2.0 target |
|---|---|---|---|---|---|
| setup WNS (func, slow) | +0.234 ns | -0.404 ns (trial copy +0.129 ns) | +0.124 ns | +0.118 ns | +0.065 / +0.062 ns |
| hold WNS (fast, both modes) | +0.043 ns | +0.050 ns | +0.051 ns | +0.046 ns | met |
| register skew (slow) | 0.297 ns | 0.251 ns | 0.306 ns | 0.645 ns | 0.4 ns |
| register insertion (slow) | 2.148 ns | 1.937 ns | 2.159 ns | 2.408 ns | 2.60 ns |
| rake less searcher | +44 ps | +48 ps | +31 ps | -41 ps | 193 ps |
| clock network power | 6.85 mW | 6.43 mW | 6.89 mW | 7.09 mW | 7.06 / 7.10 mW |
| total power (typical, workload) | 32.76 mW | 32.90 mW | 33.25 mW | 33.97 mW | 33.74 / 34.25 mW |
| cell area without spares | 941,933 um2 | 951,301 um2 | 948,465 um2 | 960,845 um2 | 951,350 / 957,950 um2 |
| spares (share, registers within 150 um) | 2.83%, 6,554 of 6,783 | 2.90%, 6,790 of 6,790 | 2.81%, 6,482 of 6,783 | 2.87%, 6,790 of 6,790 | 1% to 3%, all |
| utilization (routed) | 42.79% | 43.24% | 49.41% | 50.09% | 45% / 54% |
| static IR drop (VDD) | 0.055% | 0.058% | 0.066% | 0.074% | 2.5% |
| flops on scan chains | 6,783 of 6,786 | 6,790 of 6,790 | 6,783 of 6,786 | 6,790 of 6,790 | all |
| placed cells | 58,226 | 58,765 | 58,654 | 59,340 | |
| `scan_en` net: cells, area | 1,228, 9,065 um2 | 1,218, 9,001 um2 | 1,198, 8,829 um2 | 1,213, 9,007 um2 | |
| `test_mode` net: cells, area | 109, 1,802 um2 | 117, 1,905 um2 | 126, 2,152 um2 | 132, 2,241 um2 | |

Release 2.0's own targets:

| target | release 2.0 (run 039, run 040) |
|---|---|
| 1. specification first | met: `doc/interface.rst` (commit 31f7198, before the RTL) gives bit 16's test-mode behaviour, the first command at `GUARD` + 11 whatever the reports do, the held word under either reset and the slot parity after a memory test; `doc/plan.rst` gives the merged mode's constraints and the spare group with a delay cell; `doc/design_review.rst` rows F1 to F5 with their runs |
| 2. RTL | met: each RTL commit names its row or Open item; the walk fault shown by `walk_fold_read` (`GUARD` + 12) and `walk_fold_write` (`GUARD` + 13) on release 1.4's RTL; the reset fault by the bound check in `request_resets`, which fires on release 1.4's RTL and passes on release 2.0's; RTL frozen at 0d41acd |
| 3. bench | met: release 1.4's bench plus the new runs, every changed line listed with its reason in run 039's record; release 1.4's bench passes on release 2.0's RTL but for the test-mode check of bit 16 and the walk after it (F1); coverage 99.7% lines and 99.4% branches (99.5% and 99.0% by the design's own bench); mutants 29 of 30 and 20 of 20 caught (the known `fold_loaded` survivor; `rtl/pilot_stats.sv` is unchanged since `make proof-fold-loaded` proved it equal at the ports); interval 3, latency 14, no searcher stall |
| 4. constraints | met: the merged mode times `scan_en`, the scan inputs and the scan data pins at 40 ns and leaves `test_mode` untimed (commit 4c8f2a7); the sign-off modes' written SDC is unchanged line for line; CI's placement check passes with the 83 clock-gate test enables that only `test_mode` reaches set aside; cells on the test nets in the table above |
| 5. layout kept | met: generated lists of release 1.4's final databases (`kept/`, `scripts/kept_layout.py`); `make kept-layout-check` PASS in both revisions (outline, 498 pins with 682 shapes in the base, 6 macros, power grid); the check failed on a pin moved by one database unit (`make kept-layout-fault`); the strip's pin comparison with the base PASS (463 kept pins unmoved, 33 north pins in order at their offsets) |
| 6. scan | met: 6,790 of 6,790 flops on the chains of their clocks in both revisions, the change's three included (`make scan-shift` PASS, chains of 879 to 884 flops on `clk` and 607 on `pclk`) |
| 7. spares | met in both: a delay cell in place of one NOR2 in each of the 105 groups, 2.90% (base) and 2.87% (strip) of the cell area, every register within 150 um of a complete group (worst 139.9 um); the strip's spare check fails on the area target of row 8 |
| 8. timing, power, area | missed: base setup -0.404 ns (target +0.065 ns); strip register skew 0.645 ns (0.4 ns), clock network 7.09 mW is within 7.10 mW, strip cell area without spares 960,845 um2 (957,950 um2); every other figure of the table above within its target |
| 9. sign-off | not met: base SIGNOFF FAIL (slack and the setup goal), strip SIGNOFF PASS with `--record`; the release bars were not run; every own check but the strip's spare area passed; layout digest in `runs/040-layout-digest.txt`, a second clean build not yet at its final databases |
| 10. rebuild | partly: `make signoff` (and `VARIANT=strip`) is release 2.0's chain from a clean checkout, and run 040 ran it (the base fails at sign-off); run 040's builds were two clean checkouts, moved to later commits before the stages that those commits change (run 040's record); release 1.4 builds from 1d94ec1 |
| 11. hand-off | not done for release 2.0, which is not released: run 040 wrote the strip's views (`make check-views` 8 of 11 items: the three timing views have no check on `test_mode`, which the views take from the merged mode that now leaves it untimed; the check or the views must learn that the pin is static) and the pin comparisons; the integration notes stay release 1.4's |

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

Every figure comes from run 038 (clean checkout, commit 1d94ec1, release
1.4: release 1.3's layout with the TPC_ALTERNATE change); "routed"
figures use the final database and sign-off's extraction.

| target | requirement | base (run 038) | strip (run 038) |
|---|---|---|---|
| core clock | 103.68 MHz (9.645 ns) at slow, 1.08 V, 125 C | setup +0.234 ns; met | setup +0.124 ns; met |
| hold, both modes | no violation at any corner | +0.043 ns at fast; met | +0.051 ns at fast; met |
| port budgets, clock balance | rake and searcher registers within 2% (193 ps) | clocks check PASS; port skew 0.110 ns against 0.5 (clk, slow); rake less searcher +44 ps (`make clock-report`) | clocks check PASS; rake less searcher +31 ps |
| clock slew | 150 ps at typical | 101.7 ps worst of 6,786 register pins; met | 83.3 ps worst; met |
| insertion delay | at most 2.7 ns | 2.148 ns at slow on sign-off's extraction; met | 2.159 ns at slow on sign-off's extraction; met |
| report interval, latency, stalls | 3 cycles, at most 15, none | 3, 14, 0 cycles (bench) | same netlist |
| outline | 1.6:1; strip the base less its north twelfth | 2,348.16 x 1,467.48 um (3,445,878 um2, goal at most 3,446,000) | 2,348.16 x 1,345.19 um |
| utilization | 45% base, at most 54% strip | 42.79% routed (`make utilization` PASS) | 49.41% routed (`make utilization` PASS) |
| kept pins | no west, south or east pin moves; north order and offsets kept | every pin shape of release 1.3 kept (`frozen`) | the same against the strip's release 1.3 database; pin comparison with the changed base PASS (463 kept pins unmoved, 33 north pins in order at their offsets) (`runs/038-pin-comparison.txt`) |
| static IR drop | at most 2.5% per rail | 0.055% VDD, 0.054% VSS at 32.76 mW | 0.066% VDD, 0.056% VSS at 33.25 mW |
| electrical | Liberty limits, port buffers | every item met; no clock net over the fanout limit of 8 | every item met |
| signal layers | Metal2 to Metal5, supply pins on TopMetal1 | routing check PASS | routing check PASS |
| DRC, LVS, antenna | clean | PASS (SRAMs as black boxes) | PASS (SRAMs as black boxes) |
| cells | about 31,000 placed (estimate); the limits' 62,000, which sign-off takes as planned and bounds at 93,000 | size check PASS: 53,630 synthesised cells of the patched RTL; 58,226 placed, unchanged from release 1.3 (`doc/plan.rst`, section Size) | 58,654 placed, unchanged |
| coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 caught | 99.5% lines, 99.0% branches by the design's own bench; 96.7% and 95.0% of mutants caught (patched RTL) | same RTL |
| register skew (the plan's budget) | 0.4 ns at slow | 0.297 ns at slow, 0.134 ns at fast; met | 0.306 ns at slow, 0.210 ns at fast; met |
| spare cells | release 1.3: a complete group within 150 um of every register, 1% to 3% of the cell area | 27 used as the edit table says; 6,554 of 6,783 registers still within 150 um of a complete group (worst 215.7 um); 2.83% | 27 used; 6,482 of 6,783 (worst 236.3 um); 2.81% |

Release 1.4's own targets, each met in both revisions by run 038:

| target | result |
|---|---|
| 1. specification first | `doc/interface.rst`: bit 16 of `GUARD` in the register table, the TPC rule, release 1.4 named, a write during a walk, a reset of either domain alone and test mode; `doc/design_review.rst` rows E1 to E4 with their runs |
| 2. patch on a copy | `eco/tpc_alternate/10_rtl.patch` and `20_bench.patch`, applied by `make eco-copy`; rtl/, tb/, tests/cases/ and the layout scripts unchanged (lock PASS); release 1.3's cases pass unchanged with the bit at 0; the new case and control runs cover alternation over seven slots, users with an estimate, read-back of bit 16 beside 15:0, a write within 100 `pclk` cycles, a write during a walk and each reset alone; coverage 99.5% and 99.0% |
| 3. metal only | each revision's change starts from its rebuilt release 1.3 database (`LAYOUT DIGEST PASS` against run 035); spares only (0 cells added, removed, moved or resized); `make metal-eco` 0 routing and 0 antenna violations in both |
| 4. sign-off | each revision's own configuration; SIGNOFF PASS with `--record` and under `--release`; rtl and equiv pair the three new registers; the configuration with release 1.3's RTL fails rtl (run 037) |
| 5. timing | setup +0.234 / +0.124 ns; hold +0.043 / +0.051 ns; skew 0.297 / 0.306 ns; insertion 2.148 / 2.159 ns; rake less searcher +44 / +31 ps; each new `pclk` path's hold in run 038's record (worst +0.122 ns); no clock net over the fanout limit |
| 6. scan | the core copy joins a `clk` chain (scan shift PASS, chain table counts it); the two new `pclk` flops are left out of scan, see Open |
| 7. spare check | reads the used spares from the edit table, checks the rest and counts the registers still covered; the `spare_left_out` fault fails it on a used spare missing from the table |
| 8. rebuild | `make signoff` rebuilds release 1.3, checks its digest, applies the patch and the table, signs off and runs the own checks; digests in `runs/038-layout-digest.txt`; a second application in another folder gave the same digests |
| 9. hand-off | views with `make check-views` (11 of 11 items in each), the pin comparison of the two changed revisions, and the integration notes' register, clock, power, IR and spare figures |

## Closed and open

Release 1.4 (run 038) stands as the release, and every item that run 038
closed stays closed for it: both changed revisions' sign-off with the lock
compared and under the release bars, all their own checks, the release
1.3 layouts rebuilt to run 035's digests, and the hand-off views. The
integration notes (`doc/integration.rst`) give release 1.4's figures.

Closed by release 2.0's work (runs 039 and 040), as far as run 040 could
take it:
- The walk fault (first command at `GUARD` + 12 or + 13 with a fold on
  the port), the held configuration under a `presetn` near a request, the
  slot parity after a memory test (now specified) and the control bench's
  walk time-out with CRC results (run 039, RTL commit 0d41acd).
- The flow's merged mode no longer times `scan_en` and `test_mode` from
  `clk` at a quarter of the functional period (commit 4c8f2a7).
- The two `pclk` flops of the change that release 1.4 left out of scan,
  and the held bit's leaf on a held leaf: in release 2.0 all three
  registers of the change are ordinary flops on the chains of their
  clocks and on the tree (run 040, `make scan-shift`: 6,790 of 6,790 flops).

`signoff/pending` lists release 2.0's misses: the base's setup (the
`slack` check and the setup goal) and the strip's cell area without
spares. Open:
- Release 2.0 is not signed off: the base misses setup by 0.404 ns at
  the slow corner (4 endpoints, `u_pilot_stats.sum_square_reg`), see the
  top of this file. The slow-driver buffering of commit 51e179e met it on
  a copy (+0.129 ns at sign-off on run 040's base after a fourth ECO round) and waits for a full build of both revisions.
  The strip signs off, but misses two of release 2.0's other
  targets: its register skew is 0.645 ns against the plan's 0.4 ns (cause
  not yet looked into) and its cell area without spares 960,845 um2
  against 957,950 um2 (0.3% over).
- The second clean build of run 040 repeated the first's placement and
  clock-tree databases byte for byte and its ECO rounds' figures (base
  -0.436 and -0.404 ns after its first two rounds, strip +0.083 ns after
  its first), but had not reached its final databases when this README
  was written,
  so the layout digest (`runs/040-layout-digest.txt`) is not yet
  repeated.
- The strip's third ECO round of run 040 crashed in OpenROAD's setup
  repair (signal 11 in `GlobalRouter::getPinGridPositions` under
  `UnbufferMove`); the ECO recipe keeps the last good round (commit
  0391a9c), and run 040 wrote that stage's stamp by hand after the crash
  (its record says so).
- The F2 check is bound into `config_crossing` by the control bench and
  is inactive in sign-off's mutant runs, which build the bench around a
  flattened design (run 039). `request_resets` checks the configuration
  that the core ends up with, not the one it holds while `presetn` is low.
- The integration notes, views and pin tables are release 1.4's, since
  release 2.0 is not released; run 040's views were written for the
  strip only (`make check-views` 8 of 11 items: the three timing views have no check on `test_mode`, which the views take from the merged mode that now leaves it untimed; the check or the views must learn that the pin is static).
- The metal-only ECO trial's sign-off (run 036) ended SIGNOFF FAIL on
  the `record` check alone (no row for the trial's design name in
  `runs/signoff.csv`; the trial is not released and was run without
  `--record`).
- Scan chains stay in placement's order by location. Ordering them by the
  tree's leaves was tried (run 024) and not taken: it saved no hold cell
  (the APB chain's hold cells come from the specification's 0.6 ns APB
  uncertainty, and the core chains needed 20 at the tree) and 0.14% of
  wire at global route. The step stays in the flow behind
  `SCAN_LEAF_ORDER = 0`.
- The sign-off command's mutant draw in run 040 landed two control
  mutants in the new first-command logic (both caught) and none in the
  `TPC_ALTERNATE` logic, which hand-made faults covered in release 1.4.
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
flow through placement (`make place`), the floorplan check and the early
sign-off on the placed database. In a fresh clone with an empty HOME,
`.ci/run` passed in 9 minutes 52 seconds on 8 cores of this machine
(commit bbfe66f), and `make ci` in 22 minutes on one core (commit
f7f2aad); CI passed it in 623 s for commit fcdc082. For release 2.0's
bench and constraints, `.ci/run` in a fresh clone of b6a23b2 with an
empty HOME and build folder passed in 1,373 s on one core, and in a
fresh clone of d978b05 (run 040's records and the ECO changes) in
1,112 s on six cores. `make place VARIANT=strip` builds the strip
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

make release 2.0 of a revision from a clean checkout. Each builds the
revision's layout to GDS (synthesis, floorplan, placement, clock tree,
route, ECO, final, GDS), writes its layout digest, runs `signoff run` on
the revision's configuration (`signoff/ul_track_pc.toml` or
`signoff/ul_track_pc_strip.toml`) with `--record`, and then the own
checks (`make own-checks`): clock insertion, utilization, scan shift,
reset simulation, the kept layout against release 1.4's list, the spare
cells and, for the strip, the pin comparison with the base. The strip
revision takes the base's netlist and scan order, so it builds the base's
placement first, and its sign-off reads the base's final database. Each
stage reruns when the content of its inputs changes. Build results go to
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
| `tb/`, `tests/cases/` | the main and control benches and their generated case files |
| `constraints/` | the SDC by clock and interface, with the `func` and `shift` modes |
| `flow/` | the ORFS configuration and the floorplan, pin, power-grid, scan and repair scripts |
| `scripts/` | the project's own checks, the layout picture and the report scripts |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `runs/` | the table of runs and a record of each run that decided something |
