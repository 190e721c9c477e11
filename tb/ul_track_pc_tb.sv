// Main testbench of ul_track_pc

`timescale 1ns/1ps

module ul_track_pc_tb;

    // record layout of the case files
    localparam int RECORD_BITS = 320;
    localparam int STREAM_DEPTH = 16384;

    localparam logic [7:0] OP_END = 8'h00;
    localparam logic [7:0] OP_WAIT = 8'h01;
    localparam logic [7:0] OP_SET = 8'h02;
    localparam logic [7:0] OP_IDLE = 8'h03;
    localparam logic [7:0] OP_MARK = 8'h04;
    localparam logic [7:0] OP_REPORT = 8'h10;
    localparam logic [7:0] OP_PROFILE = 8'h20;
    localparam logic [7:0] OP_CMD_READY = 8'h21;
    localparam logic [7:0] OP_STROBE = 8'h30;
    localparam logic [7:0] OP_CRC = 8'h31;
    localparam logic [7:0] OP_CORE_RESET = 8'h32;
    localparam logic [7:0] OP_APB_WRITE = 8'h40;
    localparam logic [7:0] OP_APB_READ = 8'h41;
    localparam logic [7:0] OP_MEM_WRITE = 8'h42;
    localparam logic [7:0] OP_MEM_READ = 8'h43;
    localparam logic [7:0] OP_WAIT_READY = 8'h44;
    localparam logic [7:0] OP_APB_READ_MIN = 8'h45;
    localparam logic [7:0] OP_MEM_READ_ANY = 8'h46;
    localparam logic [7:0] OP_ALTERNATIVE = 8'h47;
    localparam logic [7:0] OP_APB_READ_SUM = 8'h4A;
    localparam logic [7:0] OP_COMMAND = 8'h50;
    localparam logic [7:0] OP_COMMAND_ALT = 8'h51;
    localparam logic [7:0] OP_WALK = 8'h60;

    localparam int WALK_FLAG_BASE = 'h800;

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
    logic [7:0]   scan_out;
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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
        .scan_out      (scan_out),
        .mbist_en      (1'b0),
        .mbist_sel     (3'd0),
        .mbist_addr    (10'd0),
        .mbist_wdata   (64'd0),
        .mbist_write   (1'b0),
        .mbist_read    (1'b0),
        .mbist_rdata   (mbist_rdata)
    );

    // run selection
    string test_name;
    real clk_period_ns = 9.645;
    int unsigned watchdog_cycles = 200000;

    // case files
    logic [RECORD_BITS-1:0] report_stream [STREAM_DEPTH];
    logic [RECORD_BITS-1:0] search_stream [STREAM_DEPTH];
    logic [RECORD_BITS-1:0] event_stream [STREAM_DEPTH];
    logic [RECORD_BITS-1:0] apb_stream [STREAM_DEPTH];
    logic [RECORD_BITS-1:0] command_file [STREAM_DEPTH];
    logic [RECORD_BITS-1:0] walk_file [1024];

    // stream flags and run state
    bit flags [4096];
    longint cycle = 0;
    int errors = 0;
    int error_limit = 60;
    bit monitors_on = 1'b0;
    bit in_reset = 1'b1;
    bit initialized = 1'b0;
    int done_streams = 0;
    int guard_cycles = 256;

    // command checking
    logic [31:0] expected_command [1024][$];
    int expected_flag [1024][$];
    bit alternative_finger [1024];
    logic [31:0] alternative_seen [$];
    logic [31:0] alternative_command [16][$];
    int alternative_count = 0;
    int commands_seen = 0;

    // latency and rate measurement
    longint accept_cycle [1024][$];
    longint accept_ready_low [1024][$];
    longint accept_operations [1024][$];
    longint accept_apb_activity [1024][$];
    longint ready_low_cycles = 0;
    longint apb_finger_activity = 0;
    bit apb_finger_write_busy = 1'b0;
    longint operations_seen [1024];
    bit report_kept = 1'b0;
    longint last_accept = -1;
    longint last_accept_ready_low = 0;
    longint last_accept_activity = 0;
    bit offered_continuously = 1'b0;
    int report_interval_max = 0;
    int command_latency_max = 0;
    int latency_checked = 0;
    int latency_excluded = 0;
    int search_stall_cycles = 0;
    int reports_accepted = 0;

    // TPC checking
    int walks_expected = 0;
    int walks_seen = 0;
    int walk_next_user = 0;
    longint walk_first_cycle = 0;
    longint strobe_cycle = -1;
    int strobes_seen = 0;
    int matched_alternative = -1;

    task automatic fail(input string message);
        errors++;
        if (errors <= error_limit) begin
            $display("ERROR at cycle %0d: %s", cycle, message);
        end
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
            #10.0 pclk = ~pclk;
        end
    end

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // watchdog
    initial begin
        if ($value$plusargs("watchdog=%d", watchdog_cycles)) begin
        end
        if ($value$plusargs("errors=%d", error_limit)) begin
        end
        wait (cycle >= longint'(watchdog_cycles));
        $display("ERROR at cycle %0d: watchdog expired", cycle);
        $display("waiting streams: %0d of 4 finished", done_streams);
        $display("BENCH FAIL");
        $finish(0);
    end

    // Load every case file of the selected run
    initial begin
        string prefix;
        if (!$value$plusargs("test=%s", test_name)) begin
            test_name = "workload";
        end
        prefix = {"tests/cases/", test_name};
        foreach (flags[i]) flags[i] = 1'b0;
        foreach (alternative_finger[i]) alternative_finger[i] = 1'b0;
        foreach (operations_seen[i]) operations_seen[i] = 0;
        foreach (report_stream[i]) report_stream[i] = '0;
        foreach (search_stream[i]) search_stream[i] = '0;
        foreach (event_stream[i]) event_stream[i] = '0;
        foreach (apb_stream[i]) apb_stream[i] = '0;
        foreach (command_file[i]) command_file[i] = '0;
        foreach (walk_file[i]) walk_file[i] = '0;
        $readmemh({prefix, "_report.hex"}, report_stream);
        $readmemh({prefix, "_search.hex"}, search_stream);
        $readmemh({prefix, "_event.hex"}, event_stream);
        $readmemh({prefix, "_apb.hex"}, apb_stream);
        $readmemh({prefix, "_command.hex"}, command_file);
        $readmemh({prefix, "_walk.hex"}, walk_file);

        // sort expected commands by finger
        for (int i = 0; i < STREAM_DEPTH; i++) begin
            logic [7:0] op;
            logic [31:0] word;
            int address;
            op = command_file[i][319:312];
            word = command_file[i][31:0];
            address = int'(word[9:0]);
            if (op == OP_COMMAND) begin
                expected_command[address].push_back(word);
                expected_flag[address].push_back(int'(command_file[i][311:296]));
            end else if (op == OP_COMMAND_ALT) begin
                alternative_finger[address] = 1'b1;
                alternative_command[command_file[i][267:264]].push_back(word);
                if (int'(command_file[i][267:264]) + 1 > alternative_count) begin
                    alternative_count = int'(command_file[i][267:264]) + 1;
                end
            end
        end
        for (int i = 0; i < 1024; i++) begin
            if (walk_file[i][319:312] == OP_WALK) begin
                walks_expected = i + 1;
            end
        end
        $display("run %s: loaded case files, %0d walks expected", test_name, walks_expected);
    end

    // Reset both domains at power-up
    initial begin
        rst_n = 1'b0;
        presetn = 1'b0;
        repeat (20) @(posedge clk);
        #1;
        presetn = 1'b1;
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        in_reset = 1'b0;
        monitors_on = 1'b1;
        $display("cycle %0d: resets released", cycle);
    end

    // Track initialization from srch_ready
    always @(posedge clk) begin
        if (monitors_on && !in_reset && srch_ready && !initialized) begin
            initialized <= 1'b1;
            $display("cycle %0d: core ready", cycle);
        end
    end

    // Streams sample outputs at the edge and change inputs 1 ns later. Verilator can
    // commit an assignment made at the edge before the design's flops read it.
    task automatic clock_step();
        @(posedge clk);
        #1;
    endtask

    task automatic clock_steps(input int count);
        repeat (count) @(posedge clk);
        #1;
    endtask

    task automatic wait_flag(input int flag);
        while (!flags[flag]) clock_step();
    endtask

    // Report stream
    initial begin : report_driver
        int index;
        logic [RECORD_BITS-1:0] record;
        index = 0;
        wait (monitors_on);
        clock_step();
        forever begin
            record = report_stream[index];
            case (record[319:312])
                OP_END: break;
                OP_WAIT: wait_flag(int'(record[311:296]));
                OP_SET: flags[record[307:296]] = 1'b1;
                OP_IDLE: clock_steps(int'(record[295:264]));
                OP_MARK: $display("cycle %0d: report stream step %0d", cycle, record[295:264]);
                OP_REPORT: begin
                    bit taken;
                    rake_rep_valid = 1'b1;
                    rake_rep_data = record[159:0];
                    report_kept = record[264];
                    do begin
                        @(posedge clk);
                        taken = rake_rep_ready;
                        #1;
                    end while (!taken);
                    if (report_stream[index + 1][319:312] != OP_REPORT) begin
                        rake_rep_valid = 1'b0;
                    end
                end
                default: fail($sformatf("report stream: unknown record %0d", index));
            endcase
            index++;
        end
        rake_rep_valid = 1'b0;
        $display("cycle %0d: report stream finished", cycle);
        done_streams++;
    end

    // Search stream
    function automatic logic [15:0] noise_power(input int user, input int bin_index, input int seed);
        return 16'((bin_index * 37 + user * 11 + seed * 53) % 29);
    endfunction

    initial begin : search_driver
        int index;
        logic [RECORD_BITS-1:0] record;
        logic [15:0] powers [256];
        int user;
        int seed;
        index = 0;
        wait (monitors_on);
        clock_step();
        forever begin
            record = search_stream[index];
            case (record[319:312])
                OP_END: break;
                OP_WAIT: wait_flag(int'(record[311:296]));
                OP_SET: flags[record[307:296]] = 1'b1;
                OP_IDLE: clock_steps(int'(record[295:264]));
                OP_MARK: $display("cycle %0d: search stream step %0d", cycle, record[295:264]);
                OP_CMD_READY: rake_cmd_ready = record[264];
                OP_PROFILE: begin
                    user = int'(record[270:264]);
                    seed = int'(record[279:272]);
                    for (int b = 0; b < 256; b++) begin
                        powers[b] = noise_power(user, b, seed);
                    end
                    for (int k = 0; k < int'(record[283:280]); k++) begin
                        powers[record[24*k +: 8]] = record[24*k+8 +: 16];
                    end
                    for (int b = 0; b < 256; b++) begin
                        bit taken;
                        srch_valid = 1'b1;
                        srch_user = 7'(user);
                        srch_bin = 8'(b);
                        srch_power = powers[b];
                        do begin
                            @(posedge clk);
                            taken = srch_ready;
                            #1;
                        end while (!taken);
                    end
                    if (search_stream[index + 1][319:312] != OP_PROFILE) begin
                        srch_valid = 1'b0;
                    end
                end
                default: fail($sformatf("search stream: unknown record %0d", index));
            endcase
            index++;
        end
        srch_valid = 1'b0;
        $display("cycle %0d: search stream finished", cycle);
        done_streams++;
    end

    // Strobe, CRC and reset stream
    initial begin : event_driver
        int index;
        logic [RECORD_BITS-1:0] record;
        index = 0;
        wait (monitors_on);
        clock_step();
        forever begin
            record = event_stream[index];
            case (record[319:312])
                OP_END: break;
                OP_WAIT: wait_flag(int'(record[311:296]));
                OP_SET: flags[record[307:296]] = 1'b1;
                OP_IDLE: clock_steps(int'(record[295:264]));
                OP_MARK: $display("cycle %0d: event stream step %0d", cycle, record[295:264]);
                OP_CMD_READY: rake_cmd_ready = record[264];
                OP_STROBE: begin
                    slot_strobe = 1'b1;
                    frame_strobe = record[264];
                    clock_step();
                    slot_strobe = 1'b0;
                    frame_strobe = 1'b0;
                end
                OP_CRC: begin
                    crc_valid = 1'b1;
                    crc_user = record[270:264];
                    crc_ok = record[271];
                    clock_step();
                    if (event_stream[index + 1][319:312] != OP_CRC) begin
                        crc_valid = 1'b0;
                    end
                end
                OP_CORE_RESET: begin
                    $display("cycle %0d: core reset for %0d cycles", cycle, record[295:264]);
                    in_reset = 1'b1;
                    initialized = 1'b0;
                    rst_n = 1'b0;
                    clock_steps(int'(record[295:264]));
                    rst_n = 1'b1;
                    in_reset = 1'b0;
                    walk_next_user = 0;
                    strobe_cycle = -1;
                    wait (initialized);
                end
                default: fail($sformatf("event stream: unknown record %0d", index));
            endcase
            index++;
        end
        crc_valid = 1'b0;
        $display("cycle %0d: event stream finished", cycle);
        done_streams++;
    end

    // APB transfers
    task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                                output logic [31:0] read_data, output logic error);
        bit done;
        @(posedge pclk);
        #1;
        psel = 1'b1;
        penable = 1'b0;
        pwrite = write;
        paddr = address;
        pwdata = data;
        @(posedge pclk);
        #1;
        penable = 1'b1;
        do begin
            @(posedge pclk);
            done = pready;
            read_data = prdata;
            error = pslverr;
            #1;
        end while (!done);
        psel = 1'b0;
        penable = 1'b0;
        pwrite = 1'b0;
    endtask

    task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
        logic [31:0] unused;
        logic error;
        apb_transfer(1'b1, address, data, unused, error);
        if (error) fail($sformatf("APB write 0x%03h: pslverr", address));
        if (address == 12'h014) guard_cycles = int'(data[15:0]);
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        apb_transfer(1'b0, address, 32'd0, data, error);
        if (error) fail($sformatf("APB read 0x%03h: pslverr", address));
    endtask

    task automatic memory_read(input int memory, input int address, output logic [63:0] data);
        logic [31:0] low;
        logic [31:0] high;
        apb_write(12'h080, 32'(memory) | (32'(address) << 8));
        apb_write(12'h08C, 32'd1);
        apb_read(12'h090, low);
        apb_read(12'h094, high);
        data = {high, low};
    endtask

    function automatic string register_name(input logic [11:0] address);
        case (address)
            12'h040: return "STALE_REPORTS";
            12'h044: return "DEAD_REPORTS";
            12'h048: return "LATE_FOLDS";
            12'h04C: return "CRC_OVERFLOWS";
            12'h050: return "DEFERRED";
            12'h054: return "FRAME_COUNT";
            12'h058: return "STATUS";
            default: return $sformatf("register 0x%03h", address);
        endcase
    endfunction

    initial begin : apb_driver
        int index;
        logic [RECORD_BITS-1:0] record;
        logic [31:0] value;
        logic [63:0] word;
        int count;
        index = 0;
        wait (monitors_on);
        forever begin
            record = apb_stream[index];
            case (record[319:312])
                OP_END: break;
                OP_WAIT: while (!flags[record[307:296]]) @(posedge pclk);
                OP_SET: flags[record[307:296]] = 1'b1;
                OP_IDLE: repeat (record[295:264]) @(posedge pclk);
                OP_MARK: $display("cycle %0d: APB stream step %0d", cycle, record[295:264]);
                OP_APB_WRITE: apb_write(record[275:264], record[31:0]);
                OP_APB_READ: begin
                    apb_read(record[275:264], value);
                    if ((value & record[63:32]) != (record[31:0] & record[63:32])) begin
                        fail($sformatf("%s: expected 0x%08h, seen 0x%08h", register_name(record[275:264]),
                                       record[31:0] & record[63:32], value & record[63:32]));
                    end else begin
                        $display("cycle %0d: %s = 0x%08h as expected", cycle, register_name(record[275:264]), value);
                    end
                end
                OP_APB_READ_MIN: begin
                    apb_read(record[275:264], value);
                    if (value < record[31:0]) begin
                        fail($sformatf("%s: expected at least %0d, seen %0d", register_name(record[275:264]),
                                       record[31:0], value));
                    end else begin
                        $display("cycle %0d: %s = %0d, at least %0d as expected", cycle,
                                 register_name(record[275:264]), value, record[31:0]);
                    end
                end
                OP_APB_READ_SUM: begin
                    apb_read(record[275:264], value);
                    if (matched_alternative < 0 || value + 32'(matched_alternative) != record[31:0]
                        || value < record[63:32]) begin
                        fail($sformatf("%s: expected %0d less the %0d applied and at least %0d, seen %0d",
                                       register_name(record[275:264]), record[31:0], matched_alternative,
                                       record[63:32], value));
                    end else begin
                        $display("cycle %0d: %s = %0d with %0d applied, as expected", cycle,
                                 register_name(record[275:264]), value, matched_alternative);
                    end
                end
                OP_WAIT_READY: begin
                    do begin
                        apb_read(12'h058, value);
                    end while (!value[0]);
                    $display("cycle %0d: STATUS.ready read over APB", cycle);
                end
                OP_MEM_WRITE: begin
                    if (record[282:280] == 3'd0) apb_finger_write_busy = 1'b1;
                    apb_write(12'h080, 32'(record[282:280]) | (32'(record[273:264]) << 8));
                    apb_write(12'h084, record[31:0]);
                    apb_write(12'h088, record[63:32]);
                    apb_write(12'h08C, 32'd2);
                    apb_finger_write_busy = 1'b0;
                end
                OP_MEM_READ: begin
                    memory_read(int'(record[282:280]), int'(record[273:264]), word);
                    if ((word & record[127:64]) != (record[63:0] & record[127:64])) begin
                        fail($sformatf("memory %0d word %0d: expected 0x%016h, seen 0x%016h", record[282:280],
                                       record[273:264], record[63:0] & record[127:64], word & record[127:64]));
                    end
                end
                OP_MEM_READ_ANY: begin
                    memory_read(int'(record[282:280]), int'(record[273:264]), word);
                    count = int'(record[295:288]);
                    matched_alternative = -1;
                    for (int k = 0; k < count; k++) begin
                        if (matched_alternative < 0 && word == apb_stream[index + 1 + k][63:0]) begin
                            matched_alternative = k;
                        end
                    end
                    if (matched_alternative < 0) begin
                        fail($sformatf("memory %0d word %0d: 0x%016h is none of the %0d allowed outcomes (first 0x%016h)",
                                       record[282:280], record[273:264], word, count, apb_stream[index + 1][63:0]));
                    end else begin
                        $display("cycle %0d: memory %0d word %0d = 0x%016h, allowed outcome %0d", cycle,
                                 record[282:280], record[273:264], word, matched_alternative);
                    end
                    index += count;
                end
                default: fail($sformatf("APB stream: unknown record %0d", index));
            endcase
            index++;
        end
        $display("cycle %0d: APB stream finished", cycle);
        done_streams++;
    end

    // Monitor report acceptance and the search port
    always @(posedge clk) begin
        if (monitors_on && !in_reset) begin
            if (!rake_cmd_ready) ready_low_cycles <= ready_low_cycles + 1;
            if (apb_finger_write_busy) apb_finger_activity <= apb_finger_activity + 1;
            if (srch_valid && !srch_ready && initialized) search_stall_cycles <= search_stall_cycles + 1;
            if (!rake_rep_valid) offered_continuously <= 1'b0;
            if (rake_rep_valid && rake_rep_ready) begin
                int address;
                address = int'(rake_rep_data[9:0]);
                reports_accepted <= reports_accepted + 1;
                if (offered_continuously && last_accept >= 0 && last_accept_ready_low == ready_low_cycles
                    && last_accept_activity == apb_finger_activity) begin
                    if (int'(cycle - last_accept) > report_interval_max) begin
                        report_interval_max <= int'(cycle - last_accept);
                    end
                end
                last_accept <= cycle;
                last_accept_ready_low <= ready_low_cycles;
                last_accept_activity <= apb_finger_activity;
                offered_continuously <= 1'b1;
                if (report_kept) begin
                    accept_cycle[address].push_back(cycle);
                    accept_ready_low[address].push_back(ready_low_cycles);
                    accept_operations[address].push_back(operations_seen[address]);
                    accept_apb_activity[address].push_back(apb_finger_activity);
                end
            end
        end else begin
            offered_continuously <= 1'b0;
        end
    end

    // Check delay commands
    bit command_offered = 1'b0;
    logic [31:0] command_held;

    always @(posedge clk) begin
        if (!monitors_on || in_reset) begin
            command_offered <= 1'b0;
        end else if (rake_cmd_valid) begin
            int address;
            address = int'(rake_cmd_data[9:0]);
            if (command_offered && rake_cmd_data != command_held) begin
                fail($sformatf("command changed while waiting for ready: 0x%08h became 0x%08h",
                               command_held, rake_cmd_data));
            end

            // measure latency at the first offer
            if (!command_offered) begin
                if (rake_cmd_data[11:10] != 2'd0) begin
                    operations_seen[address] <= operations_seen[address] + 1;
                end else begin
                    if (accept_cycle[address].size() == 0) begin
                        fail($sformatf("update command 0x%08h for finger %0d.%0d without a kept report",
                                       rake_cmd_data, address % 128, address / 128));
                    end else begin
                        longint accepted;
                        longint ready_low;
                        longint operations;
                        longint activity;
                        int latency;
                        accepted = accept_cycle[address].pop_front();
                        ready_low = accept_ready_low[address].pop_front();
                        operations = accept_operations[address].pop_front();
                        activity = accept_apb_activity[address].pop_front();
                        latency = int'(cycle - accepted);
                        if (ready_low != ready_low_cycles || operations != operations_seen[address]
                            || activity != apb_finger_activity) begin
                            latency_excluded <= latency_excluded + 1;
                        end else begin
                            latency_checked <= latency_checked + 1;
                            if (latency > command_latency_max) command_latency_max <= latency;
                            if (latency > 15) begin
                                fail($sformatf("finger %0d.%0d: command latency %0d cycles, expected at most 15",
                                               address % 128, address / 128, latency));
                            end
                        end
                    end
                end
            end
            command_offered <= !rake_cmd_ready;
            command_held <= rake_cmd_data;

            // compare at the transfer
            if (rake_cmd_ready) begin
                commands_seen <= commands_seen + 1;
                if (rake_cmd_data[31:24] != 8'd0 || rake_cmd_data[11:10] == 2'd3) begin
                    fail($sformatf("command 0x%08h has reserved bits or operation 3", rake_cmd_data));
                end
                if (alternative_finger[address]) begin
                    alternative_seen.push_back(rake_cmd_data);
                end else if (expected_command[address].size() == 0) begin
                    fail($sformatf("unexpected command 0x%08h (finger %0d.%0d, operation %0d, delay %0d)",
                                   rake_cmd_data, address % 128, address / 128, rake_cmd_data[11:10],
                                   rake_cmd_data[23:14]));
                end else begin
                    logic [31:0] expected;
                    int flag;
                    expected = expected_command[address].pop_front();
                    flag = expected_flag[address].pop_front();
                    if (expected != rake_cmd_data) begin
                        fail($sformatf("finger %0d.%0d: expected command 0x%08h (op %0d gen %0d lock %0d delay %0d), seen 0x%08h (op %0d gen %0d lock %0d delay %0d)",
                                       address % 128, address / 128, expected, expected[11:10], expected[12],
                                       expected[13], expected[23:14], rake_cmd_data, rake_cmd_data[11:10],
                                       rake_cmd_data[12], rake_cmd_data[13], rake_cmd_data[23:14]));
                    end
                    if (flag != 0) flags[flag] = 1'b1;
                end
            end
        end else begin
            command_offered <= 1'b0;
        end
    end

    // Check TPC commands
    always @(posedge clk) begin
        if (monitors_on && !in_reset) begin
            if (slot_strobe) begin
                if (walk_next_user != 0) begin
                    fail($sformatf("slot strobe during a walk, at user %0d", walk_next_user));
                end
                strobe_cycle <= cycle;
                strobes_seen <= strobes_seen + 1;
            end
            if (tpc_valid) begin
                logic [255:0] expected;
                expected = walk_file[walks_seen][255:0];
                if (walk_next_user == 0) begin
                    walk_first_cycle <= cycle;
                    if (strobe_cycle < 0) begin
                        fail("TPC command without a slot strobe");
                    end else if (cycle - strobe_cycle < longint'(guard_cycles)) begin
                        fail($sformatf("first TPC command %0d cycles after the strobe, expected at least GUARD = %0d",
                                       cycle - strobe_cycle, guard_cycles));
                    end
                end
                if (int'(tpc_user) != walk_next_user) begin
                    fail($sformatf("walk %0d: expected TPC for user %0d, seen user %0d", walks_seen,
                                   walk_next_user, tpc_user));
                end
                if (walks_seen >= walks_expected) begin
                    fail($sformatf("TPC command of an unexpected walk %0d", walks_seen));
                end else if (expected[128 + walk_next_user] && expected[walk_next_user] != tpc_up) begin
                    fail($sformatf("walk %0d user %0d: expected tpc_up %0d, seen %0d", walks_seen,
                                   walk_next_user, expected[walk_next_user], tpc_up));
                end
                if (walk_next_user == 127) begin
                    if (cycle - walk_first_cycle > 400) begin
                        fail($sformatf("walk %0d took %0d cycles from first to last TPC, expected at most 400",
                                       walks_seen, cycle - walk_first_cycle));
                    end
                    $display("cycle %0d: walk %0d checked, %0d cycles after its strobe", cycle, walks_seen,
                             cycle - strobe_cycle);
                    flags[WALK_FLAG_BASE + walks_seen] = 1'b1;
                    walks_seen <= walks_seen + 1;
                    walk_next_user <= 0;
                    strobe_cycle <= -1;
                end else begin
                    walk_next_user <= walk_next_user + 1;
                end
            end
        end
    end

    // Finish when every stream ends and the outputs drain
    initial begin : finish
        int missing;
        wait (monitors_on);
        wait (done_streams == 4);
        repeat (600) @(posedge clk);
        missing = 0;
        for (int address = 0; address < 1024; address++) begin
            foreach (expected_command[address][k]) begin
                missing++;
                if (missing <= 20) begin
                    fail($sformatf("finger %0d.%0d: expected command 0x%08h (op %0d delay %0d) never came",
                                   address % 128, address / 128, expected_command[address][k],
                                   expected_command[address][k][11:10], expected_command[address][k][23:14]));
                end
            end
        end
        if (walks_seen != walks_expected) begin
            fail($sformatf("expected %0d walks, seen %0d", walks_expected, walks_seen));
        end
        if (alternative_count > 0) begin
            bit found;
            found = 1'b0;
            for (int k = 0; k < alternative_count; k++) begin
                bit same;
                same = alternative_command[k].size() == alternative_seen.size();
                foreach (alternative_seen[n]) begin
                    if (same && alternative_command[k][n] != alternative_seen[n]) same = 1'b0;
                end
                if (same) begin
                    found = 1'b1;
                    $display("finger written over APB in flight: commands match outcome %0d of %0d", k,
                             alternative_count);
                end
            end
            if (!found) begin
                fail($sformatf("finger written over APB in flight: %0d commands match none of the %0d allowed orders",
                               alternative_seen.size(), alternative_count));
                foreach (alternative_seen[k]) $display("  seen 0x%08h", alternative_seen[k]);
            end
        end
        $display("run %s: %0d reports accepted, %0d commands, %0d walks, %0d latencies checked, %0d excluded",
                 test_name, reports_accepted, commands_seen, walks_seen, latency_checked, latency_excluded);
        if (test_name == "workload") begin
            $display("FIGURE report_interval_cycles %0d", report_interval_max);
            $display("FIGURE command_latency_cycles %0d", command_latency_max);
            $display("FIGURE search_stall_cycles %0d", search_stall_cycles);
            $display("FIGURE cycles %0d", cycle);
        end else begin
            $display("report interval %0d, command latency %0d, search stalls %0d", report_interval_max,
                     command_latency_max, search_stall_cycles);
        end
        if (report_interval_max > 3) begin
            fail($sformatf("report interval %0d cycles at back-to-back offers, expected 3", report_interval_max));
        end
        if (search_stall_cycles != 0) begin
            fail($sformatf("srch_ready low for %0d cycles with srch_valid high, expected 0", search_stall_cycles));
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish(0);
    end

endmodule
