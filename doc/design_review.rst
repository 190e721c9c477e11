Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone, by working concrete cases through it. Rows R1 to R9 are the faults that
review showed, and S1 to S6 the cases of a second reading of the plan. Each
row gives the failing case, the fix that the plan or the specification now
carries, and the bench run or flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - The south macro row as first drawn (both pilot macros and the
       outer-loop macro) is 2,165 um wide in a die of 2.02 to 2.10 mm.
     - high
     - North row: finger state, candidates and outer-loop state (1,877 um with
       two channels). South row: both pilot macros (1,609 um). Slot
       accumulators at the east end of the band.
     - floorplan script, ``make check-floorplan``
   * - R2
     - With reports back to back, phases 0 and 1 of the finger-state port are
       always busy, and an operation issued in phase 2 writes back on top of
       a report's read.
     - high
     - Path-manager reads in phase 2. Births, kills and APB writes are
       write-only operations that enter one cycle after a report's read, so
       that their writes land in phase 2.
     - bench run ``workload``
   * - R3
     - A finger killed and reborn on another path mid-slot folds the old
       path's pilot sums with the new one's, and reports despread at the old
       delay feed the new loop.
     - high
     - Births and kills clear both pilot words. A newborn finger skips the
       partial slot's fold. Reports carry the finger generation, and stale
       reports are dropped.
     - bench run ``generation``
   * - R4
     - Two CRC failures for one user in consecutive cycles lose one step-up,
       and a burst at one result a cycle overruns the port.
     - high
     - 16-entry CRC FIFO sized from the decoder's stated burst, overflow
       counted, same-user forwarding of the clamped target, phase 3 of each
       port round kept for the walk (a walk read and a CRC result for one
       user meet in either order), APB writes in CRC order.
     - bench run ``outer_loop``
   * - R5
     - ``rake_cmd_ready`` low for 400 cycles blocks births, and the next
       profile stalls ``srch_ready``.
     - high
     - Births and kills are issued only with a reserved queue entry, else
       deferred to the user's next profile and counted.
     - bench run ``backpressure``, control bench run ``deferred_reset``
   * - R6
     - A functional access lands on the change of the SRAM test enable, which
       the datasheet forbids, and the arrays hold test data afterwards.
     - medium
     - ``memory_test`` holds both enables low over the window, keeps the test
       enable low in test mode, holds the ports not-ready, and reruns the
       initialization sweep.
     - assertions in the SRAM wrappers, control bench run ``memtest``, bench
       run ``paths``
   * - R7
     - Late folds land in slot n+2, a fold's write undoes the walk's clear,
       and a parity counter cleared by a core reset walks the wrong bank.
     - high
     - One read-modify-write pipeline with a same-word interlock for folds
       and walk, late folds dropped and counted, the walked bank taken from
       the reports' parity.
     - bench runs ``backpressure`` (back-pressure across a strobe, core reset
       alone mid-slot, a slot without reports) and ``workload`` (17 slots,
       frame strobes 15 slots apart)
   * - R8
     - An APB write to finger state between a report's read and its
       write-back is lost, and likewise a target written during a CRC update.
     - medium
     - APB writes to finger state are tracker operations under the
       interlock, and APB writes to outer-loop state go through the CRC
       order.
     - bench run ``outer_loop``
   * - R9
     - The strip outline cannot keep 1.6:1 at the same width.
     - medium
     - The base die is 1.6:1. The strip die is the base less its north
       twelfth, 1.75:1.
     - ``make check-floorplan`` on both revisions (outline, pins and
       utilization)
   * - S1
     - Summing signal and interference over fingers makes the SIR estimate
       fall when a user gains a finger (100/10, then 140/20).
     - high
     - The accumulator also counts interference terms, and the walk adds
       their log2, so a second finger raises the estimate (140/10).
     - bench runs ``sir_peaks`` and ``sir_sweep``, model self-test
   * - S2
     - A slot without folds makes the walk close the bank of two slots
       before and drop the next slot's folds.
     - high
     - The closed bank comes from a slot parity that every report sets and
       every strobe toggles, and a walked bank opens again at the next
       strobe.
     - bench runs ``generation`` (a fold after the strobe within the guard
       time) and ``backpressure`` (a slot without reports)
   * - S3
     - At the full report rate a report waits in the skid buffer for a read
       slot, so its command leaves about 17 cycles after acceptance.
     - high
     - ``rake_rep_ready`` rises only in the cycle whose report goes straight
       into the next read phase, and the skid entries serve only stalls.
     - bench run ``workload``, figure ``command_latency_cycles``, and the
       latency check of every run
   * - S4
     - Peak picker: bins 6, 7 and 8 at powers 80, 85 and 90 keep only bin 8,
       while the reversed powers keep bins 6 and 8.
     - medium
     - A bin that beats a held neighbour is inserted into the list as it
       stood before that neighbour.
     - bench run ``sir_peaks``, model self-test
   * - S5
     - After a core-only reset the core runs on default configuration while
       APB reads back the programmed values.
     - medium
     - After either reset the APB side sends the whole configuration again,
       and the core stays not-ready until it has loaded.
     - control bench runs ``resets`` and ``core_sweep``
   * - S6
     - An APB-only reset while the core captures an indirect write changes
       the held data under the capture and corrupts another user's word.
     - medium
     - The held bits of the crossings have no reset and load only while
       request and acknowledge are both low.
     - control bench run ``apb_sweep``

