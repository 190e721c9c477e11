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
    localparam logic [7:0] OP_STROBE_AT_ACCEPT = 8'h33;
    localparam logic [7:0] OP_MBIST_ENTER = 8'h34;
    localparam logic [7:0] OP_MBIST_ACCESS = 8'h35;
    localparam logic [7:0] OP_MBIST_LEAVE = 8'h36;
    localparam logic [7:0] OP_APB_WRITE = 8'h40;
    localparam logic [7:0] OP_APB_READ = 8'h41;
    localparam logic [7:0] OP_MEM_WRITE = 8'h42;
    localparam logic [7:0] OP_MEM_READ = 8'h43;
    localparam logic [7:0] OP_WAIT_READY = 8'h44;
    localparam logic [7:0] OP_APB_READ_MIN = 8'h45;
    localparam logic [7:0] OP_MEM_READ_ANY = 8'h46;
    localparam logic [7:0] OP_ALTERNATIVE = 8'h47;
    localparam logic [7:0] OP_APB_READ_SUM = 8'h4A;
    localparam logic [7:0] OP_APB_ERROR = 8'h4B;
    localparam logic [7:0] OP_COMMAND = 8'h50;
    localparam logic [7:0] OP_COMMAND_ALT = 8'h51;
    localparam logic [7:0] OP_WALK = 8'h60;

    localparam int WALK_FLAG_BASE = 'h800;

    // walk timing in clk cycles
    localparam int WALK_START_DELAY = 2;
    localparam int WALK_FIRST_DELAY = 11;
    localparam int WALK_SPAN = 400;
    localparam int WALK_QUIET_BEFORE = 64;
    localparam int WALK_LAST_BOUND = 680;
    localparam int OUTER_MEMORY = 5;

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
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'h00),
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
    bit accept_spaced [1024][$];
    longint finger_last_accept [1024];
    longint ready_low_cycles = 0;
    longint apb_finger_activity = 0;
    bit apb_finger_write_busy = 1'b0;
    longint operations_seen [1024];
    bit report_kept = 1'b0;
    longint last_accept = -1;
    longint last_accept_ready_low = 0;
    longint last_accept_activity = 0;
    bit last_accept_spaced = 1'b0;
    int last_accept_finger = 0;
    bit offered_continuously = 1'b0;
    int report_interval_max = 0;
    int intervals_checked = 0;
    int intervals_excluded = 0;
    longint interval_previous [$];
    longint interval_current [$];
    int interval_finger [$];
    longint operation_cycle [$];
    int operation_finger [$];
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
    longint last_traffic_cycle = -1000000;
    bit walk_traffic = 1'b0;
    int walk_last = 0;
    int walk_last_max = -1;
    int walks_with_traffic = 0;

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
        foreach (finger_last_accept[i]) finger_last_accept[i] = -1;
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
        if (apb_stream[0][319:312] == OP_END) begin
            fail($sformatf("run %s: no case files under %s", test_name, prefix));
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

    // Check the ports stay quiet in reset and until initialization ends
    int reset_low_cycles = 0;
    int mbist_edge = 0;
    bit in_memory_test = 1'b0;
    logic [63:0] mbist_read_last = '0;

    always @(posedge clk) begin
        mbist_edge <= mbist_edge + 1;
        if (in_memory_test && mbist_edge >= 3 && (rake_rep_ready || srch_ready)) begin
            fail($sformatf("memory test: expected the functional ports not ready, seen rake_rep_ready %0d srch_ready %0d",
                           rake_rep_ready, srch_ready));
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            reset_low_cycles <= reset_low_cycles + 1;
            if (reset_low_cycles >= 3 && (rake_rep_ready || srch_ready || rake_cmd_valid || tpc_valid)) begin
                fail($sformatf("in core reset: expected every ready and valid low, seen rake_rep_ready %0d srch_ready %0d rake_cmd_valid %0d tpc_valid %0d",
                               rake_rep_ready, srch_ready, rake_cmd_valid, tpc_valid));
            end
        end else begin
            reset_low_cycles <= 0;
            if (monitors_on && !initialized && !srch_ready && rake_rep_ready) begin
                fail("rake_rep_ready high before initialization ended");
            end
        end
    end

    // Track initialization from srch_ready
    always @(posedge clk) begin
        if (monitors_on && !in_reset && !in_memory_test && srch_ready && !initialized) begin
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
                OP_STROBE_AT_ACCEPT: begin
                    bit found;
                    found = 1'b0;
                    while (!found) begin
                        #1;
                        found = rake_rep_valid && rake_rep_ready && rake_rep_data[9:0] == record[273:264]
                                && rake_rep_data[14:12] == record[278:276];
                        if (!found) clock_step();
                    end
                    if (record[280]) clock_step();
                    $display("cycle %0d: slot strobe %0d edges after the report of finger %0d.%0d", cycle,
                             int'(record[280]), record[270:264], record[273:271]);
                    slot_strobe = 1'b1;
                    clock_step();
                    slot_strobe = 1'b0;
                end
                OP_MBIST_ENTER: begin
                    $display("cycle %0d: memory test entered", cycle);
                    mbist_en = 1'b1;
                    mbist_edge = 0;
                    in_memory_test = 1'b1;
                    initialized = 1'b0;
                end
                OP_MBIST_ACCESS: begin
                    int edge_index;
                    logic [63:0] mask;
                    edge_index = int'(record[295:280]);
                    while (mbist_edge < edge_index - 1) clock_step();
                    mbist_sel = record[266:264];
                    mbist_addr = record[276:267];
                    mbist_write = record[277];
                    mbist_read = record[278];
                    mbist_wdata = record[63:0];
                    clock_step();
                    mbist_write = 1'b0;
                    mbist_read = 1'b0;
                    if (record[278]) begin
                        mask = record[191:128];
                        clock_steps(2);
                        if ((mbist_rdata & mask) != (mbist_read_last & mask)) begin
                            fail($sformatf("mbist_rdata changed two cycles after a read: expected 0x%016h, seen 0x%016h",
                                           mbist_read_last & mask, mbist_rdata & mask));
                        end
                        clock_steps(1);
                        if (record[279]) begin
                            if ((mbist_rdata & mask) == (record[127:64] & mask)) begin
                                fail($sformatf("memory test read of memory %0d word %0d: 0x%016h was written before accesses opened",
                                               record[266:264], record[276:267], mbist_rdata & mask));
                            end
                        end else if ((mbist_rdata & mask) != (record[127:64] & mask)) begin
                            fail($sformatf("memory test read of memory %0d word %0d at edge %0d: expected 0x%016h, seen 0x%016h",
                                           record[266:264], record[276:267], edge_index, record[127:64] & mask,
                                           mbist_rdata & mask));
                        end
                        mbist_read_last = mbist_rdata;
                    end
                end
                OP_MBIST_LEAVE: begin
                    mbist_en = 1'b0;
                    $display("cycle %0d: memory test left", cycle);
                    clock_steps(8);
                    in_memory_test = 1'b0;
                    if (!record[264]) wait (initialized);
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
    logic [31:0] memory_register [3];
    bit memory_register_known [3] = '{1'b0, 1'b0, 1'b0};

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
        if (address >= 12'h080 && address <= 12'h088) begin
            memory_register[address[3:2]] = data;
            memory_register_known[address[3:2]] = 1'b1;
        end
    endtask

    // Skip writes of MEM_ADDR and MEM_WDATA that would not change them
    task automatic apb_write_changed(input logic [11:0] address, input logic [31:0] data);
        if (!memory_register_known[address[3:2]] || memory_register[address[3:2]] != data) begin
            apb_write(address, data);
        end
    endtask

    task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
        logic error;
        apb_transfer(1'b0, address, 32'd0, data, error);
        if (error) fail($sformatf("APB read 0x%03h: pslverr", address));
    endtask

    task automatic memory_read(input int memory, input int address, output logic [63:0] data);
        logic [31:0] low;
        logic [31:0] high;
        apb_write_changed(12'h080, 32'(memory) | (32'(address) << 8));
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
                OP_APB_ERROR: begin
                    logic error;
                    apb_transfer(record[276], record[275:264], record[31:0], value, error);
                    if (!error) begin
                        fail($sformatf("APB %s 0x%03h (data 0x%08h): expected pslverr, seen none",
                                       record[276] ? "write" : "read", record[275:264], record[31:0]));
                    end else begin
                        $display("cycle %0d: APB %s 0x%03h refused with pslverr as expected", cycle,
                                 record[276] ? "write" : "read", record[275:264]);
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
                    apb_write_changed(12'h080, 32'(record[282:280]) | (32'(record[273:264]) << 8));
                    apb_write_changed(12'h084, record[31:0]);
                    apb_write_changed(12'h088, record[63:32]);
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

    // Rate and latency are judged only on a report whose finger's previous report
    // was accepted at least SPACING cycles earlier. A closer report waits for that
    // write-back, so it and the acceptance after it are exempt, and it counts as
    // accepted at the end of its wait when the next report of its finger is judged.
    localparam int SPACING = 15;
    localparam int OPERATION_WINDOW = 32;
    bit trace_reports = 1'b0;

    initial trace_reports = $test$plusargs("trace_reports");

    always @(posedge clk) begin
        if (monitors_on && !in_reset) begin
            if (!rake_cmd_ready) ready_low_cycles <= ready_low_cycles + 1;
            if (apb_finger_write_busy) apb_finger_activity <= apb_finger_activity + 1;
            if (srch_valid && !srch_ready && initialized) search_stall_cycles <= search_stall_cycles + 1;
            if (!rake_rep_valid) offered_continuously <= 1'b0;
            if (rake_rep_valid && rake_rep_ready) begin
                int address;
                bit spaced;
                address = int'(rake_rep_data[9:0]);
                spaced = finger_last_accept[address] < 0 || cycle - finger_last_accept[address] >= SPACING;
                reports_accepted <= reports_accepted + 1;
                if (offered_continuously && last_accept >= 0 && last_accept_ready_low == ready_low_cycles
                    && last_accept_activity == apb_finger_activity && last_accept_spaced) begin
                    interval_previous.push_back(last_accept);
                    interval_current.push_back(cycle);
                    interval_finger.push_back(last_accept_finger);
                end else if (last_accept >= 0) begin
                    intervals_excluded <= intervals_excluded + 1;
                end
                if (trace_reports) begin
                    $display("cycle %0d: report for finger %0d.%0d accepted, finger free from %0d, kept %0d", cycle,
                             address % 128, address / 128, finger_last_accept[address], report_kept);
                end
                finger_last_accept[address] = spaced ? cycle : finger_last_accept[address] + SPACING;
                last_accept <= cycle;
                last_accept_ready_low <= ready_low_cycles;
                last_accept_activity <= apb_finger_activity;
                last_accept_spaced <= spaced;
                last_accept_finger <= address;
                offered_continuously <= 1'b1;
                if (report_kept) begin
                    accept_cycle[address].push_back(cycle);
                    accept_ready_low[address].push_back(ready_low_cycles);
                    accept_operations[address].push_back(operations_seen[address]);
                    accept_apb_activity[address].push_back(apb_finger_activity);
                    accept_spaced[address].push_back(spaced);
                end
            end
        end else begin
            offered_continuously <= 1'b0;
        end
    end

    // Count the reports taken while rake_cmd_ready is low. From an empty queue
    // and with no profile near, the 11 entries less the 2 kept for operations
    // take exactly QUEUE_REPORTS reports before rake_rep_ready stays low.
    localparam int QUEUE_REPORTS = 9;
    longint last_search_beat = -100000;
    bit stall_tracked = 1'b0;
    bit stall_valid = 1'b0;
    int stall_reports = 0;
    longint stall_start = 0;

    always @(posedge clk) begin
        if (srch_valid && srch_ready) last_search_beat <= cycle;
        if (!monitors_on || in_reset || in_memory_test) begin
            stall_tracked <= 1'b0;
        end else if (!rake_cmd_ready && !stall_tracked) begin
            stall_tracked <= 1'b1;
            stall_valid <= !rake_cmd_valid && cycle - last_search_beat > 600 && rake_rep_valid;
            stall_reports <= (rake_rep_valid && rake_rep_ready) ? 1 : 0;
            stall_start <= cycle;
        end else if (stall_tracked && !rake_cmd_ready) begin
            if (rake_rep_valid && rake_rep_ready) stall_reports <= stall_reports + 1;
            if (srch_valid && srch_ready) stall_valid <= 1'b0;
        end else if (stall_tracked) begin
            stall_tracked <= 1'b0;
            if (stall_valid && rake_rep_valid && cycle - stall_start >= 100) begin
                if (stall_reports != QUEUE_REPORTS) begin
                    fail($sformatf("rake_cmd_ready low for %0d cycles from an empty queue: %0d reports taken, expected %0d",
                                   cycle - stall_start, stall_reports, QUEUE_REPORTS));
                end else begin
                    $display("cycle %0d: %0d reports taken while rake_cmd_ready was low, as expected", cycle,
                             stall_reports);
                end
            end
        end
    end

    // Judge each interval once a birth or kill on the earlier report's finger
    // would have shown. Such an operation holds that report at the input.
    task automatic judge_interval();
        longint previous;
        longint current;
        int finger;
        bit held;
        previous = interval_previous.pop_front();
        current = interval_current.pop_front();
        finger = interval_finger.pop_front();
        held = 1'b0;
        foreach (operation_cycle[k]) begin
            if (operation_finger[k] == finger && operation_cycle[k] > previous - 2
                && operation_cycle[k] <= previous + OPERATION_WINDOW) begin
                held = 1'b1;
            end
        end
        if (held) begin
            intervals_excluded++;
        end else begin
            intervals_checked++;
            if (int'(current - previous) > report_interval_max) report_interval_max = int'(current - previous);
            if (current - previous != 3) begin
                fail($sformatf("report after finger %0d.%0d: accepted %0d cycles after it at back-to-back offers, expected 3",
                               finger % 128, finger / 128, current - previous));
            end
        end
    endtask

    always @(posedge clk) begin
        while (interval_previous.size() > 0 && cycle > interval_previous[0] + OPERATION_WINDOW) begin
            judge_interval();
        end
        while (operation_cycle.size() > 0 && cycle > operation_cycle[0] + 4 * OPERATION_WINDOW) begin
            void'(operation_cycle.pop_front());
            void'(operation_finger.pop_front());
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
                    operation_cycle.push_back(cycle);
                    operation_finger.push_back(address);
                end else begin
                    if (accept_cycle[address].size() == 0) begin
                        fail($sformatf("update command 0x%08h for finger %0d.%0d without a kept report",
                                       rake_cmd_data, address % 128, address / 128));
                    end else begin
                        longint accepted;
                        longint ready_low;
                        longint operations;
                        longint activity;
                        bit spaced;
                        int latency;
                        accepted = accept_cycle[address].pop_front();
                        ready_low = accept_ready_low[address].pop_front();
                        operations = accept_operations[address].pop_front();
                        activity = accept_apb_activity[address].pop_front();
                        spaced = accept_spaced[address].pop_front();
                        latency = int'(cycle - accepted);
                        if (ready_low != ready_low_cycles || operations != operations_seen[address]
                            || activity != apb_finger_activity || !spaced) begin
                            latency_excluded <= latency_excluded + 1;
                        end else begin
                            latency_checked <= latency_checked + 1;
                            if (latency > command_latency_max) command_latency_max <= latency;
                            if (latency != 14) begin
                                fail($sformatf("finger %0d.%0d: command latency %0d cycles, expected 14",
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
            bit traffic_now;

            // note CRC results and indirect accesses of outer-loop state
            traffic_now = crc_valid
                          || (psel && pwrite && paddr == 12'h08C && memory_register[0][2:0] == 3'(OUTER_MEMORY));
            if (traffic_now) last_traffic_cycle <= cycle;

            if (slot_strobe) begin
                if (walk_next_user != 0) begin
                    $display("cycle %0d: slot strobe during walk %0d at user %0d, to be ignored", cycle, walks_seen,
                             walk_next_user);
                end else begin
                    if (strobe_cycle >= 0) fail("slot strobe before the walk of the previous one started");
                    strobe_cycle <= cycle;
                end
                strobes_seen <= strobes_seen + 1;
            end
            if (tpc_valid) begin
                logic [255:0] expected;
                expected = walk_file[walks_seen][255:0];

                // Traffic counts from 64 cycles before the walk starts to the current command,
                // so the latest result or access is enough to judge it.
                walk_traffic = strobe_cycle >= 0
                               && (traffic_now || last_traffic_cycle >= strobe_cycle + longint'(guard_cycles)
                                                  + WALK_START_DELAY - WALK_QUIET_BEFORE);

                // exact start only without CRC or indirect traffic near the walk
                if (walk_next_user == 0) begin
                    walk_first_cycle <= cycle;
                    if (strobe_cycle < 0) begin
                        fail("TPC command without a slot strobe");
                    end else if (cycle - strobe_cycle < longint'(guard_cycles) + WALK_FIRST_DELAY) begin
                        fail($sformatf("first TPC command %0d cycles after the strobe, expected at least GUARD + %0d = %0d",
                                       cycle - strobe_cycle, WALK_FIRST_DELAY, guard_cycles + WALK_FIRST_DELAY));
                    end else if (!walk_traffic && cycle - strobe_cycle != longint'(guard_cycles) + WALK_FIRST_DELAY) begin
                        fail($sformatf("first TPC command without CRC or indirect traffic %0d cycles after the strobe, expected GUARD + %0d = %0d",
                                       cycle - strobe_cycle, WALK_FIRST_DELAY, guard_cycles + WALK_FIRST_DELAY));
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

                // bound the last command, and the span only without traffic
                if (walk_next_user == 127) begin
                    if (strobe_cycle >= 0) begin
                        walk_last = int'(cycle - strobe_cycle) - guard_cycles;
                        if (walk_last > walk_last_max) walk_last_max = walk_last;
                        if (walk_traffic) walks_with_traffic++;
                        if (walk_last > WALK_LAST_BOUND) begin
                            fail($sformatf("walk %0d: last TPC command GUARD + %0d cycles after the strobe, expected at most GUARD + %0d",
                                           walks_seen, walk_last, WALK_LAST_BOUND));
                        end
                        if (!walk_traffic && cycle - walk_first_cycle > WALK_SPAN) begin
                            fail($sformatf("walk %0d without CRC or indirect traffic took %0d cycles from first to last TPC, expected at most %0d",
                                           walks_seen, cycle - walk_first_cycle, WALK_SPAN));
                        end
                        if (walk_traffic) begin
                            $display("cycle %0d: walk %0d checked, last TPC GUARD + %0d cycles after its strobe, with CRC or indirect traffic",
                                     cycle, walks_seen, walk_last);
                        end else begin
                            $display("cycle %0d: walk %0d checked, last TPC GUARD + %0d cycles after its strobe, without traffic",
                                     cycle, walks_seen, walk_last);
                        end
                    end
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
        while (interval_previous.size() > 0) judge_interval();
        $display("run %s: %0d reports accepted, %0d commands, %0d walks, %0d latencies checked, %0d excluded",
                 test_name, reports_accepted, commands_seen, walks_seen, latency_checked, latency_excluded);
        $display("run %s: %0d report intervals checked, %0d excluded", test_name, intervals_checked,
                 intervals_excluded);
        if (walks_seen > 0) begin
            $display("run %s: last TPC at most GUARD + %0d cycles after the strobe, %0d of %0d walks with CRC or indirect traffic",
                     test_name, walk_last_max, walks_with_traffic, walks_seen);
        end
        if (test_name == "workload") begin
            $display("FIGURE report_interval_cycles %0d", report_interval_max);
            $display("FIGURE command_latency_cycles %0d", command_latency_max);
            $display("FIGURE search_stall_cycles %0d", search_stall_cycles);
            $display("FIGURE cycles %0d", cycle);
        end else begin
            $display("report interval %0d, command latency %0d, search stalls %0d", report_interval_max,
                     command_latency_max, search_stall_cycles);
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
