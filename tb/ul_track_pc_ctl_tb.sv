// Control testbench of ul_track_pc

`timescale 1ns/1ps

module ul_track_pc_ctl_tb;

    // register map
    localparam logic [11:0] ID = 12'h000;
    localparam logic [11:0] LOOP_GAIN = 12'h004;
    localparam logic [11:0] LOCK = 12'h008;
    localparam logic [11:0] FILTER = 12'h00C;
    localparam logic [11:0] DROP = 12'h010;
    localparam logic [11:0] GUARD = 12'h014;
    localparam logic [11:0] DEFAULT_TARGET = 12'h018;
    localparam logic [11:0] DEFAULT_STEPS = 12'h01C;
    localparam logic [11:0] DEFAULT_CLAMPS = 12'h020;
    localparam logic [11:0] STALE_REPORTS = 12'h040;
    localparam logic [11:0] DEAD_REPORTS = 12'h044;
    localparam logic [11:0] LATE_FOLDS = 12'h048;
    localparam logic [11:0] CRC_OVERFLOWS = 12'h04C;
    localparam logic [11:0] DEFERRED = 12'h050;
    localparam logic [11:0] FRAME_COUNT = 12'h054;
    localparam logic [11:0] STATUS = 12'h058;
    localparam logic [11:0] MEM_ADDR = 12'h080;
    localparam logic [11:0] MEM_WDATA_LO = 12'h084;
    localparam logic [11:0] MEM_WDATA_HI = 12'h088;
    localparam logic [11:0] MEM_CMD = 12'h08C;
    localparam logic [11:0] MEM_RDATA_LO = 12'h090;
    localparam logic [11:0] MEM_RDATA_HI = 12'h094;

    localparam logic [31:0] ID_VALUE = 32'h554C5450;

    // memory numbers
    localparam int FINGER_MEMORY = 0;
    localparam int PILOT0_MEMORY = 1;
    localparam int PILOT1_MEMORY = 2;
    localparam int CANDIDATE_MEMORY = 3;
    localparam int ACCUMULATOR_MEMORY = 4;
    localparam int OUTER_MEMORY = 5;

    // bench phases of the core
    localparam int PHASE_FREE = 0;
    localparam int PHASE_RESET = 1;
    localparam int PHASE_INIT = 2;
    localparam int PHASE_RUN = 3;
    localparam int PHASE_TEST = 4;

    // timing limits of the bench
    localparam int SWEEP_CYCLES = 1024;
    localparam int READY_TIMEOUT_CYCLES = 4000;
    localparam int APB_TIMEOUT_PCLK = 2000;
    localparam int CONFIG_SETTLE_PCLK = 100;
    localparam int TPC_START_DELAY = 11;
    localparam int WALK_START_DELAY = 2;
    localparam int WALK_SPAN = 400;
    localparam int WALK_QUIET_BEFORE = 64;
    localparam int WALK_LAST_BOUND = 680;
    localparam int STROBE_SPACING = 1024;
    localparam int INDIRECT_BOUND_PCLK = 60;
    localparam int DECODER_RESULTS = 16;
    localparam int DECODER_WINDOW = 80;
    localparam int TEST_ENTRY_CYCLES = 8;
    localparam int TEST_SETTLE_CYCLES = 16;
    localparam int CHANGE_MARGIN_CYCLES = 4;
    localparam real PCLK_HALF_NS = 10.0;
    localparam logic [15:0] PEAK_POWER = 16'h4000;

    // APB response checks
    localparam int CHECK_NONE = 0;
    localparam int CHECK_OK = 1;
    localparam int CHECK_ERROR = 2;

    // ports
    logic         clk = 1'b0;
    logic         rst_n = 1'b0;
    logic         rake_rep_valid = 1'b0;
    logic         rake_rep_ready;
    logic [159:0] rake_rep_data = '0;
    logic         rake_cmd_valid;
    logic         rake_cmd_ready = 1'b1;
    logic [31:0]  rake_cmd_data;
    logic         srch_valid = 1'b0;
    logic         srch_ready;
    logic [6:0]   srch_user = '0;
    logic [7:0]   srch_bin = '0;
    logic [15:0]  srch_power = '0;
    logic         crc_valid = 1'b0;
    logic [6:0]   crc_user = '0;
    logic         crc_ok = 1'b0;
    logic         slot_strobe = 1'b0;
    logic         frame_strobe = 1'b0;
    logic         tpc_valid;
    logic [6:0]   tpc_user;
    logic         tpc_up;
    logic         pclk = 1'b0;
    logic         presetn = 1'b0;
    logic         psel = 1'b0;
    logic         penable = 1'b0;
    logic         pwrite = 1'b0;
    logic [11:0]  paddr = '0;
    logic [31:0]  pwdata = '0;
    logic [31:0]  prdata;
    logic         pready;
    logic         pslverr;
    logic         scan_en = 1'b0;
    logic         test_mode = 1'b0;
    logic [7:0]   scan_in = '0;
    logic [7:0]   scan_out;
    logic         mbist_en = 1'b0;
    logic [2:0]   mbist_sel = '0;
    logic [9:0]   mbist_addr = '0;
    logic [63:0]  mbist_wdata = '0;
    logic         mbist_write = 1'b0;
    logic         mbist_read = 1'b0;
    logic [63:0]  mbist_rdata;

    ul_track_pc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .rake_rep_valid(rake_rep_valid),
        .rake_rep_ready(rake_rep_ready),
        .rake_rep_data (rake_rep_data),
        .rake_cmd_valid(rake_cmd_valid),
        .rake_cmd_ready(rake_cmd_ready),
        .rake_cmd_data (rake_cmd_data),
        .srch_valid    (srch_valid),
        .srch_ready    (srch_ready),
        .srch_user     (srch_user),
        .srch_bin      (srch_bin),
        .srch_power    (srch_power),
        .crc_valid     (crc_valid),
        .crc_user      (crc_user),
        .crc_ok        (crc_ok),
        .slot_strobe   (slot_strobe),
        .frame_strobe  (frame_strobe),
        .tpc_valid     (tpc_valid),
        .tpc_user      (tpc_user),
        .tpc_up        (tpc_up),
        .pclk          (pclk),
        .presetn       (presetn),
        .psel          (psel),
        .penable       (penable),
        .pwrite        (pwrite),
        .paddr         (paddr),
        .pwdata        (pwdata),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .mbist_en      (mbist_en),
        .mbist_sel     (mbist_sel),
        .mbist_addr    (mbist_addr),
        .mbist_wdata   (mbist_wdata),
        .mbist_write   (mbist_write),
        .mbist_read    (mbist_read),
        .mbist_rdata   (mbist_rdata)
    );

    // run selection
    string test_name = "";
    real clk_period_ns = 9.645;
    int unsigned seed = 1;
    int errors = 0;
    longint cycle = 0;

    // outputs sampled just before each rising edge of clk
    logic        rep_ready_s = 1'b0;
    logic        rst_n_s = 1'b0;
    logic        cmd_valid_s = 1'b0;
    logic [31:0] cmd_data_s = '0;
    logic        srch_ready_s = 1'b0;
    logic        tpc_valid_s = 1'b0;
    logic [6:0]  tpc_user_s = '0;
    logic        tpc_up_s = 1'b0;
    logic [63:0] mbist_rdata_s = '0;
    logic [63:0] rdata_history [256];

    // core phase as the bench drives it
    int phase = PHASE_FREE;
    longint phase_since = 0;
    longint run_since = 0;
    longint test_since = 0;
    int run_epoch = 0;
    longint first_ready_cycle = 0;

    // configuration: APB registers and what the core is expected to hold
    logic [31:0] cfg_apb [12'h000:12'h024];
    logic [31:0] cfg_core [12'h000:12'h024];
    logic [31:0] mem_addr_shadow = '0;
    logic [31:0] mem_wdata_lo_shadow = '0;
    logic [31:0] mem_wdata_hi_shadow = '0;

    // memory contents as the bench expects them
    logic [63:0] finger_model [1024];
    logic [63:0] pilot_model [2][1024];
    logic [47:0] outer_model [256];
    bit          candidate_touched [128];

    // event counters as the bench expects them
    int dead_expected = 0;
    int stale_expected = 0;
    int late_expected = 0;
    int frame_expected = 0;

    // commands
    logic [31:0] command_queue [$];
    longint      command_accept [$];
    int          commands_seen = 0;
    int          reports_kept = 0;
    bit          births_open = 1'b0;
    int          births_seen = 0;

    // traffic generators
    bit  report_traffic = 1'b0;
    bit  search_traffic = 1'b0;
    bit  crc_traffic = 1'b0;
    bit  fold_traffic = 1'b0;
    int  fold_user = 10;
    int  reports_accepted = 0;
    int  bins_accepted = 0;
    int  crc_applied = 0;
    longint last_report_accept = 0;
    longint first_report_after_init = -1;
    longint first_bin_after_init = -1;
    int     peak_profiles = 0;
    int     peak_user = 0;
    longint peak_profile_end = 0;

    // core-register read that spans a reset
    logic [31:0] status_read = '0;
    longint      status_done = 0;

    // TPC walk
    bit     walk_active = 1'b0;
    int     walk_next_user = 0;
    longint walk_strobe_cycle = 0;
    longint walk_first_cycle = 0;
    int     walk_guard = 256;
    int     walks_done = 0;
    bit     walk_disturbed = 1'b0;
    int     walk_last = 0;
    int     strobes_ignored = 0;
    int     walk_history [$];

    // CRC and indirect traffic near the walk
    longint last_traffic_cycle = -1000000;
    longint recent_crc [$];
    int     crc_ok_sent [128];
    int     crc_fail_sent [128];

    // results that the core takes while logging, for order checks
    bit     crc_logging = 1'b0;
    longint crc_log_cycle [$];
    bit     crc_log_ok [$];

    // walked bank, from the slot parity
    bit     open_parity = 1'b0;
    bit     strobe_parity = 1'b0;
    bit     report_edge = 1'b0;
    bit     walk_bank = 1'b0;
    bit     bank_known = 1'b1;

    // a TPC_ALTERNATE change on its way to the core
    bit      change_open = 1'b0;
    bit      change_old = 1'b0;
    bit      change_new = 1'b0;
    bit      change_seen = 1'b0;
    realtime change_from = 0;
    realtime change_by = 0;
    int      change_user = -1;

    task automatic fail(input string message);
        errors++;
        $display("ERROR at %0t ns, cycle %0d: %s", $time, cycle, message);
    endtask

    // Stop after many errors
    initial begin
        wait (errors >= 25);
        $display("too many errors, stopping");
        finish_run();
    end

    task automatic finish_run();
        $display("%s: %0d errors, %0d reports accepted, %0d kept, %0d commands, %0d walks, %0d cycles",
                 test_name, errors, reports_accepted, reports_kept, commands_seen, walks_done, cycle);
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("BENCH FAIL");
        end
        $finish(0);
    endtask

    // clocks
    initial begin
        if ($value$plusargs("period_ns=%f", clk_period_ns)) begin
        end
        forever begin
            #(clk_period_ns / 2.0) clk = ~clk;
        end
    end

    initial begin
        #3.3;
        forever begin
            #PCLK_HALF_NS pclk = ~pclk;
        end
    end

    // sample outputs
    initial begin
        forever begin
            @(negedge clk);
            #(clk_period_ns / 2.0 - 0.4);
            rep_ready_s = rake_rep_ready;
            rst_n_s = rst_n;
            cmd_valid_s = rake_cmd_valid;
            cmd_data_s = rake_cmd_data;
            srch_ready_s = srch_ready;
            tpc_valid_s = tpc_valid;
            tpc_user_s = tpc_user;
            tpc_up_s = tpc_up;
            mbist_rdata_s = mbist_rdata;
        end
    end

    // watchdog, which a long run may raise
    longint watchdog_cycles = 120000;

    initial begin
        if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin
        end
        wait (cycle >= watchdog_cycles);
        fail($sformatf("watchdog expired after %0d cycles", watchdog_cycles));
        finish_run();
    end

    // Build a finger report
    function automatic logic [159:0] make_report(input int user, input int finger, input bit parity,
                                                 input bit last, input bit generation,
                                                 input logic [143:0] values);
        logic [159:0] report;
        report = '0;
        report[6:0] = user[6:0];
        report[9:7] = finger[2:0];
        report[10] = parity;
        report[11] = last;
        report[14:12] = 3'd0;
        report[15] = generation;
        report[159:16] = values;
        return report;
    endfunction

    function automatic longint report_value(input logic [159:0] report, input int index);
        logic signed [11:0] value;
        value = report[16 + 12 * index +: 12];
        return longint'(value);
    endfunction

    // Apply a kept report to a finger state word
    function automatic logic [63:0] track_word(input logic [63:0] state, input logic [159:0] report);
        longint early;
        longint late;
        longint prompt;
        longint discriminator;
        longint integrator;
        longint step;
        longint delay;
        longint power;
        longint energy;
        longint count;
        longint kp;
        longint ki;
        longint threshold;
        longint shift;
        longint loss;
        logic locked;
        logic signed [15:0] integrator_old;

        kp = longint'(cfg_core[LOOP_GAIN][7:0]);
        ki = longint'(cfg_core[LOOP_GAIN][15:8]);
        threshold = longint'(cfg_core[LOCK][15:0]);
        shift = longint'(cfg_core[LOCK][19:16]);
        loss = longint'(cfg_core[LOCK][23:20]);

        early = 0;
        late = 0;
        prompt = 0;
        for (int antenna = 0; antenna < 2; antenna++) begin
            early += report_value(report, 6 * antenna) ** 2 + report_value(report, 6 * antenna + 1) ** 2;
            prompt += report_value(report, 6 * antenna + 2) ** 2 + report_value(report, 6 * antenna + 3) ** 2;
            late += report_value(report, 6 * antenna + 4) ** 2 + report_value(report, 6 * antenna + 5) ** 2;
        end

        if (early + late == 0) begin
            discriminator = 0;
        end else begin
            discriminator = (512 * (early - late)) / (early + late);
        end

        integrator_old = state[39:24];
        integrator = longint'(integrator_old) + ((discriminator * ki) >>> 6);
        if (integrator > 32767) integrator = 32767;
        if (integrator < -32768) integrator = -32768;
        step = ((discriminator * kp) >>> 2) + integrator;
        delay = longint'(state[23:0]) - step;
        if (delay < 0) delay = 0;
        if (delay > 64'hFFFFFF) delay = 64'hFFFFFF;

        power = prompt >> 8;
        if (power > 65535) power = 65535;
        energy = longint'(state[55:40]);
        energy = energy + ((power - energy) >>> shift);
        count = longint'(state[59:56]);
        locked = state[60];
        if (energy >= threshold) begin
            count = 0;
            locked = 1'b1;
        end else begin
            count = (count + 1 > 15) ? 15 : count + 1;
            if (count >= loss) locked = 1'b0;
        end

        return {1'b0, state[62], state[61], locked, count[3:0], energy[15:0], integrator[15:0], delay[23:0]};
    endfunction

    // Add a kept report's prompt values to one antenna's pilot word
    function automatic logic [63:0] pilot_word(input logic [63:0] word, input logic [159:0] report,
                                               input int antenna);
        longint prompt_i;
        longint prompt_q;
        logic signed [14:0] sum_i;
        logic signed [14:0] sum_q;
        logic [25:0] energy;
        logic [3:0] pilots;
        prompt_i = report_value(report, 6 * antenna + 2);
        prompt_q = report_value(report, 6 * antenna + 3);
        sum_i = word[14:0];
        sum_q = word[29:15];
        energy = word[55:30];
        pilots = word[59:56];
        sum_i = sum_i + 15'(prompt_i);
        sum_q = sum_q + 15'(prompt_q);
        energy = energy + 26'(prompt_i * prompt_i + prompt_q * prompt_q);
        pilots = (pilots == 4'd15) ? 4'd15 : pilots + 4'd1;
        return {3'b000, word[60], pilots, energy, sum_q, sum_i};
    endfunction

    // Outer-loop words written by the initialization sweep
    function automatic logic [47:0] outer_default(input int word);
        if (word == 0) begin
            return {24'h000000, cfg_core[DEFAULT_TARGET][15:0], 8'h00};
        end
        return {cfg_core[DEFAULT_CLAMPS][15:8], cfg_core[DEFAULT_CLAMPS][7:0],
                cfg_core[DEFAULT_STEPS][31:16], cfg_core[DEFAULT_STEPS][15:0]};
    endfunction

    // Apply one CRC result to the outer-loop model
    function automatic logic [23:0] stepped_target(input logic [23:0] target_old, input bit ok,
                                                   input logic [47:0] steps);
        logic signed [7:0] minimum;
        logic signed [7:0] maximum;
        longint target;
        minimum = steps[39:32];
        maximum = steps[47:40];
        target = longint'(signed'(target_old));
        if (ok) begin
            target = target - longint'(steps[31:16]);
        end else begin
            target = target + longint'(steps[15:0]);
        end
        if (target < longint'(minimum) * 4096) target = longint'(minimum) * 4096;
        if (target > longint'(maximum) * 4096) target = longint'(maximum) * 4096;
        return target[23:0];
    endfunction

    task automatic apply_crc(input int user, input bit ok);
        outer_model[2 * user][23:0] = stepped_target(outer_model[2 * user][23:0], ok, outer_model[2 * user + 1]);
        crc_applied++;
        if (ok) crc_ok_sent[user]++;
        else crc_fail_sent[user]++;
        if (crc_logging) begin
            crc_log_cycle.push_back(cycle);
            crc_log_ok.push_back(ok);
        end
    endtask

    // Mark traffic of the outer-loop memory that may hold up a walk
    task automatic note_traffic();
        last_traffic_cycle = cycle;
        if (walk_active && cycle >= walk_strobe_cycle + walk_guard + WALK_START_DELAY - WALK_QUIET_BEFORE) begin
            walk_disturbed = 1'b1;
        end
    endtask

    // Memories after the initialization sweep
    task automatic sweep_models();
        foreach (finger_model[i]) finger_model[i] = '0;
        foreach (pilot_model[a, i]) pilot_model[a][i] = '0;
        foreach (candidate_touched[i]) candidate_touched[i] = 1'b0;
        for (int user = 0; user < 128; user++) begin
            outer_model[2 * user] = outer_default(0);
            outer_model[2 * user + 1] = outer_default(1);
        end
    endtask

    task automatic clear_core_counters();
        dead_expected = 0;
        stale_expected = 0;
        late_expected = 0;
        frame_expected = 0;
    endtask

    task automatic config_reset_values(output logic [31:0] values [12'h000:12'h024]);
        foreach (values[i]) values[i] = '0;
        values[ID] = ID_VALUE;
        values[LOOP_GAIN] = 32'h0000_0420;
        values[LOCK] = 32'h0083_0400;
        values[FILTER] = 32'h0200_0032;
        values[DROP] = 32'h0000_0040;
        values[GUARD] = 32'h0000_0100;
        values[DEFAULT_TARGET] = 32'h0000_0200;
        values[DEFAULT_STEPS] = 32'h006E_2A85;
        values[DEFAULT_CLAMPS] = 32'h0000_60E0;
    endtask

    function automatic logic [31:0] field_mask(input logic [11:0] address);
        case (address)
            LOOP_GAIN: return 32'h0000_FFFF;
            LOCK: return 32'h00FF_FFFF;
            FILTER: return 32'hFFFF_00FF;
            DROP: return 32'h0000_FFFF;
            GUARD: return 32'h0001_FFFF;
            DEFAULT_TARGET: return 32'h0000_FFFF;
            DEFAULT_STEPS: return 32'hFFFF_FFFF;
            DEFAULT_CLAMPS: return 32'h0000_FFFF;
            MEM_ADDR: return 32'h0003_FF07;
            MEM_WDATA_LO: return 32'hFFFF_FFFF;
            MEM_WDATA_HI: return 32'hFFFF_FFFF;
            default: return 32'h0000_0000;
        endcase
    endfunction

    function automatic bit core_register(input logic [11:0] address);
        return (address >= STALE_REPORTS && address <= STATUS) || address == MEM_CMD;
    endfunction

    // Monitor every transfer at the rising edge of clk
    always @(posedge clk) begin
        cycle = cycle + 1;
        rdata_history[cycle % 256] = mbist_rdata_s;

        if (phase == PHASE_RESET && !rst_n_s) begin
            if (rep_ready_s || srch_ready_s || cmd_valid_s || tpc_valid_s) begin
                fail($sformatf("core reset: expected rake_rep_ready, srch_ready, rake_cmd_valid, tpc_valid all 0, saw %b%b%b%b",
                               rep_ready_s, srch_ready_s, cmd_valid_s, tpc_valid_s));
            end
        end

        if (phase == PHASE_INIT && (srch_ready_s || rep_ready_s)) begin
            if (cycle - phase_since < SWEEP_CYCLES) begin
                fail($sformatf("port ready %0d cycles after reset or memory test, expected at least %0d for the sweep",
                               cycle - phase_since, SWEEP_CYCLES));
            end
            if (srch_ready_s) begin
                phase = PHASE_RUN;
                run_since = cycle;
                first_ready_cycle = cycle;
                run_epoch++;
                $display("[%0d] ports ready %0d cycles after the sweep started", cycle, cycle - phase_since);
            end
        end

        if (phase == PHASE_TEST && cycle - test_since > TEST_ENTRY_CYCLES && (srch_ready_s || rep_ready_s)) begin
            fail($sformatf("memory test: expected ports not ready, saw rake_rep_ready %b srch_ready %b",
                           rep_ready_s, srch_ready_s));
        end

        if (phase == PHASE_RUN && !srch_ready_s) begin
            fail("srch_ready low while the core is running");
        end

        // slot parity, which a core reset clears and a memory test keeps
        if (!rst_n) begin
            open_parity = 1'b0;
            bank_known = 1'b1;
        end

        // Test mode leaves the parity undefined until a report sets it.
        if (test_mode) bank_known = 1'b0;
        strobe_parity = open_parity;

        // reports
        report_edge = rake_rep_valid && rep_ready_s && rst_n && phase != PHASE_FREE;
        if (report_edge) begin
            report_accepted(rake_rep_data);
        end

        // profile bins
        if (srch_valid && srch_ready_s && rst_n && phase != PHASE_FREE) begin
            bins_accepted++;
            candidate_touched[srch_user] = 1'b1;
            if (first_bin_after_init < 0) first_bin_after_init = cycle;
        end

        // commands
        if (cmd_valid_s && rake_cmd_ready && rst_n && phase != PHASE_FREE) begin
            command_received(cmd_data_s);
        end

        // decoder results at the pins, for the generator's burst bound
        if (crc_valid) begin
            recent_crc.push_back(cycle);
            if (recent_crc.size() > DECODER_RESULTS) void'(recent_crc.pop_front());
        end

        // CRC results and strobes count only while running. Results and indirect
        // accesses of outer-loop state from 64 cycles before the walk starts may delay it.
        if (crc_valid && rst_n && phase == PHASE_RUN) begin
            apply_crc(int'(crc_user), crc_ok);
            note_traffic();
        end
        if (psel && pwrite && paddr == MEM_CMD && mem_addr_shadow[2:0] == 3'(OUTER_MEMORY)) note_traffic();
        if (slot_strobe && rst_n && phase == PHASE_RUN) begin
            if (walk_active) begin
                // The block ignores a strobe during a walk, so the walk goes on.
                fail($sformatf("slot strobe %0d cycles after the one before came during its walk, user %0d next, and is ignored",
                               cycle - walk_strobe_cycle, walk_next_user));
                strobes_ignored++;
            end else begin
                // A report taken at the strobe's own edge counts for the next slot, so its parity stands.
                walk_bank = strobe_parity;
                if (!report_edge) open_parity = !strobe_parity;
                walk_active = 1'b1;
                walk_next_user = 0;
                walk_strobe_cycle = cycle;
                walk_guard = int'(cfg_core[GUARD][15:0]);
                walk_disturbed = (last_traffic_cycle >= cycle + walk_guard + WALK_START_DELAY - WALK_QUIET_BEFORE);
            end
            if (frame_strobe) frame_expected++;
        end

        // TPC commands
        if (tpc_valid_s && rst_n && phase != PHASE_FREE) begin
            tpc_received();
        end
    end

    task automatic report_accepted(input logic [159:0] report);
        int address;
        logic [63:0] state;
        logic [63:0] updated;
        address = 8 * int'(report[6:0]) + int'(report[9:7]);
        state = finger_model[address];
        open_parity = report[10];
        bank_known = 1'b1;
        reports_accepted++;
        last_report_accept = cycle;
        if (first_report_after_init < 0) first_report_after_init = cycle;
        if (!state[62]) begin
            dead_expected++;
        end else if (report[15] != state[61]) begin
            stale_expected++;
        end else begin
            updated = track_word(state, report);
            finger_model[address] = updated;
            pilot_model[0][address] = pilot_word(pilot_model[0][address], report, 0);
            pilot_model[1][address] = pilot_word(pilot_model[1][address], report, 1);
            if (report[11]) begin
                pilot_model[0][address] = '0;
                pilot_model[1][address] = '0;
            end
            command_queue.push_back({8'h00, updated[23:14], updated[60], updated[61], 2'b00, report[9:7], report[6:0]});
            command_accept.push_back(cycle);
            reports_kept++;
        end
    endtask

    task automatic command_received(input logic [31:0] command);
        logic [31:0] expected;
        longint accepted;
        commands_seen++;

        // birth commands of the path manager, counted while the bench expects them
        if (births_open && command[11:10] == 2'd1) begin
            births_seen++;
            return;
        end

        if (command_queue.size() == 0) begin
            fail($sformatf("unexpected command %08h (user %0d finger %0d operation %0d delay %0d)",
                           command, command[6:0], command[9:7], command[11:10], command[23:14]));
            return;
        end
        expected = command_queue.pop_front();
        accepted = command_accept.pop_front();
        if (command !== expected) begin
            fail($sformatf("command: expected %08h (delay %0d locked %b gen %b), saw %08h (delay %0d locked %b gen %b)",
                           expected, expected[23:14], expected[13], expected[12],
                           command, command[23:14], command[13], command[12]));
        end
        if (cycle - accepted > 15) begin
            fail($sformatf("command latency: expected at most 15 cycles, saw %0d", cycle - accepted));
        end
    endtask

    // Command of a user without folds: the walked bank with TPC_ALTERNATE, else up
    function automatic bit no_estimate_up(input bit alternate);
        return alternate ? walk_bank : 1'b1;
    endfunction

    task automatic check_tpc_up();
        realtime formed;
        bit held_up;
        bit new_up;
        if (!bank_known && (cfg_core[GUARD][16] || change_open)) return;
        formed = $realtime - clk_period_ns;
        held_up = no_estimate_up(change_open ? change_old : cfg_core[GUARD][16]);
        new_up = no_estimate_up(change_new);

        // old value before the change starts, new value after its deadline
        if (!change_open || formed < change_from) begin
            if (tpc_up_s !== held_up) begin
                fail($sformatf("TPC of user %0d without folds, bank %0d, TPC_ALTERNATE %0d: expected up %0d, saw %b",
                               tpc_user_s, walk_bank, change_open ? change_old : cfg_core[GUARD][16], held_up,
                               tpc_up_s));
            end
        end else if (change_by > 0 && formed > change_by + CHANGE_MARGIN_CYCLES * clk_period_ns) begin
            if (tpc_up_s !== new_up) begin
                fail($sformatf("TPC of user %0d, bank %0d, formed %0.1f ns after the TPC_ALTERNATE deadline: expected up %0d, saw %b",
                               tpc_user_s, walk_bank, formed - change_by, new_up, tpc_up_s));
            end
        end else if (tpc_up_s !== held_up && tpc_up_s !== new_up) begin
            fail($sformatf("TPC of user %0d without folds, bank %0d, while TPC_ALTERNATE changes: expected up %0d or %0d, saw %b",
                           tpc_user_s, walk_bank, held_up, new_up, tpc_up_s));
        end else if (held_up != new_up && tpc_up_s === held_up && change_seen) begin
            fail($sformatf("TPC of user %0d: TPC_ALTERNATE back at %0d after user %0d had %0d",
                           tpc_user_s, change_old, change_user, change_new));
        end
        if (change_open && held_up != new_up && tpc_up_s === new_up && !change_seen) begin
            change_seen = 1'b1;
            change_user = int'(tpc_user_s);
            $display("[%0d] TPC_ALTERNATE %0d in force from user %0d of the walk of bank %0d, %0.1f ns after the change could start",
                     cycle, change_new, tpc_user_s, walk_bank, formed - change_from);
        end
    endtask

    task automatic tpc_received();
        if (!walk_active) begin
            fail($sformatf("TPC for user %0d without a slot strobe", tpc_user_s));
            return;
        end
        // exact start only without CRC or indirect traffic near the walk
        if (walk_next_user == 0) begin
            walk_first_cycle = cycle;
            if (cycle - walk_strobe_cycle < walk_guard + TPC_START_DELAY) begin
                fail($sformatf("first TPC: expected at least GUARD + %0d = %0d cycles after the strobe, saw %0d",
                               TPC_START_DELAY, walk_guard + TPC_START_DELAY, cycle - walk_strobe_cycle));
            end else if (!walk_disturbed && cycle - walk_strobe_cycle != walk_guard + TPC_START_DELAY) begin
                fail($sformatf("first TPC without CRC or indirect traffic: expected GUARD + %0d = %0d cycles after the strobe, saw %0d",
                               TPC_START_DELAY, walk_guard + TPC_START_DELAY, cycle - walk_strobe_cycle));
            end
        end
        if (tpc_user_s != walk_next_user[6:0]) begin
            fail($sformatf("TPC user: expected %0d, saw %0d", walk_next_user, tpc_user_s));
        end
        check_tpc_up();
        if (walk_next_user == 127) begin
            walk_last = int'(cycle - walk_strobe_cycle) - walk_guard;
            walk_history.push_back(walk_last);
            if (walk_last > WALK_LAST_BOUND) begin
                fail($sformatf("walk: expected the last TPC at most GUARD + %0d cycles after the strobe, saw GUARD + %0d",
                               WALK_LAST_BOUND, walk_last));
            end
            if (!walk_disturbed && cycle - walk_first_cycle > WALK_SPAN) begin
                fail($sformatf("walk without CRC or indirect traffic: expected the last TPC within %0d cycles of the first, saw %0d",
                               WALK_SPAN, cycle - walk_first_cycle));
            end
            walk_active = 1'b0;
            walks_done++;
        end
        walk_next_user++;
    endtask

    // Close a TPC_ALTERNATE change once every later command must show it
    always @(posedge clk) begin
        if (change_open && change_by > 0 && $realtime > change_by + (CHANGE_MARGIN_CYCLES + 2) * clk_period_ns) begin
            cfg_core[GUARD][16] = change_new;
            change_open = 1'b0;
        end
    end

    // Wait for clk cycles, at a falling edge
    task automatic cycles(input int count);
        repeat (count) @(negedge clk);
    endtask

    task automatic pclk_cycles(input int count);
        repeat (count) @(negedge pclk);
    endtask

    // Generate dead-finger reports back to back
    initial begin
        logic [143:0] values;
        forever begin
            @(negedge clk);
            while (report_traffic) begin
                for (int i = 0; i < 5; i++) values[32 * i +: 32] = $urandom;
                rake_rep_valid = 1'b1;
                rake_rep_data = make_report(120 + $urandom_range(0, 3), $urandom_range(0, 7), 1'b0, 1'b0,
                                            1'($urandom), values);
                do begin
                    @(posedge clk);
                end while (!(rep_ready_s && rst_n));
                @(negedge clk);
                rake_rep_valid = 1'b0;
            end
        end
    end

    // Generate last-pilot reports on the live fingers of one user, back to back
    initial begin
        int finger;
        finger = 0;
        forever begin
            @(negedge clk);
            while (fold_traffic) begin
                rake_rep_valid = 1'b1;
                rake_rep_data = make_report(fold_user, finger, 1'b1, 1'b1, finger_model[8 * fold_user + finger][61],
                                            tracking_values(300, 4, 200));
                do begin
                    @(posedge clk);
                end while (!(rep_ready_s && rst_n));
                @(negedge clk);
                rake_rep_valid = 1'b0;
                finger = (finger + 1) % 8;
            end
        end
    end

    // Generate back-to-back profiles of low power, restarting at bin 0 after every reset or test.
    // While peak_profiles is nonzero, that many profiles of users peak_user, peak_user + 1 and on
    // go first, each with a strong peak every 32 bins.
    initial begin
        int epoch;
        int next_bin;
        epoch = 0;
        next_bin = 0;
        forever begin
            @(negedge clk);
            if (!search_traffic && peak_profiles == 0) begin
                srch_valid = 1'b0;
                next_bin = 0;
            end else begin
                if (epoch != run_epoch) begin
                    epoch = run_epoch;
                    next_bin = 0;
                end
                srch_valid = 1'b1;
                if (next_bin == 0) srch_user = (peak_profiles > 0) ? 7'(peak_user) : 7'(64 + $urandom_range(0, 3));
                srch_bin = next_bin[7:0];
                srch_power = 16'($urandom_range(0, 255));
                if (peak_profiles > 0 && next_bin % 32 == 16) srch_power = PEAK_POWER;
                @(posedge clk);
                if (srch_ready_s && rst_n) begin
                    if (peak_profiles > 0 && next_bin == 255) begin
                        peak_profiles--;
                        peak_user++;
                        peak_profile_end = cycle;
                    end
                    next_bin = (next_bin + 1) % 256;
                end
            end
        end
    end

    // CRC result patterns against an origin cycle
    localparam int PATTERN_NONE = 0;
    localparam int PATTERN_THIRD = 1;
    localparam int PATTERN_FIFTH = 2;
    localparam int PATTERN_BURST = 3;

    int     crc_pattern = PATTERN_NONE;
    longint crc_pattern_origin = 0;
    longint crc_pattern_from = 0;
    longint crc_pattern_to = 0;
    int     crc_pattern_limit = 0;
    int     crc_pattern_sent = 0;
    int     crc_pattern_user = 64;
    int     crc_pattern_users = 64;

    function automatic string pattern_name(input int pattern);
        case (pattern)
            PATTERN_THIRD: return "one result every third cycle";
            PATTERN_FIFTH: return "one result every fifth cycle";
            PATTERN_BURST: return "16 results back to back every 80 cycles";
            default: return "no results";
        endcase
    endfunction

    function automatic bit pattern_hit(input longint edge_cycle);
        longint offset;
        if (crc_pattern == PATTERN_NONE || edge_cycle < crc_pattern_from || edge_cycle > crc_pattern_to) return 1'b0;
        if (crc_pattern_limit > 0 && crc_pattern_sent >= crc_pattern_limit) return 1'b0;
        offset = edge_cycle - crc_pattern_origin;
        case (crc_pattern)
            PATTERN_THIRD: return (offset % 3 + 3) % 3 == 0;
            PATTERN_FIFTH: return (offset % 5 + 5) % 5 == 0;
            default: return (offset % DECODER_WINDOW + DECODER_WINDOW) % DECODER_WINDOW < DECODER_RESULTS;
        endcase
    endfunction

    // Start a pattern whose results fall on edges from and to, aligned to origin
    task automatic start_pattern(input int pattern, input longint origin, input longint from, input longint to,
                                 input int limit);
        crc_pattern_origin = origin;
        crc_pattern_from = from;
        crc_pattern_to = to;
        crc_pattern_limit = limit;
        crc_pattern_sent = 0;
        crc_pattern = pattern;
    endtask

    task automatic wait_pattern();
        while (crc_pattern != PATTERN_NONE && cycle <= crc_pattern_to
               && !(crc_pattern_limit > 0 && crc_pattern_sent >= crc_pattern_limit)) begin
            @(negedge clk);
        end
        crc_pattern = PATTERN_NONE;
    endtask

    // Generate CRC results, at random within the burst bound or in a pattern
    initial begin
        forever begin
            @(negedge clk);
            crc_valid = 1'b0;
            if (pattern_hit(cycle + 1)) begin
                crc_valid = 1'b1;
                crc_user = 7'(crc_pattern_user + $urandom_range(0, crc_pattern_users - 1));
                crc_ok = 1'($urandom);
                crc_pattern_sent++;
            end else if (crc_traffic && phase == PHASE_RUN && cycle - run_since > 8 && $urandom_range(0, 3) == 0
                         && (recent_crc.size() < DECODER_RESULTS || cycle + 1 - recent_crc[0] >= DECODER_WINDOW)) begin
                crc_valid = 1'b1;
                crc_user = 7'(30 + $urandom_range(0, 7));
                crc_ok = 1'($urandom);
                @(negedge clk);
                crc_valid = 1'b0;
                cycles(2);
            end
        end
    end

    // APB master, one process for every access, aborted when presetn falls
    bit          apb_request = 1'b0;
    bit          apb_request_write = 1'b0;
    logic [11:0] apb_request_address = '0;
    logic [31:0] apb_request_wdata = '0;
    logic [31:0] apb_response_rdata = '0;
    bit          apb_response_error = 1'b0;
    int          apb_response_waits = 0;
    bit          apb_response_aborted = 1'b0;
    int          apb_request_check = 0;
    realtime     apb_request_start = 0;
    realtime     apb_release_time = 0;
    string       apb_request_what = "";

    initial begin
        forever begin
            wait (apb_request);
            apb_response_rdata = '0;
            apb_response_error = 1'b0;
            apb_response_waits = 0;
            apb_response_aborted = 1'b0;
            @(negedge pclk);
            if (!presetn) begin
                apb_response_aborted = 1'b1;
            end else begin
                apb_request_start = $realtime;
                psel = 1'b1;
                penable = 1'b0;
                pwrite = apb_request_write;
                paddr = apb_request_address;
                pwdata = apb_request_write ? apb_request_wdata : 32'h0;
                @(negedge pclk);
                penable = 1'b1;
                forever begin
                    #(PCLK_HALF_NS - 0.4);
                    if (!presetn) begin
                        apb_response_aborted = 1'b1;
                        break;
                    end
                    if (pready) begin
                        apb_response_rdata = prdata;
                        apb_response_error = pslverr;
                        @(posedge pclk);
                        if (!presetn) apb_response_aborted = 1'b1;
                        break;
                    end
                    apb_response_waits++;
                    if (apb_response_waits > APB_TIMEOUT_PCLK) begin
                        fail($sformatf("APB %s of %03h: no pready within %0d pclk cycles",
                                       apb_request_write ? "write" : "read", apb_request_address, APB_TIMEOUT_PCLK));
                        apb_response_aborted = 1'b1;
                        break;
                    end
                    @(negedge pclk);
                end
                if (!apb_response_aborted) @(negedge pclk);
                psel = 1'b0;
                penable = 1'b0;
                pwrite = 1'b0;
            end
            check_response();
            apb_request = 1'b0;
        end
    end

    // Check a completed access as its caller asked
    task automatic check_response();
        string kind;
        kind = apb_request_write ? "write" : "read";
        if (apb_request_check == CHECK_NONE) return;
        if (apb_response_aborted) begin
            fail($sformatf("%s: APB %s of %03h did not complete", apb_request_what, kind, apb_request_address));
        end else if (apb_request_check == CHECK_ERROR) begin
            if (!apb_response_error) begin
                fail($sformatf("%s: APB %s of %08h at %03h expected pslverr 1, saw 0",
                               apb_request_what, kind, apb_request_wdata, apb_request_address));
            end
        end else begin
            if (apb_response_error) begin
                fail($sformatf("APB %s of %08h at %03h: expected pslverr 0, saw 1",
                               kind, apb_request_wdata, apb_request_address));
            end
            if (core_register(apb_request_address) && apb_response_waits < 1) begin
                fail($sformatf("APB %s of core register %03h: expected wait states, saw none",
                               kind, apb_request_address));
            end
            // the slave may wait while its reset synchronizer releases
            if (!core_register(apb_request_address) && apb_response_waits != 0
                && apb_request_start > apb_release_time + 8.0 * PCLK_HALF_NS) begin
                fail($sformatf("APB %s of %03h: expected no wait state, saw %0d",
                               kind, apb_request_address, apb_response_waits));
            end
        end
    endtask

    task automatic apb_call(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                            input int check, input string what);
        apb_request_write = write;
        apb_request_address = address;
        apb_request_wdata = wdata;
        apb_request_check = check;
        apb_request_what = what;
        apb_request = 1'b1;
        wait (!apb_request);
    endtask

    task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit error, output int waits,
                              output bit aborted);
        apb_request_check = CHECK_NONE;
        apb_request_write = write;
        apb_request_address = address;
        apb_request_wdata = wdata;
        apb_request = 1'b1;
        wait (!apb_request);
        rdata = apb_response_rdata;
        error = apb_response_error;
        waits = apb_response_waits;
        aborted = apb_response_aborted;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        apb_call(1'b1, address, data, CHECK_OK, "");
        if (address <= DEFAULT_CLAMPS && address != ID) cfg_apb[address] = data & field_mask(address);
        if (address == MEM_ADDR) mem_addr_shadow = data & field_mask(address);
        if (address == MEM_WDATA_LO) mem_wdata_lo_shadow = data;
        if (address == MEM_WDATA_HI) mem_wdata_hi_shadow = data;
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        apb_call(1'b0, address, 32'h0, CHECK_OK, "");
        data = apb_response_rdata;
    endtask

    task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
        apb_call(1'b0, address, 32'h0, CHECK_OK, what);
        if (apb_response_rdata !== expected) begin
            fail($sformatf("%s: register %03h expected %08h, saw %08h", what, address, expected, apb_response_rdata));
        end
    endtask

    // Expect an access to complete with pslverr
    task automatic apb_expect_error(input bit write, input logic [11:0] address, input logic [31:0] data,
                                    input string what);
        apb_call(write, address, data, CHECK_ERROR, what);
    endtask

    // Indirect memory access
    task automatic memory_read(input int memory, input int address, output logic [63:0] data);
        logic [31:0] low;
        logic [31:0] high;
        apb_write(MEM_ADDR, {14'h0, address[9:0], 5'h0, memory[2:0]});
        apb_write(MEM_CMD, 32'd1);
        apb_read(MEM_RDATA_LO, low);
        apb_read(MEM_RDATA_HI, high);
        data = {high, low};
    endtask

    task automatic memory_write(input int memory, input int address, input logic [63:0] data);
        apb_write(MEM_ADDR, {14'h0, address[9:0], 5'h0, memory[2:0]});
        apb_write(MEM_WDATA_LO, data[31:0]);
        apb_write(MEM_WDATA_HI, data[63:32]);
        apb_write(MEM_CMD, 32'd2);
        if (memory == FINGER_MEMORY) finger_model[address] = data;
        if (memory == OUTER_MEMORY) outer_model[address] = data[47:0];
    endtask

    function automatic logic [63:0] memory_expected(input int memory, input int address);
        case (memory)
            FINGER_MEMORY: return finger_model[address];
            PILOT0_MEMORY: return pilot_model[0][address];
            PILOT1_MEMORY: return pilot_model[1][address];
            OUTER_MEMORY: return {16'h0000, outer_model[address]};
            default: return 64'h0;
        endcase
    endfunction

    task automatic memory_expect(input int memory, input int address, input string what);
        logic [63:0] data;
        logic [63:0] expected;
        memory_read(memory, address, data);
        expected = memory_expected(memory, address);
        if (memory == CANDIDATE_MEMORY && candidate_touched[address / 8]) return;
        if (data !== expected) begin
            fail($sformatf("%s: memory %0d word %0d expected %016h, saw %016h", what, memory, address, expected, data));
        end
    endtask

    // Let a configuration write reach the core
    task automatic settle_config();
        pclk_cycles(CONFIG_SETTLE_PCLK);
        cfg_core = cfg_apb;
    endtask

    // Wait until the ports come ready after a reset or a memory test
    task automatic wait_ready(input string what);
        longint start;
        start = cycle;
        while (phase != PHASE_RUN) begin
            @(negedge clk);
            if (cycle - start > READY_TIMEOUT_CYCLES) begin
                fail($sformatf("%s: ports not ready %0d cycles after the sweep could start", what, READY_TIMEOUT_CYCLES));
                finish_run();
            end
        end
    endtask

    // Wait until no report is in flight
    task automatic quiesce();
        longint start;
        report_traffic = 1'b0;
        start = cycle;
        while (rake_rep_valid) begin
            @(negedge clk);
            if (cycle - start > READY_TIMEOUT_CYCLES) begin
                fail("report traffic does not drain");
                finish_run();
            end
        end
        cycles(40);
        if (command_queue.size() != 0) begin
            fail($sformatf("%0d expected commands never arrived, first %08h", command_queue.size(), command_queue[0]));
            command_queue.delete();
            command_accept.delete();
        end
    endtask

    // Assert the core reset for a number of clk cycles
    task automatic core_reset(input int length);
        @(negedge clk);
        #1.1;
        rst_n = 1'b0;
        phase = PHASE_RESET;
        phase_since = cycle;
        walk_active = 1'b0;
        command_queue.delete();
        command_accept.delete();
        clear_core_counters();
        #(clk_period_ns * length);
        rst_n = 1'b1;
        cfg_core = cfg_apb;
        sweep_models();
        phase = PHASE_INIT;
        phase_since = cycle;
        first_report_after_init = -1;
        first_bin_after_init = -1;
        $display("[%0d] core reset released after %0d cycles", cycle, length);
    endtask

    // Assert the APB reset for a number of pclk cycles
    task automatic apb_reset(input int length);
        @(negedge pclk);
        #(2.0 * PCLK_HALF_NS - 0.5);
        presetn = 1'b0;
        #(2.0 * PCLK_HALF_NS * length);
        presetn = 1'b1;
        apb_release_time = $realtime;
        config_reset_values(cfg_apb);
        mem_addr_shadow = '0;
        mem_wdata_lo_shadow = '0;
        mem_wdata_hi_shadow = '0;
        $display("[%0d] APB reset released after %0d pclk cycles", cycle, length);
    endtask

    // Start with both resets together
    task automatic power_on();
        rst_n = 1'b0;
        presetn = 1'b0;
        phase = PHASE_RESET;
        config_reset_values(cfg_apb);
        cfg_core = cfg_apb;
        cycles(10);
        #1.7;
        rst_n = 1'b1;
        presetn = 1'b1;
        apb_release_time = $realtime;
        sweep_models();
        clear_core_counters();
        phase = PHASE_INIT;
        phase_since = cycle;
        wait_ready("power-on");
    endtask

    // Pulse a slot strobe and wait for its walk
    task automatic slot(input bit frame);
        @(negedge clk);
        slot_strobe = 1'b1;
        frame_strobe = frame;
        @(negedge clk);
        slot_strobe = 1'b0;
        frame_strobe = 1'b0;
    endtask

    task automatic wait_walk(input string what);
        while (walk_active) begin
            @(negedge clk);
            if (cycle - walk_strobe_cycle > walk_guard + WALK_LAST_BOUND) begin
                fail($sformatf("%s: walk incomplete, %0d of 128 TPC commands GUARD + %0d cycles after its strobe",
                               what, walk_next_user, WALK_LAST_BOUND));
                walk_active = 1'b0;
            end
        end
    endtask

    // Send one report and wait until it is accepted
    task automatic send_report(input logic [159:0] report);
        longint start;
        @(negedge clk);
        rake_rep_valid = 1'b1;
        rake_rep_data = report;
        start = cycle;
        forever begin
            @(posedge clk);
            if (rep_ready_s && rst_n) break;
            if (cycle - start > READY_TIMEOUT_CYCLES) begin
                fail("report not accepted");
                break;
            end
        end
        @(negedge clk);
        rake_rep_valid = 1'b0;
    endtask

    function automatic logic [143:0] tracking_values(input int early, input int prompt, input int late);
        logic [143:0] values;
        values = '0;
        for (int antenna = 0; antenna < 2; antenna++) begin
            values[12 * (6 * antenna) +: 12] = 12'(early);
            values[12 * (6 * antenna + 1) +: 12] = 12'(early / 2);
            values[12 * (6 * antenna + 2) +: 12] = 12'(prompt);
            values[12 * (6 * antenna + 3) +: 12] = 12'(-prompt / 3);
            values[12 * (6 * antenna + 4) +: 12] = 12'(late);
            values[12 * (6 * antenna + 5) +: 12] = 12'(-late);
        end
        return values;
    endfunction

    function automatic logic [63:0] live_finger(input int delay_steps, input bit generation);
        return {1'b0, 1'b1, generation, 1'b0, 4'd0, 16'd0, 16'd0, 10'(delay_steps), 14'd0};
    endfunction

    // Track one report on a live finger and check the finger and pilot words
    task automatic tracking_check(input int user, input int finger, input int early, input int late,
                                  input string what);
        int address;
        address = user * 8 + finger;
        send_report(make_report(user, finger, 1'b0, 1'b0, finger_model[address][61],
                                tracking_values(early, 700, late)));
        quiesce();
        memory_expect(FINGER_MEMORY, address, what);
        memory_expect(PILOT0_MEMORY, address, what);
        memory_expect(PILOT1_MEMORY, address, what);
    endtask

    task automatic check_counters(input string what);
        apb_expect(STALE_REPORTS, 32'(stale_expected), {what, ", STALE_REPORTS"});
        apb_expect(DEAD_REPORTS, 32'(dead_expected), {what, ", DEAD_REPORTS"});
        apb_expect(LATE_FOLDS, 32'(late_expected), {what, ", LATE_FOLDS"});
        apb_expect(FRAME_COUNT, 32'(frame_expected), {what, ", FRAME_COUNT"});
    endtask

    task automatic check_config_registers(input string what);
        for (int address = LOOP_GAIN; address <= DEFAULT_CLAMPS; address += 4) begin
            apb_expect(12'(address), cfg_apb[address], what);
        end
        apb_expect(ID, ID_VALUE, what);
        apb_expect(MEM_ADDR, mem_addr_shadow, what);
        apb_expect(MEM_WDATA_LO, mem_wdata_lo_shadow, what);
        apb_expect(MEM_WDATA_HI, mem_wdata_hi_shadow, what);
    endtask

    // Check a sample of every memory against the bench's contents
    task automatic check_memories(input string what);
        int addresses [5] = '{0, 1, 341, 682, 1023};
        for (int memory = 0; memory < 4; memory++) begin
            foreach (addresses[i]) memory_expect(memory, addresses[i], what);
        end
        memory_expect(ACCUMULATOR_MEMORY, 0, what);
        memory_expect(ACCUMULATOR_MEMORY, 255, what);
        memory_expect(OUTER_MEMORY, 0, what);
        memory_expect(OUTER_MEMORY, 201, what);
        memory_expect(OUTER_MEMORY, 255, what);
    endtask

    // registers: APB map, indirect access and configuration in the core
    task automatic run_registers();
        logic [31:0] data;
        logic [31:0] patterns [3] = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5C3_5A3C};
        logic [11:0] read_only [10] = '{ID, STALE_REPORTS, DEAD_REPORTS, LATE_FOLDS, CRC_OVERFLOWS,
                                        DEFERRED, FRAME_COUNT, STATUS, MEM_RDATA_LO, MEM_RDATA_HI};
        logic [11:0] undefined [10] = '{12'h024, 12'h03C, 12'h05C, 12'h07C, 12'h098, 12'h0FC,
                                        12'h100, 12'h400, 12'h800, 12'hFFC};
        logic [31:0] previous [10];
        int overflows;
        logic [63:0] word;
        logic [9:0] first_delay;

        power_on();

        // check reset values and wait states
        $display("[%0d] registers: reset values", cycle);
        check_config_registers("reset value");
        apb_expect(CRC_OVERFLOWS, 32'h0, "reset value");
        apb_expect(DEFERRED, 32'h0, "reset value");
        apb_expect(STATUS, 32'h1, "STATUS after initialization");
        check_counters("after power-on");

        // write every RW field
        $display("[%0d] registers: read and write of every RW register", cycle);
        for (int address = LOOP_GAIN; address <= MEM_WDATA_HI; address += 4) begin
            if (field_mask(12'(address)) == 0) continue;
            foreach (patterns[i]) begin
                apb_write(12'(address), patterns[i]);
                apb_expect(12'(address), patterns[i] & field_mask(12'(address)), "RW field");
            end
        end
        config_reset_values(cfg_apb);
        for (int address = LOOP_GAIN; address <= DEFAULT_CLAMPS; address += 4) begin
            apb_write(12'(address), cfg_apb[address]);
        end
        apb_write(MEM_ADDR, 32'h0);
        apb_write(MEM_WDATA_LO, 32'h0);
        apb_write(MEM_WDATA_HI, 32'h0);

        // count some dead and stale reports first, so that the RO counters hold values
        $display("[%0d] registers: reports for the counters", cycle);
        memory_write(FINGER_MEMORY, 26, live_finger(100, 1'b0));
        send_report(make_report(3, 2, 1'b0, 1'b0, 1'b1, tracking_values(300, 400, 200)));
        send_report(make_report(4, 5, 1'b0, 1'b0, 1'b0, tracking_values(300, 400, 200)));
        send_report(make_report(4, 6, 1'b0, 1'b0, 1'b1, tracking_values(300, 400, 200)));
        quiesce();
        check_counters("dead and stale reports");

        // read-only registers
        $display("[%0d] registers: writes to read-only registers", cycle);
        memory_read(OUTER_MEMORY, 3, word);
        foreach (read_only[i]) apb_read(read_only[i], previous[i]);
        foreach (read_only[i]) apb_expect_error(1'b1, read_only[i], 32'hFFFF_FFFF, "write to a read-only register");
        foreach (read_only[i]) apb_expect(read_only[i], previous[i], "read-only register after a write");

        // undefined addresses
        $display("[%0d] registers: undefined addresses", cycle);
        foreach (undefined[i]) begin
            apb_expect_error(1'b0, undefined[i], 32'h0, "read of an undefined address");
            apb_expect_error(1'b1, undefined[i], 32'hFFFF_FFFF, "write to an undefined address");
        end
        check_config_registers("after writes to undefined addresses");

        // invalid indirect commands
        $display("[%0d] registers: invalid MEM_CMD values and memories", cycle);
        memory_write(OUTER_MEMORY, 14, 64'hFFFF_5A5A_0001_2345);
        apb_write(MEM_ADDR, {14'h0, 10'd14, 5'h0, 3'd5});
        apb_write(MEM_WDATA_LO, 32'h1234_5678);
        apb_write(MEM_WDATA_HI, 32'h0000_9ABC);
        apb_expect_error(1'b1, MEM_CMD, 32'd0, "MEM_CMD 0");
        apb_expect_error(1'b1, MEM_CMD, 32'd3, "MEM_CMD 3");
        apb_expect_error(1'b1, MEM_CMD, 32'd4, "MEM_CMD 4");
        apb_expect_error(1'b1, MEM_CMD, 32'h0000_0101, "MEM_CMD 0x101");
        apb_expect_error(1'b1, MEM_CMD, 32'h8000_0002, "MEM_CMD 0x80000002");
        for (int memory = 1; memory <= 4; memory++) begin
            apb_write(MEM_ADDR, {14'h0, 10'd14, 5'h0, memory[2:0]});
            apb_expect_error(1'b1, MEM_CMD, 32'd2, $sformatf("indirect write to memory %0d", memory));
        end
        for (int memory = 6; memory <= 7; memory++) begin
            apb_write(MEM_ADDR, {14'h0, 10'd14, 5'h0, memory[2:0]});
            apb_expect_error(1'b1, MEM_CMD, 32'd1, $sformatf("indirect read of memory %0d", memory));
            apb_expect_error(1'b1, MEM_CMD, 32'd2, $sformatf("indirect write to memory %0d", memory));
        end
        memory_expect(OUTER_MEMORY, 14, "after invalid commands");
        memory_expect(FINGER_MEMORY, 14, "after invalid commands");
        for (int memory = 1; memory <= 4; memory++) memory_expect(memory, 14, "after refused writes");

        // indirect reads of all six memories, writes to the two writable ones
        $display("[%0d] registers: indirect access to all six memories", cycle);
        check_memories("after initialization");
        memory_write(FINGER_MEMORY, 1023, 64'h4ABC_DEF0_1234_5678);
        memory_write(OUTER_MEMORY, 255, 64'hBEEF_7F80_0011_0022);
        memory_write(OUTER_MEMORY, 254, 64'h0000_0000_00F0_0000);
        memory_expect(FINGER_MEMORY, 1023, "indirect write");
        memory_expect(OUTER_MEMORY, 255, "indirect write, bits 63:48 dropped");
        memory_expect(OUTER_MEMORY, 254, "indirect write");

        // LOOP_GAIN and LOCK reach the tracker
        $display("[%0d] registers: LOOP_GAIN and LOCK in the core", cycle);
        cfg_core = cfg_apb;
        memory_write(FINGER_MEMORY, 26, live_finger(100, 1'b0));
        tracking_check(3, 2, 900, 100, "update with reset gains");
        first_delay = finger_model[26][23:14];
        apb_write(LOOP_GAIN, 32'h0000_40FF);
        apb_write(LOCK, 32'h0081_0001);
        settle_config();
        memory_write(FINGER_MEMORY, 26, live_finger(100, 1'b0));
        tracking_check(3, 2, 900, 100, "update with written gains");
        if (finger_model[26][23:14] == first_delay || !finger_model[26][60]) begin
            fail($sformatf("bench: written gains give delay %0d locked %b, reset gains gave delay %0d",
                           finger_model[26][23:14], finger_model[26][60], first_delay));
        end

        // GUARD reaches the slot walk
        $display("[%0d] registers: GUARD in the core", cycle);
        apb_write(GUARD, 32'd600);
        settle_config();
        slot(1'b1);
        wait_walk("GUARD 600");
        cycles(400);
        apb_write(GUARD, 32'd40);
        settle_config();
        slot(1'b0);
        wait_walk("GUARD 40");

        // a fold for the bank being walked is dropped and counted
        $display("[%0d] registers: late fold", cycle);
        apb_write(GUARD, 32'd24);
        settle_config();
        send_report(make_report(4, 5, 1'b0, 1'b0, 1'b0, tracking_values(300, 400, 200)));
        slot(1'b1);
        wait_walk("GUARD 24");
        send_report(make_report(3, 2, 1'b0, 1'b1, 1'b0, tracking_values(500, 600, 400)));
        late_expected++;
        quiesce();
        memory_expect(FINGER_MEMORY, 26, "report with the last flag");
        memory_expect(PILOT0_MEMORY, 26, "pilot words cleared by the fold");
        memory_expect(PILOT1_MEMORY, 26, "pilot words cleared by the fold");
        memory_expect(ACCUMULATOR_MEMORY, 3, "late fold dropped");
        memory_expect(ACCUMULATOR_MEMORY, 131, "late fold dropped");
        check_counters("late fold");

        // CRC bursts: the stated bound loses nothing, beyond it every drop is counted
        $display("[%0d] registers: CRC bursts", cycle);
        memory_write(OUTER_MEMORY, 181, 64'h0000_7F80_0001_0001);
        cycles(20);
        @(negedge clk);
        for (int i = 0; i < 16; i++) begin
            crc_valid = 1'b1;
            crc_user = 7'd90;
            crc_ok = 1'b0;
            @(negedge clk);
        end
        crc_valid = 1'b0;
        cycles(100);
        memory_expect(OUTER_MEMORY, 180, "16 results in 16 cycles");
        apb_expect(CRC_OVERFLOWS, 32'h0, "16 results in 16 cycles");
        @(negedge clk);
        for (int i = 0; i < 48; i++) begin
            crc_valid = 1'b1;
            crc_user = 7'd90;
            crc_ok = 1'b0;
            @(negedge clk);
        end
        crc_valid = 1'b0;
        cycles(200);
        apb_read(CRC_OVERFLOWS, data);
        overflows = int'(data);
        $display("[%0d] 48 results back to back: CRC_OVERFLOWS %0d", cycle, overflows);
        if (overflows > 32) fail($sformatf("CRC_OVERFLOWS: expected at most 32 of 48, saw %0d", overflows));
        outer_model[180][23:0] = outer_model[180][23:0] - 24'(overflows);
        memory_expect(OUTER_MEMORY, 180, "burst beyond the bound, each drop counted");
        memory_expect(OUTER_MEMORY, 181, "burst beyond the bound");

        check_counters("end of run");
    endtask

    // Random inputs on every port
    task automatic random_inputs(input int count);
        for (int i = 0; i < count; i++) begin
            @(negedge clk);
            rake_rep_valid = 1'($urandom);
            rake_rep_data = {$urandom, $urandom, $urandom, $urandom, $urandom};
            rake_cmd_ready = 1'($urandom);
            srch_valid = 1'($urandom);
            srch_user = 7'($urandom);
            srch_bin = 8'($urandom);
            srch_power = 16'($urandom);
            crc_valid = 1'($urandom);
            crc_user = 7'($urandom);
            crc_ok = 1'($urandom);
            slot_strobe = ($urandom_range(0, 31) == 0);
            frame_strobe = 1'($urandom);
            scan_en = ($urandom_range(0, 15) == 0);
            test_mode = ($urandom_range(0, 15) == 0);
            scan_in = 8'($urandom);
            mbist_en = ($urandom_range(0, 7) == 0);
            mbist_sel = 3'($urandom);
            mbist_addr = 10'($urandom);
            mbist_wdata = {$urandom, $urandom};
            mbist_write = 1'($urandom);
            mbist_read = 1'($urandom);
            if (i % 2 == 0) begin
                psel = 1'($urandom);
                penable = 1'($urandom);
                pwrite = 1'($urandom);
                paddr = 12'($urandom_range(0, 63) * 4);
                pwdata = $urandom;
            end
        end
        @(negedge clk);
        rake_rep_valid = 1'b0;
        rake_cmd_ready = 1'b1;
        srch_valid = 1'b0;
        crc_valid = 1'b0;
        slot_strobe = 1'b0;
        frame_strobe = 1'b0;
        scan_en = 1'b0;
        test_mode = 1'b0;
        scan_in = '0;
        mbist_en = 1'b0;
        mbist_write = 1'b0;
        mbist_read = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
    endtask

    // Program a configuration that differs from the reset values
    task automatic program_config();
        apb_write(LOOP_GAIN, 32'h0000_1880);
        apb_write(LOCK, 32'h0062_0300);
        apb_write(GUARD, 32'h0000_0050);
        apb_write(DEFAULT_TARGET, 32'h0000_FF40);
        apb_write(DEFAULT_STEPS, 32'h0021_0432);
        apb_write(DEFAULT_CLAMPS, 32'h0000_7F81);
        apb_write(MEM_WDATA_LO, 32'h0BAD_CAFE);
        apb_write(MEM_WDATA_HI, 32'h0000_1357);
    endtask

    // resets: each reset alone in mid-traffic, at minimum length, and together from a random start
    task automatic run_resets();
        logic [31:0] data;
        logic [63:0] word;

        // random start, then both resets together at their minimum length
        $display("[%0d] resets: random inputs before reset", cycle);
        rst_n = 1'b0;
        presetn = 1'b0;
        cycles(3);
        #1.3;
        rst_n = 1'b1;
        presetn = 1'b1;
        random_inputs(400);
        cycles(4);
        fork
            core_reset(8);
            apb_reset(4);
        join
        cfg_core = cfg_apb;
        sweep_models();
        $display("[%0d] resets: both released, APB access in the first pclk cycle", cycle);
        apb_expect(ID, ID_VALUE, "first access after both resets");
        apb_expect(STATUS, 32'h1, "STATUS read during initialization");
        if (phase != PHASE_RUN) fail("STATUS read completed before the ports came ready");
        wait_ready("both resets");
        check_config_registers("after both resets");
        check_counters("after both resets");
        apb_expect(CRC_OVERFLOWS, 32'h0, "after both resets");
        check_memories("after both resets");

        // build traffic and state that the core reset must clear
        $display("[%0d] resets: traffic before the core reset", cycle);
        program_config();
        settle_config();
        memory_write(FINGER_MEMORY, 26, live_finger(200, 1'b1));
        memory_write(OUTER_MEMORY, 201, 64'h0000_6090_0200_0100);
        send_report(make_report(3, 2, 1'b0, 1'b0, 1'b0, tracking_values(100, 100, 100)));
        tracking_check(3, 2, 200, 800, "programmed gains");
        slot(1'b1);
        wait_walk("programmed GUARD");
        report_traffic = 1'b1;
        search_traffic = 1'b1;
        crc_traffic = 1'b1;
        memory_read(OUTER_MEMORY, 60, word);
        cycles(300);

        // core reset alone in mid-walk, with a STATUS read in flight
        $display("[%0d] resets: core reset alone in mid-traffic", cycle);
        slot(1'b0);
        cycles(int'(cfg_core[GUARD]) + 20);
        status_read = '0;
        status_done = 0;
        fork
            begin
                apb_read(STATUS, status_read);
                status_done = cycle;
            end
            begin
                pclk_cycles(1);
                crc_traffic = 1'b0;
                core_reset(8);
            end
        join_none
        cycles(20);

        // CRC results and strobes during the sweep are ignored
        for (int i = 0; i < 4; i++) begin
            @(negedge clk);
            crc_valid = 1'b1;
            crc_user = 7'd50;
            crc_ok = 1'b0;
            slot_strobe = (i == 0);
            frame_strobe = (i == 0);
            @(negedge clk);
            crc_valid = 1'b0;
            slot_strobe = 1'b0;
            frame_strobe = 1'b0;
            cycles(200);
        end

        // CRC result and strobe in the first cycle after the sweep
        while (!srch_ready) @(negedge clk);
        crc_valid = 1'b1;
        crc_user = 7'd51;
        crc_ok = 1'b0;
        slot_strobe = 1'b1;
        frame_strobe = 1'b1;
        @(negedge clk);
        crc_valid = 1'b0;
        slot_strobe = 1'b0;
        frame_strobe = 1'b0;
        if (phase != PHASE_RUN) fail("bench: ports ready but phase not running");
        if (first_bin_after_init != first_ready_cycle) begin
            fail($sformatf("profile bin offered in the first ready cycle %0d was taken at %0d",
                           first_ready_cycle, first_bin_after_init));
        end
        if (first_report_after_init < 0 || first_report_after_init - first_ready_cycle > 3) begin
            cycles(4);
            if (first_report_after_init < 0 || first_report_after_init - first_ready_cycle > 3) begin
                fail($sformatf("report offered through the reset: not taken within 3 cycles of ready (cycle %0d, taken %0d)",
                               first_ready_cycle, first_report_after_init));
            end
        end
        wait_walk("strobe in the first cycle");
        wait (status_done > 0);
        if (status_read !== 32'h1) fail($sformatf("STATUS read across the core reset: expected 1, saw %08h", status_read));
        if (status_done < first_ready_cycle) begin
            fail($sformatf("STATUS read across the core reset completed at %0d, before the sweep ended at %0d",
                           status_done, first_ready_cycle));
        end
        crc_traffic = 1'b1;
        cycles(400);
        crc_traffic = 1'b0;
        quiesce();
        search_traffic = 1'b0;

        // APB side unchanged, core on the APB configuration
        $display("[%0d] resets: after the core reset", cycle);
        check_config_registers("APB side after the core reset");
        check_counters("counters after the core reset");
        apb_expect(CRC_OVERFLOWS, 32'h0, "counters after the core reset");
        memory_expect(OUTER_MEMORY, 100, "CRC during the sweep ignored");
        memory_expect(OUTER_MEMORY, 102, "CRC in the first ready cycle");
        memory_expect(OUTER_MEMORY, 60, "default target from the APB configuration");
        memory_expect(OUTER_MEMORY, 61, "default steps from the APB configuration");
        memory_expect(OUTER_MEMORY, 201, "outer-loop word swept");
        for (int user = 30; user < 38; user++) memory_expect(OUTER_MEMORY, 2 * user, "CRC traffic after the reset");
        memory_expect(FINGER_MEMORY, 26, "finger state swept");
        memory_write(FINGER_MEMORY, 26, live_finger(300, 1'b0));
        tracking_check(3, 2, 1000, 50, "gains from the APB configuration after the core reset");

        // APB access in the first pclk cycle after a core reset of minimum length
        $display("[%0d] resets: APB access in the first pclk cycle after the core reset", cycle);
        status_read = '0;
        fork
            core_reset(8);
            begin
                wait (rst_n == 1'b0);
                wait (rst_n == 1'b1);
                apb_read(STATUS, status_read);
                status_done = cycle;
            end
        join
        if (status_read !== 32'h1) fail($sformatf("STATUS read at the end of the core reset: expected 1, saw %08h", status_read));
        if (phase != PHASE_RUN) fail("STATUS read completed before the ports came ready");
        wait_ready("second core reset");
        check_counters("after the second core reset");

        // APB reset alone in mid-traffic, with a core read in flight
        $display("[%0d] resets: APB reset alone in mid-traffic", cycle);
        memory_write(FINGER_MEMORY, 26, live_finger(400, 1'b1));
        memory_write(OUTER_MEMORY, 14, 64'h0000_0000_0003_0000);
        memory_write(OUTER_MEMORY, 15, 64'h0000_7080_0100_0200);
        report_traffic = 1'b1;
        search_traffic = 1'b1;
        crc_traffic = 1'b1;
        cycles(100);
        fork
            begin
                logic [31:0] unused;
                bit error;
                int waits;
                bit aborted;
                apb_access(1'b0, DEAD_REPORTS, 32'h0, unused, error, waits, aborted);
            end
            begin
                pclk_cycles(2);
                apb_reset(4);
            end
        join

        // first pclk cycle after the APB reset
        apb_expect(LOOP_GAIN, 32'h0000_0420, "first access after the APB reset");
        apb_expect(STATUS, 32'h1, "core unaffected by the APB reset");
        check_config_registers("after the APB reset");
        settle_config();
        cycles(300);
        crc_traffic = 1'b0;
        quiesce();
        search_traffic = 1'b0;
        check_counters("counters kept over the APB reset");
        memory_expect(FINGER_MEMORY, 26, "finger state kept over the APB reset");
        memory_expect(OUTER_MEMORY, 14, "outer-loop state kept over the APB reset");
        memory_expect(OUTER_MEMORY, 15, "outer-loop state kept over the APB reset");
        for (int user = 30; user < 38; user++) memory_expect(OUTER_MEMORY, 2 * user, "CRC traffic over the APB reset");
        tracking_check(3, 2, 100, 1000, "reset gains after the APB reset");
        slot(1'b0);
        wait_walk("reset GUARD after the APB reset");

        // APB reset of minimum length with nothing in flight, then the core resumes
        apb_write(GUARD, 32'd30);
        settle_config();
        apb_reset(4);
        apb_expect(GUARD, 32'h0000_0100, "GUARD after the second APB reset");
        settle_config();
        slot(1'b1);
        wait_walk("GUARD reset value after the second APB reset");
        check_counters("end of run");
    endtask

    // Measure one undisturbed indirect write, in clk cycles from its setup phase
    task automatic measure_indirect_write(output int length);
        longint start;
        apb_write(MEM_ADDR, {14'h0, 10'd201, 5'h0, 3'd5});
        apb_write(MEM_WDATA_LO, outer_model[201][31:0]);
        apb_write(MEM_WDATA_HI, {16'h0, outer_model[201][47:32]});
        start = cycle;
        apb_write(MEM_CMD, 32'd2);
        length = int'(cycle - start);
        $display("[%0d] indirect write takes %0d clk cycles", cycle, length);
    endtask

    function automatic logic [47:0] sweep_word(input int point);
        logic [47:0] word;
        word = {8'(8'h40 + point), 8'(8'hC0 - point), 16'(16'h1000 + 16'h0101 * point), 16'(16'h0F0F ^ (point * 16'h0123))};
        return word;
    endfunction

    // core_sweep: core reset in each cycle of a configuration load and an indirect write
    task automatic run_core_sweep();
        int length;
        int points;
        logic [47:0] written;
        logic [63:0] word;
        logic [31:0] target;
        logic [31:0] unused;
        bit error;
        int waits;
        bit aborted;

        power_on();
        measure_indirect_write(length);
        points = length + 24;
        if (points > 40) points = 40;

        for (int point = 0; point < points; point++) begin
            written = sweep_word(point);
            target = 32'(16'h0100 + 16'h0011 * point);
            apb_write(MEM_ADDR, {14'h0, 10'd201, 5'h0, 3'd5});
            apb_write(MEM_WDATA_LO, written[31:0]);
            apb_write(MEM_WDATA_HI, {16'h0, written[47:32]});

            // configuration load and indirect write, core reset at an offset of point cycles
            @(negedge pclk);
            fork
                begin
                    apb_write(DEFAULT_TARGET, target);
                    apb_access(1'b1, MEM_CMD, 32'd2, unused, error, waits, aborted);
                end
                begin
                    #(clk_period_ns * point + 0.9);
                    rst_n = 1'b0;
                    phase = PHASE_RESET;
                    phase_since = cycle;
                    walk_active = 1'b0;
                    clear_core_counters();
                    #(clk_period_ns * 8);
                    rst_n = 1'b1;
                    phase = PHASE_INIT;
                    phase_since = cycle;
                end
            join
            if (aborted) fail($sformatf("point %0d: indirect write across the core reset did not complete", point));
            if (error) $display("[%0d] point %0d: indirect write across the core reset ended with pslverr", cycle, point);
            cfg_core = cfg_apb;
            sweep_models();
            wait_ready($sformatf("point %0d", point));

            // new default target everywhere, user 100 word 1 either swept or written
            memory_read(OUTER_MEMORY, 201, word);
            if (word !== {16'h0, outer_default(1)} && word !== {16'h0, written}) begin
                fail($sformatf("point %0d: outer-loop word 201 expected %012h (swept) or %012h (written), saw %016h",
                               point, outer_default(1), written, word));
            end
            outer_model[201] = word[47:0];
            memory_expect(OUTER_MEMORY, 200, $sformatf("point %0d, new default target", point));
            memory_expect(OUTER_MEMORY, 0, $sformatf("point %0d", point));
            memory_expect(OUTER_MEMORY, 203, $sformatf("point %0d", point));
            memory_expect(FINGER_MEMORY, 201, $sformatf("point %0d", point));
            $display("[%0d] point %0d of %0d done", cycle, point + 1, points);
        end
        check_counters("end of run");
    endtask

    // apb_sweep: APB reset in each cycle of a configuration load and an indirect write
    task automatic run_apb_sweep();
        int length;
        int points;
        int address;
        logic [47:0] written;
        logic [47:0] old;
        logic [47:0] other;
        logic [63:0] word;
        logic [31:0] unused;
        bit error;
        int waits;
        bit aborted;

        power_on();
        memory_write(FINGER_MEMORY, 0, 64'h0000_0000_0000_0000);
        memory_write(FINGER_MEMORY, 200, 64'h0000_1111_2222_3333);
        memory_write(OUTER_MEMORY, 200, 64'h0000_0000_0001_0000);
        measure_indirect_write(length);
        points = length + 24;
        if (points > 48) points = 48;

        for (int point = 0; point < points; point++) begin
            address = 200 + point % 2;
            written = sweep_word(point);
            if (address == 200) written[47:24] = 24'h0;
            old = outer_model[address];
            other = outer_model[address ^ 1];
            apb_write(MEM_ADDR, {14'h0, address[9:0], 5'h0, 3'd5});
            apb_write(MEM_WDATA_LO, written[31:0]);
            apb_write(MEM_WDATA_HI, {16'h0, written[47:32]});

            // configuration load and indirect write, APB reset at an offset of point cycles
            @(negedge pclk);
            fork
                begin
                    apb_access(1'b1, LOOP_GAIN, 32'h0000_7FF0, unused, error, waits, aborted);
                    if (!aborted) apb_access(1'b1, MEM_CMD, 32'd2, unused, error, waits, aborted);
                end
                begin
                    #(clk_period_ns * point + 0.9);
                    presetn = 1'b0;
                    #(2.0 * PCLK_HALF_NS * 4);
                    presetn = 1'b1;
                    apb_release_time = $realtime;
                end
            join
            config_reset_values(cfg_apb);
            mem_addr_shadow = '0;
            mem_wdata_lo_shadow = '0;
            mem_wdata_hi_shadow = '0;

            // APB side at reset values, then the core on them
            apb_expect(LOOP_GAIN, 32'h0000_0420, $sformatf("point %0d", point));
            apb_expect(MEM_ADDR, 32'h0, $sformatf("point %0d", point));
            apb_expect(MEM_WDATA_LO, 32'h0, $sformatf("point %0d", point));
            settle_config();

            // the written word is old or new, never a mixture, and no other word changes
            memory_read(OUTER_MEMORY, address, word);
            if (!aborted && word !== {16'h0, written}) begin
                fail($sformatf("point %0d: completed indirect write, word %0d expected %012h, saw %016h",
                               point, address, written, word));
            end else if (word !== {16'h0, written} && word !== {16'h0, old}) begin
                fail($sformatf("point %0d: word %0d expected %012h (old) or %012h (written), saw %016h",
                               point, address, old, written, word));
            end
            outer_model[address] = word[47:0];
            memory_expect(OUTER_MEMORY, address ^ 1, $sformatf("point %0d, other word of user 100", point));
            memory_expect(OUTER_MEMORY, 0, $sformatf("point %0d", point));
            memory_expect(FINGER_MEMORY, 0, $sformatf("point %0d", point));
            memory_expect(FINGER_MEMORY, address, $sformatf("point %0d", point));

            // the core tracks with the reset gains
            memory_write(FINGER_MEMORY, 26, live_finger(100 + point, 1'($urandom)));
            tracking_check(3, 2, 900, 100, $sformatf("point %0d, reset gains", point));
            $display("[%0d] point %0d of %0d done", cycle, point + 1, points);
        end
        check_counters("end of run");
    endtask

    // Slot-accumulator word after a single-pilot fold into an empty word
    function automatic logic [63:0] single_fold_word(input logic [159:0] report);
        longint signal;
        signal = 0;
        for (int antenna = 0; antenna < 2; antenna++) begin
            signal += report_value(report, 6 * antenna + 2) ** 2 + report_value(report, 6 * antenna + 3) ** 2;
        end

        // With one pilot the energy equals the signal, so the interference term is zero.
        return {3'b000, 5'd2, 28'd0, 28'(signal >> 6)};
    endfunction

    // read_sweep: APB reset in each cycle of an indirect read held back by walk and fold traffic
    task automatic run_read_sweep();
        int points;
        int held_user;
        int user;
        logic [159:0] report;
        logic [63:0] expected;
        logic [63:0] word;
        logic [31:0] unused;
        bit error;
        int waits;
        bit aborted;

        power_on();
        points = 16;
        held_user = 64;
        for (int finger = 0; finger < 8; finger++) begin
            memory_write(FINGER_MEMORY, 8 * fold_user + finger, live_finger(100 + 10 * finger, 1'b0));
        end
        for (int point = 0; point < points; point++) begin
            memory_write(FINGER_MEMORY, 8 * (20 + point), live_finger(300, 1'b0));
        end

        for (int point = 0; point < points; point++) begin
            user = 20 + point;

            // close bank 0 at the strobe, then fold one pilot of the user into bank 1
            send_report(make_report(5, 0, 1'b0, 1'b0, 1'b0, tracking_values(100, 100, 100)));
            slot(1'b0);
            report = make_report(user, 0, 1'b1, 1'b1, 1'b0, tracking_values(300, 400, 200));
            send_report(report);
            expected = single_fold_word(report);

            // fill the port cycles that the walk leaves with folds
            wait (walk_next_user >= 4);
            fold_traffic = 1'b1;
            cycles(12);

            // indirect read of another word, APB reset point pclk cycles into its MEM_CMD write
            fork
                begin
                    apb_write(MEM_ADDR, {14'h0, 10'(128 + held_user), 5'h0, 3'(ACCUMULATOR_MEMORY)});
                    apb_access(1'b1, MEM_CMD, 32'd1, unused, error, waits, aborted);
                end
                begin
                    wait (psel && paddr == MEM_CMD);
                    pclk_cycles(point);
                    presetn = 1'b0;
                    #(2.0 * PCLK_HALF_NS * 4);
                    presetn = 1'b1;
                    apb_release_time = $realtime;
                end
            join
            config_reset_values(cfg_apb);
            mem_addr_shadow = '0;
            mem_wdata_lo_shadow = '0;
            mem_wdata_hi_shadow = '0;

            // the next indirect read returns its own word, whatever became of the first
            memory_read(ACCUMULATOR_MEMORY, 128 + user, word);
            if (word !== expected) begin
                fail($sformatf("point %0d: slot accumulator word %0d after the APB reset expected %016h, saw %016h",
                               point, 128 + user, expected, word));
            end
            fold_traffic = 1'b0;
            wait_walk($sformatf("point %0d", point));
            quiesce();
            memory_expect(ACCUMULATOR_MEMORY, 128 + held_user, $sformatf("point %0d, word of the first read", point));
            $display("[%0d] point %0d of %0d done, APB reset %0d pclk cycles into MEM_CMD", cycle, point + 1, points,
                     point);
        end
        check_counters("end of run");
    endtask

    // Memory-test port accesses
    task automatic test_write(input int memory, input int address, input logic [63:0] data);
        @(negedge clk);
        mbist_sel = memory[2:0];
        mbist_addr = address[9:0];
        mbist_wdata = data;
        mbist_write = 1'b1;
        mbist_read = 1'b0;
        @(negedge clk);
        mbist_write = 1'b0;
    endtask

    function automatic logic [63:0] width_mask(input int memory);
        case (memory)
            CANDIDATE_MEMORY: return 64'h0000_0000_FFFF_FFFF;
            OUTER_MEMORY: return 64'h0000_FFFF_FFFF_FFFF;
            default: return 64'hFFFF_FFFF_FFFF_FFFF;
        endcase
    endfunction

    function automatic logic [63:0] test_pattern(input int memory, input int address, input int pass);
        logic [63:0] word;
        word = {8'(memory), 8'(pass), 6'h0, address[9:0], 32'h0} ^ {32'hA5A5_5A5A, address[9:0], 6'h15, 16'h3C3C};
        if (pass == 1) word = ~word;
        if (pass == 2) word = (address % 2 == 0) ? 64'h0 : 64'hFFFF_FFFF_FFFF_FFFF;
        return word & width_mask(memory);
    endfunction

    // Read a list of words back to back and check each three cycles after its read
    task automatic test_read_check(input int memory, input int addresses [7], input int pass, input int gap,
                                   input bit expect_match);
        longint read_cycle [7];
        logic [63:0] seen;
        logic [63:0] mask;
        mask = width_mask(memory);
        foreach (addresses[i]) begin
            @(negedge clk);
            mbist_sel = memory[2:0];
            mbist_addr = addresses[i][9:0];
            mbist_read = 1'b1;
            read_cycle[i] = cycle + 1;
            @(negedge clk);
            mbist_read = 1'b0;
            if (gap > 1) cycles(gap - 1);
        end
        cycles(8);
        foreach (addresses[i]) begin
            logic [63:0] expected;
            expected = test_pattern(memory, addresses[i], pass);
            seen = rdata_history[(read_cycle[i] + 4) % 256];
            if (!expect_match) begin
                if ((seen & mask) === expected) begin
                    fail($sformatf("test_mode high: memory %0d word %0d read %016h through the test port",
                                   memory, addresses[i], expected));
                end
                continue;
            end
            if ((seen & mask) !== expected) begin
                string found;
                found = "not within 6 edges";
                for (int lag = 7; lag >= 2; lag--) begin
                    if ((rdata_history[(read_cycle[i] + lag) % 256] & mask) === expected) found = $sformatf("from edge %0d after the read", lag - 1);
                end
                fail($sformatf("mbist_rdata of memory %0d word %0d from the third edge after the read: expected %016h, saw %016h (expected word seen %s)",
                               memory, addresses[i], expected, seen & mask, found));
            end
            if (gap >= 6) begin
                for (int lag = 5; lag < 7; lag++) begin
                    if ((rdata_history[(read_cycle[i] + lag) % 256] & mask) !== expected) begin
                        fail($sformatf("mbist_rdata of memory %0d word %0d not held %0d cycles after the read",
                                       memory, addresses[i], lag));
                    end
                end
            end
        end
    endtask

    task automatic enter_test(input string what);
        @(negedge clk);
        mbist_en = 1'b1;
        phase = PHASE_TEST;
        test_since = cycle;
        $display("[%0d] %s: mbist_en raised", cycle, what);
    endtask

    task automatic leave_test(input string what);
        @(negedge clk);
        mbist_en = 1'b0;
        cfg_core = cfg_apb;
        sweep_models();
        phase = PHASE_INIT;
        phase_since = cycle;
        first_report_after_init = -1;
        first_bin_after_init = -1;
        $display("[%0d] %s: mbist_en lowered", cycle, what);
        wait_ready(what);
    endtask

    // memtest: entry and exit in mid-traffic, patterns on all six memories, test_mode keeps the port off
    task automatic run_memtest();
        int addresses [6][7] = '{'{0, 1, 2, 341, 682, 1022, 1023},
                                '{0, 1, 2, 341, 682, 1022, 1023},
                                '{0, 1, 2, 341, 682, 1022, 1023},
                                '{0, 1, 2, 341, 682, 1022, 1023},
                                '{0, 1, 2, 85, 170, 254, 255},
                                '{0, 1, 2, 85, 170, 254, 255}};
        logic [31:0] data;
        longint start;

        power_on();
        apb_write(GUARD, 32'd64);
        apb_write(DEFAULT_TARGET, 32'h0000_0180);
        settle_config();
        memory_write(FINGER_MEMORY, 26, live_finger(150, 1'b0));
        tracking_check(3, 2, 700, 300, "before the memory test");
        slot(1'b1);
        wait_walk("before the memory test");

        // traffic, then memory test entry at full report rate
        report_traffic = 1'b1;
        search_traffic = 1'b1;
        crc_traffic = 1'b1;
        cycles(300);
        crc_traffic = 1'b0;
        cycles(100);
        enter_test("entry in mid-traffic");
        start = cycle;
        do begin
            apb_read(STATUS, data);
        end while (data[1] == 1'b0 && cycle - start < 200);
        if (data !== 32'h2) fail($sformatf("STATUS in memory test: expected 00000002, saw %08h", data));
        cycles(TEST_SETTLE_CYCLES);

        // write and read patterns on all six memories
        for (int pass = 0; pass < 3; pass++) begin
            $display("[%0d] memtest: pattern pass %0d", cycle, pass);
            for (int memory = 0; memory < 6; memory++) begin
                foreach (addresses[memory][i]) test_write(memory, addresses[memory][i], test_pattern(memory, addresses[memory][i], pass));
                test_read_check(memory, addresses[memory], pass, (pass == 1) ? 8 : 1, 1'b1);
            end
        end
        apb_read(STATUS, data);
        if (data !== 32'h2) fail($sformatf("STATUS at the end of the memory test: expected 00000002, saw %08h", data));

        // exit in mid-traffic, sweep reruns
        leave_test("exit in mid-traffic");
        cycles(200);
        quiesce();
        search_traffic = 1'b0;
        $display("[%0d] memtest: memories after the sweep", cycle);
        for (int memory = 0; memory < 6; memory++) begin
            foreach (addresses[memory][i]) memory_expect(memory, addresses[memory][i], "after the memory test");
        end
        apb_expect(STATUS, 32'h1, "STATUS after the memory test");
        check_counters("counters kept over the memory test");

        // traffic resumes
        $display("[%0d] memtest: traffic after the memory test", cycle);
        memory_write(FINGER_MEMORY, 26, live_finger(150, 1'b1));
        tracking_check(3, 2, 300, 700, "after the memory test");
        crc_traffic = 1'b1;
        report_traffic = 1'b1;
        search_traffic = 1'b1;
        cycles(300);
        crc_traffic = 1'b0;
        slot(1'b1);
        wait_walk("after the memory test");
        quiesce();
        search_traffic = 1'b0;
        for (int user = 30; user < 38; user++) memory_expect(OUTER_MEMORY, 2 * user, "CRC traffic after the memory test");

        // the parity that the last report before a memory test set names the first walk after it
        $display("[%0d] memtest: slot parity over a memory test", cycle);
        apb_write(GUARD, 32'h0001_0040);
        settle_config();
        for (int bank = 0; bank < 2; bank++) begin
            name_bank(1'(bank));
            enter_test($sformatf("parity %0d", bank));
            cycles(TEST_SETTLE_CYCLES);
            leave_test($sformatf("parity %0d", bank));
            slot(1'b0);
            wait_walk($sformatf("first walk after a memory test, parity %0d", bank));
            if (walk_bank != 1'(bank)) fail($sformatf("bench: walk after the memory test of bank %0d", walk_bank));
            slot(1'b0);
            wait_walk($sformatf("second walk after a memory test, parity %0d", bank));
        end

        // a report after the memory test sets the parity as usual
        name_bank(1'b0);
        enter_test("parity set after the test");
        cycles(TEST_SETTLE_CYCLES);
        leave_test("parity set after the test");
        walk_of_bank(1'b1, "walk named by a report after the memory test");

        // test_mode high keeps the test port off
        $display("[%0d] memtest: test_mode high", cycle);
        @(negedge clk);
        test_mode = 1'b1;
        cycles(4);
        enter_test("test_mode high");
        cycles(TEST_SETTLE_CYCLES + 16);
        for (int memory = 0; memory < 6; memory += 5) begin
            foreach (addresses[memory][i]) test_write(memory, addresses[memory][i], test_pattern(memory, addresses[memory][i], 0));
            test_read_check(memory, addresses[memory], 0, 1, 1'b0);
        end
        @(negedge clk);
        mbist_en = 1'b0;
        phase = PHASE_INIT;
        phase_since = cycle;
        cfg_core = cfg_apb;
        sweep_models();
        cycles(8);
        test_mode = 1'b0;
        wait_ready("after test_mode");
        check_memories("after test_mode");
        check_counters("end of run");
    endtask

    // Open a TPC_ALTERNATE change that the core may take from now on
    task automatic change_start(input bit value);
        wait (!change_open);
        change_old = cfg_core[GUARD][16];
        change_new = value;
        change_seen = 1'b0;
        change_user = -1;
        change_from = $realtime;
        change_by = 0;
        change_open = 1'b1;
    endtask

    // Set the deadline 100 pclk cycles from now
    task automatic change_deadline();
        change_by = $realtime + CONFIG_SETTLE_PCLK * 2.0 * PCLK_HALF_NS;
    endtask

    // Name the bank of the next walk with a report on a dead finger
    task automatic name_bank(input bit bank);
        send_report(make_report(122, 0, bank, 1'b0, 1'b0, tracking_values(100, 100, 100)));
        cycles(4);
    endtask

    task automatic walk_of_bank(input bit bank, input string what);
        name_bank(bank);
        slot(1'b0);
        wait_walk(what);
        if (walk_bank != bank) fail($sformatf("bench: %s walked bank %0d", what, walk_bank));
    endtask

    // Write TPC_ALTERNATE once the walk of bank 0 has reached user 8
    task automatic write_in_walk(input bit value);
        $display("[%0d] alternate: TPC_ALTERNATE %0d written during a walk", cycle, value);
        name_bank(1'b0);
        slot(1'b0);
        wait (walk_next_user >= 8);
        change_start(value);
        apb_write(GUARD, {15'h0, value, 16'd40});
        change_deadline();
        wait_walk($sformatf("TPC_ALTERNATE %0d written during the walk", value));
        if (!change_seen) fail($sformatf("TPC_ALTERNATE %0d written during the walk: no command showed it", value));
        settle_config();
    endtask

    // alternate: read-back of GUARD bit 16, the write's 100 pclk cycles and writes during a walk
    task automatic run_alternate();
        logic [31:0] patterns [5] = '{32'h0001_0028, 32'hFFFF_FFFF, 32'h0001_0000, 32'hFFFE_FFFF, 32'h0000_0028};
        realtime strobe_at;
        int guard;

        power_on();

        // read back bit 16 beside the guard
        $display("[%0d] alternate: GUARD read-back", cycle);
        apb_expect(GUARD, 32'h0000_0100, "GUARD reset value");
        foreach (patterns[i]) begin
            apb_write(GUARD, patterns[i]);
            apb_expect(GUARD, patterns[i] & 32'h0001_FFFF, "GUARD read-back");
        end
        check_config_registers("after the GUARD writes");
        settle_config();

        // every user without folds asks for more power with the bit at 0
        $display("[%0d] alternate: both banks with TPC_ALTERNATE 0", cycle);
        walk_of_bank(1'b0, "bank 0, TPC_ALTERNATE 0");
        walk_of_bank(1'b1, "bank 1, TPC_ALTERNATE 0");

        // strobe so that the first command is formed as the write's 100 pclk cycles end
        $display("[%0d] alternate: first command at the end of the write's 100 pclk cycles", cycle);
        name_bank(1'b0);
        change_start(1'b1);
        apb_write(GUARD, 32'h0001_0028);
        change_deadline();
        guard = int'(cfg_core[GUARD][15:0]);
        strobe_at = change_by - (guard + TPC_START_DELAY + 1) * clk_period_ns;
        if (strobe_at > $realtime) #(strobe_at - $realtime);
        slot(1'b0);
        wait_walk("first command at the deadline");
        settle_config();

        // the bit at 1 follows the bank, with and without a report naming it
        $display("[%0d] alternate: both banks with TPC_ALTERNATE 1", cycle);
        walk_of_bank(1'b1, "bank 1, TPC_ALTERNATE 1");
        walk_of_bank(1'b0, "bank 0, TPC_ALTERNATE 1");
        for (int k = 0; k < 4; k++) begin
            slot(1'b0);
            wait_walk("slot without reports, TPC_ALTERNATE 1");
            if (walk_bank != 1'(k % 2 == 0)) fail($sformatf("bench: slot %0d without reports walked bank %0d", k, walk_bank));
        end

        // writes during a walk, each way
        write_in_walk(1'b0);
        write_in_walk(1'b1);

        // a write of the guard alone during a walk changes no command
        $display("[%0d] alternate: GUARD bits 15:0 written during a walk", cycle);
        name_bank(1'b0);
        slot(1'b0);
        wait (walk_next_user >= 8);
        apb_write(GUARD, 32'h0001_0030);
        wait_walk("GUARD written during the walk");
        settle_config();
        walk_of_bank(1'b0, "bank 0 with GUARD 48");

        // with test_mode high the bit keeps its value, in a core reset so that the core stays defined
        $display("[%0d] alternate: TPC_ALTERNATE in test mode", cycle);
        apb_write(GUARD, 32'h0000_0030);
        settle_config();
        fork
            core_reset(200);
            begin
                wait (rst_n == 1'b0);
                @(negedge pclk);
                pwdata = 32'h0001_0000;
                test_mode = 1'b1;
                pclk_cycles(4);
                test_mode = 1'b0;
                pclk_cycles(2);
                pwdata = 32'h0;
            end
        join
        wait_ready("core reset around test_mode");
        check_config_registers("after test_mode with pwdata[16] high");
        walk_of_bank(1'b0, "bank 0 after test_mode");
        check_counters("end of run");
    endtask

    // alternate_resets: TPC_ALTERNATE over a core reset alone and an APB reset alone
    task automatic run_alternate_resets();
        power_on();
        apb_write(GUARD, 32'h0001_0028);
        settle_config();

        // core reset alone in mid-walk, with traffic on the other ports
        $display("[%0d] alternate_resets: core reset alone in mid-walk", cycle);
        search_traffic = 1'b1;
        crc_traffic = 1'b1;
        name_bank(1'b1);
        slot(1'b0);
        wait (walk_next_user >= 20);
        fork
            core_reset(8);
            begin
                wait (rst_n == 1'b0);
                wait (rst_n == 1'b1);
                apb_expect(GUARD, 32'h0001_0028, "first access after the core reset");
            end
        join
        wait_ready("core reset with TPC_ALTERNATE 1");
        crc_traffic = 1'b0;

        // the core takes the bit again from the APB side, and walks bank 0 first
        $display("[%0d] alternate_resets: walks after the core reset", cycle);
        slot(1'b0);
        wait_walk("first walk after the core reset");
        if (walk_bank != 1'b0) fail("bench: first walk after the core reset not of bank 0");
        slot(1'b0);
        wait_walk("second walk after the core reset");

        // hold the APB reset over a whole walk, which keeps the core's bit until after release
        $display("[%0d] alternate_resets: APB reset alone over a walk", cycle);
        name_bank(1'b0);
        fork
            begin
                apb_reset(300);
                change_start(1'b0);
                change_deadline();
                apb_expect(GUARD, 32'h0000_0100, "first access after the APB reset");
            end
            begin
                pclk_cycles(4);
                slot(1'b0);
                wait_walk("walk inside the APB reset");
                if (!presetn) $display("[%0d] alternate_resets: walk ended inside the APB reset", cycle);
                else fail("bench: walk not inside the APB reset");
            end
        join
        settle_config();
        walk_of_bank(1'b0, "bank 0 after the APB reset");

        // APB reset of minimum length in mid-walk
        $display("[%0d] alternate_resets: APB reset alone in mid-walk", cycle);
        apb_write(GUARD, 32'h0001_0028);
        settle_config();
        name_bank(1'b0);
        slot(1'b0);
        wait (walk_next_user >= 8);
        apb_reset(4);
        change_start(1'b0);
        change_deadline();
        apb_expect(GUARD, 32'h0000_0100, "first access after the APB reset of minimum length");
        wait_walk("APB reset in mid-walk");
        if (!change_seen) fail("APB reset in mid-walk: no command showed TPC_ALTERNATE 0");

        // APB reset with pwdata[16] left high, read back once the reset synchronizer has released
        $display("[%0d] alternate_resets: APB reset with pwdata[16] high", cycle);
        apb_write(GUARD, 32'h0001_0028);
        apb_reset(4);
        pclk_cycles(4);
        apb_expect(GUARD, 32'h0000_0100, "GUARD after an APB reset with pwdata[16] high");
        settle_config();
        walk_of_bank(1'b0, "bank 0 after the last APB reset");
        search_traffic = 1'b0;
        check_counters("end of run");
    endtask

    // Pulse a slot strobe that the edge ending cycle at samples
    task automatic strobe_at(input longint at);
        if (cycle >= at - 1) fail($sformatf("bench: strobe for cycle %0d asked at cycle %0d", at, cycle));
        while (cycle < at - 1) @(negedge clk);
        slot_strobe = 1'b1;
        @(negedge clk);
        slot_strobe = 1'b0;
    endtask

    // MEM_CMD transfer that must complete within the bound, in pclk cycles from its setup phase
    int indirect_longest = 0;

    task automatic timed_command(input int command, input string what);
        logic [31:0] unused;
        bit error;
        int waits;
        bit aborted;
        int length;
        apb_access(1'b1, MEM_CMD, 32'(command), unused, error, waits, aborted);
        length = waits + 2;
        if (length > indirect_longest) indirect_longest = length;
        if (aborted || error) begin
            fail($sformatf("%s: MEM_CMD %0d ended with pslverr %b, aborted %b", what, command, error, aborted));
        end
        if (length > INDIRECT_BOUND_PCLK) begin
            fail($sformatf("%s: MEM_CMD %0d took %0d pclk cycles to pready, expected at most %0d",
                           what, command, length, INDIRECT_BOUND_PCLK));
        end
    endtask

    task automatic timed_write(input int address, input logic [47:0] data, input string what);
        apb_write(MEM_ADDR, {14'h0, address[9:0], 5'h0, 3'(OUTER_MEMORY)});
        apb_write(MEM_WDATA_LO, data[31:0]);
        apb_write(MEM_WDATA_HI, {16'h0, data[47:32]});
        timed_command(2, $sformatf("%s, write of outer-loop word %0d", what, address));
        outer_model[address] = data;
    endtask

    task automatic timed_read(input int address, input string what);
        logic [31:0] low;
        logic [31:0] high;
        apb_write(MEM_ADDR, {14'h0, address[9:0], 5'h0, 3'(OUTER_MEMORY)});
        timed_command(1, $sformatf("%s, read of outer-loop word %0d", what, address));
        apb_read(MEM_RDATA_LO, low);
        apb_read(MEM_RDATA_HI, high);
        if ({high, low} !== {16'h0, outer_model[address]}) begin
            fail($sformatf("%s: outer-loop word %0d expected %012h, read %016h", what, address, outer_model[address],
                           {high, low}));
        end
    endtask

    task automatic read_overflows(output int count);
        logic [31:0] data;
        apb_read(CRC_OVERFLOWS, data);
        count = int'(data);
    endtask

    // Read the targets of users 64 to 127, compare them with the model and take them into it
    task automatic check_targets(input string what, input bit compare);
        logic [63:0] word;
        int mismatches;
        mismatches = 0;
        for (int user = 64; user < 128; user++) begin
            memory_read(OUTER_MEMORY, 2 * user, word);
            if (compare && word !== {16'h0, outer_model[2 * user]}) begin
                mismatches++;
                if (mismatches <= 4) begin
                    fail($sformatf("%s: target of user %0d expected %06h, saw %06h", what, user,
                                   outer_model[2 * user][23:0], word[23:0]));
                end
            end
            outer_model[2 * user] = word[47:0];
        end
        if (mismatches > 4) fail($sformatf("%s: %0d targets of users 64 to 127 differ from the model", what, mismatches));
    endtask

    // Outer-loop words of users 0 to 63 in random order
    task automatic shuffle_words(output int words [128]);
        foreach (words[i]) words[i] = i;
        for (int i = 127; i > 0; i--) begin
            int j;
            int kept;
            j = $urandom_range(0, i);
            kept = words[i];
            words[i] = words[j];
            words[j] = kept;
        end
    endtask

    // Indirect writes, each after the one before, while a pattern of results runs
    task automatic writes_under_results(input int pattern, input int count, input int least_cycles, input int results,
                                        input string what, output int written_words [128]);
        longint origin;
        logic [47:0] data;
        shuffle_words(written_words);
        origin = cycle + 2;
        start_pattern(pattern, origin, origin, (results > 0) ? origin + 3 * results : origin + 1000000, results);
        cycles(4);
        for (int k = 0; k < count; k++) begin
            data = {$urandom, $urandom};
            timed_write(written_words[k], data, $sformatf("%s, write %0d", what, k + 1));
        end
        if (results > 0) begin
            wait_pattern();
        end else begin
            while (cycle < origin + least_cycles) @(negedge clk);
            crc_pattern = PATTERN_NONE;
        end
        $display("[%0d] %s: %0d results in %0d cycles, %0d writes done", cycle, what, crc_pattern_sent,
                 cycle - origin, count);
        cycles(200);
    endtask

    // Write the target of user 100 while every result goes to that user, and
    // find the result after which the write landed
    task automatic write_in_order(input int pattern, input int trial);
        longint origin;
        longint command_start;
        longint command_end;
        logic [47:0] data;
        logic [63:0] word;
        logic [23:0] value;
        int first;
        int last;
        string places;
        string what;

        what = $sformatf("crc_writes, %s, write %0d to a stepped target", pattern_name(pattern), trial + 1);
        data = {24'h0, 24'(int'($urandom_range(0, 400000)) - 100000)};
        crc_log_cycle.delete();
        crc_log_ok.delete();
        crc_logging = 1'b1;
        crc_pattern_user = 100;
        crc_pattern_users = 1;
        origin = cycle + 2;
        start_pattern(pattern, origin, origin, origin + 600, 0);
        while (cycle < origin + 100 + 13 * trial) @(negedge clk);

        apb_write(MEM_ADDR, {14'h0, 10'd200, 5'h0, 3'(OUTER_MEMORY)});
        apb_write(MEM_WDATA_LO, data[31:0]);
        apb_write(MEM_WDATA_HI, {16'h0, data[47:32]});
        command_start = cycle;
        timed_command(2, what);
        command_end = cycle;
        wait_pattern();
        cycles(100);
        crc_logging = 1'b0;
        crc_pattern_user = 64;
        crc_pattern_users = 64;
        memory_read(OUTER_MEMORY, 200, word);

        // the write lands before some result taken between the MEM_CMD setup phase and pready
        first = 0;
        while (first < crc_log_cycle.size() && crc_log_cycle[first] < command_start) first++;
        last = first;
        while (last < crc_log_cycle.size() && crc_log_cycle[last] <= command_end) last++;
        places = "";
        for (int split = first; split <= last; split++) begin
            value = data[23:0];
            for (int k = split; k < crc_log_cycle.size(); k++) value = stepped_target(value, crc_log_ok[k], outer_model[201]);
            if (word === {16'h0, data[47:24], value}) places = {places, $sformatf(" %0d", split - first)};
        end
        if (places == "") begin
            fail($sformatf("%s: target %06h after the write of %06h fits no place of the write among the %0d results taken during MEM_CMD",
                           what, word[23:0], data[23:0], last - first));
        end else begin
            $display("[%0d] %s: landed after%s of the %0d results taken during MEM_CMD, %0d results in all", cycle,
                     what, places, last - first, crc_log_cycle.size());
        end
        outer_model[200] = word[47:0];
    endtask

    // crc_writes: indirect writes of outer-loop state under CRC results
    task automatic run_crc_writes();
        int counts [7] = '{1, 4, 8, 12, 16, 24, 40};
        int patterns [2] = '{PATTERN_FIFTH, PATTERN_BURST};
        int words [128];
        int overflows_before;
        int overflows_after;
        int ok_before [128];
        int fail_before [128];
        logic [63:0] word;

        watchdog_cycles = 600000;
        power_on();

        // at the decoder's bound nothing is dropped and every write lands
        foreach (patterns[p]) begin
            foreach (counts[n]) begin
                string what;
                what = $sformatf("crc_writes, %s, %0d writes", pattern_name(patterns[p]), counts[n]);
                $display("[%0d] %s", cycle, what);
                indirect_longest = 0;
                read_overflows(overflows_before);
                writes_under_results(patterns[p], counts[n], 1200, 0, what, words);
                read_overflows(overflows_after);
                $display("[%0d] %s: CRC_OVERFLOWS rose by %0d, longest MEM_CMD %0d pclk cycles", cycle, what,
                         overflows_after - overflows_before, indirect_longest);
                if (overflows_after != overflows_before) begin
                    fail($sformatf("%s: CRC_OVERFLOWS expected to rise by 0, rose by %0d", what,
                                   overflows_after - overflows_before));
                end
                for (int k = 0; k < counts[n]; k++) memory_expect(OUTER_MEMORY, words[k], what);
            end
            check_targets($sformatf("crc_writes, %s", pattern_name(patterns[p])), 1'b1);
        end

        // Writes to a user that every result steps. Steps of 1 up and 256 down
        // without clamping give each place of the write its own final target.
        memory_write(OUTER_MEMORY, 201, 64'h0000_7F80_0100_0001);
        foreach (patterns[p]) begin
            for (int trial = 0; trial < 6; trial++) write_in_order(patterns[p], trial);
        end

        // count the applied results of each user from the same steps
        $display("[%0d] crc_writes: steps of 1 up and 256 down for users 64 to 127", cycle);
        for (int user = 64; user < 128; user++) begin
            memory_write(OUTER_MEMORY, 2 * user, 64'h0);
            memory_write(OUTER_MEMORY, 2 * user + 1, 64'h0000_7F80_0100_0001);
        end

        // beyond the bound every dropped result is counted
        foreach (counts[n]) begin
            string what;
            int dropped;
            int sent;
            what = $sformatf("crc_writes, one result every third cycle, %0d writes", counts[n]);
            $display("[%0d] %s", cycle, what);
            indirect_longest = 0;
            for (int user = 64; user < 128; user++) begin
                ok_before[user] = crc_ok_sent[user];
                fail_before[user] = crc_fail_sent[user];
            end
            read_overflows(overflows_before);
            writes_under_results(PATTERN_THIRD, counts[n], 0, 400, what, words);
            read_overflows(overflows_after);
            for (int k = 0; k < counts[n]; k++) memory_expect(OUTER_MEMORY, words[k], what);

            // split each user's change of target into applied failures and passes
            dropped = 0;
            sent = 0;
            for (int user = 64; user < 128; user++) begin
                int ups;
                int downs;
                int ups_sent;
                int downs_sent;
                longint delta;
                logic signed [23:0] old_target;
                logic signed [23:0] new_target;
                memory_read(OUTER_MEMORY, 2 * user, word);
                old_target = outer_model[2 * user][23:0] - 24'(crc_fail_sent[user] - fail_before[user])
                             + 24'(256 * (crc_ok_sent[user] - ok_before[user]));
                new_target = word[23:0];
                delta = longint'(new_target) - longint'(old_target);
                ups = int'(((delta % 256) + 256) % 256);
                downs = int'((longint'(ups) - delta) / 256);
                ups_sent = crc_fail_sent[user] - fail_before[user];
                downs_sent = crc_ok_sent[user] - ok_before[user];
                if (ups > ups_sent || downs < 0 || downs > downs_sent) begin
                    fail($sformatf("%s: target of user %0d moved by %0d, more than its %0d failures and %0d passes explain",
                                   what, user, delta, ups_sent, downs_sent));
                end
                dropped += (ups_sent - ups) + (downs_sent - downs);
                sent += ups_sent + downs_sent;
                outer_model[2 * user] = word[47:0];
            end
            $display("[%0d] %s: %0d results, %0d dropped, CRC_OVERFLOWS rose by %0d, longest MEM_CMD %0d pclk cycles",
                     cycle, what, sent, dropped, overflows_after - overflows_before, indirect_longest);
            if (overflows_after - overflows_before != dropped) begin
                fail($sformatf("%s: %0d results dropped, CRC_OVERFLOWS rose by %0d", what, dropped, overflows_after - overflows_before));
            end
        end
        check_counters("end of run");
    endtask

    // Two walks under a pattern of results that runs from before the first walk past the second
    task automatic walk_case(input int pattern, input int offset, input bit indirect, output int longest);
        longint first_strobe;
        longint second_strobe;
        longint pattern_end;
        int guard;
        int walks_before;
        string what;
        string traffic;
        string times;

        traffic = indirect ? ", indirect traffic" : "";
        what = $sformatf("walk_crc, %s, offset %0d%s", pattern_name(pattern), offset, traffic);
        guard = int'(cfg_core[GUARD][15:0]);
        first_strobe = cycle + 200;
        if (first_strobe < walk_strobe_cycle + guard + STROBE_SPACING + 1) first_strobe = walk_strobe_cycle + guard + STROBE_SPACING + 1;
        second_strobe = first_strobe + guard + STROBE_SPACING + 1;
        pattern_end = second_strobe + guard + WALK_LAST_BOUND;
        walks_before = walks_done;
        walk_history.delete();
        start_pattern(pattern, first_strobe + offset, first_strobe + guard - 88 - DECODER_WINDOW, pattern_end, 0);

        // strobes at the least legal spacing, with reads and writes of users 0 to 63 beside them
        fork
            begin
                strobe_at(first_strobe);
                strobe_at(second_strobe);
                while (walks_done < walks_before + 2 && cycle <= pattern_end) @(negedge clk);
            end
            if (indirect) begin
                int address;
                while (cycle < pattern_end - 200) begin
                    address = $urandom_range(0, 127);
                    timed_write(address, {$urandom, $urandom}, what);
                    timed_read(address ^ 1, what);
                end
            end
        join
        wait_pattern();

        // let a starved walk finish, so that the next case starts clean
        while (walk_active && cycle < pattern_end + guard + WALK_LAST_BOUND) @(negedge clk);
        if (walk_active) begin
            fail($sformatf("%s: walk incomplete, %0d of 128 TPC commands at the end of the case", what, walk_next_user));
            walk_active = 1'b0;
        end
        if (walks_done - walks_before != 2) begin
            fail($sformatf("%s: %0d walks of 2, the strobe at GUARD + %0d after the first was not taken",
                           what, walks_done - walks_before, STROBE_SPACING + 1));
        end
        longest = 0;
        foreach (walk_history[k]) if (walk_history[k] > longest) longest = walk_history[k];
        times = "";
        foreach (walk_history[k]) times = {times, $sformatf(", GUARD + %0d", walk_history[k])};
        $display("[%0d] %s: %0d results, %0d walks, last TPC at%s", cycle, what, crc_pattern_sent, walk_history.size(),
                 (times == "") ? " none" : times.substr(1, times.len() - 1));
        cycles(200);
    endtask

    // walk_crc: walks under CRC results from before the walk to the next legal strobe
    task automatic run_walk_crc();
        int longest;
        int bound_longest;
        int beyond_longest;
        int overflows_before;
        int overflows_after;

        watchdog_cycles = 300000;
        power_on();
        apb_write(GUARD, 32'h0000_0100);
        settle_config();

        // beyond the bound, one result every third cycle at its three phases
        beyond_longest = 0;
        read_overflows(overflows_before);
        for (int offset = 0; offset < 3; offset++) begin
            walk_case(PATTERN_THIRD, offset, 1'b0, longest);
            if (longest > beyond_longest) beyond_longest = longest;
        end
        read_overflows(overflows_after);
        $display("[%0d] walk_crc: one result every third cycle, last TPC at most GUARD + %0d after its strobe, CRC_OVERFLOWS rose by %0d",
                 cycle, beyond_longest, overflows_after - overflows_before);
        check_targets("walk_crc beyond the bound", 1'b0);

        // at the decoder's bound, every phase against the strobe
        bound_longest = 0;
        indirect_longest = 0;
        read_overflows(overflows_before);
        for (int offset = 0; offset < 5; offset++) begin
            walk_case(PATTERN_FIFTH, offset, 1'b0, longest);
            if (longest > bound_longest) bound_longest = longest;
        end
        for (int offset = 0; offset < DECODER_WINDOW; offset += 8) begin
            walk_case(PATTERN_BURST, offset, 1'b0, longest);
            if (longest > bound_longest) bound_longest = longest;
        end
        walk_case(PATTERN_FIFTH, 0, 1'b1, longest);
        if (longest > bound_longest) bound_longest = longest;
        walk_case(PATTERN_BURST, 40, 1'b1, longest);
        if (longest > bound_longest) bound_longest = longest;
        read_overflows(overflows_after);
        $display("[%0d] walk_crc: at the decoder's bound, last TPC at most GUARD + %0d after its strobe, CRC_OVERFLOWS rose by %0d, longest MEM_CMD %0d pclk cycles",
                 cycle, bound_longest, overflows_after - overflows_before, indirect_longest);
        if (overflows_after != overflows_before) begin
            fail($sformatf("walk_crc at the decoder's bound: CRC_OVERFLOWS expected to rise by 0, rose by %0d",
                           overflows_after - overflows_before));
        end
        check_targets("walk_crc at the decoder's bound", 1'b1);
        $display("[%0d] walk_crc: longest last TPC over all cases GUARD + %0d, bound GUARD + %0d, %0d strobes ignored", cycle,
                 (beyond_longest > bound_longest) ? beyond_longest : bound_longest, WALK_LAST_BOUND, strobes_ignored);
        check_counters("end of run");
    endtask

    // crc_read: indirect reads of outer-loop state under CRC results
    task automatic run_crc_read();
        int patterns [3] = '{PATTERN_THIRD, PATTERN_FIFTH, PATTERN_BURST};
        int addresses [4] = '{34, 35, 81, 80};
        longint origin;
        int overflows_before;
        int overflows_after;
        int reads;

        watchdog_cycles = 200000;
        power_on();
        memory_write(OUTER_MEMORY, 34, 64'h0000_0000_00F1_2300);
        memory_write(OUTER_MEMORY, 35, 64'h0000_7A86_0055_1234);
        memory_write(OUTER_MEMORY, 80, 64'h0000_0000_0003_4500);
        memory_write(OUTER_MEMORY, 81, 64'h0000_6F91_0123_0777);

        foreach (patterns[p]) begin
            string what;
            what = $sformatf("crc_read, %s", pattern_name(patterns[p]));
            $display("[%0d] %s for 3000 cycles", cycle, what);
            read_overflows(overflows_before);
            indirect_longest = 0;
            reads = 0;
            origin = cycle + 2;
            start_pattern(patterns[p], origin, origin, origin + 2999, 0);

            // reads from about 100 cycles in until the results end
            while (cycle < origin + 100) @(negedge clk);
            while (cycle < origin + 2800) begin
                timed_read(addresses[reads % 4], what);
                reads++;
            end
            wait_pattern();
            cycles(100);
            read_overflows(overflows_after);
            $display("[%0d] %s: %0d results, %0d reads, longest MEM_CMD %0d pclk cycles, CRC_OVERFLOWS rose by %0d",
                     cycle, what, crc_pattern_sent, reads, indirect_longest, overflows_after - overflows_before);
            if (patterns[p] != PATTERN_THIRD && overflows_after != overflows_before) begin
                fail($sformatf("%s: CRC_OVERFLOWS expected to rise by 0, rose by %0d", what, overflows_after - overflows_before));
            end
        end
        check_counters("end of run");
    endtask

    // Test access at edge X, then a core reset that falls after edge X + 1 + shift
    task automatic access_then_reset(input int memory, input bit read, input bit enable_low, input int shift);
        int address;
        logic [63:0] data;
        longint access_edge;
        string what;
        string strobe;
        string enable;

        address = (memory >= ACCUMULATOR_MEMORY) ? 200 : 700;
        data = test_pattern(memory, address, 0);
        strobe = read ? "mbist_read" : "mbist_write";
        enable = enable_low ? "low from X + 1" : "high";
        what = $sformatf("memtest_reset, memory %0d, %s at edge X, mbist_en %s, rst_n falling between X + %0d and X + %0d",
                         memory, strobe, enable, 1 + shift, 2 + shift);
        enter_test(what);
        cycles(TEST_SETTLE_CYCLES + 24);

        // strobe sampled at edge X
        @(negedge clk);
        mbist_sel = memory[2:0];
        mbist_addr = address[9:0];
        mbist_wdata = data;
        mbist_write = !read;
        mbist_read = read;
        access_edge = cycle + 1;
        fork
            begin
                @(negedge clk);
                mbist_write = 1'b0;
                mbist_read = 1'b0;
                if (enable_low) mbist_en = 1'b0;
            end
            begin
                repeat (1 + shift) @(negedge clk);
                core_reset(8);
            end
            begin
                wait (rst_n == 1'b0);
                cycles(4);
                mbist_en = 1'b0;
            end
        join
        $display("[%0d] %s: access at edge %0d, reset released", cycle, what, access_edge);

        // the block initializes and runs
        wait_ready(what);
        apb_expect(STATUS, 32'h1, what);
        memory_expect(memory, address, {what, ", swept word"});
        name_bank(1'b0);
        slot(1'b0);
        wait_walk(what);
        check_counters(what);
    endtask

    // memtest_reset: core reset in memory test right around a test access
    task automatic run_memtest_reset();
        int memories [4] = '{FINGER_MEMORY, CANDIDATE_MEMORY, ACCUMULATOR_MEMORY, OUTER_MEMORY};
        int shifts [3] = '{-1, 1, 0};
        int points;

        watchdog_cycles = 300000;
        power_on();
        apb_write(GUARD, 32'd40);
        settle_config();
        points = 0;
        foreach (shifts[s]) begin
            foreach (memories[m]) begin
                for (int read = 0; read < 2; read++) begin
                    for (int enable_low = 0; enable_low < 2; enable_low++) begin
                        access_then_reset(memories[m], 1'(read), 1'(enable_low), shifts[s]);
                        points++;
                        $display("[%0d] memtest_reset: point %0d of 48 done", cycle, points);
                    end
                end
            end
        end
        check_config_registers("end of run");
    endtask

    // request_resets: APB reset in each clk cycle around a configuration request
    task automatic run_request_resets();
        logic [31:0] unused;
        bit error;
        int waits;
        bit aborted;

        power_on();

        // The request rises about 7 clk cycles after the write is offered and
        // the APB side sees its acknowledge about 6 cycles later.
        for (int point = 2; point < 22; point++) begin
            // write GUARD and TPC_ALTERNATE, APB reset point clk cycles after the write is offered
            @(negedge pclk);
            fork
                apb_access(1'b1, GUARD, 32'h0001_0028, unused, error, waits, aborted);
                begin
                    #(clk_period_ns * point + 0.9);
                    presetn = 1'b0;
                    #(2.0 * PCLK_HALF_NS * 4);
                    presetn = 1'b1;
                    apb_release_time = $realtime;
                end
            join
            config_reset_values(cfg_apb);
            mem_addr_shadow = '0;
            mem_wdata_lo_shadow = '0;
            mem_wdata_hi_shadow = '0;
            if (aborted) $display("[%0d] request_resets: point %0d, write aborted", cycle, point);
            else $display("[%0d] request_resets: point %0d, write completed", cycle, point);

            // the core ends up on the reset values that the APB side sends after release
            apb_expect(GUARD, 32'h0000_0100, $sformatf("point %0d", point));
            settle_config();
            walk_of_bank(1'b0, $sformatf("point %0d, reset GUARD and TPC_ALTERNATE", point));
            $display("[%0d] point %0d done", cycle, point);
        end
        check_counters("end of run");
    endtask

    // Path-manager deferrals as the bound monitor sees them
    bit     deferral_monitor_bound = 1'b0;
    longint deferral_cycles [$];
    bit     deferral_at_reset = 1'b0;

    task automatic deferral_seen();
        deferral_cycles.push_back(cycle);
    endtask

    task automatic deferral_reset(input bit pending);
        deferral_at_reset = pending;
    endtask

    // users and reset window of deferred_reset, in cycles after the last bin
    localparam int DEFERRAL_FIRST_USER = 10;
    localparam int DEFERRAL_USERS = 3;
    localparam int DEFERRAL_RESET_FROM = 64;
    localparam int DEFERRAL_RESET_TO = 88;

    // Send profiles of fresh users with rake_cmd_ready low, so that their births fill the command queue
    task automatic births_under_backpressure();
        @(negedge clk);
        rake_cmd_ready = 1'b0;
        deferral_cycles.delete();
        peak_user = DEFERRAL_FIRST_USER;
        peak_profiles = DEFERRAL_USERS;
        wait (peak_profiles == 0);
    endtask

    // deferred_reset: core reset in each cycle around the deferrals of a profile
    task automatic run_deferred_reset();
        logic [31:0] deferred;
        logic [63:0] word;
        int births;
        int hits;
        string offsets;
        string what;

        power_on();
        apb_expect(DEFERRED, 32'h0, "deferred_reset: after power-on");

        // let a single profile give births
        apb_write(FILTER, 32'h0200_0012);
        settle_config();

        // defer births under back-pressure, then release the commands
        $display("[%0d] deferred_reset: %0d profiles with rake_cmd_ready low", cycle, DEFERRAL_USERS);
        births_under_backpressure();
        cycles(300);
        apb_read(DEFERRED, deferred);
        births_seen = 0;
        births_open = 1'b1;
        @(negedge clk);
        rake_cmd_ready = 1'b1;
        cycles(100);
        births_open = 1'b0;

        // count the valid candidates, each of which is born or deferred
        births = 0;
        for (int user = DEFERRAL_FIRST_USER; user < DEFERRAL_FIRST_USER + DEFERRAL_USERS; user++) begin
            for (int c = 0; c < 8; c++) begin
                memory_read(CANDIDATE_MEMORY, 8 * user + c, word);
                births += int'(word[28]);
            end
        end
        $display("[%0d] deferred_reset: %0d valid candidates, %0d births sent, DEFERRED %0d",
                 cycle, births, births_seen, deferred);
        if (deferred == 0) fail("deferred_reset: no birth deferred under back-pressure");
        if (births_seen + int'(deferred) != births) begin
            fail($sformatf("deferred_reset: expected %0d births sent or deferred, saw %0d sent and DEFERRED %0d",
                           births, births_seen, deferred));
        end
        if (deferral_monitor_bound) begin
            offsets = "";
            foreach (deferral_cycles[i]) offsets = {offsets, $sformatf(" %0d", deferral_cycles[i] - peak_profile_end)};
            $display("[%0d] deferred_reset: deferrals%s cycles after the last bin", cycle, offsets);
        end

        // clear the count with a core reset
        core_reset(8);
        wait_ready("deferred_reset: core reset after the count");
        apb_expect(DEFERRED, 32'h0, "deferred_reset: core reset after the count");

        // core reset in each cycle of the window, DEFERRED zero after it
        hits = 0;
        for (int offset = DEFERRAL_RESET_FROM; offset <= DEFERRAL_RESET_TO; offset++) begin
            births_under_backpressure();
            repeat (offset) @(posedge clk);
            deferral_at_reset = 1'b0;
            core_reset(8);
            rake_cmd_ready = 1'b1;
            hits += int'(deferral_at_reset);
            what = $sformatf("deferred_reset: core reset %0d cycles after the last bin", offset);
            if (deferral_at_reset) what = {what, ", deferral pending"};
            wait_ready(what);
            apb_expect(DEFERRED, 32'h0, what);
            $display("[%0d] %s, DEFERRED read", cycle, what);
        end

        // A window in which no reset met a pending deferral tests nothing, so
        // the run fails on it wherever the monitor is bound.
        if (deferral_monitor_bound) begin
            $display("[%0d] deferred_reset: %0d of %0d core resets fell with a deferral pending", cycle, hits,
                     DEFERRAL_RESET_TO - DEFERRAL_RESET_FROM + 1);
            if (hits == 0) fail("deferred_reset: no core reset of the window fell with a deferral pending");
        end
        check_counters("end of run");
    endtask

    // Run selection
    initial begin
        longint limit;
        if (!$value$plusargs("test=%s", test_name)) test_name = "";
        if ($value$plusargs("seed=%d", seed)) begin
        end
        void'($urandom(seed));
        config_reset_values(cfg_apb);
        cfg_core = cfg_apb;
        sweep_models();
        foreach (rdata_history[i]) rdata_history[i] = '0;
        $display("control bench: run %s, clk period %0.3f ns, seed %0d", test_name, clk_period_ns, seed);
        case (test_name)
            "registers": run_registers();
            "resets": run_resets();
            "core_sweep": run_core_sweep();
            "apb_sweep": run_apb_sweep();
            "read_sweep": run_read_sweep();
            "memtest": run_memtest();
            "alternate": run_alternate();
            "alternate_resets": run_alternate_resets();
            "request_resets": run_request_resets();
            "walk_crc": run_walk_crc();
            "crc_writes": run_crc_writes();
            "crc_read": run_crc_read();
            "memtest_reset": run_memtest_reset();
            "deferred_reset": run_deferred_reset();
            default: fail($sformatf("unknown run '%s'", test_name));
        endcase
        finish_run();
    end

endmodule

// Held configuration under capture

// The check is bound to config_crossing instead of reaching through dut, so
// that the bench still builds around a flattened design, where it then has
// nothing to bind to and stays silent.
module held_configuration_check #(
    parameter int WIDTH = 161
) (
    input logic             pclk,
    input logic             presetn,
    input logic             test_mode,
    input logic             config_request,
    input logic             config_ack_apb,
    input logic [WIDTH-1:0] held_configuration
);

    // The window opens when a request rises and closes when the APB side
    // sees its acknowledge or presetn is released. It stays open while
    // presetn is low, because the core may still be capturing the word.
    bit             window = 1'b0;
    bit             reset_in_window = 1'b0;
    realtime        opened = 0;
    realtime        reset_at = 0;
    logic [WIDTH-1:0] kept;

    // open on a request
    always @(posedge config_request) begin
        #1;
        if (!test_mode) begin
            window = 1'b1;
            reset_in_window = 1'b0;
            opened = $realtime;
            kept = held_configuration;
        end
    end

    // close on the acknowledge seen, the end of presetn or test mode
    always @(posedge config_ack_apb) window = 1'b0;

    always @(negedge presetn) begin
        if (window) begin
            $display("held configuration: presetn asserted %0.1f ns after a request, before the APB side saw its acknowledge",
                     $realtime - opened);
            reset_in_window = 1'b1;
            reset_at = $realtime;
        end else begin
            $display("held configuration: presetn asserted with no request open");
        end
    end

    always @(posedge presetn) begin
        if (window && reset_in_window) begin
            $display("held configuration: presetn from %0.1f ns after the request to %0.1f ns, word kept",
                     reset_at - opened, $realtime - opened);
        end
        window = 1'b0;
    end

    always @(posedge test_mode) window = 1'b0;

    // check every change of the word
    always @(held_configuration) begin
        if (window && !test_mode) begin
            assert (held_configuration === kept)
            else ul_track_pc_ctl_tb.fail($sformatf("held configuration changed %0.1f ns after its request%s",
                                                   $realtime - opened,
                                                   reset_in_window ? $sformatf(", with presetn low since %0.1f ns",
                                                                               reset_at - opened) : ""));
            window = 1'b0;
        end
    end

endmodule

bind config_crossing held_configuration_check #(
    .WIDTH($bits(held_configuration))
) u_held_configuration_check (
    .pclk              (pclk),
    .presetn           (ul_track_pc_ctl_tb.presetn),
    .test_mode         (test_mode),
    .config_request    (config_request),
    .config_ack_apb    (config_ack_apb),
    .held_configuration(held_configuration)
);

// Path-manager deferrals

// Bound like the check above, the monitor tells the bench when a deferral
// is pending, so that deferred_reset can show that its window met one. The
// run's checks of the design read the DEFERRED register alone.
module deferral_monitor (
    input logic clk,
    input logic rst_n,
    input logic deferred_op
);

    initial ul_track_pc_ctl_tb.deferral_monitor_bound = 1'b1;

    always @(posedge clk) begin
        if (rst_n && deferred_op === 1'b1) ul_track_pc_ctl_tb.deferral_seen();
    end

    always @(negedge rst_n) ul_track_pc_ctl_tb.deferral_reset(deferred_op === 1'b1);

endmodule

bind path_manager deferral_monitor u_deferral_monitor (
    .clk        (clk),
    .rst_n      (rst_n),
    .deferred_op(deferred_op)
);