Checked and found to close: the SRAM read path (1.1 to 1.4 ns left after a
derated 1,024-word read), SRAM input setup and hold, pin counts on every
edge, the 15-cycle command bound, static IR drop on the planned grid, and clock
insertion (about 2.0 to 2.3 ns estimated with strong trunk buffers).

Clock tree of release 1.2
-------------------------

The plan's Clock tree and Skew budget sections for the own tree were read
against the requirements, and the cases below were measured on run 026's
trial databases (the H-tree variant, placement estimates and a global route
of its clock-tree databases). Rows C1 to C10 give what was found and what
the plan and the flow now carry.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - The H-tree variant passes on placement estimates (2.049 ns of
       insertion, 0.280 ns of skew, base) and fails on global-route
       parasitics: 3.032 ns and 1.156 ns (base), 2.848 and 1.034 ns (strip).
     - high
     - The H-tree is not kept. The tree is balanced a second time on a
       global route inside the tree stage, and judged with ``make
       clock-report CLOCK_STAGE=grt`` on the route stage's own SPEFs.
     - run 026, trials own3 and own4
   * - C2
     - Net ``clknet_own_clk_H1_1`` reaches ``H2_2`` at 0.866 ns and
       ``H2_3`` at 1.060 ns on the global routes (0.361 pF, against about
       0.15 pF for two 350 um wires). Equal distance on the floor is not
       equal delay once a net routes around an SRAM.
     - high
     - No H-tree. Leaf clusters, branches and the first trunk level are cut
       until their box overlaps no SRAM, since a routed branch that
       straddled the slot-accumulator SRAM took 0.3 ns on each of its nets.
     - run 026, routed trial own1 and trial own4
   * - C3
     - Strip, global routes: the rake registers' mean is 0.252 ns before
       the searcher registers' (limit 0.193 ns); 25 of the 33 searcher
       registers sit behind the late ``H2_3`` fork.
     - high
     - The fork is gone with the H-tree. The balance has no term for the
       two port groups; the clock report checks them at every stage.
     - ``make clock-report`` (tree, global route, sign-off)
   * - C4
     - The plan said that the balance runs again in the route stage's
       repair, and nothing called it there (the call stopped the repair
       with EST-0104).
     - medium
     - The second balance runs in the tree stage on a global route of its
       own, and the plan says so.
     - tree-stage log, run 026
   * - C5
     - With both corners loaded the balance targeted the mean of the slow
       late and the fast early arrival (1.347 ns against a slow mean of
       1.835 ns).
     - medium
     - The balance uses the late arrival alone.
     - tree-stage log against ``make clock-report``, run 026
   * - C6
     - On the global routes four SRAMs were more than 0.5 ns ahead of the
       register mean (``u_pilot_ant0`` 0.647 ns), while the clock report
       checks only the SRAMs' mean.
     - medium
     - Each SRAM's buffer is sized towards 0.35 ns ahead. The report's check
       of the mean is unchanged; the per-SRAM figures are in the tree-stage
       log. Open: no check fails a single SRAM above 0.5 ns.
     - tree-stage log, run 026
   * - C7
     - The 0.19 ns neighbour budget leaves out the 5% derate on the part of
       two clock paths that is not shared (about 0.08 ns at fast). On the
       global routes 156 (base) and 207 (strip) scan neighbours exceeded it.
     - medium
     - The Skew budget section states the derate. The pairs take hold cells
       from the repairs, as before.
     - hold slack at sign-off
   * - C8
     - After the copies, 12 ``SCE`` nets and 4 ``GATE`` nets drive more than
       8 loads (``net9824`` 35).
     - low
     - ``repair_design`` in the tree stage crashed after the tree's edits,
       so the route stage's design repair buffers them.
     - electrical check at sign-off
   * - C9
     - The plan's expected figures were a placeholder.
     - low
     - Filled from run 026.
     - plan, Clock tree
   * - C10
     - 28 L0 nets of the H-tree variant spanned more than 300 um after
       legalization.
     - low
     - The span limit belonged to the H-tree variant and went with it.
     - none

