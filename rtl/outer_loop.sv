// Outer loop

module outer_loop (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_mode,
    input  logic          run,
    input  logic          sweep_start,
    output logic          sweep_done,
    input  logic [15:0]   cfg_default_target,
    input  logic [15:0]   cfg_default_step_up,
    input  logic [15:0]   cfg_default_step_down,
    input  logic [7:0]    cfg_default_minimum,
    input  logic [7:0]    cfg_default_maximum,
    input  logic          crc_valid,
    input  logic [6:0]    crc_user,
    input  logic          crc_ok,
    output logic          ol_men,
    output logic          ol_wen,
    output logic          ol_ren,
    output logic [7:0]    ol_addr,
    output logic [47:0]   ol_din,
    output logic [47:0]   ol_bm,
    input  logic [47:0]   ol_dout,
    input  logic          target_req,
    input  logic [6:0]    target_user,
    output logic          target_ack,
    output logic [23:0]   target_value,
    input  logic          dbg_valid,
    input  logic          dbg_write,
    input  logic [9:0]    dbg_addr,
    input  logic [63:0]   dbg_wdata,
    output logic          dbg_done,
    output logic [63:0]   dbg_rdata,
    output logic          crc_overflow
);

    localparam int DEPTH = 16;

    // register the CRC pins
    logic       crc_valid_q;
    logic [6:0] crc_user_q;
    logic       crc_ok_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_valid_q <= 1'b0;
            crc_user_q  <= 7'd0;
            crc_ok_q    <= 1'b0;
        end else begin
            crc_valid_q <= crc_valid;
            crc_user_q  <= crc_user;
            crc_ok_q    <= crc_ok;
        end
    end

    // queue the results
    logic [7:0] fifo_entry [DEPTH];
    logic [3:0] fifo_write_pointer;
    logic [3:0] fifo_read_pointer;
    logic [4:0] fifo_count;
    logic [4:0] fifo_count_next;
    logic       fifo_full;
    logic       push;
    logic       pop;
    logic       fifo_clk;

    assign fifo_full       = fifo_count == 5'(DEPTH);
    assign push            = crc_valid_q && run && !fifo_full;
    assign fifo_count_next = fifo_count + {4'd0, push} - {4'd0, pop};

    clock_gate u_fifo_gate (
        .clk        (clk),
        .enable     (push),
        .test_enable(test_mode),
        .gated_clk  (fifo_clk)
    );

    always_ff @(posedge fifo_clk) begin
        fifo_entry[fifo_write_pointer] <= {crc_ok_q, crc_user_q};
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_write_pointer <= 4'd0;
            fifo_read_pointer  <= 4'd0;
            fifo_count         <= 5'd0;
        end else if (sweep_start) begin
            fifo_write_pointer <= 4'd0;
            fifo_read_pointer  <= 4'd0;
            fifo_count         <= 5'd0;
        end else begin
            if (push) begin
                fifo_write_pointer <= fifo_write_pointer + 4'd1;
            end
            if (pop) begin
                fifo_read_pointer <= fifo_read_pointer + 4'd1;
            end
            fifo_count <= fifo_count_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            crc_overflow <= 1'b0;
        end else begin
            crc_overflow <= crc_valid_q && run && fifo_full;
        end
    end

    // Count the port phase. An update reads in phases 0 and 1 and writes in
    // phase 2 of the next round. Phase 3 is kept for the walk and phase 4 for
    // indirect accesses, so neither waits behind results at the decoder's
    // bound.
    logic [2:0] phase;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 3'd0;
        end else if (phase == 3'd4) begin
            phase <= 3'd0;
        end else begin
            phase <= phase + 3'd1;
        end
    end

    // advance the update stages
    logic [7:1] stage_valid;
    logic [6:0] stage_user [7:1];
    logic       stage_ok [3:1];
    logic       stage_forward [3:1];
    logic [7:3] stage_cancel;
    logic [6:2] write_hit;
    logic [6:0] head_user;
    logic       head_ok;
    logic       write_pending;
    logic [4:0] write_ahead;
    logic       write_hold;
    logic       write_issue;

    assign head_user  = fifo_entry[fifo_read_pointer][6:0];
    assign head_ok    = fifo_entry[fifo_read_pointer][7];
    assign write_hold = write_pending && write_ahead == 5'd0;
    assign pop        = phase == 3'd0 && run && !sweep_start && fifo_count != 5'd0 && !write_hold;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage_valid <= 7'd0;
        end else if (sweep_start) begin
            stage_valid <= 7'd0;
        end else begin
            stage_valid <= {stage_valid[6:1], pop};
        end
    end

    // An indirect write to word 0 of a user whose update is still in flight
    // comes after that update in CRC order, so the update's write and its
    // forward are cancelled.
    always_comb begin
        for (int stage = 2; stage <= 6; stage++) begin
            write_hit[stage] = write_issue && stage_valid[stage] && dbg_addr[7:0] == {stage_user[stage], 1'b0};
        end
    end

    always_ff @(posedge clk) begin
        stage_cancel[3] <= write_hit[2];
        for (int stage = 4; stage <= 7; stage++) begin
            stage_cancel[stage] <= stage_cancel[stage - 1] || write_hit[stage - 1];
        end
    end

    // Forward the clamped target to an update of the same user that starts
    // one round later, because it reads word 0 before that write.
    always_ff @(posedge clk) begin
        stage_user[1]    <= head_user;
        stage_ok[1]      <= head_ok;
        stage_forward[1] <= stage_valid[5] && !stage_cancel[5] && stage_user[5] == head_user;
        for (int stage = 2; stage <= 7; stage++) begin
            stage_user[stage] <= stage_user[stage - 1];
        end
        for (int stage = 2; stage <= 3; stage++) begin
            stage_ok[stage]      <= stage_ok[stage - 1];
            stage_forward[stage] <= stage_forward[stage - 1];
        end
    end

    // track software accesses
    logic debug_busy;
    logic debug_capture;
    logic target_busy;
    logic target_read;
    logic debug_read;
    logic sweep_active;
    logic [7:0] sweep_address;
    logic read_word_stage1;
    logic read_step_stage1;
    logic target_stage1;
    logic debug_stage1;
    logic debug_stage2;
    logic write_stage1;
    logic port_free;
    logic walk_request;
    logic debug_read_request;
    logic walk_turn;

    assign debug_capture = dbg_valid && !debug_busy && run;

    // arbitrate the port
    assign port_free          = !sweep_active && !pop && !stage_valid[1] && !stage_valid[7] && run;
    assign walk_request       = target_req && !target_busy;
    assign debug_read_request = debug_capture && !dbg_write;
    assign walk_turn          = phase == 3'd3;
    assign write_issue        = port_free && write_hold && !(walk_turn && walk_request);
    assign target_read        = port_free && walk_request && !write_issue && !(debug_read_request && !walk_turn);
    assign debug_read         = port_free && debug_read_request && !write_issue && !target_read;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pending <= 1'b0;
            write_ahead   <= 5'd0;
        end else if (debug_capture && dbg_write) begin
            write_pending <= 1'b1;
            write_ahead   <= fifo_count_next;
        end else if (write_issue) begin
            write_pending <= 1'b0;
        end else if (sweep_start) begin
            write_ahead <= 5'd0;
        end else if (pop && write_ahead != 5'd0) begin
            write_ahead <= write_ahead - 5'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            debug_busy <= 1'b0;
        end else if (debug_capture && (dbg_write || debug_read)) begin
            debug_busy <= 1'b1;
        end else if (!dbg_valid) begin
            debug_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target_busy <= 1'b0;
        end else if (target_read) begin
            target_busy <= 1'b1;
        end else if (target_ack) begin
            target_busy <= 1'b0;
        end
    end

    // step and clamp the target
    logic [47:0]        step_word;
    logic [47:0]        read_word;
    logic [23:0]        write_target;
    logic signed [24:0] target_in;
    logic signed [24:0] target_sum;
    logic signed [24:0] lower_limit;
    logic signed [24:0] upper_limit;
    logic               limits_crossed;
    logic               sum_clk;
    logic               clamp_clk;
    logic signed [24:0] clamped;

    assign target_in = stage_forward[3] ? 25'(signed'(write_target)) : 25'(signed'(read_word[23:0]));

    clock_gate u_sum_gate (
        .clk        (clk),
        .enable     (stage_valid[3]),
        .test_enable(test_mode),
        .gated_clk  (sum_clk)
    );

    always_ff @(posedge sum_clk) begin
        if (stage_ok[3]) begin
            target_sum <= target_in - $signed({9'd0, step_word[31:16]});
        end else begin
            target_sum <= target_in + $signed({9'd0, step_word[15:0]});
        end
        lower_limit    <= 25'(signed'({step_word[39:32], 12'd0}));
        upper_limit    <= 25'(signed'({step_word[47:40], 12'd0}));
        limits_crossed <= $signed(step_word[39:32]) > $signed(step_word[47:40]);
    end

    // Give the maximum when the minimum lies above it, as the formula does.
    always_comb begin
        if (limits_crossed || target_sum > upper_limit) begin
            clamped = upper_limit;
        end else if (target_sum < lower_limit) begin
            clamped = lower_limit;
        end else begin
            clamped = target_sum;
        end
    end

    clock_gate u_clamp_gate (
        .clk        (clk),
        .enable     (stage_valid[4]),
        .test_enable(test_mode),
        .gated_clk  (clamp_clk)
    );

    always_ff @(posedge clamp_clk) begin
        write_target <= clamped[23:0];
    end

    // build the default words
    logic [47:0] default_word0;
    logic [47:0] default_word1;

    assign default_word0 = {24'd0, cfg_default_target, 8'd0};
    assign default_word1 = {cfg_default_maximum, cfg_default_minimum, cfg_default_step_down, cfg_default_step_up};

    // drive the outer-loop port
    logic update_write;

    assign ol_bm  = {48{1'b1}};
    assign update_write = stage_valid[7] && !stage_cancel[7];
    assign ol_men = sweep_active || update_write || pop || stage_valid[1] || write_issue || target_read || debug_read;
    assign ol_wen = sweep_active || update_write || write_issue;
    assign ol_ren = pop || stage_valid[1] || target_read || debug_read;

    always_comb begin
        if (sweep_active) begin
            ol_addr = sweep_address;
            ol_din  = sweep_address[0] ? default_word1 : default_word0;
        end else if (stage_valid[7]) begin
            ol_addr = {stage_user[7], 1'b0};
            ol_din  = {24'd0, write_target};
        end else if (pop) begin
            ol_addr = {head_user, 1'b1};
            ol_din  = dbg_wdata[47:0];
        end else if (stage_valid[1]) begin
            ol_addr = {stage_user[1], 1'b0};
            ol_din  = dbg_wdata[47:0];
        end else if (write_issue || !target_read) begin
            ol_addr = dbg_addr[7:0];
            ol_din  = dbg_wdata[47:0];
        end else begin
            ol_addr = {target_user, 1'b0};
            ol_din  = dbg_wdata[47:0];
        end
    end

    // tag the reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_step_stage1 <= 1'b0;
            read_word_stage1 <= 1'b0;
            target_stage1    <= 1'b0;
            debug_stage1     <= 1'b0;
            debug_stage2     <= 1'b0;
            write_stage1     <= 1'b0;
        end else begin
            read_step_stage1 <= pop;
            read_word_stage1 <= stage_valid[1] || target_read || debug_read;
            target_stage1    <= target_read;
            debug_stage1     <= debug_read;
            debug_stage2     <= debug_stage1;
            write_stage1     <= write_issue;
        end
    end

    // register the read data
    logic step_clk;
    logic word_clk;

    clock_gate u_step_gate (
        .clk        (clk),
        .enable     (read_step_stage1),
        .test_enable(test_mode),
        .gated_clk  (step_clk)
    );

    clock_gate u_word_gate (
        .clk        (clk),
        .enable     (read_word_stage1),
        .test_enable(test_mode),
        .gated_clk  (word_clk)
    );

    always_ff @(posedge step_clk) begin
        step_word <= ol_dout;
    end

    always_ff @(posedge word_clk) begin
        read_word <= ol_dout;
    end

    // answer the walk
    assign target_value = read_word[23:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            target_ack <= 1'b0;
        end else begin
            target_ack <= target_stage1;
        end
    end

    // answer indirect accesses
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dbg_done  <= 1'b0;
            dbg_rdata <= 64'd0;
        end else begin
            dbg_done <= debug_stage2 || write_stage1;
            if (debug_stage2) begin
                dbg_rdata <= {16'd0, read_word};
            end
        end
    end

    // sweep the memory
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweep_active  <= 1'b0;
            sweep_address <= 8'd0;
            sweep_done    <= 1'b0;
        end else if (sweep_start) begin
            sweep_active  <= 1'b1;
            sweep_address <= 8'd0;
            sweep_done    <= 1'b0;
        end else if (sweep_active) begin
            sweep_address <= sweep_address + 8'd1;
            if (sweep_address == 8'd255) begin
                sweep_active <= 1'b0;
                sweep_done   <= 1'b1;
            end
        end
    end

endmodule
