// Pilot statistics

module pilot_stats (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_mode,
    input  logic          sweep_start,
    output logic          sweep_done,
    input  logic [1:0]    phase,
    input  logic          pilot_valid,
    input  logic [9:0]    pilot_addr,
    input  logic          pilot_parity,
    input  logic          pilot_last,
    input  logic [47:0]   pilot_prompt,
    input  logic          pilot_clear_valid,
    input  logic [9:0]    pilot_clear_addr,
    input  logic          pilot_clear_skip,
    output logic          ps0_men,
    output logic          ps0_wen,
    output logic          ps0_ren,
    output logic [9:0]    ps0_addr,
    output logic [63:0]   ps0_din,
    output logic [63:0]   ps0_bm,
    input  logic [63:0]   ps0_dout,
    output logic          ps1_men,
    output logic          ps1_wen,
    output logic          ps1_ren,
    output logic [9:0]    ps1_addr,
    output logic [63:0]   ps1_din,
    output logic [63:0]   ps1_bm,
    input  logic [63:0]   ps1_dout,
    input  logic [1:0]    dbg_valid,
    input  logic [9:0]    dbg_addr,
    output logic [1:0]    dbg_done,
    output logic [63:0]   dbg_rdata,
    output logic          fold_valid,
    output logic [6:0]    fold_user,
    output logic          fold_bank,
    output logic [27:0]   fold_signal,
    output logic [27:0]   fold_interference,
    output logic [4:0]    fold_terms
);

    localparam int SKIP_BIT = 60;

    // advance the valids
    logic [7:1] stage_valid;
    logic [1:0] fold_pending;
    logic       sweep_active;
    logic [9:0] sweep_addr;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= '0;
        end else begin
            stage_valid <= {stage_valid[6:1], pilot_valid};
        end
    end

    // hold the request until phase 0
    logic [9:0]  request_addr;
    logic        request_parity;
    logic        request_last;
    logic [47:0] request_prompt;
    logic        request_clock;

    clock_gate u_request_gate (
        .clk        (clk),
        .enable     (pilot_valid),
        .test_enable(test_mode),
        .gated_clk  (request_clock)
    );

    always_ff @(posedge request_clock) begin
        request_addr   <= pilot_addr;
        request_parity <= pilot_parity;
        request_last   <= pilot_last;
        request_prompt <= pilot_prompt;
    end

    // square and sum the prompts
    logic signed [11:0] prompt_value [4];
    logic [22:0]        prompt_square [4];
    logic [22:0]        square_reg [4];
    logic [23:0]        power_reg [2];
    logic               square_clock;
    logic               power_clock;

    for (genvar value = 0; value < 4; value++) begin : g_prompt
        logic signed [23:0] product;

        assign prompt_value[value] = request_prompt[12*value +: 12];
        assign product = prompt_value[value] * prompt_value[value];
        assign prompt_square[value] = product[22:0];
    end

    clock_gate u_square_gate (
        .clk        (clk),
        .enable     (stage_valid[1]),
        .test_enable(test_mode),
        .gated_clk  (square_clock)
    );

    clock_gate u_power_gate (
        .clk        (clk),
        .enable     (stage_valid[2]),
        .test_enable(test_mode),
        .gated_clk  (power_clock)
    );

    always_ff @(posedge square_clock) begin
        square_reg <= prompt_square;
    end

    always_ff @(posedge power_clock) begin
        power_reg[0] <= {1'b0, square_reg[0]} + {1'b0, square_reg[1]};
        power_reg[1] <= {1'b0, square_reg[2]} + {1'b0, square_reg[3]};
    end

    // carry the request past the read
    logic [9:0]  read_addr;
    logic        read_parity;
    logic        read_last;
    logic [47:0] read_prompt;
    logic [23:0] read_power [2];
    logic        read_clock;

    clock_gate u_read_gate (
        .clk        (clk),
        .enable     (stage_valid[3]),
        .test_enable(test_mode),
        .gated_clk  (read_clock)
    );

    always_ff @(posedge read_clock) begin
        read_addr   <= request_addr;
        read_parity <= request_parity;
        read_last   <= request_last;
        read_prompt <= request_prompt;
        read_power  <= power_reg;
    end

    // register the read data
    logic [63:0] word_in [2];

    always_ff @(posedge clk) begin
        word_in[0] <= ps0_dout;
        word_in[1] <= ps1_dout;
    end

    // add the report
    logic [14:0] sum_i_next [2];
    logic [14:0] sum_q_next [2];
    logic [25:0] energy_next [2];
    logic [3:0]  pilots_next [2];

    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_accumulate
        logic [11:0] prompt_i;
        logic [11:0] prompt_q;
        logic [3:0]  pilots;

        assign prompt_i = read_prompt[24*antenna +: 12];
        assign prompt_q = read_prompt[24*antenna + 12 +: 12];
        assign pilots = word_in[antenna][59:56];
        assign sum_i_next[antenna] = word_in[antenna][14:0] + {{3{prompt_i[11]}}, prompt_i};
        assign sum_q_next[antenna] = word_in[antenna][29:15] + {{3{prompt_q[11]}}, prompt_q};
        assign energy_next[antenna] = word_in[antenna][55:30] + {2'd0, read_power[antenna]};
        assign pilots_next[antenna] = (pilots == 4'd15) ? 4'd15 : pilots + 4'd1;
    end

    logic [9:0]  sum_addr;
    logic        sum_parity;
    logic        sum_last;
    logic        sum_skip;
    logic [14:0] sum_i [2];
    logic [14:0] sum_q [2];
    logic [25:0] sum_energy [2];
    logic [3:0]  sum_pilots [2];
    logic        sum_clock;

    clock_gate u_sum_gate (
        .clk        (clk),
        .enable     (stage_valid[5]),
        .test_enable(test_mode),
        .gated_clk  (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
        sum_addr   <= read_addr;
        sum_parity <= read_parity;
        sum_last   <= read_last;
        sum_skip   <= word_in[0][SKIP_BIT] || word_in[1][SKIP_BIT];
        sum_i      <= sum_i_next;
        sum_q      <= sum_q_next;
        sum_energy <= energy_next;
        sum_pilots <= pilots_next;
    end

    // form the word and fold products
    logic [28:0] square_i [2];
    logic [28:0] square_q [2];
    logic [29:0] pilot_energy [2];

    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_products
        logic signed [29:0] product_i;
        logic signed [29:0] product_q;

        assign product_i = $signed(sum_i[antenna]) * $signed(sum_i[antenna]);
        assign product_q = $signed(sum_q[antenna]) * $signed(sum_q[antenna]);
        assign square_i[antenna] = product_i[28:0];
        assign square_q[antenna] = product_q[28:0];
        assign pilot_energy[antenna] = sum_pilots[antenna] * sum_energy[antenna];
    end

    logic [9:0]  write_addr;
    logic        write_parity;
    logic        write_fold;
    logic [63:0] write_word [2];
    logic [28:0] write_square_i [2];
    logic [28:0] write_square_q [2];
    logic [29:0] write_pilot_energy [2];
    logic        write_clock;

    clock_gate u_write_gate (
        .clk        (clk),
        .enable     (stage_valid[6]),
        .test_enable(test_mode),
        .gated_clk  (write_clock)
    );

    // clear both words on the last pilot
    always_ff @(posedge write_clock) begin
        write_addr         <= sum_addr;
        write_parity       <= sum_parity;
        write_fold         <= sum_last && !sum_skip;
        write_square_i     <= square_i;
        write_square_q     <= square_q;
        write_pilot_energy <= pilot_energy;
        for (int antenna = 0; antenna < 2; antenna++) begin
            write_word[antenna] <= sum_last ? 64'd0 : {3'd0,
                                                        sum_skip,
                                                        sum_pilots[antenna],
                                                        sum_energy[antenna],
                                                        sum_q[antenna],
                                                        sum_i[antenna]};
        end
    end

    // form the fold terms
    logic [9:0]  signal_addr;
    logic        signal_parity;
    logic [29:0] signal_power [2];
    logic [29:0] signal_pilot_energy [2];
    logic        signal_clock;

    clock_gate u_signal_gate (
        .clk        (clk),
        .enable     (stage_valid[7] && write_fold),
        .test_enable(test_mode),
        .gated_clk  (signal_clock)
    );

    always_ff @(posedge signal_clock) begin
        signal_addr         <= write_addr;
        signal_parity       <= write_parity;
        signal_pilot_energy <= write_pilot_energy;
        for (int antenna = 0; antenna < 2; antenna++) begin
            signal_power[antenna] <= {1'b0, write_square_i[antenna]} + {1'b0, write_square_q[antenna]};
        end
    end

    logic [9:0]  noise_addr;
    logic        noise_parity;
    logic [30:0] noise_signal;
    logic [29:0] noise_interference [2];
    logic        noise_clock;

    clock_gate u_noise_gate (
        .clk        (clk),
        .enable     (fold_pending[0]),
        .test_enable(test_mode),
        .gated_clk  (noise_clock)
    );

    always_ff @(posedge noise_clock) begin
        noise_addr   <= signal_addr;
        noise_parity <= signal_parity;
        noise_signal <= {1'b0, signal_power[0]} + {1'b0, signal_power[1]};
        for (int antenna = 0; antenna < 2; antenna++) begin
            if (signal_pilot_energy[antenna] > signal_power[antenna]) begin
                noise_interference[antenna] <= signal_pilot_energy[antenna] - signal_power[antenna];
            end else begin
                noise_interference[antenna] <= 30'd0;
            end
        end
    end

    // register the fold
    logic [30:0] interference_sum;

    assign interference_sum = {1'b0, noise_interference[0]} + {1'b0, noise_interference[1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_pending      <= '0;
            fold_valid        <= 1'b0;
            fold_user         <= '0;
            fold_bank         <= 1'b0;
            fold_signal       <= '0;
            fold_interference <= '0;
        end else begin
            fold_pending <= {fold_pending[0], stage_valid[7] && write_fold};
            fold_valid   <= fold_pending[1];
            if (fold_pending[1]) begin
                fold_user         <= noise_addr[9:3];
                fold_bank         <= noise_parity;
                fold_signal       <= {3'd0, noise_signal[30:6]};
                fold_interference <= {3'd0, interference_sum[30:6]};
            end
        end
    end

    assign fold_terms = 5'd2;

    // take clears at the next phase 2
    logic       clear_valid;
    logic [9:0] clear_addr;
    logic       clear_skip;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            clear_valid <= 1'b0;
            clear_addr  <= '0;
            clear_skip  <= 1'b0;
        end else if (pilot_clear_valid) begin
            clear_valid <= 1'b1;
            clear_addr  <= pilot_clear_addr;
            clear_skip  <= pilot_clear_skip;
        end else if (phase == 2'd2) begin
            clear_valid <= 1'b0;
        end
    end

    // serve indirect reads
    logic       dbg_busy;
    logic       dbg_take;
    logic       dbg_antenna;
    logic [1:0] dbg_pipe;
    logic       dbg_pipe_antenna;

    assign dbg_take = (phase == 2'd2) && !clear_valid && !sweep_active
                   && (dbg_valid != 2'b00) && !dbg_busy && (dbg_done == 2'b00);
    assign dbg_antenna = !dbg_valid[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dbg_busy         <= 1'b0;
            dbg_pipe         <= '0;
            dbg_pipe_antenna <= 1'b0;
            dbg_done         <= '0;
        end else begin
            dbg_pipe <= {dbg_pipe[0], dbg_take};
            if (dbg_take) begin
                dbg_busy         <= 1'b1;
                dbg_pipe_antenna <= dbg_antenna;
            end else if (dbg_pipe[1]) begin
                dbg_busy <= 1'b0;
            end
            dbg_done <= dbg_pipe[1] ? (dbg_pipe_antenna ? 2'b10 : 2'b01) : 2'b00;
        end
    end

    always_ff @(posedge clk) begin
        if (dbg_pipe[1]) begin
            dbg_rdata <= dbg_pipe_antenna ? word_in[1] : word_in[0];
        end
    end

    // sweep both memories

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active <= 1'b0;
            sweep_done   <= 1'b0;
            sweep_addr   <= '0;
        end else if (sweep_start) begin
            sweep_active <= 1'b1;
            sweep_done   <= 1'b0;
            sweep_addr   <= '0;
        end else if (sweep_active) begin
            sweep_addr <= sweep_addr + 10'd1;
            if (sweep_addr == 10'd1023) begin
                sweep_active <= 1'b0;
                sweep_done   <= 1'b1;
            end
        end
    end

    // drive the memory ports
    always_comb begin
        ps0_men = 1'b0;
        ps0_wen = 1'b0;
        ps0_ren = 1'b0;
        ps0_addr = request_addr;
        ps0_din = write_word[0];
        ps0_bm = {64{1'b1}};
        ps1_men = 1'b0;
        ps1_wen = 1'b0;
        ps1_ren = 1'b0;
        ps1_addr = request_addr;
        ps1_din = write_word[1];
        ps1_bm = {64{1'b1}};
        if (sweep_active) begin
            ps0_men = 1'b1;
            ps0_wen = 1'b1;
            ps0_addr = sweep_addr;
            ps0_din = '0;
            ps1_men = 1'b1;
            ps1_wen = 1'b1;
            ps1_addr = sweep_addr;
            ps1_din = '0;
        end else if (phase == 2'd0) begin
            ps0_men = stage_valid[3];
            ps0_ren = 1'b1;
            ps1_men = stage_valid[3];
            ps1_ren = 1'b1;
        end else if (phase == 2'd1) begin
            ps0_men = stage_valid[7];
            ps0_wen = 1'b1;
            ps0_addr = write_addr;
            ps1_men = stage_valid[7];
            ps1_wen = 1'b1;
            ps1_addr = write_addr;
        end else if (clear_valid) begin
            ps0_men = 1'b1;
            ps0_wen = 1'b1;
            ps0_addr = clear_addr;
            ps0_din = {3'd0, clear_skip, 60'd0};
            ps1_men = 1'b1;
            ps1_wen = 1'b1;
            ps1_addr = clear_addr;
            ps1_din = {3'd0, clear_skip, 60'd0};
        end else begin
            ps0_men = dbg_take && !dbg_antenna;
            ps0_ren = 1'b1;
            ps0_addr = dbg_addr;
            ps1_men = dbg_take && dbg_antenna;
            ps1_ren = 1'b1;
            ps1_addr = dbg_addr;
        end
    end

    // check the schedule
    assert property (@(posedge clk) disable iff (!rst_n) pilot_valid |-> phase == 2'd0);
    assert property (@(posedge clk) disable iff (!rst_n) pilot_clear_valid |-> phase == 2'd2);

endmodule