Run 028 (release 1.2) ran the rows' checks on the signed-off databases:
the rake registers' mean less the searcher registers' was +51 ps (base)
and -57 ps (strip) at slow on sign-off's extraction (C3), hold met at every
corner in both modes with +0.050 ns in both revisions (C7), the electrical
check passed in both (C8), and the plan's expected figures now give the
release's measurements (C9). The per-SRAM offsets of C6 were not read on
that run; the SRAMs' mean was 0.384 ns (base) and 0.381 ns (strip) ahead.

Release 1.4
-----------

Release 1.4 adds ``TPC_ALTERNATE`` (``GUARD`` bit 16), which makes a user
without an estimate alternate its TPC commands instead of asking for more
power in every slot. It is built as a metal-only ECO on release 1.3's final
layout of each revision, with the RTL change as a patch on a copy. The plan's
section on the change was read against the requirements, the RTL, the
interface and the sign-off configuration that it touches. The TPC rule, the
bank parity, the read-back, the crossing, a reset of either domain alone, a
memory test during a walk, and a write during a walk or during initialization
were worked through and close as the plan states. Rows E1 to E4 are the faults
that were found, and the plan now carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - E1
     - ``pclk`` has 0.6 ns of hold uncertainty, and release 1.3 needed a
       0.339 ns ``dlygate4sd3_1`` on its worst hold path (``pwdata[3]`` into
       ``GUARD`` bit 3). The new bit's hold multiplexer back into itself, the
       bit into the held configuration, and the bit into ``prdata[16]`` get
       about 0.2 ns each from spare cells. Each is about 0.3 ns short at the
       fast corner, and no spare group holds a delay cell.
     - high
     - ``pwdata[16]`` is taken behind its existing hold delay. The patched
       RTL loads the bit on the ``GUARD`` word's gated clock without a hold
       multiplexer, because that gate opens only on a write in functional
       mode, and the interface states that the bit follows ``pwdata[16]``
       while ``test_mode`` is high. The bit is clocked early from the gate
       output, since ``pclk`` has about 19 ns of setup to spare. Spare chains
       timed at the fast corner before routing make up the rest. Failing
       that, delay cells go in free sites with placement frozen, and the
       release says that it is not metal-only.
     - the ECO record's fast-corner hold of each new ``pclk`` path, and
       sign-off's hold slack in both modes
   * - E2
     - The two clock leaves of the ``GUARD`` word
       (``clkbuf_own_leaf_1191`` and its twin under
       ``clkbuf_own_branch_247``) drive 8 registers each. A ninth sink
       breaks IHP's fanout limit of 8, which binds clock nets, and the
       electrical check fails.
     - medium
     - Each new register gets a spare ``buf_4`` as a leaf of its own, driven
       from the branch net or the gate output of its gated clock. The leaves
       of the held and core configuration gates are checked in each revision
       before one is chosen.
     - electrical and clocks checks of the ECO's sign-off, and the clock
       report on its extraction
   * - E3
     - The design file and the control bench were set in the configuration
       that every revision includes, where a setting cannot be overridden.
       The ECO's layout would be judged against release 1.3's RTL, in which
       ``GUARD`` bits 31:16 are constant zero. A read of 0x014 after a write
       of 0x00010100 then differs at ``prdata[16]``, and the control bench's
       ``registers`` run expects those bits to read zero.
     - high
     - The design file and the control bench move into each revision's own
       configuration. The ECO's configuration names the patched copy's
       design file, bench and cases, so that rtl, equiv, bench, gate
       simulation, coverage and mutants judge the new function.
     - the ECO's sign-off configuration, which names the patched copy's
       design file, bench and cases, and a run of it against the unpatched
       RTL, which must fail rtl once
   * - E4
     - ``flow/metal_eco.tcl`` and the frozen base-layer comparison match
       cells by instance name, so a renamed spare reads as one cell removed
       and another added. ``scripts/spare_check.py`` then finds the spare's
       group incomplete and fails every used spare, so it can no longer
       count them.
     - medium
     - Used spares keep their instance names, and each output net takes the
       name of its RTL register. A trial must show that the crossing, rtl
       and equiv checks pair the new registers before the edit tables are
       final. The spare check reads the used spares from the edit table and
       counts the coverage that remains.
     - a trial sign-off ``--only logic`` on the changed base layout, and the
       spare check on the changed layout, which must be seen to fail once on
       a used spare left out of the edit table

