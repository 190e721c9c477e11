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

    logic       sweep_active;
    logic [9:0] sweep_addr;

    // hold the request for cycles 5 to 7
    logic        request_valid;
    logic [9:0]  request_addr;
    logic        request_parity;
    logic        request_last;
    logic [47:0] request_prompt;
    logic        request_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request_valid <= 1'b0;
        end else if (phase == 2'd0) begin
            request_valid <= pilot_valid;
        end
    end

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

    // square the prompts, antenna 0 then antenna 1
    logic [23:0] prompt_input;
    logic [22:0] prompt_square [2];
    logic [22:0] prompt_square_reg [2];
    logic [23:0] prompt_power;
    logic [23:0] power_first;
    logic        prompt_clock;
    logic        power_clock;

    assign prompt_input = (phase == 2'd1) ? request_prompt[23:0] : request_prompt[47:24];

    for (genvar value = 0; value < 2; value++) begin : g_prompt
        logic signed [11:0] sample;
        logic signed [23:0] product;

        assign sample = prompt_input[12*value +: 12];
        assign product = sample * sample;
        assign prompt_square[value] = product[22:0];
    end

    clock_gate u_prompt_gate (
        .clk        (clk),
        .enable     (request_valid && (phase != 2'd0)),
        .test_enable(test_mode),
        .gated_clk  (prompt_clock)
    );

    always_ff @(posedge prompt_clock) begin
        prompt_square_reg <= prompt_square;
    end

    assign prompt_power = {1'b0, prompt_square_reg[0]} + {1'b0, prompt_square_reg[1]};

    clock_gate u_power_gate (
        .clk        (clk),
        .enable     (request_valid && (phase == 2'd2)),
        .test_enable(test_mode),
        .gated_clk  (power_clock)
    );

    always_ff @(posedge power_clock) begin
        power_first <= prompt_power;
    end

    // register the read data
    // The words are read in cycle 4 and loaded at the end of cycle 5. An
    // indirect read loads them in the cycle after its phase 2 read.
    logic [63:0] word_in [2];
    logic        dbg_pipe;
    logic        word_clock;

    clock_gate u_word_gate (
        .clk        (clk),
        .enable     ((request_valid && (phase == 2'd1)) || dbg_pipe),
        .test_enable(test_mode),
        .gated_clk  (word_clock)
    );

    always_ff @(posedge word_clock) begin
        word_in[0] <= ps0_dout;
        word_in[1] <= ps1_dout;
    end

    // add the report in cycle 7
    logic [14:0] sum_i_next [2];
    logic [14:0] sum_q_next [2];
    logic [25:0] energy_next [2];
    logic [3:0]  pilots_next [2];
    logic [25:0] energy_sum [2];
    logic [25:0] energy_carry [2];

    // Antenna 1 adds its two squares and the stored energy in one adder
    // behind a carry-save level, to keep one carry chain in the cycle.
    assign energy_sum[0] = {2'd0, power_first};
    assign energy_carry[0] = '0;
    assign energy_sum[1] = {3'd0, prompt_square_reg[0]} ^ {3'd0, prompt_square_reg[1]} ^ word_in[1][55:30];
    assign energy_carry[1] = {({2'd0, prompt_square_reg[0]} & {2'd0, prompt_square_reg[1]})
                            | ({2'd0, prompt_square_reg[0]} & word_in[1][54:30])
                            | ({2'd0, prompt_square_reg[1]} & word_in[1][54:30]), 1'b0};

    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_accumulate
        logic [11:0] prompt_i;
        logic [11:0] prompt_q;
        logic [3:0]  pilots;

        assign prompt_i = request_prompt[24*antenna +: 12];
        assign prompt_q = request_prompt[24*antenna + 12 +: 12];
        assign pilots = word_in[antenna][59:56];
        assign sum_i_next[antenna] = word_in[antenna][14:0] + {{3{prompt_i[11]}}, prompt_i};
        assign sum_q_next[antenna] = word_in[antenna][29:15] + {{3{prompt_q[11]}}, prompt_q};
        assign energy_next[antenna] = (antenna == 0) ? word_in[antenna][55:30] + energy_sum[antenna]
                                                     : energy_sum[antenna] + energy_carry[antenna];
        assign pilots_next[antenna] = (pilots == 4'd15) ? 4'd15 : pilots + 4'd1;
    end

    logic        sum_valid;
    logic [9:0]  sum_addr;
    logic        sum_parity;
    logic        sum_last;
    logic        sum_skip;
    logic [14:0] sum_i [2];
    logic [14:0] sum_q [2];
    logic [25:0] sum_energy [2];
    logic [3:0]  sum_pilots [2];
    logic        sum_clock;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else if (phase == 2'd0) begin
            sum_valid <= request_valid;
        end
    end

    clock_gate u_sum_gate (
        .clk        (clk),
        .enable     (request_valid && (phase == 2'd0)),
        .test_enable(test_mode),
        .gated_clk  (sum_clock)
    );

    always_ff @(posedge sum_clock) begin
        sum_addr   <= request_addr;
        sum_parity <= request_parity;
        sum_last   <= request_last;
        sum_skip   <= word_in[0][SKIP_BIT] || word_in[1][SKIP_BIT];
        sum_i      <= sum_i_next;
        sum_q      <= sum_q_next;
        sum_energy <= energy_next;
        sum_pilots <= pilots_next;
    end

    // clear both words on the last pilot
    logic [63:0] write_word [2];

    for (genvar antenna = 0; antenna < 2; antenna++) begin : g_write
        assign write_word[antenna] = sum_last ? 64'd0 : {3'd0,
                                                         sum_skip,
                                                         sum_pilots[antenna],
                                                         sum_energy[antenna],
                                                         sum_q[antenna],
                                                         sum_i[antenna]};
    end

    // square the sums, antenna 0 in cycle 8 and antenna 1 in cycle 9
    logic        fold_wanted;
    logic        fold_antenna;
    logic [14:0] sum_input [2];
    logic [28:0] sum_square [2];
    logic [28:0] sum_square_reg [2];
    logic [3:0]  pilot_factor;
    logic [25:0] energy_factor;
    logic [29:0] pilot_energy;
    logic [29:0] pilot_energy_reg;
    logic        product_clock;

    assign fold_wanted = sum_valid && sum_last && !sum_skip;
    assign fold_antenna = phase == 2'd2;
    assign sum_input[0] = fold_antenna ? sum_i[1] : sum_i[0];
    assign sum_input[1] = fold_antenna ? sum_q[1] : sum_q[0];
    assign pilot_factor = fold_antenna ? sum_pilots[1] : sum_pilots[0];
    assign energy_factor = fold_antenna ? sum_energy[1] : sum_energy[0];
    assign pilot_energy = {26'd0, pilot_factor} * {4'd0, energy_factor};

    for (genvar part = 0; part < 2; part++) begin : g_sum_square
        logic signed [29:0] product;

        assign product = $signed(sum_input[part]) * $signed(sum_input[part]);
        assign sum_square[part] = product[28:0];
    end

    clock_gate u_product_gate (
        .clk        (clk),
        .enable     (fold_wanted && (phase != 2'd0)),
        .test_enable(test_mode),
        .gated_clk  (product_clock)
    );

    always_ff @(posedge product_clock) begin
        sum_square_reg   <= sum_square;
        pilot_energy_reg <= pilot_energy;
    end

    // form the antenna terms
    // The interference term subtracts both squares from pilots times energy
    // through a carry-save level, so each term needs one carry chain. Since
    // ~a = -a - 1, the inverted product plus both squares is the term inverted.
    logic [31:0] noise_operand;
    logic [31:0] noise_save;
    logic [31:0] noise_carry;
    logic [31:0] noise_inverted;
    logic [29:0] signal_power;
    logic [29:0] noise_power;

    assign noise_operand = ~{2'b00, pilot_energy_reg};
    assign noise_save = noise_operand ^ {3'd0, sum_square_reg[0]} ^ {3'd0, sum_square_reg[1]};
    assign noise_carry = {(noise_operand[30:0] & {2'd0, sum_square_reg[0]})
                        | (noise_operand[30:0] & {2'd0, sum_square_reg[1]})
                        | ({2'd0, sum_square_reg[0]} & {2'd0, sum_square_reg[1]}), 1'b0};
    assign noise_inverted = noise_save + noise_carry;
    assign signal_power = {1'b0, sum_square_reg[0]} + {1'b0, sum_square_reg[1]};
    assign noise_power = noise_inverted[31] ? ~noise_inverted[29:0] : 30'd0;

    // keep the antenna terms, antenna 0 in cycle 9 and antenna 1 in cycle 10
    logic        first_fold;
    logic [6:0]  first_user;
    logic        first_bank;
    logic [29:0] first_signal;
    logic [29:0] first_noise;
    logic [29:0] second_signal;
    logic [29:0] second_noise;
    logic        first_clock;
    logic        second_clock;

    clock_gate u_first_gate (
        .clk        (clk),
        .enable     (fold_wanted && (phase == 2'd2)),
        .test_enable(test_mode),
        .gated_clk  (first_clock)
    );

    always_ff @(posedge first_clock) begin
        first_user   <= sum_addr[9:3];
        first_bank   <= sum_parity;
        first_signal <= signal_power;
        first_noise  <= noise_power;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_fold <= 1'b0;
        end else if (phase == 2'd2) begin
            first_fold <= fold_wanted;
        end
    end

    clock_gate u_second_gate (
        .clk        (clk),
        .enable     (first_fold && (phase == 2'd0)),
        .test_enable(test_mode),
        .gated_clk  (second_clock)
    );

    always_ff @(posedge second_clock) begin
        second_signal <= signal_power;
        second_noise  <= noise_power;
    end

    // add both antennas in cycle 11
    // The fold registers load in cycle 11 and are held to cycle 14, where
    // fold_valid pulses, so that a fold keeps its place in the schedule.
    logic [30:0] signal_sum;
    logic [30:0] noise_sum;
    logic        fold_loaded;

    assign signal_sum = {1'b0, first_signal} + {1'b0, second_signal};
    assign noise_sum = {1'b0, first_noise} + {1'b0, second_noise};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_loaded       <= 1'b0;
            fold_valid        <= 1'b0;
            fold_user         <= '0;
            fold_bank         <= 1'b0;
            fold_signal       <= '0;
            fold_interference <= '0;
        end else begin
            if (phase == 2'd1) begin
                fold_loaded <= first_fold;
            end
            fold_valid <= fold_loaded && (phase == 2'd0);
            if (first_fold && (phase == 2'd1)) begin
                fold_user         <= first_user;
                fold_bank         <= first_bank;
                fold_signal       <= {3'd0, signal_sum[30:6]};
                fold_interference <= {3'd0, noise_sum[30:6]};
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
    logic dbg_busy;
    logic dbg_take;
    logic dbg_antenna;
    logic dbg_pipe_antenna;

    assign dbg_take = (phase == 2'd2) && !clear_valid && !sweep_active
                   && (dbg_valid != 2'b00) && !dbg_busy && (dbg_done == 2'b00);
    assign dbg_antenna = !dbg_valid[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dbg_busy         <= 1'b0;
            dbg_pipe         <= 1'b0;
            dbg_pipe_antenna <= 1'b0;
            dbg_done         <= '0;
        end else begin
            dbg_pipe <= dbg_take;
            if (dbg_take) begin
                dbg_busy         <= 1'b1;
                dbg_pipe_antenna <= dbg_antenna;
            end else if (dbg_pipe) begin
                dbg_busy <= 1'b0;
            end
            dbg_done <= dbg_pipe ? (dbg_pipe_antenna ? 2'b10 : 2'b01) : 2'b00;
        end
    end

    // The read word stays in its register in the dbg_done cycle, which is a
    // phase 1 cycle, so the answer is taken from it without a copy.
    assign dbg_rdata = dbg_pipe_antenna ? word_in[1] : word_in[0];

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
        ps0_addr = pilot_addr;
        ps0_din = write_word[0];
        ps0_bm = {64{1'b1}};
        ps1_men = 1'b0;
        ps1_wen = 1'b0;
        ps1_ren = 1'b0;
        ps1_addr = pilot_addr;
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
            ps0_men = pilot_valid;
            ps0_ren = 1'b1;
            ps1_men = pilot_valid;
            ps1_ren = 1'b1;
        end else if (phase == 2'd1) begin
            ps0_men = sum_valid;
            ps0_wen = 1'b1;
            ps0_addr = sum_addr;
            ps1_men = sum_valid;
            ps1_wen = 1'b1;
            ps1_addr = sum_addr;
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
