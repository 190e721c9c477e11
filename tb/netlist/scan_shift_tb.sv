// Scan shift testbench of the ul_track_pc netlist

`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int STREAM_LIMIT = 16384;
    localparam int RANDOM_BITS = 128;

    // Both clocks shift at 25 MHz, pclk out of phase with clk
    localparam real HALF_PERIOD_NS = 20.0;
    localparam real PCLK_OFFSET_NS = 7.0;

    logic         clk = 1'b0;
    logic         pclk = 1'b0;
    logic [7:0]   scan_in = '0;
    wire  [7:0]   scan_out;

    wire          rake_rep_ready;
    wire          rake_cmd_valid;
    wire  [31:0]  rake_cmd_data;
    wire          srch_ready;
    wire          tpc_valid;
    wire  [6:0]   tpc_user;
    wire          tpc_up;
    wire  [31:0]  prdata;
    wire          pready;
    wire          pslverr;
    wire  [63:0]  mbist_rdata;

    ul_track_pc dut (
        .clk           (clk),
        .rst_n         (1'b1),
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
        .presetn       (1'b1),
        .psel          (1'b0),
        .penable       (1'b0),
        .pwrite        (1'b0),
        .paddr         (12'd0),
        .pwdata        (32'd0),
        .prdata        (prdata),
        .pready        (pready),
        .pslverr       (pslverr),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .mbist_en      (1'b0),
        .mbist_sel     (3'd0),
        .mbist_addr    (10'd0),
        .mbist_wdata   (64'd0),
        .mbist_write   (1'b0),
        .mbist_read    (1'b0),
        .mbist_rdata   (mbist_rdata)
    );

    // clocks
    initial forever #(HALF_PERIOD_NS) clk = ~clk;

    initial begin
        #(PCLK_OFFSET_NS);
        forever #(HALF_PERIOD_NS) pclk = ~pclk;
    end

    // Stream of each chain: a flush of zeros longer than any chain, one
    // marker bit, random bits, then zeros until the last bit has come out
    int   max_length;
    int   flush_bits;
    int   total_cycles;
    int   seed;
    logic stream [0:CHAINS*STREAM_LIMIT-1];
    logic observed [0:CHAINS*STREAM_LIMIT-1];
    int   chains_done = 0;

    initial begin
        if (!$value$plusargs("max_length=%d", max_length)) begin
            $display("SHIFT TB ERROR no +max_length");
            $finish;
        end
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        flush_bits = max_length + 16;
        total_cycles = flush_bits + 1 + RANDOM_BITS + max_length + 16;
        if (total_cycles > STREAM_LIMIT) begin
            $display("SHIFT TB ERROR %0d cycles exceed the stream limit of %0d", total_cycles, STREAM_LIMIT);
            $finish;
        end
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int bit_index = 0; bit_index < total_cycles; bit_index++) begin
                if (bit_index == flush_bits)
                    stream[chain*STREAM_LIMIT + bit_index] = 1'b1;
                else if (bit_index > flush_bits && bit_index <= flush_bits + RANDOM_BITS)
                    stream[chain*STREAM_LIMIT + bit_index] = $random(seed);
                else
                    stream[chain*STREAM_LIMIT + bit_index] = 1'b0;
            end
            scan_in[chain] = stream[chain*STREAM_LIMIT];
        end
        $display("shifting %0d cycles on each clock, chains up to %0d flops", total_cycles, max_length);
    end

    // Sample each chain's output after every rising edge of its clock and
    // present its next input bit
    for (genvar chain = 0; chain < CHAINS; chain++) begin : lane
        wire shift_clock = (chain == CHAINS - 1) ? pclk : clk;
        int  cycle = 0;

        always @(negedge shift_clock) begin
            if (cycle < total_cycles) begin
                observed[chain*STREAM_LIMIT + cycle] = scan_out[chain];
                cycle = cycle + 1;
                if (cycle < total_cycles)
                    scan_in[chain] = stream[chain*STREAM_LIMIT + cycle];
                else
                    chains_done = chains_done + 1;
                if (chain == 0 && cycle % 500 == 0)
                    $display("shift cycle %0d of %0d", cycle, total_cycles);
            end
        end
    end

    // Measure each chain by its marker and compare every bit that came out
    task automatic judge(input int chain);
        int   base;
        int   length;
        int   compared;
        int   wrong;
        int   unknown;
        logic polarity;
        logic expected;
        logic seen;
        base = chain * STREAM_LIMIT;
        polarity = observed[base + flush_bits - 1];
        length = -1;
        compared = 0;
        wrong = 0;
        unknown = 0;
        if (polarity !== 1'b0 && polarity !== 1'b1) begin
            $display("chain %0d length -1 polarity x compared 0 wrong 0 unknown 1", chain);
            return;
        end
        for (int cycle = flush_bits; cycle < total_cycles && length < 0; cycle++)
            if (observed[base + cycle] !== polarity)
                length = cycle - flush_bits + 1;
        if (length < 1) begin
            $display("chain %0d length -1 polarity %0d compared 0 wrong 0 unknown 0", chain, polarity);
            return;
        end
        for (int cycle = length - 1; cycle < total_cycles; cycle++) begin
            expected = stream[base + cycle - length + 1] ^ polarity;
            seen = observed[base + cycle];
            compared++;
            if (seen !== 1'b0 && seen !== 1'b1)
                unknown++;
            else if (seen !== expected)
                wrong++;
        end
        $display("chain %0d length %0d polarity %0d compared %0d wrong %0d unknown %0d",
                 chain, length, polarity, compared, wrong, unknown);
    endtask

    initial begin
        wait (max_length > 0);
        wait (chains_done == CHAINS);
        for (int chain = 0; chain < CHAINS; chain++)
            judge(chain);
        $display("SHIFT TB DONE");
        $finish;
    end

endmodule