Run 037 tried the fixes on copies of release 1.3's layouts. E1: the
GUARD bit's own data path met hold behind the delay of ``pwdata[16]``
and two spare gates, and its read-back met hold through the read word's
existing gates, but the held bit needed a chain of ten spare gates. The
early clock was dropped, because the bit then launches early into the
held bit, and because a leaf on a gate's output clocked the gate's other
registers 0.06 ns late. E2: the GUARD bit's leaf hangs on the GUARD
gate's branch net and the held bit's on a held leaf with room, since
every branch of the held gate drives eight leaves. E3: the change's
configuration with the patched copy passed rtl, and with release 1.3's
design file it failed rtl (853 registers differ). E4: the change's
trials passed crossings, rtl and equiv with the spares' names kept, and
the spare check read the 27 used spares from each table.

Run 038 released the change. E1: the fast-corner hold of each new
``pclk`` path is in its record (worst +0.122 ns, the GUARD bit into the
held bit, in the base) and sign-off's hold passed in both modes (+0.043 and
+0.051 ns). E2: the electrical and clocks checks passed in both
revisions, no clock net over the fanout limit. E3: each revision's
configuration named the patched copy's files, and rtl, equiv, bench,
gate simulation, coverage and mutants passed on them. E4: crossings, rtl
and equiv paired the spares by their output nets, and the spare check's
fault (a used spare left out of the table) failed it in both revisions.

Release 2.0
-----------

