// SIR estimator and slot walk

module sir_estimator (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_mode,
    input  logic          run,
    input  logic          sweep_start,
    output logic          sweep_done,
    input  logic [15:0]   cfg_guard,
    input  logic          cfg_tpc_alternate,
    input  logic          slot_strobe,
    input  logic          frame_strobe,
    input  logic          report_seen,
    input  logic          report_parity,
    input  logic          fold_valid,
    input  logic [6:0]    fold_user,
    input  logic          fold_bank,
    input  logic [27:0]   fold_signal,
    input  logic [27:0]   fold_interference,
    input  logic [4:0]    fold_terms,
    output logic          acc_men,
    output logic          acc_wen,
    output logic          acc_ren,
    output logic [7:0]    acc_addr,
    output logic [63:0]   acc_din,
    output logic [63:0]   acc_bm,
    input  logic [63:0]   acc_dout,
    output logic          target_req,
    output logic [6:0]    target_user,
    input  logic          target_ack,
    input  logic [23:0]   target_value,
    output logic          tpc_valid,
    output logic [6:0]    tpc_user,
    output logic          tpc_up,
    input  logic          dbg_valid,
    input  logic [9:0]    dbg_addr,
    output logic          dbg_done,
    output logic [63:0]   dbg_rdata,
    output logic          late_fold,
    output logic          frame_seen
);

    // form Lg(x) = 16 * e + m from the leading one
    function automatic logic [8:0] log_value(input logic [27:0] value);
        logic [4:0]  exponent;
        logic [27:0] normalized;
        exponent = 5'd0;
        for (int bit_index = 1; bit_index < 28; bit_index++) begin
            if (value[bit_index]) begin
                exponent = 5'(bit_index);
            end
        end
        normalized = value << (5'd27 - exponent);
        return {exponent, normalized[26:23]};
    endfunction

    // register the strobe pins
    logic slot_strobe_q;
    logic frame_strobe_q;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_strobe_q  <= 1'b0;
            frame_strobe_q <= 1'b0;
        end else begin
            slot_strobe_q  <= slot_strobe;
            frame_strobe_q <= frame_strobe;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_seen <= 1'b0;
        end else begin
            frame_seen <= frame_strobe_q && run;
        end
    end

    // schedule the slot
    logic        walk_busy;
    logic        guard_active;
    logic [15:0] guard_left;
    logic        bank_closed;
    logic        closed_bank;
    logic        strobe_taken;
    logic        walk_start;
    logic        walk_finish;

    // Count a report pulse in the strobe register cycle, because the tracker
    // flags a report two cycles after its transfer. Ignore a strobe during a
    // walk, so that the walk never changes bank halfway.
    assign strobe_taken = slot_strobe_q && run && !walk_busy;
    assign walk_start   = guard_active && guard_left == 16'd0 && !strobe_taken;

    // track the slot parity
    // Every report sets it, and every strobe taken toggles it, so that a slot
    // without reports still moves it on to the next bank.
    logic current_parity;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_parity <= 1'b0;
        end else if (strobe_taken) begin
            current_parity <= !(report_seen ? report_parity : current_parity);
        end else if (report_seen) begin
            current_parity <= report_parity;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            guard_active <= 1'b0;
            guard_left   <= 16'd0;
            closed_bank  <= 1'b0;
            bank_closed  <= 1'b0;
            walk_busy    <= 1'b0;
        end else if (sweep_start || !run) begin
            guard_active <= 1'b0;
            bank_closed  <= bank_closed && !sweep_start;
            walk_busy    <= 1'b0;
        end else if (strobe_taken) begin
            guard_active <= 1'b1;
            guard_left   <= cfg_guard;
            closed_bank  <= report_seen ? report_parity : current_parity;
            bank_closed  <= 1'b0;
        end else if (walk_start) begin
            guard_active <= 1'b0;
            bank_closed  <= 1'b1;
            walk_busy    <= 1'b1;
        end else begin
            if (guard_active) begin
                guard_left <= guard_left - 16'd1;
            end
            if (walk_finish) begin
                walk_busy <= 1'b0;
            end
        end
    end

    // register the fold input
    logic        fold_pending;
    logic        fold_clk;
    logic [6:0]  fold_user_q;
    logic        fold_bank_q;
    logic [27:0] fold_signal_q;
    logic [27:0] fold_interference_q;
    logic [4:0]  fold_terms_q;
    logic        fold_late;
    logic        fold_take;

    clock_gate u_fold_gate (
        .clk        (clk),
        .enable     (fold_valid),
        .test_enable(test_mode),
        .gated_clk  (fold_clk)
    );

    always_ff @(posedge fold_clk) begin
        fold_user_q         <= fold_user;
        fold_bank_q         <= fold_bank;
        fold_signal_q       <= fold_signal;
        fold_interference_q <= fold_interference;
        fold_terms_q        <= fold_terms;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_pending <= 1'b0;
        end else begin
            fold_pending <= fold_valid;
        end
    end

    assign fold_late = fold_pending && run && bank_closed && fold_bank_q == closed_bank;
    assign fold_take = fold_pending && run && !fold_late;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            late_fold <= 1'b0;
        end else begin
            late_fold <= fold_late;
        end
    end

    // request targets ahead of the walk
    logic [7:0]  fetch_count;
    logic [7:0]  read_count;
    logic [7:0]  done_count;
    logic        target_taken;
    logic [7:0]  fetch_next;
    logic [11:0] threshold [4];

    assign target_taken = target_req && target_ack;
    assign fetch_next   = fetch_count + {7'd0, target_taken};
    assign target_user  = fetch_count[6:0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_count <= 8'd0;
            target_req  <= 1'b0;
        end else if (walk_start) begin
            fetch_count <= 8'd0;
            target_req  <= 1'b0;
        end else begin
            fetch_count <= fetch_next;
            target_req  <= walk_busy && run && !fetch_next[7] && (fetch_next - done_count) < 8'd4;
        end
    end

    // Keep only target >>> 12, indexed by the low user bits.
    always_ff @(posedge clk) begin
        if (target_taken) begin
            threshold[fetch_count[1:0]] <= target_value[23:12];
        end
    end

    // share the read pipeline
    logic        sweep_active;
    logic [7:0]  sweep_address;
    logic        fold_stage1;
    logic        fold_stage2;
    logic        walk_stage1;
    logic        walk_stage2;
    logic        walk_stage3;
    logic        debug_stage1;
    logic        debug_stage2;
    logic [7:0]  address_stage1;
    logic [7:0]  address_stage2;
    logic        zero_stage2;
    logic        debug_busy;
    logic [7:0]  fold_address;
    logic [7:0]  walk_address;
    logic        walk_ready;
    logic        debug_ready;
    logic        sweep_write;
    logic        fold_write;
    logic        fold_read;
    logic        walk_read;
    logic        debug_read;
    logic [255:0] walked;

    // time the first command
    // Read user 0's word in the first free port cycle of the walk, ahead of
    // its target, and hold it after the logarithms until it is in step with a
    // read in the cycle after the target. A fold can then take any port cycle
    // without delaying the first command.
    logic       first_unread;
    logic       first_unsent;
    logic [1:0] first_wait;
    logic       first_release;

    assign first_release = first_unsent && first_wait == 2'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_unread <= 1'b0;
            first_unsent <= 1'b0;
            first_wait   <= 2'd0;
        end else if (sweep_start || !run) begin
            first_unread <= 1'b0;
            first_unsent <= 1'b0;
        end else if (walk_start) begin
            first_unread <= 1'b1;
            first_unsent <= 1'b1;
            first_wait   <= 2'd2;
        end else begin
            if (walk_read) begin
                first_unread <= 1'b0;
            end
            if (first_release) begin
                first_unsent <= 1'b0;
            end
            if (fetch_count != 8'd0 && first_wait != 2'd0) begin
                first_wait <= first_wait - 2'd1;
            end
        end
    end

    assign fold_address = {fold_bank_q, fold_user_q};
    assign walk_address = {closed_bank, read_count[6:0]};

    // Hold the walk off a word that a fold has read and not yet written.
    assign walk_ready  = walk_busy && run && (first_unread || read_count < fetch_count)
                         && !(fold_stage1 && address_stage1 == walk_address);
    assign debug_ready = dbg_valid && !debug_busy && run;

    // arbitrate the port
    assign sweep_write = sweep_active;
    assign fold_write  = !sweep_active && fold_stage2;
    assign fold_read   = !sweep_active && !fold_stage2 && fold_take;
    assign walk_read   = !sweep_active && !fold_stage2 && !fold_take && walk_ready;
    assign debug_read  = !sweep_active && !fold_stage2 && !fold_take && !walk_ready && debug_ready;

    // add the fold with saturation
    logic [63:0] read_data;
    logic [63:0] read_word;
    logic [28:0] signal_total;
    logic [28:0] interference_total;
    logic [5:0]  terms_total;
    logic [27:0] signal_sum;
    logic [27:0] interference_sum;
    logic [4:0]  terms_sum;

    assign read_word          = zero_stage2 ? 64'd0 : read_data;
    assign signal_total       = {1'b0, read_data[27:0]} + {1'b0, fold_signal_q};
    assign interference_total = {1'b0, read_data[55:28]} + {1'b0, fold_interference_q};
    assign terms_total        = {1'b0, read_data[60:56]} + {1'b0, fold_terms_q};

    // Select a walked word after the adders, off their carry paths.
    always_comb begin
        if (zero_stage2) begin
            signal_sum       = fold_signal_q;
            interference_sum = fold_interference_q;
            terms_sum        = fold_terms_q;
        end else begin
            signal_sum       = signal_total[28] ? {28{1'b1}} : signal_total[27:0];
            interference_sum = interference_total[28] ? {28{1'b1}} : interference_total[27:0];
            terms_sum        = terms_total[5] ? 5'd31 : terms_total[4:0];
        end
    end

    // drive the accumulator port
    assign acc_men = sweep_write || fold_write || fold_read || walk_read || debug_read;
    assign acc_wen = sweep_write || fold_write;
    assign acc_ren = fold_read || walk_read || debug_read;
    assign acc_bm  = {64{1'b1}};
    assign acc_din = sweep_active ? 64'd0 : {3'd0, terms_sum, interference_sum, signal_sum};

    always_comb begin
        if (sweep_active) begin
            acc_addr = sweep_address;
        end else if (fold_write) begin
            acc_addr = address_stage2;
        end else if (fold_take) begin
            acc_addr = fold_address;
        end else if (walk_ready) begin
            acc_addr = walk_address;
        end else begin
            acc_addr = dbg_addr[7:0];
        end
    end

    // Mark walked words instead of writing them back, so the walk takes one
    // port cycle a user. Set and look up a flag from the stage 1 address,
    // which keeps the 256-way decode off the port arbitration.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walked <= '0;
        end else if (sweep_start) begin
            walked <= '0;
        end else begin
            if (walk_stage1) begin
                walked[address_stage1] <= 1'b1;
            end
            if (fold_stage2) begin
                walked[address_stage2] <= 1'b0;
            end
        end
    end

    // advance the read stages
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fold_stage1  <= 1'b0;
            fold_stage2  <= 1'b0;
            walk_stage1  <= 1'b0;
            walk_stage2  <= 1'b0;
            debug_stage1 <= 1'b0;
            debug_stage2 <= 1'b0;
        end else if (sweep_start) begin
            fold_stage1  <= 1'b0;
            fold_stage2  <= 1'b0;
            walk_stage1  <= 1'b0;
            walk_stage2  <= 1'b0;
            debug_stage1 <= 1'b0;
            debug_stage2 <= 1'b0;
        end else begin
            fold_stage1  <= fold_read;
            fold_stage2  <= fold_stage1;
            walk_stage1  <= walk_read;
            walk_stage2  <= walk_stage1;
            debug_stage1 <= debug_read;
            debug_stage2 <= debug_stage1;
        end
    end

    always_ff @(posedge clk) begin
        address_stage1 <= acc_addr;
        address_stage2 <= address_stage1;
        zero_stage2    <= walked[address_stage1];
    end

    // register the read data
    logic read_clk;
    logic read_enable;

    assign read_enable = fold_stage1 || walk_stage1 || debug_stage1;

    clock_gate u_read_gate (
        .clk        (clk),
        .enable     (read_enable),
        .test_enable(test_mode),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk) begin
        read_data <= acc_dout;
    end

    // count the walk
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_count <= 8'd0;
            done_count <= 8'd0;
        end else if (walk_start) begin
            read_count <= 8'd0;
            done_count <= 8'd0;
        end else begin
            if (walk_read) begin
                read_count <= read_count + 8'd1;
            end
            if (walk_stage3) begin
                done_count <= done_count + 8'd1;
            end
        end
    end

    assign walk_finish = walk_stage3 && done_count == 8'd127;

    // take the logarithms
    logic       log_clk;
    logic [8:0] signal_log;
    logic [8:0] interference_log;
    logic [6:0] terms_log;
    logic       force_up;
    logic       force_down;
    logic [6:0] walk_user3;
    logic [8:0] terms_log_full;

    assign terms_log_full = log_value({23'd0, read_data[60:56]});

    clock_gate u_log_gate (
        .clk        (clk),
        .enable     (walk_stage2),
        .test_enable(test_mode),
        .gated_clk  (log_clk)
    );

    always_ff @(posedge log_clk) begin
        signal_log       <= log_value(read_data[27:0]);
        interference_log <= log_value(read_data[55:28]);
        terms_log        <= terms_log_full[6:0];
        force_up         <= zero_stage2 || read_data[60:56] == 5'd0 || read_data[27:0] == 28'd0;
        force_down       <= read_data[55:28] == 28'd0;
        walk_user3       <= address_stage2[6:0];
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_stage3 <= 1'b0;
        end else if (sweep_start) begin
            walk_stage3 <= 1'b0;
        end else begin
            walk_stage3 <= (walk_stage2 && !first_unsent) || first_release;
        end
    end

    // compare with the target
    logic signed [11:0] estimate;
    logic               below_target;

    assign estimate     = $signed({3'd0, signal_log}) - $signed({3'd0, interference_log})
                          + $signed({5'd0, terms_log});
    assign below_target = estimate < $signed(threshold[walk_user3[1:0]]);

    // register the TPC outputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tpc_valid <= 1'b0;
            tpc_user  <= 7'd0;
            tpc_up    <= 1'b0;
        end else begin
            tpc_valid <= walk_stage3;
            if (walk_stage3) begin
                tpc_user <= walk_user3;
                tpc_up   <= force_up ? (!cfg_tpc_alternate || closed_bank) : (!force_down && below_target);
            end
        end
    end

    // answer indirect reads
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            debug_busy <= 1'b0;
        end else if (debug_read) begin
            debug_busy <= 1'b1;
        end else if (!dbg_valid) begin
            debug_busy <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dbg_done  <= 1'b0;
            dbg_rdata <= 64'd0;
        end else begin
            dbg_done <= debug_stage2;
            if (debug_stage2) begin
                dbg_rdata <= read_word;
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

    // Check the fold spacing, because a fold write would otherwise meet the
    // next fold read.
    property fold_spacing;
        @(posedge clk) disable iff (!rst_n || $isunknown({fold_valid, $past(fold_valid), $past(fold_valid, 2)}))
        fold_valid |-> !$past(fold_valid) && !$past(fold_valid, 2);
    endproperty

    assert property (fold_spacing);

    // Check that user 0's word has left the read stages when it is released.
    property first_word_held;
        @(posedge clk) disable iff (!rst_n)
        first_release |-> !first_unread && !walk_stage1;
    endproperty

    assert property (first_word_held);

endmodule
