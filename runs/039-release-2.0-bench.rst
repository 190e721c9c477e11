Run 039: release 2.0's bench
============================

Release 2.0's testbench is release 1.4's, as commit ec59564 holds it
(``eco/tpc_alternate/20_bench.patch`` applied), with tests added for the
faults that release 2.0 fixes. It was written from the interface
document (its text at commit 31f7198) and the design review's findings
F1, F2 and F4, and no check of release 1.4's bench was taken out. Each
new test was first run on release 1.4's patched RTL, where it fails, and
then on release 2.0's RTL (commit 0d41acd), where it passes.

How the runs were made
----------------------

``make release-1.4-copy`` writes ``build/release_1.4``: commit 1d94ec1's
``rtl/``, ``tb/``, ``model/``, ``tests/cases/``, ``design.json`` and
``eco/tpc_alternate/`` by ``git archive``, with ``10_rtl.patch`` and
``20_bench.patch`` applied in that order and the copy's design file
pointed at its own sources by ``scripts/eco_copy_design.py --copy``. Its
RTL, benches, model and cases were the same as the tree's at ec59564.

``make cross-bench CROSS_BENCH=tree|1.4 CROSS_RTL=tree|1.4`` builds both
benches of one tree around the RTL of the other with Verilator 5.046,
the simulator that sign-off uses, with sign-off's build options
(``--timing``, ``--x-initial unique``, ``--x-assign unique``,
``-DFUNCTIONAL``), the same SRAM models, and the clock gate cell as its
Liberty function gives it. Each run starts with ``+verilator+seed+1`` and
``+period_ns=9.645`` and passes when its last line is ``BENCH PASS`` and
no line says ``BENCH FAIL``, ``%Error`` or a failed assertion. The runs
start in a folder whose ``tests/`` and ``build/eco/tpc_alternate/tests/``
are links to the bench's own cases, because release 1.4's main bench
reads its cases from the patched copy. ``make bench-on-release-1.4`` runs
the tree's benches on release 1.4's RTL, and ``make release-1.4-bench``
release 1.4's benches on the tree's RTL. The new runs were not yet in
``design.json`` or in the sign-off configurations when these runs were
made, so the runs of the tree's benches were named on the command line:

.. code-block:: text

   make bench-on-release-1.4 \
     CROSS_MAIN_RUNS="<the 8 runs of design.json> +test=walk_fold_read +test=walk_fold_write" \
     CROSS_CTL_RUNS="<the 8 runs of signoff/ul_track_pc.toml> +test=request_resets +test=walk_crc"
   make cross-bench CROSS_BENCH=tree CROSS_RTL=tree CROSS_MAIN_RUNS=... CROSS_CTL_RUNS=...
   make release-1.4-bench

Coverage and mutants come from ``signoff run signoff/ul_track_pc.toml
--only design,bench,coverage,mutants -j 4``, and from the same run of a
configuration that differs from ``signoff/ul_track_pc.toml`` only in
naming the four new runs (a scratch copy, made before the four runs
joined ``design.json`` and the sign-off configurations).

New tests
---------