Release 2.0 is an all-layer build of both revisions. It moves the
``TPC_ALTERNATE`` change into the RTL, fixes two faults of release 1.3's
RTL that release 1.4 carries, specifies the slot parity after a memory
test, sets the layout flow's test-signal timing as the sign-off modes have
it, and puts a delay cell into each spare group, while the outline, the
macros, the power grid and every pin of each revision stay as in release
1.4. The plan's section on the release was read against the requirements,
the RTL, the interface, the constraints, release 1.4's patch and the spare
script. The fold port can carry a first command at ``GUARD`` + 11 with a
small fold buffer or an early read, blocking the held word's load during
``presetn`` closes the reset hazard, the constraint change leaves no
sign-off path untimed, and utilization, skew and insertion keep their
margins. Rows F1 to F5 are the faults that were found, and the plan now
carries each fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - Release 1.4 loads ``GUARD`` bit 16 without a hold multiplexer, so the
       bit follows ``pwdata[16]`` while ``test_mode`` is high, and release
       1.4's bench checks that (``GUARD`` written 0x30, ``test_mode`` high
       with ``pwdata`` 0x0001_0000 for 4 ``pclk`` cycles, read back
       0x0001_0030). Giving the bit the word's hold multiplexer fails that
       check, against the rule that release 1.4's bench passes on the new
       RTL.
     - high
     - Bit 16 gets the word's hold multiplexer. The interface's Alternating
       TPC and test-mode text says that the bit keeps its value in test
       mode, and the bench's test-mode check is the one check of release
       1.4's bench that changes, listed with its reason.
     - the changed test-mode check, and the list of bench differences
       against release 1.4 in the bench record
   * - F2
     - ``presetn`` falls 5 ns after a configuration request rises. The APB
       side's acknowledge synchronizer is held in reset, so it never sees
       that request's acknowledge, and after the release the reset values
       must be sent, so the held word must change. An assertion held until
       the acknowledge is seen fires on every correct design, and one
       disabled while ``presetn`` is low passes release 1.4's RTL.
     - medium
     - The assertion's window ends when the APB side sees the acknowledge
       or when ``presetn`` is released, whichever comes first, and it stays
       armed while ``presetn`` is low.
     - the assertion, seen to fire on release 1.4's RTL in the run that
       asserts ``presetn`` in each cycle around a request, and to pass on
       release 2.0's
   * - F3
     - A group is 261.3 um2, and its 32 tied inputs fill four tie cells at
       the fanout limit of 8. A ``dlygate4sd3_1`` (16.33 um2) added to the
       group needs a fifth tie cell, 23.59 um2 a group. With 105 groups the
       spares reach 3.08% of the base's cell area with one delay cell and
       3.25% with two.
     - medium
     - A delay cell replaces one of the two NOR2 gates of each group. The
       group keeps four tie cells (31 tied inputs), and the spares come to
       about 2.93%.
     - the spare check (1% to 3%, every register within 150 um of a
       complete group) on both revisions
   * - F4
     - At the full report rate the accumulator port runs a fold's read, a
       free cycle and that fold's write. With the walk first ready at
       S + ``GUARD`` + 7, a fold's write there and the next fold's read in
       the cycle after delay the walk's read to S + ``GUARD`` + 9, and the
       first command leaves at ``GUARD`` + 13. A test built on the one-cycle
       case misses this.
     - medium
     - The fault's case gives ``GUARD`` + 12 or + 13. The failing test puts a
       fold's read in the walk's first port cycle in one run and a fold's
       write there in another.
     - both runs, failing on release 1.4's RTL and passing on release 2.0's
   * - F5
     - Release 1.4's final databases come from release 1.3's layout and the
       metal change, which release 2.0's tree can no longer build, and
       nothing committed holds every pin's coordinates (run 038's comparison
       holds counts, the integration notes hold ranges). The pin check
       against release 1.4 cannot run, so it fails.
     - medium
     - A list of each revision's release 1.4 final database (every pin's
       name, layer and shapes, with the outline, the macros and the power
       grid), written by a committed script and marked as generated, is
       committed, and release 2.0's layouts are compared with it.
     - the comparison of each release 2.0 revision with its committed
       release 1.4 list, seen to fail once on a pin moved by one database
       unit

Run 039 ran the bench's part. F1: the control run ``alternate`` expects
the kept value after test mode, the one check of release 1.4's bench that
changed, and release 1.4's bench on release 2.0's RTL differs only there
and in the walk after it. F2: the bound check fired on release 1.4's RTL
in ``request_resets`` (six of the twenty ``presetn`` points), ``apb_sweep``
and ``alternate_resets``, and passed on release 2.0's. Both of the review's
counter-cases were run as scratch variants of the check: held until the
acknowledge it fired on release 2.0's RTL, and switched off during
``presetn`` it passed release 1.4's. F4: ``walk_fold_read`` and
``walk_fold_write`` gave the first command at ``GUARD`` + 12 and + 13 on
release 1.4's RTL and at ``GUARD`` + 11 on release 2.0's, with every fold
counted against the model. F5: ``make kept-layout-fault`` failed the check
on ``rake_rep_valid`` moved by one database unit in a copy of release 1.4's
base database, and nothing else. Run 040 ran the layout's part (F3 and the
kept layout of release 2.0); its record gives the figures.
