// Outer loop unit testbench

`timescale 1ns/1ps

module outer_loop_tb;

    localparam real HALF_NS = 4.8225;
    localparam real SAMPLE_NS = 4.7;
    localparam int USERS = 128;
    localparam int WORDS = 256;
    localparam int FIFO_DEPTH = 16;
    localparam int ROUND = 5;
    localparam int BOUND_RESULTS = 16;
    localparam int BOUND_WINDOW = 80;
    localparam int WALK_LIMIT = 6;
    localparam int ACCESS_LIMIT = 10;
    localparam int SWEEP_TIMEOUT = 2000;
    localparam int HISTORY = 64;
    localparam int TRACE_DEPTH = 40;
    localparam int TRACE_AFTER = 12;
    localparam int MAX_MESSAGES = 30;
    localparam longint NEVER = 64'sh7FFF_FFFF_FFFF_FFFF;

    // configuration defaults
    localparam logic [15:0] DEFAULT_TARGET = 16'h0200;
    localparam logic [15:0] DEFAULT_STEP_UP = 16'h2A85;
    localparam logic [15:0] DEFAULT_STEP_DOWN = 16'h006E;
    localparam logic [7:0]  DEFAULT_MINIMUM = 8'hE0;
    localparam logic [7:0]  DEFAULT_MAXIMUM = 8'h60;

    // CRC traffic patterns
    localparam int CRC_OFF = 0;
    localparam int CRC_RANDOM = 1;
    localparam int CRC_BURST = 2;
    localparam int CRC_STEADY = 3;
    localparam int CRC_MIXED = 4;
    localparam int CRC_EVERY_THIRD = 5;
    localparam int CRC_EVERY_CYCLE = 6;
    localparam int CRC_FLOOD = 7;

    // deliberately wrong models of the indirect write order
    localparam int FAULT_NONE = 0;
    localparam int FAULT_RESULT_LATE = 1;
    localparam int FAULT_CYCLE_LATE = 2;
    localparam int FAULT_CYCLE_EARLY = 3;

    // ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         run = 1'b0;
    logic         sweep_start = 1'b0;
    logic         sweep_done;
    logic         crc_valid = 1'b0;
    logic [6:0]   crc_user = '0;
    logic         crc_ok = 1'b0;
    logic         ol_men;
    logic         ol_wen;
    logic         ol_ren;
    logic [7:0]   ol_addr;
    logic [47:0]  ol_din;
    logic [47:0]  ol_bm;
    logic [47:0]  ol_dout;
    logic         target_req = 1'b0;
    logic [6:0]   target_user = '0;
    logic         target_ack;
    logic [23:0]  target_value;
    logic         dbg_valid = 1'b0;
    logic         dbg_write = 1'b0;
    logic [9:0]   dbg_addr = '0;
    logic [63:0]  dbg_wdata = '0;
    logic         dbg_done;
    logic [63:0]  dbg_rdata;
    logic         crc_overflow;

    outer_loop dut (
        .clk                  (clk),
        .rst_n                (rst_n),
        .test_mode            (1'b0),
        .run                  (run),
        .sweep_start          (sweep_start),
        .sweep_done           (sweep_done),
        .cfg_default_target   (DEFAULT_TARGET),
        .cfg_default_step_up  (DEFAULT_STEP_UP),
        .cfg_default_step_down(DEFAULT_STEP_DOWN),
        .cfg_default_minimum  (DEFAULT_MINIMUM),
        .cfg_default_maximum  (DEFAULT_MAXIMUM),
        .crc_valid            (crc_valid),
        .crc_user             (crc_user),
        .crc_ok               (crc_ok),
        .ol_men               (ol_men),
        .ol_wen               (ol_wen),
        .ol_ren               (ol_ren),
        .ol_addr              (ol_addr),
        .ol_din               (ol_din),
        .ol_bm                (ol_bm),
        .ol_dout              (ol_dout),
        .target_req           (target_req),
        .target_user          (target_user),
        .target_ack           (target_ack),
        .target_value         (target_value),
        .dbg_valid            (dbg_valid),
        .dbg_write            (dbg_write),
        .dbg_addr             (dbg_addr),
        .dbg_wdata            (dbg_wdata),
        .dbg_done             (dbg_done),
        .dbg_rdata            (dbg_rdata),
        .crc_overflow         (crc_overflow)
    );

    sram_256x48 u_memory (
        .clk      (clk),
        .men      (ol_men),
        .wen      (ol_wen),
        .ren      (ol_ren),
        .addr     (ol_addr),
        .din      (ol_din),
        .bm       (ol_bm),
        .dout     (ol_dout),
        .bist_en  (1'b0),
        .bist_men (1'b0),
        .bist_wen (1'b0),
        .bist_ren (1'b0),
        .bist_addr(8'd0),
        .bist_din (48'd0),
        .bist_bm  (48'd0)
    );

    always #(HALF_NS) clk = ~clk;

    // run state
    longint cycle = 0;
    int     seed = 1;
    string  fault = "";
    int     fault_mode = 0;
    logic [63:0] random_state = 64'h1;

    // error counts by kind
    int value_errors = 0;
    int port_errors = 0;
    int overflow_errors = 0;
    int latency_errors = 0;
    int protocol_errors = 0;
    int messages = 0;

    // port trace kept for the first error
    string  trace_line [TRACE_DEPTH];
    longint trace_until = -1;
    bit     trace_dumped = 1'b0;

    // memory model and the versions of each target word
    logic [47:0] model_word [WORDS];
    logic [47:0] version_value [USERS][HISTORY];
    longint      version_commit [USERS][HISTORY];
    int          version_count [USERS];

    // CRC FIFO model
    typedef struct packed {
        logic [6:0]  user;
        logic        ok;
        logic [31:0] version;
        logic [63:0] pin;
    } result_t;

    result_t fifo_model [$];
    bit      round_known = 1'b0;
    int      round_origin = 0;
    longint  word0_expect_cycle = -1;
    logic [7:0] word0_expect_addr = '0;
    longint  drop_pin [$];
    int      overflow_latency = -1;
    int      fifo_peak = 0;

    // CRC pins of the cycle before
    bit         crc_last_valid = 1'b0;
    logic [6:0] crc_last_user = '0;
    bit         crc_last_ok = 1'b0;
    bit         crc_sent_ring [BOUND_WINDOW];

    // CRC generator
    int  crc_mode = CRC_OFF;
    bit  crc_bounded = 1'b1;
    int  crc_rate = 0;
    int  burst_left = 0;
    int  mixed_mode = CRC_OFF;
    int  mixed_left = 0;
    int  flood_on = 0;
    int  flood_off = 0;
    int  hot_count = 0;
    int  hot_percent = 0;
    int  hot_user [8];
    int  pass_percent = 50;
    longint phase_start = 0;

    // indirect access driver
    bit          access_enable = 1'b0;
    bit          access_seen = 1'b0;
    longint      access_start = 0;
    bit          access_write = 1'b0;
    logic [7:0]  access_word = '0;
    logic [47:0] access_data = '0;
    int          access_version = -1;
    int          write_ahead = 0;
    longint      write_reference = 0;
    longint      write_port_cycle = -1;
    int          access_gap = 0;
    int          access_rate = 0;
    int          access_hot = 0;
    bit          readback = 1'b0;
    int          readback_next = 0;
    int          readback_errors = 0;

    // walk driver
    bit     walk_enable = 1'b0;
    bit     walk_active = 1'b0;
    bit     walk_seen = 1'b0;
    int     walk_user = 0;
    int     walk_wait = 0;
    int     walk_idle = 0;
    longint walk_start = 0;

    // indirect write held back by a faulty model
    bit          late_pending = 1'b0;
    logic [7:0]  late_word = '0;
    logic [47:0] late_data = '0;
    longint      write_done_cycle = -1;
    longint      late_apply = NEVER;
    bit          early_applied = 1'b0;

    // counts
    int results_sent = 0;
    int results_applied = 0;
    int results_dropped = 0;
    int updates_seen = 0;
    int overflow_pulses = 0;
    int writes_done = 0;
    int reads_checked = 0;
    int walk_reads = 0;
    int walks_done = 0;
    int words_checked = 0;
    int walk_latency_peak = 0;
    int access_latency_peak = 0;
    int write_wait_peak = 0;

    // coverage counts
    int clamped_low = 0;
    int clamped_high = 0;
    int clamps_crossed = 0;
    int sums_past_24_bits = 0;
    int same_user_rounds = 0;
    int writes_meeting_updates = 0;
    int older_versions_read = 0;
    int last_update_user = -1;
    longint last_update_cycle = -10;

    // counts at the start of a traffic phase
    int phase_sent = 0;
    int phase_applied = 0;
    int phase_dropped = 0;
    int phase_overflows = 0;
    int phase_writes = 0;
    int phase_reads = 0;
    int phase_walk_reads = 0;

    // next input values, driven at the falling edge
    logic        next_rst_n = 1'b0;
    logic        next_run = 1'b0;
    logic        next_sweep_start = 1'b0;
    logic        next_crc_valid = 1'b0;
    logic [6:0]  next_crc_user = '0;
    logic        next_crc_ok = 1'b0;
    logic        next_target_req = 1'b0;
    logic [6:0]  next_target_user = '0;
    logic        next_dbg_valid = 1'b0;
    logic        next_dbg_write = 1'b0;
    logic [9:0]  next_dbg_addr = '0;
    logic [63:0] next_dbg_wdata = '0;

    // xorshift generator
    function automatic logic [31:0] random32();
        random_state = random_state ^ (random_state << 13);
        random_state = random_state ^ (random_state >> 7);
        random_state = random_state ^ (random_state << 17);
        return random_state[63:32];
    endfunction

    function automatic int below(int limit);
        return int'(random32() % 32'(limit));
    endfunction

    function automatic bit chance(int per_mille);
        return below(1000) < per_mille;
    endfunction

    function automatic logic [63:0] random64();
        logic [31:0] high;
        high = random32();
        return {high, random32()};
    endfunction

    function automatic void reseed(int value);
        random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(value) * 64'h0000_0100_0000_01B3);
        if (random_state == 0) begin
            random_state = 64'h1;
        end
        repeat (8) void'(random32());
    endfunction

    function automatic string hex48(logic [47:0] value);
        return $sformatf("%012h", value);
    endfunction

    // errors, with the port trace at the first one
    function automatic void fail(string kind, string message);
        if (kind == "value") begin
            value_errors++;
        end else if (kind == "port") begin
            port_errors++;
        end else if (kind == "overflow") begin
            overflow_errors++;
        end else if (kind == "latency") begin
            latency_errors++;
        end else begin
            protocol_errors++;
        end
        messages++;
        if (messages <= MAX_MESSAGES) begin
            $display("ERROR cycle %0d (%s): %s", cycle, kind, message);
        end
        if (!trace_dumped) begin
            trace_dumped = 1'b1;
            $display("port trace before the first error (phase is the cycle's place in the port round):");
            for (longint k = cycle - TRACE_DEPTH + 1; k <= cycle; k++) begin
                if (k >= 0) begin
                    $display("  %s", trace_line[k % TRACE_DEPTH]);
                end
            end
            trace_until = cycle + TRACE_AFTER;
        end
    endfunction

    // signed fields
    function automatic longint signed24(logic [23:0] value);
        return value[23] ? longint'(value) - 64'sd16777216 : longint'(value);
    endfunction

    function automatic longint signed8(logic [7:0] value);
        return value[7] ? longint'(value) - 64'sd256 : longint'(value);
    endfunction

    // one CRC result on a target word
    function automatic logic [47:0] updated_target(logic [47:0] target_word, logic [47:0] step_word, bit ok);
        longint target;
        longint minimum;
        longint maximum;
        logic [63:0] result;
        target = signed24(target_word[23:0]);
        minimum = signed8(step_word[39:32]) * 4096;
        maximum = signed8(step_word[47:40]) * 4096;
        if (ok) begin
            target = target - longint'(step_word[31:16]);
        end else begin
            target = target + longint'(step_word[15:0]);
        end
        if (target > 64'sd8388607 || target < -64'sd8388608) begin
            sums_past_24_bits++;
        end
        if (minimum > maximum) begin
            clamps_crossed++;
        end else if (target < minimum) begin
            clamped_low++;
        end else if (target > maximum) begin
            clamped_high++;
        end
        if (target < minimum) begin
            target = minimum;
        end
        if (target > maximum) begin
            target = maximum;
        end
        result = 64'(target);
        return {24'd0, result[23:0]};
    endfunction

    // versions of a target word
    function automatic int add_version(int user, logic [47:0] value, longint commit);
        int slot;
        slot = version_count[user] % HISTORY;
        version_value[user][slot] = value;
        version_commit[user][slot] = commit;
        version_count[user]++;
        return version_count[user] - 1;
    endfunction

    function automatic void commit_version(int user, int version, longint when);
        if (version > version_count[user] - HISTORY) begin
            version_commit[user][version % HISTORY] = when;
        end
    endfunction

    // A read whose request reached the unit in cycle first may return any
    // version from the newest one committed before that cycle on.
    function automatic bit target_possible(int user, logic [47:0] value, longint first, bit full_word);
        int newest;
        int oldest;
        int low;
        logic [47:0] mask;
        newest = version_count[user] - 1;
        oldest = newest - HISTORY + 1;
        if (oldest < 0) begin
            oldest = 0;
        end
        low = -1;
        for (int k = newest; k >= oldest; k--) begin
            if (version_commit[user][k % HISTORY] < first) begin
                low = k;
                break;
            end
        end
        if (low < 0) begin
            fail("protocol", $sformatf("user %0d: more than %0d target versions in flight", user, HISTORY));
            low = oldest;
        end
        mask = full_word ? {48{1'b1}} : {24'd0, {24{1'b1}}};
        for (int k = newest; k >= low; k--) begin
            if ((version_value[user][k % HISTORY] & mask) == (value & mask)) begin
                if (k != newest) begin
                    older_versions_read++;
                end
                return 1'b1;
            end
        end
        return 1'b0;
    endfunction

    function automatic string version_list(int user, longint first);
        string text;
        int newest;
        int low;
        newest = version_count[user] - 1;
        low = newest - 7;
        if (low < 0) begin
            low = 0;
        end
        text = "";
        for (int k = low; k <= newest; k++) begin
            text = {text, $sformatf(" %s", hex48(version_value[user][k % HISTORY]))};
            if (version_commit[user][k % HISTORY] < first) begin
                text = {text, "(committed)"};
            end
        end
        return text;
    endfunction

    // model writes
    function automatic void model_write(logic [7:0] word, logic [47:0] data);
        model_word[word] = data;
        if (!word[0]) begin
            access_version = add_version(int'(word[7:1]), data, NEVER);
            if (write_done_cycle >= 0) begin
                commit_version(int'(word[7:1]), access_version, cycle);
            end
        end
    endfunction

    function automatic void model_result(int user, bit ok, longint pin);
        logic [47:0] value;
        result_t entry;
        value = updated_target(model_word[2 * user], model_word[2 * user + 1], ok);
        model_word[2 * user] = value;
        entry.user = 7'(user);
        entry.ok = ok;
        entry.version = 32'(add_version(user, value, NEVER));
        entry.pin = 64'(pin);
        fifo_model.push_back(entry);
        if (late_pending && fault_mode == FAULT_RESULT_LATE) begin
            late_pending = 1'b0;
            model_write(late_word, late_data);
        end
    endfunction

    function automatic void model_sweep();
        for (int user = 0; user < USERS; user++) begin
            model_word[2 * user] = {24'd0, DEFAULT_TARGET, 8'd0};
            model_word[2 * user + 1] = {DEFAULT_MAXIMUM, DEFAULT_MINIMUM, DEFAULT_STEP_DOWN, DEFAULT_STEP_UP};
            version_count[user] = 0;
            void'(add_version(user, model_word[2 * user], cycle));
        end
    endfunction

    function automatic int round_phase(longint when);
        return int'((when - longint'(round_origin)) % ROUND);
    endfunction

    // one line of the port trace
    function automatic void record_trace(string pop_text);
        string phase_text;
        string access_text;
        phase_text = round_known ? $sformatf("%0d", round_phase(cycle)) : "-";
        if (!ol_men) begin
            access_text = "idle                    ";
        end else if (ol_wen) begin
            access_text = $sformatf("write %3d %s", ol_addr, hex48(ol_din));
        end else if (ol_ren) begin
            access_text = $sformatf("read  %3d             ", ol_addr);
        end else begin
            access_text = "enabled, no access      ";
        end
        trace_line[cycle % TRACE_DEPTH] = $sformatf(
            "cycle %0d phase %s pop %s | sram %s dout %s | crc %0d u%0d ok%0d ovf %0d | dbg %0d w%0d a%0d done %0d rdata %s | walk req %0d u%0d ack %0d value %06h",
            cycle, phase_text, pop_text, access_text, hex48(ol_dout), crc_valid, crc_user, crc_ok, crc_overflow,
            dbg_valid, dbg_write, dbg_addr[7:0], dbg_done, hex48(dbg_rdata[47:0]), target_req, target_user,
            target_ack, target_value);
        if (cycle <= trace_until) begin
            $display("  %s", trace_line[cycle % TRACE_DEPTH]);
        end
    endfunction

    // FIFO model: pops in phase 0, arrivals one cycle after the pin
    function automatic string model_fifo();
        int held;
        bit pop;
        result_t head;
        string pop_text;
        held = fifo_model.size();
        pop = 1'b0;
        pop_text = "-  ";

        // check the word 0 read of the update started last cycle
        if (word0_expect_cycle == cycle) begin
            if (!(ol_men && ol_ren && !ol_wen && ol_addr == word0_expect_addr)) begin
                fail("port", $sformatf("no word 0 read of address %0d in the cycle after the update started", word0_expect_addr));
            end
        end

        // start an update
        if (held > 0) begin
            head = fifo_model[0];
            if (round_known) begin
                pop = round_phase(cycle) == 0;
            end else if (ol_men && ol_ren && !ol_wen && ol_addr == {head.user, 1'b1}) begin
                round_known = 1'b1;
                round_origin = int'(cycle % ROUND);
                pop = 1'b1;
                $display("cycle %0d: first update seen, so port rounds start at cycles %0d mod %0d", cycle, round_origin, ROUND);
            end
        end
        if (pop) begin
            void'(fifo_model.pop_front());
            updates_seen++;
            if (int'(head.user) == last_update_user && cycle - last_update_cycle == longint'(ROUND)) begin
                same_user_rounds++;
            end
            last_update_user = int'(head.user);
            last_update_cycle = cycle;
            if (access_seen && access_write && write_port_cycle < 0) begin
                if (write_ahead > 0) begin
                    write_ahead--;
                    write_reference = cycle;
                end else begin
                    fail("port", $sformatf("update of user %0d (pin cycle %0d) started before the indirect write of word %0d ahead of it",
                                           head.user, head.pin, access_word));
                end
            end
            pop_text = $sformatf("u%0d", head.user);
            if (!(ol_men && ol_ren && !ol_wen && ol_addr == {head.user, 1'b1})) begin
                fail("port", $sformatf("update of user %0d (pin cycle %0d) should read word 1 (address %0d) in phase 0",
                                       head.user, head.pin, {head.user, 1'b1}));
            end
            word0_expect_cycle = cycle + 1;
            word0_expect_addr = {head.user, 1'b0};
            commit_version(int'(head.user), int'(head.version), cycle + 8);
        end

        // Take or drop the result at the pins last cycle. A result that finds
        // 16 entries is dropped even when phase 0 takes one out in that cycle.
        if (crc_last_valid) begin
            if (held >= FIFO_DEPTH) begin
                results_dropped++;
                drop_pin.push_back(cycle - 1);
            end else begin
                results_applied++;
                model_result(int'(crc_last_user), crc_last_ok, cycle - 1);
            end
        end
        if (late_pending && cycle >= late_apply) begin
            late_pending = 1'b0;
            model_write(late_word, late_data);
        end
        if (fifo_model.size() > fifo_peak) begin
            fifo_peak = fifo_model.size();
        end
        return pop_text;
    endfunction

    // overflow pulses against the modelled drops
    function automatic void check_overflow();
        if (crc_overflow) begin
            overflow_pulses++;
            if (drop_pin.size() == 0) begin
                fail("overflow", "crc_overflow pulsed without a result at a full FIFO");
            end else begin
                if (overflow_latency < 0) begin
                    overflow_latency = int'(cycle - drop_pin[0]);
                    $display("cycle %0d: first overflow, %0d cycles after its result at the pins", cycle, overflow_latency);
                    if (overflow_latency < 1 || overflow_latency > 3) begin
                        fail("overflow", $sformatf("first crc_overflow %0d cycles after the dropped result", overflow_latency));
                    end
                end
                if (cycle - drop_pin[0] != longint'(overflow_latency)) begin
                    fail("overflow", $sformatf("crc_overflow for the result at pin cycle %0d came %0d cycles after it, not %0d",
                                               drop_pin[0], cycle - drop_pin[0], overflow_latency));
                end
                void'(drop_pin.pop_front());
            end
        end
        while (drop_pin.size() > 0 && cycle - drop_pin[0] > longint'(overflow_latency < 0 ? 3 : overflow_latency)) begin
            fail("overflow", $sformatf("no crc_overflow for the result at pin cycle %0d dropped at a full FIFO", drop_pin[0]));
            void'(drop_pin.pop_front());
        end
    endfunction

    // indirect accesses
    function automatic void check_access();
        int latency;
        int user;
        bit word0_ok;
        if (dbg_valid && !access_seen) begin
            access_seen = 1'b1;
            access_start = cycle;
            access_version = -1;
            if (access_write) begin
                write_ahead = fifo_model.size();
                for (int k = 0; k < HISTORY && k < version_count[access_word[7:1]]; k++) begin
                    if (version_commit[access_word[7:1]][k] >= cycle) begin
                        writes_meeting_updates++;
                        break;
                    end
                end
                write_reference = cycle;
                write_port_cycle = -1;
                if (late_pending) begin
                    late_pending = 1'b0;
                    model_write(late_word, late_data);
                end
                write_done_cycle = -1;
                if (fault_mode == FAULT_RESULT_LATE || fault_mode == FAULT_CYCLE_LATE) begin
                    late_pending = 1'b1;
                    late_word = access_word;
                    late_data = access_data;
                    late_apply = fault_mode == FAULT_CYCLE_LATE ? cycle + 1 : NEVER;
                end else if (!early_applied) begin
                    model_write(access_word, access_data);
                end
                early_applied = 1'b0;
            end
        end
        if (access_seen && access_write && write_port_cycle < 0 && ol_men && ol_wen && ol_addr == access_word
            && ol_din == access_data) begin
            write_port_cycle = cycle;
            if (write_ahead > 0) begin
                fail("port", $sformatf("indirect write of word %0d made with %0d updates ahead of it not started",
                                       access_word, write_ahead));
            end else if (cycle - write_reference > longint'(ROUND)) begin
                fail("port", $sformatf("indirect write of word %0d made %0d cycles after its last update ahead started",
                                       access_word, cycle - write_reference));
            end else if (write_reference != access_start && cycle <= write_reference + 1) begin
                fail("port", $sformatf("indirect write of word %0d made before the word 0 read of the update ahead of it",
                                       access_word));
            end
        end
        if (!dbg_done) begin
            return;
        end
        if (!dbg_valid) begin
            fail("protocol", "dbg_done without dbg_valid");
            return;
        end
        latency = int'(cycle - access_start);
        if (latency > access_latency_peak) begin
            access_latency_peak = latency;
        end

        // A write waits for the updates of the results ahead of it to start.
        if (access_write) begin
            if (write_port_cycle < 0) begin
                fail("port", $sformatf("indirect write of word %0d done without its write on the memory port", access_word));
            end
            if (int'(write_reference - access_start) > write_wait_peak) begin
                write_wait_peak = int'(write_reference - access_start);
            end
            latency = int'(cycle - write_reference);
        end
        if (latency > ACCESS_LIMIT) begin
            fail("latency", $sformatf("indirect %s of word %0d done %0d cycles after %s", access_write ? "write" : "read",
                                      access_word, latency, access_write && write_reference != access_start
                                      ? "the last update ahead of it started" : "dbg_valid reached the unit"));
        end
        user = int'(access_word[7:1]);
        if (access_write) begin
            writes_done++;
            write_done_cycle = cycle;
            if (access_version >= 0) begin
                commit_version(user, access_version, cycle);
            end
        end else if (readback) begin
            words_checked++;
            if (dbg_rdata[47:0] != model_word[access_word]) begin
                readback_errors++;
                fail("value", $sformatf("final read of word %0d gave %s, model %s", access_word,
                                        hex48(dbg_rdata[47:0]), hex48(model_word[access_word])));
            end
        end else begin
            reads_checked++;
            if (access_word[0]) begin
                if (dbg_rdata[47:0] != model_word[access_word]) begin
                    fail("value", $sformatf("read of word %0d gave %s, model %s", access_word,
                                            hex48(dbg_rdata[47:0]), hex48(model_word[access_word])));
                end
            end else begin
                word0_ok = target_possible(user, dbg_rdata[47:0], access_start, 1'b1);
                if (!word0_ok) begin
                    fail("value", $sformatf("read of word %0d gave %s, not a version since cycle %0d:%s", access_word,
                                            hex48(dbg_rdata[47:0]), access_start, version_list(user, access_start)));
                end
            end
        end
        access_seen = 1'b0;
    endfunction

    // walk target reads
    function automatic void check_walk();
        int latency;
        if (target_req && !walk_seen) begin
            walk_seen = 1'b1;
            walk_start = cycle;
        end
        if (!target_ack) begin
            return;
        end
        if (!target_req) begin
            fail("protocol", "target_ack without target_req");
            return;
        end
        walk_reads++;
        latency = int'(cycle - walk_start);
        if (latency > walk_latency_peak) begin
            walk_latency_peak = latency;
        end
        if (latency > WALK_LIMIT) begin
            fail("latency", $sformatf("target of user %0d acknowledged %0d cycles after the request", target_user, latency));
        end
        if (!target_possible(int'(target_user), {24'd0, target_value}, walk_start, 1'b0)) begin
            fail("value", $sformatf("walk target of user %0d is %06h, not a version since cycle %0d:%s", target_user,
                                    target_value, walk_start, version_list(int'(target_user), walk_start)));
        end
        walk_seen = 1'b0;
    endfunction

    // checks and model for the cycle that ends at the next rising edge
    function automatic void evaluate();
        string pop_text;
        if (fault_mode == FAULT_CYCLE_EARLY && dbg_valid && !access_seen && access_write) begin
            write_done_cycle = -1;
            model_write(access_word, access_data);
            early_applied = 1'b1;
        end
        pop_text = model_fifo();
        record_trace(pop_text);
        check_access();
        check_walk();
        check_overflow();
        crc_last_valid = crc_valid;
        crc_last_user = crc_user;
        crc_last_ok = crc_ok;
        crc_sent_ring[cycle % BOUND_WINDOW] = crc_valid;
        if (crc_valid) begin
            results_sent++;
        end
    endfunction

    // results in the cycles before a result in cycle next
    function automatic int window_count(longint next);
        int count;
        count = 0;
        for (int k = 0; k < BOUND_WINDOW; k++) begin
            if (k != int'(next % BOUND_WINDOW) && crc_sent_ring[k]) begin
                count++;
            end
        end
        return count;
    endfunction

    function automatic bit crc_pattern(int mode, longint next);
        int held;
        case (mode)
            CRC_RANDOM: begin
                return chance(crc_rate);
            end
            CRC_BURST: begin
                if (burst_left > 0) begin
                    burst_left--;
                    return 1'b1;
                end
                if (window_count(next) == 0 && chance(30)) begin
                    burst_left = chance(750) ? BOUND_RESULTS - 1 : below(BOUND_RESULTS);
                    return 1'b1;
                end
                return 1'b0;
            end
            CRC_STEADY: begin
                return (next - phase_start) % ROUND == 0;
            end
            CRC_EVERY_THIRD, CRC_EVERY_CYCLE: begin
                if (flood_on > 0) begin
                    flood_on--;
                    return mode == CRC_EVERY_CYCLE || (next - phase_start) % 3 == 0;
                end
                if (flood_off > 0) begin
                    flood_off--;
                    return 1'b0;
                end
                flood_on = 20 + below(400);
                flood_off = below(150);
                return 1'b0;
            end
            CRC_FLOOD: begin
                return chance(600);
            end
            default: begin
                return 1'b0;
            end
        endcase
    endfunction

    function automatic int pick_user();
        if (hot_count > 0 && below(100) < hot_percent) begin
            return hot_user[below(hot_count)];
        end
        return below(USERS);
    endfunction

    function automatic void decide_crc(longint next);
        bit send;
        int mode;
        mode = crc_mode;
        if (mode == CRC_MIXED) begin
            if (mixed_left == 0) begin
                case (below(5))
                    0: mixed_mode = CRC_RANDOM;
                    1: mixed_mode = CRC_BURST;
                    2: mixed_mode = CRC_STEADY;
                    3: mixed_mode = CRC_RANDOM;
                    default: mixed_mode = CRC_OFF;
                endcase
                crc_rate = 20 + below(300);
                burst_left = 0;
                mixed_left = 100 + below(900);
            end
            mixed_left--;
            mode = mixed_mode;
        end
        send = crc_pattern(mode, next);
        if (crc_bounded && window_count(next) >= BOUND_RESULTS) begin
            send = 1'b0;
        end
        next_crc_valid = send;
        if (send) begin
            next_crc_user = 7'(pick_user());
            next_crc_ok = below(100) < pass_percent;
        end else begin
            next_crc_user = 7'(random32());
            next_crc_ok = random32() & 1;
        end
    endfunction

    // step word with a random profile
    function automatic logic [47:0] random_steps();
        logic [15:0] step_up;
        logic [15:0] step_down;
        logic [7:0] minimum;
        logic [7:0] maximum;
        case (below(5))
            0, 1: begin
                step_up = 16'(below(16'h4000));
                step_down = 16'(below(16'h1000));
                minimum = 8'(-16 - below(113));
                maximum = 8'(16 + below(112));
            end
            2: begin
                return random64();
            end
            3: begin
                minimum = 8'(below(256));
                maximum = chance(500) ? minimum : 8'(int'(minimum) + below(4));
                step_up = 16'(random32());
                step_down = 16'(random32());
            end
            default: begin
                step_up = chance(500) ? 16'd0 : 16'hFFFF;
                step_down = chance(500) ? 16'd0 : 16'hFFFF;
                minimum = 8'h80;
                maximum = 8'h7F;
            end
        endcase
        return {maximum, minimum, step_down, step_up};
    endfunction

    // target word with a random profile, reserved bits included
    function automatic logic [47:0] random_target();
        logic [47:0] value;
        value = random64();
        case (below(3))
            0: value[23:0] = 24'(below(24'h100000) - 24'h080000);
            1: value[23:0] = chance(500) ? 24'h7FFFFF - 24'(below(16'hFFFF)) : 24'h800000 + 24'(below(16'hFFFF));
            default: begin
            end
        endcase
        return value;
    endfunction

    function automatic void decide_access();
        int user;
        logic [7:0] word;
        logic [63:0] data;
        if (dbg_valid && dbg_done) begin
            next_dbg_valid = 1'b0;
            access_gap = chance(600) ? below(3) : below(40);
            if (readback) begin
                access_gap = 0;
            end
        end else if (dbg_valid) begin
            next_dbg_valid = 1'b1;
            return;
        end else if (access_gap > 0) begin
            access_gap--;
        end else if (readback && readback_next < WORDS) begin
            access_write = 1'b0;
            access_word = 8'(readback_next);
            readback_next++;
            next_dbg_valid = 1'b1;
            next_dbg_write = 1'b0;
            next_dbg_addr = {2'(random32()), access_word};
            next_dbg_wdata = random64();
            return;
        end else if (access_enable && chance(access_rate)) begin
            if (below(100) < access_hot) begin
                // aim some writes at the results beside them at the pins
                user = pick_user();
                if (next_crc_valid && chance(250)) begin
                    user = int'(next_crc_user);
                end else if (crc_valid && chance(250)) begin
                    user = int'(crc_user);
                end
                word = {7'(user), 1'(random32())};
            end else begin
                word = 8'(random32());
            end
            access_write = chance(500);
            access_word = word;
            data = random64();
            if (access_write) begin
                data[47:0] = word[0] ? random_steps() : random_target();
            end
            access_data = data[47:0];
            next_dbg_valid = 1'b1;
            next_dbg_write = access_write;
            next_dbg_addr = {2'(random32()), word};
            next_dbg_wdata = data;
            return;
        end
        next_dbg_valid = 1'b0;
        next_dbg_write = random32() & 1;
        next_dbg_addr = 10'(random32());
        next_dbg_wdata = random64();
    endfunction

    function automatic void decide_walk();
        if (target_req && target_ack) begin
            walk_user++;
            if (walk_user == USERS) begin
                walk_active = 1'b0;
                walk_user = 0;
                walks_done++;
                walk_wait = below(walk_idle + 1);
            end else if (chance(800)) begin
                next_target_req = 1'b1;
                next_target_user = 7'(walk_user);
                return;
            end else begin
                walk_wait = 1 + below(4);
            end
        end else if (target_req) begin
            next_target_req = 1'b1;
            return;
        end else if (walk_active) begin
            if (walk_wait > 0) begin
                walk_wait--;
            end
            if (walk_wait == 0) begin
                next_target_req = 1'b1;
                next_target_user = 7'(walk_user);
                return;
            end
        end else if (walk_enable) begin
            if (walk_wait > 0) begin
                walk_wait--;
            end else begin
                walk_active = 1'b1;
                walk_user = 0;
                next_target_req = 1'b1;
                next_target_user = 7'd0;
                return;
            end
        end
        next_target_req = 1'b0;
        next_target_user = 7'(random32());
    endfunction

    // one clock cycle: drive at the falling edge, check just before the rising edge
    task automatic tick();
        @(negedge clk);
        rst_n = next_rst_n;
        run = next_run;
        sweep_start = next_sweep_start;
        crc_valid = next_crc_valid;
        crc_user = next_crc_user;
        crc_ok = next_crc_ok;
        target_req = next_target_req;
        target_user = next_target_user;
        dbg_valid = next_dbg_valid;
        dbg_write = next_dbg_write;
        dbg_addr = next_dbg_addr;
        dbg_wdata = next_dbg_wdata;
        #(SAMPLE_NS);
        if (run) begin
            evaluate();
        end
        decide_crc(cycle + 1);
        decide_access();
        decide_walk();
        cycle++;
    endtask

    task automatic idle_traffic();
        crc_mode = CRC_OFF;
        access_enable = 1'b0;
        walk_enable = 1'b0;
    endtask

    // wait until the walk and indirect accesses stop and the pipeline drains
    task automatic drain();
        int quiet;
        idle_traffic();
        quiet = 0;
        while (quiet < 20) begin
            tick();
            if (walk_active || target_req || dbg_valid || readback && readback_next < WORDS || fifo_model.size() > 0) begin
                quiet = 0;
            end else begin
                quiet++;
            end
        end
    endtask

    // read every word and compare it with the model
    task automatic read_all(string when);
        int errors_before;
        errors_before = readback_errors;
        readback = 1'b1;
        readback_next = 0;
        access_gap = 0;
        drain();
        readback = 1'b0;
        $display("cycle %0d: %s: %0d of %0d words read back as the model holds them", cycle, when,
                 WORDS - (readback_errors - errors_before), WORDS);
    endtask

    // one traffic phase
    task automatic traffic(string name, int phase_seed, int length, int mode, int users, int hot, int rate,
                           int accesses, int walk_gap);
        reseed(seed * 1000 + phase_seed);
        crc_mode = mode;
        crc_bounded = !(mode == CRC_EVERY_THIRD || mode == CRC_EVERY_CYCLE || mode == CRC_FLOOD);
        crc_rate = rate;
        burst_left = 0;
        mixed_left = 0;
        flood_on = 0;
        flood_off = 0;
        hot_count = users;
        hot_percent = hot;
        for (int k = 0; k < users; k++) begin
            hot_user[k] = below(USERS);
        end
        pass_percent = 30 + below(50);
        access_enable = 1'b1;
        access_rate = accesses;
        access_hot = 75;
        walk_enable = 1'b1;
        walk_idle = walk_gap;
        phase_start = cycle + 1;
        phase_sent = results_sent;
        phase_applied = results_applied;
        phase_dropped = results_dropped;
        phase_overflows = overflow_pulses;
        phase_writes = writes_done;
        phase_reads = reads_checked;
        phase_walk_reads = walk_reads;
        fifo_peak = 0;
        $display("cycle %0d: phase %0d, %s, seed %0d, %0d cycles%s", cycle, phase_seed, name, seed * 1000 + phase_seed,
                 length, crc_bounded ? ", within the decoder's bound" : ", beyond the decoder's bound");
        repeat (length) begin
            tick();
        end

        // let the FIFO drain before the next pattern
        crc_mode = CRC_OFF;
        repeat (150) begin
            tick();
        end
        $display("cycle %0d: phase %0d done: %0d results sent, %0d applied, %0d dropped, %0d overflow pulses, FIFO peak %0d, %0d writes, %0d reads, %0d walk reads",
                 cycle, phase_seed, results_sent - phase_sent, results_applied - phase_applied,
                 results_dropped - phase_dropped, overflow_pulses - phase_overflows, fifo_peak,
                 writes_done - phase_writes, reads_checked - phase_reads, walk_reads - phase_walk_reads);
        if (crc_bounded && (overflow_pulses != phase_overflows || results_dropped != phase_dropped)) begin
            fail("overflow", $sformatf("phase %0d stayed within the decoder's bound but %0d results were dropped and crc_overflow pulsed %0d times",
                                       phase_seed, results_dropped - phase_dropped, overflow_pulses - phase_overflows));
        end
        if (results_sent - phase_sent != (results_applied - phase_applied) + (overflow_pulses - phase_overflows)) begin
            fail("overflow", $sformatf("phase %0d: %0d sent, %0d applied and %0d overflow pulses", phase_seed,
                                       results_sent - phase_sent, results_applied - phase_applied,
                                       overflow_pulses - phase_overflows));
        end
    endtask

    initial begin
        int sweep_cycles;
        int total_errors;

        if ($value$plusargs("seed=%d", seed)) begin
        end
        if ($value$plusargs("fault=%s", fault)) begin
        end
        if (fault == "write_late") begin
            fault_mode = FAULT_RESULT_LATE;
        end else if (fault == "write_cycle_late") begin
            fault_mode = FAULT_CYCLE_LATE;
        end else if (fault == "write_cycle_early") begin
            fault_mode = FAULT_CYCLE_EARLY;
        end else if (fault != "") begin
            $display("unknown fault %s", fault);
            $finish(1);
        end
        reseed(seed);
        for (int k = 0; k < BOUND_WINDOW; k++) begin
            crc_sent_ring[k] = 1'b0;
        end
        for (int k = 0; k < TRACE_DEPTH; k++) begin
            trace_line[k] = "";
        end
        if (fault_mode != FAULT_NONE) begin
            $display("outer loop unit testbench, seed %0d, faulty model of the indirect write order: %s", seed, fault);
        end else begin
            $display("outer loop unit testbench, seed %0d", seed);
        end

        // reset and initialization sweep
        repeat (5) begin
            tick();
        end
        next_rst_n = 1'b1;
        repeat (3) begin
            tick();
        end
        next_sweep_start = 1'b1;
        tick();
        next_sweep_start = 1'b0;
        sweep_cycles = 0;
        while (!sweep_done && sweep_cycles < SWEEP_TIMEOUT) begin
            tick();
            sweep_cycles++;
        end
        if (!sweep_done) begin
            fail("protocol", $sformatf("sweep_done not raised within %0d cycles of sweep_start", SWEEP_TIMEOUT));
        end
        $display("cycle %0d: sweep_done %0d cycles after sweep_start", cycle, sweep_cycles);
        model_sweep();
        next_run = 1'b1;
        tick();
        read_all("after the sweep");

        // find the port round from one lone result
        next_crc_valid = 1'b1;
        next_crc_user = 7'd3;
        next_crc_ok = 1'b0;
        tick();
        next_crc_valid = 1'b0;
        repeat (30) begin
            tick();
        end
        if (!round_known) begin
            fail("port", "no update of a lone result seen on the memory port");
        end

        // traffic phases
        traffic("random rate, all users", 1, 16000, CRC_RANDOM, 0, 0, 150, 120, 1500);
        traffic("bursts of 16, four users", 2, 16000, CRC_BURST, 4, 90, 0, 150, 800);
        traffic("one result every 5 cycles, two users", 3, 16000, CRC_STEADY, 2, 95, 0, 150, 800);
        traffic("every third cycle, four users", 4, 16000, CRC_EVERY_THIRD, 4, 90, 0, 150, 800);
        traffic("mixed rates, one user", 5, 16000, CRC_MIXED, 1, 95, 0, 200, 600);
        traffic("every cycle, six users", 6, 16000, CRC_EVERY_CYCLE, 6, 90, 0, 150, 800);
        traffic("mixed rates, eight users", 7, 16000, CRC_MIXED, 8, 85, 0, 120, 1000);
        traffic("random flood, all users", 8, 16000, CRC_FLOOD, 0, 0, 0, 150, 1500);
        traffic("bursts of 16, one user", 9, 16000, CRC_BURST, 1, 100, 0, 200, 600);

        // final contents
        drain();
        if (late_pending) begin
            late_pending = 1'b0;
            model_write(late_word, late_data);
        end
        read_all("final contents");
        repeat (10) begin
            tick();
        end
        if (drop_pin.size() > 0) begin
            fail("overflow", $sformatf("%0d dropped results never pulsed crc_overflow", drop_pin.size()));
        end
        if (updates_seen != results_applied) begin
            fail("port", $sformatf("%0d results applied but %0d updates started", results_applied, updates_seen));
        end

        total_errors = value_errors + port_errors + overflow_errors + latency_errors + protocol_errors;
        $display("checked: %0d results sent, %0d applied, %0d dropped with %0d overflow pulses, %0d indirect writes, %0d indirect reads, %0d walk reads in %0d walks, %0d words read back",
                 results_sent, results_applied, results_dropped, overflow_pulses, writes_done, reads_checked,
                 walk_reads, walks_done, words_checked);
        $display("latency: walk %0d cycles at most (limit %0d), indirect access %0d cycles at most, of which a write waited up to %0d for the updates ahead of it (limit %0d after them)",
                 walk_latency_peak, WALK_LIMIT, access_latency_peak, write_wait_peak, ACCESS_LIMIT);
        $display("coverage: %0d updates in consecutive rounds for one user, %0d indirect writes to a user with an update in flight, %0d reads that saw an older target",
                 same_user_rounds, writes_meeting_updates, older_versions_read);
        $display("coverage: %0d results clamped to the minimum, %0d to the maximum, %0d with the minimum above the maximum, %0d sums past 24 bits",
                 clamped_low, clamped_high, clamps_crossed, sums_past_24_bits);
        $display("errors: value %0d, port %0d, overflow %0d, latency %0d, protocol %0d",
                 value_errors, port_errors, overflow_errors, latency_errors, protocol_errors);
        $display("%0d cycles", cycle);
        if (total_errors == 0) begin
            $display("OUTER LOOP UNIT PASS");
        end else begin
            $display("OUTER LOOP UNIT FAIL");
        end
        $finish(0);
    end

endmodule