First command with a fold on the port (F4)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two main-bench runs, ``walk_fold_read`` and ``walk_fold_write``, come from
``walk_fold_case`` in ``model/gen_cases.py``. In each of four slots, 16
fingers of users 40 to 47 send two pilots for the bank about to close,
and the strobe is sampled at the edge that accepts the first report of
the next slot (the bench's ``strobe_at_accept``). One-pilot last reports
then follow every three cycles. A fold reads its word 15 cycles after
its report is accepted, which is what the guard rule of the Slot
accumulators section implies, and release 1.4's walk is first ready for
the port in cycle ``GUARD`` + 7 after the strobe. ``GUARD`` 41 puts the
read of a fold for the open bank's user 0 in that cycle, and ``GUARD``
40 puts that fold's write there, with the next fold's read (user 1) in
the cycle after. The report accepted at the last on-phase edge at or
before cycle ``GUARD`` - 13 (``GUARD`` - 14 in the read run, exactly
``GUARD`` - 13 in the write run) carries the closing bank's parity and
is user 0's only fold in that bank, so the walk's first word must show
it. The generator asserts that no finger comes back within 15 cycles,
since a report that waits shifts every fold after it.

The checks are against the model: the first command of every walk at
exactly ``GUARD`` + 11 (the main bench's existing check), the 128
commands of every walk, the slot-accumulator words of users 0, 1 and 40
to 47 in both banks read after each walk (a fold lost, added twice or
added after the walk read its word shows there), and ``LATE_FOLDS`` at 0.
A port probe bound to ``sir_estimator`` in a scratch build (not part of
the bench, which does not reach inside the design) showed the aimed
cycles on release 1.4's RTL in all four slots, first slot shown:

.. code-block:: text

   walk_fold_read, release 1.4:
   PROBE strobe + GUARD + 7: fold_read 1 fold_write 0 walk_ready 1 walk_read 0 tpc_valid 0 port address bank 1 user 0
   PROBE strobe + GUARD + 8: fold_read 0 fold_write 0 walk_ready 1 walk_read 1 tpc_valid 0 port address bank 0 user 0
   PROBE strobe + GUARD + 12: fold_read 0 fold_write 1 walk_ready 0 walk_read 0 tpc_valid 1 port address bank 1 user 45
   walk_fold_write, release 1.4:
   PROBE strobe + GUARD + 7: fold_read 0 fold_write 1 walk_ready 1 walk_read 0 tpc_valid 0 port address bank 1 user 0
   PROBE strobe + GUARD + 8: fold_read 1 fold_write 0 walk_ready 1 walk_read 0 tpc_valid 0 port address bank 1 user 1
   PROBE strobe + GUARD + 9: fold_read 0 fold_write 0 walk_ready 1 walk_read 1 tpc_valid 0 port address bank 0 user 0
   PROBE strobe + GUARD + 13: fold_read 0 fold_write 1 walk_ready 1 walk_read 0 tpc_valid 1 port address bank 1 user 44

On release 2.0's RTL the folds keep those cycles, the walk reads the
closed bank's word of user 0 in cycle ``GUARD`` + 5 (read run) or + 6
(write run), after the write of that user's last fold, and the first
command leaves at ``GUARD`` + 11. A scratch copy of release 1.4's RTL in
which the walk took the port ahead of a fold (so that the fold is lost)
failed both runs on the memory reads and the commands, for example
``memory 4 word 128: expected 0x02000000000023c9, seen
0x0000000000000000`` and ``memory 4 word 0: expected 0x0000000000000000,
seen 0x020000000000333d``.

Held configuration under a reset (F2)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control bench binds a check, ``held_configuration_check``, to
``config_crossing``. It keeps ``held_configuration`` from each rise of
``config_request`` and fails on any change of the word until the APB
side's synchronized acknowledge (``config_ack_apb``) rises or the
``presetn`` pin rises, whichever comes first. A fall of ``presetn`` does
not close it, and ``test_mode`` high closes it, since the gates then pass
``pclk``. The check is bound instead of referenced through ``dut``
because sign-off's mutant runs build the control bench around a
flattened design, in which a hierarchical name would not resolve. There
the check has nothing to bind to and stays silent. The new run
``request_resets`` writes ``GUARD`` = 0x0001_0028 and asserts ``presetn``
for 4 ``pclk`` cycles, its minimum length, 2 to 21 ``clk`` cycles after
the write is offered: the write is aborted up to point 5, the request
rises at about point 7, and the APB side sees its acknowledge at about
point 13. After each point ``GUARD`` must read 0x0000_0100, and after 100
``pclk`` cycles a walk of bank 0 must give its first command at 256 + 11
cycles and up to every user without an estimate, the reset values that
the Resets section says the core ends up with. The check also fires on
release 1.4's RTL in the existing runs ``apb_sweep`` and
``alternate_resets``, which assert ``presetn`` near a configuration load.

Both of the review's counter-cases were run with scratch variants of
the check on ``request_resets``. A window held until the acknowledge is
seen fired six times on release 2.0's RTL (``held configuration changed
139.0 ns after its request, with presetn low since 7.1 ns``), and a
window closed when ``presetn`` falls passed on release 1.4's RTL.

Test mode and GUARD bit 16 (F1)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control run ``alternate`` writes ``GUARD`` = 0x30, holds
``test_mode`` high with ``pwdata`` = 0x0001_0000 for 4 ``pclk`` cycles
during a core reset, and reads ``GUARD`` back. Release 1.4's bench
expected 0x0001_0030, the bit having followed ``pwdata[16]``. Release
2.0's interface gives the bit the word's hold multiplexer, so the bench
now expects the kept value, 0x0000_0030, and the walk of bank 0 after it
with the bit at 0. This is the one check of release 1.4's bench that
changes.

Walk time-out with CRC results
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The control bench gave a walk ``GUARD`` + 64 + 420 cycles from its strobe.
The interface lets each CRC result that arrives during the walk, or in
the 64 cycles before it starts, delay every later command by up to three
cycles, and the decoder may send 16 results in any 48 cycles. The new run
``walk_crc`` sends four bursts of 16 results, 48 cycles apart, from user
4 of a walk with ``GUARD`` 40, in two walks, and then reads
``CRC_OVERFLOWS`` (0) and the targets of the 16 users against the bench's
outer-loop model. Each walk ended 620 cycles after its strobe with 64
results, inside its bounds. The old time-out, put back in a scratch copy
of the bench, failed the walk wrongly on release 2.0's RTL (and on
release 1.4's):

.. code-block:: text

   ERROR at 17479000 ns, cycle 1812: walk of bank 0 with CRC bursts: walk incomplete, 96 of 128 TPC commands

The time-out now adds three cycles for every CRC result counted for the
walk, and results are counted from 64 cycles before the walk starts, as
the interface states, for the first command's bound and the last
command's bound too (they were counted from the strobe).

Slot parity after a memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The interface now says that a memory test and its sweep keep the
current parity. The control bench no longer stops judging the bank after
a memory test. It stops only after ``test_mode`` has been high, where
the parity is undefined, until a report sets it again. The run
``memtest`` gained a part with ``TPC_ALTERNATE`` at 1: a report names
bank 0 (then bank 1), a memory test runs, and the first strobe after it
must walk that bank, with every user's command as the bank gives it,
then the next one the other bank. A report after a memory test names
the bank as usual. On a scratch copy of release 1.4's RTL in which the
sweep clears the parity, the run failed (``TPC of user 0 without folds,
bank 1, TPC_ALTERNATE 1: expected up 1, saw 0``). Release 1.4's RTL and
release 2.0's both keep the parity and pass.

Changed lines against release 1.4's bench
-----------------------------------------

Every line of ``tb/`` that differs from commit ec59564, grouped by its
reason. ``tests/cases/`` gains twelve files and changes none:
``walk_fold_read_*.hex`` and ``walk_fold_write_*.hex`` (apb, command,
event, report, search and walk; 1,154 lines in all), written by
``model/gen_cases.py``, which rewrites the other 48 case files byte for
byte. The generator gains ``walk_fold_case`` and its two runs, and the
model is unchanged.

Cases read from the tree
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4's patch pointed the main bench at the copy that ``make
eco-copy`` writes. Release 2.0's bench reads its own cases, which
``design.json`` names as the bench's data.

``tb/ul_track_pc_tb.sv``, line 249 of release 1.4's file, line 249 of release 2.0's:

.. code-block:: diff

   -        prefix = {"build/eco/tpc_alternate/tests/cases/", test_name};
   +        prefix = {"tests/cases/", test_name};

Test mode (F1)
~~~~~~~~~~~~~~

The one changed check of release 1.4's bench: ``GUARD`` bit 16 keeps its
value while ``test_mode`` is high, so the bench no longer sets it in its
copy of the APB registers.

``tb/ul_track_pc_ctl_tb.sv``, line 2195 of release 1.4's file, line 2226 of release 2.0's:

.. code-block:: diff

   -        // with test_mode high the bit takes pwdata[16], in a core reset so that the core stays defined
   +        // with test_mode high the bit keeps its value, in a core reset so that the core stays defined

``tb/ul_track_pc_ctl_tb.sv``, line 2210 of release 1.4's file, line 2240 of release 2.0's:

.. code-block:: diff

   -                cfg_apb[GUARD][16] = 1'b1;

Held configuration (F2)
~~~~~~~~~~~~~~~~~~~~~~~

The run ``request_resets`` and the bound check of the held word.

``tb/ul_track_pc_ctl_tb.sv``, line 2297 of release 1.4's file, line 2373 of release 2.0's:

.. code-block:: diff

   +    // request_resets: APB reset in each clk cycle around a configuration request
   +    task automatic run_request_resets();
   +        logic [31:0] unused;
   +        bit error;
   +        int waits;
   +        bit aborted;
   +
   +        power_on();
   +
   +        // The request rises about 7 clk cycles after the write is offered and
   +        // the APB side sees its acknowledge about 6 cycles later.
   +        for (int point = 2; point < 22; point++) begin
   +            // write GUARD and TPC_ALTERNATE, APB reset point clk cycles after the write is offered
   +            @(negedge pclk);
   +            fork
   +                apb_access(1'b1, GUARD, 32'h0001_0028, unused, error, waits, aborted);
   +                begin
   +                    #(clk_period_ns * point + 0.9);
   +                    presetn = 1'b0;
   +                    #(2.0 * PCLK_HALF_NS * 4);
   +                    presetn = 1'b1;
   +                    apb_release_time = $realtime;
   +                end
   +            join
   +            config_reset_values(cfg_apb);
   +            mem_addr_shadow = '0;
   +            mem_wdata_lo_shadow = '0;
   +            mem_wdata_hi_shadow = '0;
   +            if (aborted) $display("[%0d] request_resets: point %0d, write aborted", cycle, point);
   +            else $display("[%0d] request_resets: point %0d, write completed", cycle, point);
   +
   +            // the core ends up on the reset values that the APB side sends after release
   +            apb_expect(GUARD, 32'h0000_0100, $sformatf("point %0d", point));
   +            settle_config();
   +            walk_of_bank(1'b0, $sformatf("point %0d, reset GUARD and TPC_ALTERNATE", point));
   +            $display("[%0d] point %0d done", cycle, point);
   +        end
   +        check_counters("end of run");
   +    endtask
   +

``tb/ul_track_pc_ctl_tb.sv``, line 2318 of release 1.4's file, line 2434 of release 2.0's:

.. code-block:: diff

   +            "request_resets": run_request_resets();

``tb/ul_track_pc_ctl_tb.sv``, line 2324 of release 1.4's file, line 2442 of release 2.0's:

.. code-block:: diff

   +
   +// Held configuration under capture
   +
   +// The check is bound to config_crossing instead of reaching through dut, so
   +// that the bench still builds around a flattened design, where it then has
   +// nothing to bind to and stays silent.
   +module held_configuration_check #(
   +    parameter int WIDTH = 161
   +) (
   +    input logic             pclk,
   +    input logic             presetn,
   +    input logic             test_mode,
   +    input logic             config_request,
   +    input logic             config_ack_apb,
   +    input logic [WIDTH-1:0] held_configuration
   +);
   +
   +    // The window opens when a request rises and closes when the APB side
   +    // sees its acknowledge or presetn is released. It stays open while
   +    // presetn is low, because the core may still be capturing the word.
   +    bit             window = 1'b0;
   +    bit             reset_in_window = 1'b0;
   +    realtime        opened = 0;
   +    realtime        reset_at = 0;
   +    logic [WIDTH-1:0] kept;
   +
   +    // open on a request
   +    always @(posedge config_request) begin
   +        #1;
   +        if (!test_mode) begin
   +            window = 1'b1;
   +            reset_in_window = 1'b0;
   +            opened = $realtime;
   +            kept = held_configuration;
   +        end
   +    end
   +
   +    // close on the acknowledge seen, the end of presetn or test mode
   +    always @(posedge config_ack_apb) window = 1'b0;
   +
   +    always @(negedge presetn) begin
   +        if (window) begin
   +            $display("held configuration: presetn asserted %0.1f ns after a request, before the APB side saw its acknowledge",
   +                     $realtime - opened);
   +            reset_in_window = 1'b1;
   +            reset_at = $realtime;
   +        end else begin
   +            $display("held configuration: presetn asserted with no request open");
   +        end
   +    end
   +
   +    always @(posedge presetn) begin
   +        if (window && reset_in_window) begin
   +            $display("held configuration: presetn from %0.1f ns after the request to %0.1f ns, word kept",
   +                     reset_at - opened, $realtime - opened);
   +        end
   +        window = 1'b0;
   +    end
   +
   +    always @(posedge test_mode) window = 1'b0;
   +
   +    // check every change of the word
   +    always @(held_configuration) begin
   +        if (window && !test_mode) begin
   +            assert (held_configuration === kept)
   +            else ul_track_pc_ctl_tb.fail($sformatf("held configuration changed %0.1f ns after its request%s",
   +                                                   $realtime - opened,
   +                                                   reset_in_window ? $sformatf(", with presetn low since %0.1f ns",
   +                                                                               reset_at - opened) : ""));
   +            window = 1'b0;
   +        end
   +    end
   +
   +endmodule
   +
   +bind config_crossing held_configuration_check #(
   +    .WIDTH($bits(held_configuration))
   +) u_held_configuration_check (
   +    .pclk              (pclk),
   +    .presetn           (ul_track_pc_ctl_tb.presetn),
   +    .test_mode         (test_mode),
   +    .config_request    (config_request),
   +    .config_ack_apb    (config_ack_apb),
   +    .held_configuration(held_configuration)
   +);

CRC results and the walk
~~~~~~~~~~~~~~~~~~~~~~~~

CRC results are counted from 64 cycles before the walk starts, the walk
time-out allows three cycles for each, and the run ``walk_crc`` drives
them at the decoder's burst bound.

``tb/ul_track_pc_ctl_tb.sv``, line 230 of release 1.4's file, line 231 of release 2.0's:

.. code-block:: diff

   +    longint crc_cycles [$];

``tb/ul_track_pc_ctl_tb.sv``, line 573 of release 1.4's file, line 574 of release 2.0's:

.. code-block:: diff

   -        // CRC results and strobes count only while running
   +        // CRC results and strobes count only while running. A result may delay
   +        // the walk's commands from 64 cycles before the walk starts.

``tb/ul_track_pc_ctl_tb.sv``, line 576 of release 1.4's file, line 578 of release 2.0's:

.. code-block:: diff

   -            if (walk_active) walk_crc_count++;
   +            crc_cycles.push_back(cycle);
   +            if (crc_cycles.size() > 64) void'(crc_cycles.pop_front());
   +            if (walk_active && cycle >= walk_strobe_cycle + walk_guard + 2 - 64) walk_crc_count++;

``tb/ul_track_pc_ctl_tb.sv``, line 590 of release 1.4's file, line 595 of release 2.0's:

.. code-block:: diff

   +            foreach (crc_cycles[k]) begin
   +                if (crc_cycles[k] >= cycle + walk_guard + 2 - 64) walk_crc_count++;
   +            end

``tb/ul_track_pc_ctl_tb.sv``, line 698 of release 1.4's file, line 706 of release 2.0's:

.. code-block:: diff

   -            // each CRC result since the strobe may delay the walk by a few cycles
   +            // each CRC result counted for the walk may delay it by up to three cycles

``tb/ul_track_pc_ctl_tb.sv``, line 1116 of release 1.4's file, line 1124 of release 2.0's:

.. code-block:: diff

   -            if (cycle - start > walk_guard + TPC_START_SLACK + 420) begin
   +            if (cycle - start > walk_guard + TPC_START_SLACK + 420 + 3 * walk_crc_count) begin

``tb/ul_track_pc_ctl_tb.sv``, line 2297 of release 1.4's file, line 2328 of release 2.0's:

.. code-block:: diff

   +    // walk_crc: walks slowed by CRC results at the decoder's burst bound
   +    task automatic run_walk_crc();
   +        longint strobe_at;
   +        power_on();
   +        apb_write(GUARD, 32'd40);
   +        settle_config();
   +
   +        for (int round = 0; round < 2; round++) begin
   +            $display("[%0d] walk_crc: walk of bank %0d with CRC bursts", cycle, round);
   +            name_bank(1'(round));
   +            slot(1'b0);
   +            strobe_at = cycle;
   +
   +            // four bursts of 16 results, 48 cycles apart, from user 4 of the walk on
   +            fork
   +                wait_walk($sformatf("walk of bank %0d with CRC bursts", round));
   +                begin
   +                    wait (walk_next_user >= 4);
   +                    for (int burst = 0; burst < 4; burst++) begin
   +                        for (int i = 0; i < 16; i++) begin
   +                            @(negedge clk);
   +                            #1;
   +                            crc_valid = 1'b1;
   +                            crc_user = 7'(30 + $urandom_range(0, 15));
   +                            crc_ok = 1'($urandom);
   +                        end
   +                        @(negedge clk);
   +                        #1;
   +                        crc_valid = 1'b0;
   +                        cycles(31);
   +                    end
   +                end
   +            join
   +            if (walk_bank != 1'(round)) fail($sformatf("bench: round %0d walked bank %0d", round, walk_bank));
   +            $display("[%0d] walk_crc: walk ended %0d cycles after its strobe with %0d CRC results", cycle,
   +                     cycle - strobe_at, walk_crc_count);
   +            cycles(100);
   +        end
   +
   +        // no result dropped, every result applied
   +        apb_expect(CRC_OVERFLOWS, 32'h0, "CRC bursts during walks");
   +        for (int user = 30; user < 46; user++) memory_expect(OUTER_MEMORY, 2 * user, "CRC bursts during walks");
   +        check_counters("end of run");
   +    endtask
   +

``tb/ul_track_pc_ctl_tb.sv``, line 2318 of release 1.4's file, line 2435 of release 2.0's:

.. code-block:: diff

   +            "walk_crc": run_walk_crc();

Slot parity after a memory test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bank is judged after a memory test, not after ``test_mode``, and
``memtest`` checks the kept parity.

``tb/ul_track_pc_ctl_tb.sv``, line 545 of release 1.4's file, line 546 of release 2.0's:

.. code-block:: diff

   -        // slot parity, which a core reset clears
   +        // slot parity, which a core reset clears and a memory test keeps

``tb/ul_track_pc_ctl_tb.sv``, line 551 of release 1.4's file, line 552 of release 2.0's:

.. code-block:: diff

   -        // The parity after a memory test is not specified, so no bank is judged after one.
   -        if (phase == PHASE_TEST) bank_known = 1'b0;
   +        // Test mode leaves the parity undefined until a report sets it.
   +        if (test_mode) bank_known = 1'b0;

``tb/ul_track_pc_ctl_tb.sv``, line 606 of release 1.4's file, line 614 of release 2.0's:

.. code-block:: diff

   +        bank_known = 1'b1;

``tb/ul_track_pc_ctl_tb.sv``, line 2066 of release 1.4's file, line 2075 of release 2.0's:

.. code-block:: diff

   +        // the parity that the last report before a memory test set names the first walk after it
   +        $display("[%0d] memtest: slot parity over a memory test", cycle);
   +        apb_write(GUARD, 32'h0001_0040);
   +        settle_config();
   +        for (int bank = 0; bank < 2; bank++) begin
   +            name_bank(1'(bank));
   +            enter_test($sformatf("parity %0d", bank));
   +            cycles(TEST_SETTLE_CYCLES);
   +            leave_test($sformatf("parity %0d", bank));
   +            slot(1'b0);
   +            wait_walk($sformatf("first walk after a memory test, parity %0d", bank));
   +            if (walk_bank != 1'(bank)) fail($sformatf("bench: walk after the memory test of bank %0d", walk_bank));
   +            slot(1'b0);
   +            wait_walk($sformatf("second walk after a memory test, parity %0d", bank));
   +        end
   +
   +        // a report after the memory test sets the parity as usual
   +        name_bank(1'b0);
   +        enter_test("parity set after the test");
   +        cycles(TEST_SETTLE_CYCLES);
   +        leave_test("parity set after the test");
   +        walk_of_bank(1'b1, "walk named by a report after the memory test");
   +

Runs on release 1.4's RTL
-------------------------

``make bench-on-release-1.4`` with the runs named above, the tree's
benches on ``build/release_1.4``'s RTL (the bench prints times in ps
after ``ERROR at``):

.. list-table::
   :header-rows: 1

   * - bench, run
     - result
     - first report lines
   * - main, ``walk_fold_read``
     - FAIL
     - ``first TPC command 53 cycles after the strobe, expected GUARD + 11 = 52``, in each of the four slots with folds; the last walk, without reports, passes
   * - main, ``walk_fold_write``
     - FAIL
     - ``first TPC command 53 cycles after the strobe, expected GUARD + 11 = 51``, in each of the four slots
   * - control, ``request_resets``
     - FAIL
     - ``held configuration changed 19.0 ns after its request, with presetn low since 7.1 ns``, at the six points (8 to 13) that assert ``presetn`` before the APB side sees the acknowledge
   * - control, ``apb_sweep``
     - FAIL
     - the same check, six points
   * - control, ``alternate_resets``
     - FAIL
     - ``held configuration changed 39.0 ns after its request, with presetn low since 28.5 ns``
   * - control, ``alternate``
     - FAIL
     - ``after test_mode with pwdata[16] high: register 014 expected 00000030, saw 00010030``, then ``TPC of user 0 without folds, bank 0, TPC_ALTERNATE 0: expected up 1, saw 0`` and the next users, to the bench's limit of 25 errors
   * - main: ``workload``, ``generation``, ``outer_loop``, ``backpressure``, ``sir_peaks``, ``sir_sweep``, ``paths``, ``tpc_alternate``; control: ``registers``, ``resets``, ``core_sweep``, ``read_sweep``, ``memtest``, ``walk_crc``
     - PASS
     -

Runs on release 2.0's RTL
-------------------------

``make cross-bench CROSS_BENCH=tree CROSS_RTL=tree`` with the same runs:
all 20 pass (``CROSS BENCH PASS bench_tree_rtl_tree``), in 3.1 s of
simulation together. ``signoff run signoff/ul_track_pc.toml --only
design,bench,coverage,mutants -j 4`` passes design, bench (the 8 runs
that ``design.json`` names), coverage and mutants, and so does the
configuration with the four new runs (bench 14 of 14 items, 2.0 s of RTL
simulation). The workload run still measures the targets:

.. code-block:: text

   figures: bench_report_interval_cycles=3 bench_command_latency_cycles=14 bench_search_stall_cycles=0 bench_cycles=30132

Release 1.4's bench on release 2.0's RTL
----------------------------------------

``make release-1.4-bench`` ran release 1.4's eight main runs and eight
control runs, as ``design.json`` and the change's sign-off configuration
of 1d94ec1 name them, on the tree's RTL. Fifteen pass. ``alternate``
fails, and a scratch copy of that bench without its 25-error stop gave
the whole list, 129 errors:

.. list-table::
   :header-rows: 1

   * - check of release 1.4's bench
     - seen on release 2.0
     - reason
   * - ``GUARD`` read back after ``test_mode`` high with ``pwdata[16]`` = 1
     - 0x0000_0030, where the bench expects 0x0001_0030
     - F1: bit 16 keeps its value in test mode
   * - the 128 commands of the walk of bank 0 after it, users without an estimate
     - up 1 (bit 0), where the bench expects up 0 (bit 1)
     - the same bit, as the core takes it after the core reset

No cycle differs. Release 1.4's benches accept a first command at
``GUARD`` + 11 and later only for CRC results, and release 2.0 gives
exactly ``GUARD`` + 11 in all their walks.

Coverage and mutants
--------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (run 038, patched RTL)
     - release 2.0, bench runs as configured
     - release 2.0, with the four new runs
   * - lines, design's own bench
     - 99.5%
     - 99.5%
     - 99.5%
   * - branches, design's own bench
     - 99.0%
     - 99.0%
     - 99.0%
   * - lines, all benches
     - not recorded
     - 99.7%
     - 99.7%
   * - branches, all benches
     - not recorded
     - 99.4%
     - 99.4%
   * - mutants caught, all modules, design's own bench
     - 96.7%
     - 96.7%
     - 96.7%
   * - mutants caught, control logic, design's own bench
     - 95.0%
     - 95.0%
     - 95.0%
   * - mutants caught, all benches
     - not recorded
     - 29 of 30 and 20 of 20
     - 29 of 30 and 20 of 20

The survivor is ``rtl/pilot_stats.sv:338``, ``fold_loaded`` inverted,
which ``make proof-fold-loaded`` proves equal at the ports. Two control
mutants landed in release 2.0's new first-command logic
(``first_wait[1]`` stuck at 0, ``!first_unsent`` stuck at 0) and were
caught by ``generation``. Four points stay uncovered: a branch of
``cfg_loaded`` in ``config_crossing`` and three case defaults.

Not checked
-----------

- The new runs are not in ``design.json`` (``walk_fold_read``,
  ``walk_fold_write``) or in the control bench's list of either
  revision's configuration (``request_resets``, ``walk_crc``), so CI and
  ``make signoff`` do not run them yet, and gate-level simulation of the
  two main runs waits for release 2.0's netlists.
- The held configuration check sees only the RTL. It is silent in
  sign-off's mutant runs, and the control bench is not run on netlists.
- ``request_resets`` checks the configuration that the core ends up
  with. It does not check the one that the core holds while ``presetn``
  is low, which the interface allows to be the old or the new word, never
  a mix, because no walk fits in a reset of minimum length.
- The port probe and the scratch variants of the RTL and of the benches
  were run outside the repository and are not kept.

