// Four-state reset testbench of the ul_track_pc netlist

`timescale 1ns/1ps

module reset_tb;

    localparam real CLK_HALF_NS = 4.8225;
    localparam real PCLK_HALF_NS = 10.0;
    localparam real PCLK_OFFSET_NS = 3.1;

    // minimum reset lengths of the interface
    localparam int CORE_RESET_CYCLES = 8;
    localparam int APB_RESET_CYCLES = 4;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    wire         rake_rep_ready;
    wire         rake_cmd_valid;
    wire  [31:0] rake_cmd_data;
    wire         srch_ready;
    wire         tpc_valid;
    wire  [6:0]  tpc_user;
    wire         tpc_up;
    wire  [31:0] prdata;
    wire         pready;
    wire         pslverr;
    wire  [7:0]  scan_out;
    wire  [63:0] mbist_rdata;

    // Inputs idle as the interface allows. rake_cmd_ready stays low, so the
    // command output register never loads and only its reset can clear it.
    ul_track_pc dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .rake_rep_valid(1'b0),
        .rake_rep_ready(rake_rep_ready),
        .rake_rep_data (160'd0),
        .rake_cmd_valid(rake_cmd_valid),
        .rake_cmd_ready(1'b0),
        .rake_cmd_data (rake_cmd_data),
        .srch_valid    (1'b0),
        .srch_ready    (srch_ready),
        .srch_user     (7'd0),
        .srch_bin      (8'd0),
        .srch_power    (16'd0),
        .crc_valid     (1'b0),
        .crc_user      (7'd0),
        .crc_ok        (1'b0),
        .slot_strobe   (1'b0),
        .frame_strobe  (1'b0),
        .tpc_valid     (tpc_valid),
        .tpc_user      (tpc_user),
        .tpc_up        (tpc_up),
        .pclk          (pclk),
        .presetn       (presetn),
        .psel          (1'b0),
        .penable       (1'b0),
        .pwrite        (1'b0),
        .paddr         (12'd0),
        .pwdata        (32'd0),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out),
        .mbist_en      (1'b0),
        .mbist_sel     (3'd0),
        .mbist_addr    (10'd0),
        .mbist_wdata   (64'd0),
        .mbist_write   (1'b0),
        .mbist_read    (1'b0),
        .mbist_rdata   (mbist_rdata)
    );

    // clocks, asynchronous to each other
    initial forever #(CLK_HALF_NS) clk = ~clk;

    initial begin
        #(PCLK_OFFSET_NS);
        forever #(PCLK_HALF_NS) pclk = ~pclk;
    end

    // Hold both resets from power-up for their minimum length and release
    // each between two edges of its own clock
    int core_cycle = 0;
    int apb_cycle = 0;

    always @(posedge clk) core_cycle <= core_cycle + 1;
    always @(posedge pclk) apb_cycle <= apb_cycle + 1;

    initial begin
        wait (core_cycle == CORE_RESET_CYCLES);
        @(negedge clk);
        rst_n = 1'b1;
        $display("rst_n released at %0.2f ns", $realtime);
    end

    initial begin
        wait (apb_cycle == APB_RESET_CYCLES);
        @(negedge pclk);
        presetn = 1'b1;
        $display("presetn released at %0.2f ns", $realtime);
    end

    // Sample the control outputs after every rising edge of their clock,
    // from the first edge in reset to the end of the idle run
    localparam int CONTROLS = 6;
    localparam int CORE_CONTROLS = 4;

    wire [CONTROLS-1:0] control = {pslverr, pready, tpc_valid, srch_ready, rake_cmd_valid, rake_rep_ready};
    string control_name [CONTROLS] = '{"rake_rep_ready", "rake_cmd_valid", "srch_ready", "tpc_valid", "pready", "pslverr"};

    int reset_samples [CONTROLS];
    int reset_unknown [CONTROLS];
    int reset_high [CONTROLS];
    int run_samples [CONTROLS];
    int run_unknown [CONTROLS];
    int first_high [CONTROLS];
    int idle_cycles;
    int release_cycle = -1;
    int apb_release_cycle = -1;

    initial begin
        for (int index = 0; index < CONTROLS; index++) begin
            reset_samples[index] = 0;
            reset_unknown[index] = 0;
            reset_high[index] = 0;
            run_samples[index] = 0;
            run_unknown[index] = 0;
            first_high[index] = -1;
        end
    end

    task automatic sample(input int index, input logic in_reset, input int cycle);
        logic value;
        value = control[index];
        if (in_reset) begin
            reset_samples[index]++;
            if (value !== 1'b0 && value !== 1'b1)
                reset_unknown[index]++;
            else if (value === 1'b1)
                reset_high[index]++;
        end else begin
            run_samples[index]++;
            if (value !== 1'b0 && value !== 1'b1)
                run_unknown[index]++;
            else if (value === 1'b1 && first_high[index] < 0)
                first_high[index] = cycle;
        end
    endtask

    always @(negedge clk) begin
        if (rst_n && release_cycle < 0)
            release_cycle = core_cycle;
        for (int index = 0; index < CORE_CONTROLS; index++)
            sample(index, !rst_n, core_cycle - release_cycle);
    end

    always @(negedge pclk) begin
        if (presetn && apb_release_cycle < 0)
            apb_release_cycle = apb_cycle;
        for (int index = CORE_CONTROLS; index < CONTROLS; index++)
            sample(index, !presetn, apb_cycle - apb_release_cycle);
    end

    // count unknown bits of a data output
    function automatic int unknown_bits(input logic [63:0] value, input int width);
        int count = 0;
        for (int index = 0; index < width; index++)
            if (value[index] !== 1'b0 && value[index] !== 1'b1)
                count++;
        return count;
    endfunction

    // Run idle, then report every control output
    initial begin
        if (!$value$plusargs("idle_cycles=%d", idle_cycles))
            idle_cycles = 3000;
        wait (rst_n && presetn);
        for (int cycle = 1; cycle <= idle_cycles; cycle++) begin
            @(posedge clk);
            if (cycle % 500 == 0)
                $display("idle cycle %0d of %0d", cycle, idle_cycles);
        end
        @(negedge clk);
        for (int index = 0; index < CONTROLS; index++)
            $display("control %s reset %0d unknown %0d high %0d run %0d unknown %0d last %b first_high %0d",
                     control_name[index], reset_samples[index], reset_unknown[index], reset_high[index],
                     run_samples[index], run_unknown[index], control[index], first_high[index]);
        $display("data rake_cmd_data unknown %0d of 32", unknown_bits(rake_cmd_data, 32));
        $display("data tpc_user unknown %0d of 7", unknown_bits(tpc_user, 7));
        $display("data tpc_up unknown %0d of 1", unknown_bits(tpc_up, 1));
        $display("data prdata unknown %0d of 32", unknown_bits(prdata, 32));
        $display("data mbist_rdata unknown %0d of 64", unknown_bits(mbist_rdata, 64));
        $display("data scan_out unknown %0d of 8", unknown_bits(scan_out, 8));
        $display("RESET TB DONE");
        $finish;
    end

endmodule
