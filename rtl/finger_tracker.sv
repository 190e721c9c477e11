// Finger tracker

module finger_tracker (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_mode,
    input  logic          run,
    input  logic          sweep_start,
    output logic          sweep_done,
    input  logic [7:0]    cfg_kp,
    input  logic [7:0]    cfg_ki,
    input  logic [15:0]   cfg_lock_threshold,
    input  logic [3:0]    cfg_lock_shift,
    input  logic [3:0]    cfg_lock_loss,
    input  logic          rake_rep_valid,
    output logic          rake_rep_ready,
    input  logic [159:0]  rake_rep_data,
    output logic          fs_men,
    output logic          fs_wen,
    output logic          fs_ren,
    output logic [9:0]    fs_addr,
    output logic [63:0]   fs_din,
    output logic [63:0]   fs_bm,
    input  logic [63:0]   fs_dout,
    input  logic          pm_rd_valid,
    output logic          pm_rd_ready,
    input  logic [9:0]    pm_rd_addr,
    output logic          pm_rd_resp_valid,
    output logic [63:0]   pm_rd_resp_data,
    output logic          pm_op_room,
    input  logic          pm_op_valid,
    output logic          pm_op_ready,
    input  logic [1:0]    pm_op_kind,
    input  logic [9:0]    pm_op_addr,
    input  logic [63:0]   pm_op_word,
    input  logic          dbg_valid,
    input  logic          dbg_write,
    input  logic [9:0]    dbg_addr,
    input  logic [63:0]   dbg_wdata,
    output logic          dbg_done,
    output logic [63:0]   dbg_rdata,
    output logic [1:0]    phase,
    output logic          pilot_valid,
    output logic [9:0]    pilot_addr,
    output logic          pilot_parity,
    output logic          pilot_last,
    output logic [47:0]   pilot_prompt,
    output logic          pilot_clear_valid,
    output logic [9:0]    pilot_clear_addr,
    output logic          pilot_clear_skip,
    output logic          cmd_push,
    output logic [31:0]   cmd_word,
    input  logic [3:0]    cmd_free,
    output logic          report_seen,
    output logic          report_parity,
    output logic          stale_report,
    output logic          dead_report
);

    localparam logic [1:0] OP_BIRTH = 2'd1;
    localparam logic [1:0] OP_KILL = 2'd2;
    localparam int ALIVE_BIT = 62;

    // count the port phases
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase <= 2'd0;
        end else if (phase == 2'd2) begin
            phase <= 2'd0;
        end else begin
            phase <= phase + 2'd1;
        end
    end

    // capture the report pins
    logic [159:0] port_data;
    logic         port_valid;
    logic         offered;
    logic         accepted;

    always_ff @(posedge clk) begin
        port_data <= rake_rep_data;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            offered    <= 1'b0;
        end else begin
            port_valid <= rake_rep_valid;
            offered    <= rake_rep_ready;
        end
    end

    assign accepted = port_valid && offered;

    // pick the report to read, held one first
    // The report register is both the hold entry of the skid buffer and the
    // first pipeline stage, because no report is accepted while one is held.
    logic         hold_valid;
    logic [159:0] report;
    logic [9:0]   report_addr;
    logic         candidate_valid;
    logic [159:0] candidate;
    logic [9:0]   candidate_addr;
    logic         candidate_conflict;
    logic         candidate_go;

    assign candidate_valid = (phase == 2'd0) && (hold_valid || accepted);
    assign candidate = hold_valid ? report : port_data;
    assign candidate_addr = {candidate[6:0], candidate[9:7]};
    assign report_addr = {report[6:0], report[9:7]};

    logic report_clock;

    clock_gate u_report_gate (
        .clk        (clk),
        .enable     (accepted && !hold_valid),
        .test_enable(test_mode),
        .gated_clk  (report_clock)
    );

    always_ff @(posedge report_clock) begin
        report <= port_data;
    end

    // check the interlock
    logic        kept_valid;
    logic        state_valid;
    logic        gain_valid;
    logic        delay_valid;
    logic        write_valid;
    logic [9:0]  state_addr;
    logic [9:0]  gain_addr;
    logic [9:0]  delay_addr;
    logic        dbg_busy;
    logic        dbg_free;
    logic        dbg_write_waiting;
    logic        dbg_read_waiting;

    assign dbg_free = dbg_valid && !dbg_busy && !dbg_done;
    assign dbg_write_waiting = dbg_free && dbg_write;
    assign dbg_read_waiting = dbg_free && !dbg_write;

    // A report waits while a write-only operation on its finger has not been
    // made, and while an earlier report on that finger has not written back.
    assign candidate_conflict = (kept_valid && (report_addr == candidate_addr))
                              || (state_valid && (state_addr == candidate_addr))
                              || (gain_valid && (gain_addr == candidate_addr))
                              || (delay_valid && (delay_addr == candidate_addr))
                              || (pm_op_valid && (pm_op_addr == candidate_addr))
                              || (dbg_write_waiting && (dbg_addr == candidate_addr));
    assign candidate_go = candidate_valid && !candidate_conflict;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hold_valid <= 1'b0;
        end else if (candidate_valid) begin
            hold_valid <= candidate_conflict;
        end
    end

    // choose a write-only operation in phase 0
    logic        op_blocked_pm;
    logic        op_blocked_dbg;
    logic        op_select;
    logic        op_select_pm;
    logic        sweep_active;
    logic        op_valid;
    logic        op_pm;
    logic [1:0]  op_kind;
    logic [9:0]  op_addr;
    logic [63:0] op_word;

    assign op_blocked_pm = (candidate_go && (candidate_addr == pm_op_addr))
                         || (kept_valid && (report_addr == pm_op_addr))
                         || (state_valid && (state_addr == pm_op_addr))
                         || (gain_valid && (gain_addr == pm_op_addr));
    assign op_blocked_dbg = (candidate_go && (candidate_addr == dbg_addr))
                          || (kept_valid && (report_addr == dbg_addr))
                          || (state_valid && (state_addr == dbg_addr))
                          || (gain_valid && (gain_addr == dbg_addr));
    assign op_select_pm = pm_op_valid && !op_blocked_pm;
    assign op_select = (phase == 2'd0) && run && !sweep_active
                    && (op_select_pm || (dbg_write_waiting && !op_blocked_dbg));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_valid <= 1'b0;
        end else if (op_select) begin
            op_valid <= 1'b1;
        end else if (phase == 2'd2) begin
            op_valid <= 1'b0;
        end
    end

    logic op_clock;

    clock_gate u_op_gate (
        .clk        (clk),
        .enable     (op_select),
        .test_enable(test_mode),
        .gated_clk  (op_clock)
    );

    always_ff @(posedge op_clock) begin
        op_pm   <= op_select_pm;
        op_kind <= op_select_pm ? pm_op_kind : 2'd0;
        op_addr <= op_select_pm ? pm_op_addr : dbg_addr;
        op_word <= op_select_pm ? pm_op_word : dbg_wdata;
    end

    // build the operation word and command
    logic        op_birth;
    logic [63:0] op_din;
    logic [63:0] op_bm;
    logic [31:0] op_command;

    assign op_birth = op_pm && (op_kind == OP_BIRTH);
    assign op_din = op_word & ~((op_pm && !op_birth) ? (64'd1 << ALIVE_BIT) : 64'd0);
    assign op_bm = (op_pm && !op_birth) ? (64'd1 << ALIVE_BIT) : {64{1'b1}};
    assign op_command = {8'd0,
                         op_word[23:14],
                         op_birth ? 1'b0 : op_word[60],
                         op_word[61],
                         op_birth ? OP_BIRTH : OP_KILL,
                         op_addr[2:0],
                         op_addr[9:3]};

    // answer the path manager and the crossing
    logic       read_valid;
    logic       read_for_pm;
    logic [9:0] read_addr;
    logic       read_returning;
    logic       read_returning_pm;
    logic       pm_read_take;
    logic       dbg_read_take;

    assign pm_read_take = pm_rd_ready && pm_rd_valid;
    assign dbg_read_take = pm_rd_ready && !pm_rd_valid && dbg_read_waiting;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pm_op_ready       <= 1'b0;
            pm_rd_ready       <= 1'b0;
            read_valid        <= 1'b0;
            read_for_pm       <= 1'b0;
            read_addr         <= '0;
            read_returning    <= 1'b0;
            read_returning_pm <= 1'b0;
            pm_rd_resp_valid  <= 1'b0;
            dbg_done          <= 1'b0;
            dbg_busy          <= 1'b0;
        end else begin
            pm_op_ready <= op_select && op_select_pm;
            pm_rd_ready <= (phase == 2'd0) && run && !sweep_active && !op_select;

            if (phase == 2'd1) begin
                read_valid  <= pm_read_take || dbg_read_take;
                read_for_pm <= pm_read_take;
                read_addr   <= pm_read_take ? pm_rd_addr : dbg_addr;
            end else if (phase == 2'd2) begin
                read_valid <= 1'b0;
            end

            read_returning    <= read_valid && (phase == 2'd2);
            read_returning_pm <= read_for_pm;
            pm_rd_resp_valid  <= read_returning && read_returning_pm;

            // signal writes after phase 2, reads two cycles later
            dbg_done <= (read_returning && !read_returning_pm)
                     || (op_valid && !op_pm && (phase == 2'd2));

            if ((op_select && !op_select_pm) || dbg_read_take) begin
                dbg_busy <= 1'b1;
            end else if ((read_returning && !read_returning_pm) || (op_valid && !op_pm && (phase == 2'd2))) begin
                dbg_busy <= 1'b0;
            end
        end
    end

    // register the read data
    // The register loads only after a report read (phase 1) and after a
    // phase 2 read, so the report's word stays for its cycles 3 and 4.
    logic [63:0] read_data;
    logic        read_data_clock;

    clock_gate u_read_data_gate (
        .clk        (clk),
        .enable     ((phase == 2'd1) || read_returning),
        .test_enable(test_mode),
        .gated_clk  (read_data_clock)
    );

    always_ff @(posedge read_data_clock) begin
        read_data <= fs_dout;
    end

    assign pm_rd_resp_data = read_data;
    assign dbg_rdata = read_data;

    // sweep the memory
    logic [9:0] sweep_addr;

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

    // mark the report being read
    logic read_active;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
        end else if (phase == 2'd0) begin
            read_active <= candidate_go;
        end
    end

    // square early, late and prompt samples in turn
    // Four squarers serve the twelve terms, so the early samples are taken
    // from the candidate in the read cycle and the others from the report.
    logic [47:0] square_input;
    logic [22:0] square [4];
    logic [22:0] square_reg [4];
    logic        square_clock;

    always_comb begin
        if (phase == 2'd0) begin
            square_input = {candidate[111:88], candidate[39:16]};
        end else if (phase == 2'd1) begin
            square_input = {report[159:136], report[87:64]};
        end else begin
            square_input = {report[135:112], report[63:40]};
        end
    end

    for (genvar term = 0; term < 4; term++) begin : g_square
        logic signed [11:0] sample;
        logic signed [23:0] product;

        assign sample = square_input[12*term +: 12];
        assign product = sample * sample;
        assign square[term] = product[22:0];
    end

    clock_gate u_square_gate (
        .clk        (clk),
        .enable     ((phase == 2'd0) ? candidate_go : read_active),
        .test_enable(test_mode),
        .gated_clk  (square_clock)
    );

    always_ff @(posedge square_clock) begin
        square_reg <= square;
    end

    // sum each power
    logic [24:0] power_sum;
    logic [24:0] early_power;
    logic [24:0] late_power;
    logic        early_clock;
    logic        late_clock;

    // Two carry-save levels reduce the four squares to one addition.
    logic [24:0] square_wide [4];
    logic [24:0] save_sum [2];
    logic [24:0] save_carry [2];

    for (genvar term = 0; term < 4; term++) begin : g_wide
        assign square_wide[term] = {2'd0, square_reg[term]};
    end

    assign save_sum[0] = square_wide[0] ^ square_wide[1] ^ square_wide[2];
    assign save_carry[0] = {(square_wide[0][23:0] & square_wide[1][23:0])
                          | (square_wide[0][23:0] & square_wide[2][23:0])
                          | (square_wide[1][23:0] & square_wide[2][23:0]), 1'b0};
    assign save_sum[1] = save_sum[0] ^ save_carry[0] ^ square_wide[3];
    assign save_carry[1] = {(save_sum[0][23:0] & save_carry[0][23:0])
                          | (save_sum[0][23:0] & square_wide[3][23:0])
                          | (save_carry[0][23:0] & square_wide[3][23:0]), 1'b0};
    assign power_sum = save_sum[1] + save_carry[1];

    clock_gate u_early_gate (
        .clk        (clk),
        .enable     (read_active && (phase == 2'd1)),
        .test_enable(test_mode),
        .gated_clk  (early_clock)
    );

    clock_gate u_late_gate (
        .clk        (clk),
        .enable     (read_active && (phase == 2'd2)),
        .test_enable(test_mode),
        .gated_clk  (late_clock)
    );

    always_ff @(posedge early_clock) begin
        early_power <= power_sum;
    end

    always_ff @(posedge late_clock) begin
        late_power <= power_sum;
    end

    // keep or drop in cycle 3
    logic report_check;
    logic state_alive;
    logic state_current;
    logic kept;

    assign report_check = read_active && (phase == 2'd2);
    assign state_alive = read_data[ALIVE_BIT];
    assign state_current = read_data[61] == report[15];
    assign kept = report_check && state_alive && state_current;

    // flag drops, pass prompts on
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_seen   <= 1'b0;
            report_parity <= 1'b0;
            dead_report   <= 1'b0;
            stale_report  <= 1'b0;
            kept_valid    <= 1'b0;
        end else begin
            report_seen <= accepted;
            if (accepted) begin
                report_parity <= port_data[10];
            end
            dead_report  <= report_check && !state_alive;
            stale_report <= report_check && state_alive && !state_current;
            kept_valid   <= kept;
        end
    end

    assign pilot_valid = kept_valid;
    assign pilot_addr = report_addr;
    assign pilot_parity = report[10];
    assign pilot_last = report[11];
    assign pilot_prompt = {report[135:112], report[63:40]};

    // form the division operands in cycle 4
    logic        late_greater;
    logic        one_sided;
    logic [24:0] early_minus_late;
    logic [24:0] late_minus_early;
    logic [25:0] power_total;
    logic [16:0] prompt_scaled;
    logic [15:0] prompt_clamped;

    assign late_greater = late_power > early_power;
    assign early_minus_late = early_power - late_power;
    assign late_minus_early = late_power - early_power;
    assign power_total = {1'b0, early_power} + {1'b0, late_power};

    // Three times the divisor is formed from E, L, 2E and 2L through two
    // carry-save levels, so it does not wait for the divisor itself.
    logic [26:0] triple_term [4];
    logic [26:0] triple_save [2];
    logic [26:0] triple_carry [2];
    logic [26:0] triple_total;

    assign triple_term[0] = {2'd0, early_power};
    assign triple_term[1] = {2'd0, late_power};
    assign triple_term[2] = {1'b0, early_power, 1'b0};
    assign triple_term[3] = {1'b0, late_power, 1'b0};
    assign triple_save[0] = triple_term[0] ^ triple_term[1] ^ triple_term[2];
    assign triple_carry[0] = {(triple_term[0][25:0] & triple_term[1][25:0])
                            | (triple_term[0][25:0] & triple_term[2][25:0])
                            | (triple_term[1][25:0] & triple_term[2][25:0]), 1'b0};
    assign triple_save[1] = triple_save[0] ^ triple_carry[0] ^ triple_term[3];
    assign triple_carry[1] = {(triple_save[0][25:0] & triple_carry[0][25:0])
                            | (triple_save[0][25:0] & triple_term[3][25:0])
                            | (triple_carry[0][25:0] & triple_term[3][25:0]), 1'b0};
    assign triple_total = triple_save[1] + triple_carry[1];
    assign prompt_scaled = power_sum[24:8];
    assign prompt_clamped = prompt_scaled[16] ? 16'hFFFF : prompt_scaled[15:0];

    // Quotient bit 9 is set exactly when one of the two powers is zero, so it
    // is taken here from two zero tests instead of a trial subtraction.
    assign one_sided = (early_power == 25'd0) != (late_power == 25'd0);

    // hold the state word for cycles 5 to 7
    typedef struct packed {
        logic [9:0]  addr;
        logic [23:0] delay;
        logic [15:0] integrator;
        logic [15:0] energy;
        logic [3:0]  count;
        logic        locked;
        logic        generation;
    } finger_t;

    finger_t     state_finger;
    logic [15:0] state_prompt_energy;
    logic [25:0] state_total;
    logic [26:0] state_triple;
    logic        state_negative;
    logic        state_zero;
    logic        state_full;
    logic        state_clock;

    clock_gate u_state_gate (
        .clk        (clk),
        .enable     (kept_valid && (phase == 2'd0)),
        .test_enable(test_mode),
        .gated_clk  (state_clock)
    );

    always_ff @(posedge state_clock) begin
        state_finger.addr       <= report_addr;
        state_finger.delay      <= read_data[23:0];
        state_finger.integrator <= read_data[39:24];
        state_finger.energy     <= read_data[55:40];
        state_finger.count      <= read_data[59:56];
        state_finger.locked     <= read_data[60];
        state_finger.generation <= read_data[61];
        state_prompt_energy     <= prompt_clamped;
        state_total             <= power_total;
        state_triple            <= triple_total;
        state_negative          <= late_greater;
        state_zero              <= power_total == 26'd0;
        state_full              <= one_sided;
    end

    assign state_addr = state_finger.addr;

    // divide, two quotient bits a cycle
    // Each radix-4 stage compares four times the remainder with one, two and
    // three times the divisor at once, so a stage costs one carry chain. The
    // remainder moves through its own register every cycle, because a load
    // select in front of the stage would lengthen that chain.
    logic [25:0] division_start;
    logic        start_clock;

    clock_gate u_start_gate (
        .clk        (clk),
        .enable     (kept_valid && (phase == 2'd0)),
        .test_enable(test_mode),
        .gated_clk  (start_clock)
    );

    always_ff @(posedge start_clock) begin
        division_start <= one_sided ? 26'd0 : {1'b0, late_greater ? late_minus_early : early_minus_late};
    end

    logic [25:0] gain_total;
    logic [26:0] gain_triple;
    logic        gain_negative;
    logic        gain_zero;
    logic        gain_full;
    logic [25:0] division_remainder [5:9];
    logic [8:0]  division_quotient [5:9];
    logic [25:0] division_total [5:9];
    logic [26:0] division_triple [5:8];
    logic        division_valid [5:9];
    logic [1:0]  step_bits [5:9];

    assign division_remainder[5] = division_start;
    assign division_quotient[5] = '0;
    assign division_total[5] = state_total;
    assign division_total[6] = state_total;
    assign division_total[7] = state_total;
    assign division_triple[5] = state_triple;
    assign division_triple[6] = state_triple;
    assign division_triple[7] = state_triple;
    assign division_triple[8] = gain_triple;
    assign division_total[8] = gain_total;
    assign division_total[9] = gain_total;
    assign division_valid[5] = state_valid && (phase == 2'd1);
    assign division_valid[6] = state_valid && (phase == 2'd2);
    assign division_valid[7] = state_valid && (phase == 2'd0);
    assign division_valid[8] = gain_valid && (phase == 2'd1);
    assign division_valid[9] = gain_valid && (phase == 2'd2);

    for (genvar stage = 5; stage <= 8; stage++) begin : g_division
        logic [27:0] shifted;
        logic [28:0] trial [1:3];
        logic [25:0] remainder;
        logic        stage_clock;
        logic [25:0] next_remainder;
        logic [8:0]  next_quotient;

        assign shifted = {division_remainder[stage], 2'b00};
        assign trial[1] = {1'b0, shifted} - {3'd0, division_total[stage]};
        assign trial[2] = {1'b0, shifted} - {2'd0, division_total[stage], 1'b0};
        assign trial[3] = {1'b0, shifted} - {2'd0, division_triple[stage]};
        assign step_bits[stage][1] = !trial[2][28];
        assign step_bits[stage][0] = !trial[3][28] || (!trial[1][28] && trial[2][28]);

        always_comb begin
            if (!trial[3][28]) begin
                remainder = trial[3][25:0];
            end else if (!trial[2][28]) begin
                remainder = trial[2][25:0];
            end else if (!trial[1][28]) begin
                remainder = trial[1][25:0];
            end else begin
                remainder = shifted[25:0];
            end
        end

        clock_gate u_stage_gate (
            .clk        (clk),
            .enable     (division_valid[stage]),
            .test_enable(test_mode),
            .gated_clk  (stage_clock)
        );

        always_ff @(posedge stage_clock) begin
            next_remainder <= remainder;
            next_quotient  <= {division_quotient[stage][6:0], step_bits[stage]};
        end

        assign division_remainder[stage + 1] = next_remainder;
        assign division_quotient[stage + 1] = next_quotient;
    end

    // take the last bit in stage 9
    logic [27:0] last_trial;

    assign last_trial = {1'b0, division_remainder[9], 1'b0} - {2'd0, division_total[9]};
    assign step_bits[9] = {!last_trial[27], 1'b0};

    // filter the energy, detect lock
    logic signed [16:0] energy_step;
    logic signed [16:0] energy_step_reg;
    logic [17:0]        energy_sum;
    logic [15:0]        energy_next;
    logic               energy_high;
    logic [3:0]         count_next;
    logic               locked_next;
    logic               energy_clock;

    assign energy_step = ($signed({1'b0, state_prompt_energy}) - $signed({1'b0, state_finger.energy})) >>> cfg_lock_shift;

    clock_gate u_energy_gate (
        .clk        (clk),
        .enable     (state_valid && (phase == 2'd1)),
        .test_enable(test_mode),
        .gated_clk  (energy_clock)
    );

    always_ff @(posedge energy_clock) begin
        energy_step_reg <= energy_step;
    end

    assign energy_sum = 18'($signed({2'b0, state_finger.energy}) + energy_step_reg);
    assign energy_next = energy_sum[15:0];
    assign energy_high = energy_next >= cfg_lock_threshold;
    assign count_next = energy_high ? 4'd0 : ((state_finger.count == 4'd15) ? 4'd15 : state_finger.count + 4'd1);
    assign locked_next = energy_high || ((count_next < cfg_lock_loss) && state_finger.locked);

    // carry the state through cycles 8 to 10
    finger_t     gain_finger;
    logic        gain_clock;

    clock_gate u_gain_gate (
        .clk        (clk),
        .enable     (state_valid && (phase == 2'd0)),
        .test_enable(test_mode),
        .gated_clk  (gain_clock)
    );

    always_ff @(posedge gain_clock) begin
        gain_finger        <= state_finger;
        gain_finger.energy <= energy_next;
        gain_finger.count  <= count_next;
        gain_finger.locked <= locked_next;
        gain_total         <= state_total;
        gain_triple        <= state_triple;
        gain_negative      <= state_negative;
        gain_zero          <= state_zero;
        gain_full          <= state_full;
    end

    assign gain_addr = gain_finger.addr;

    // register the quotient, zero for no power
    logic [9:0] quotient;
    logic       quotient_clock;

    clock_gate u_quotient_gate (
        .clk        (clk),
        .enable     (division_valid[9]),
        .test_enable(test_mode),
        .gated_clk  (quotient_clock)
    );

    always_ff @(posedge quotient_clock) begin
        quotient <= gain_zero ? 10'd0 : {gain_full, division_quotient[9][7:0], step_bits[9][1]};
    end

    // apply the loop gains in cycle 10
    logic [17:0] integral_product;
    logic [17:0] proportional_product;
    logic        product_clock;

    clock_gate u_product_gate (
        .clk        (clk),
        .enable     (gain_valid && (phase == 2'd0)),
        .test_enable(test_mode),
        .gated_clk  (product_clock)
    );

    always_ff @(posedge product_clock) begin
        integral_product     <= quotient * cfg_ki;
        proportional_product <= quotient * cfg_kp;
    end

    // carry the state through cycles 11 to 13
    finger_t delay_finger;
    logic    delay_negative;
    logic    delay_clock;

    clock_gate u_delay_gate (
        .clk        (clk),
        .enable     (gain_valid && (phase == 2'd0)),
        .test_enable(test_mode),
        .gated_clk  (delay_clock)
    );

    always_ff @(posedge delay_clock) begin
        delay_finger   <= gain_finger;
        delay_negative <= gain_negative;
    end

    assign delay_addr = delay_finger.addr;

    // update the integrator and the delay in cycle 11
    // A negative product shifted right rounds toward minus infinity, which is
    // the negated shift of the magnitude rounded up. Each term is therefore
    // one adder with the magnitude inverted and a carry in, not a negation
    // followed by an addition.
    logic [11:0]        integral_shifted;
    logic               integral_inexact;
    logic signed [16:0] integral_operand;
    logic               integral_carry;
    logic signed [16:0] integrator_sum;
    logic [15:0]        integrator_next;
    logic [15:0]        proportional_shifted;
    logic               proportional_inexact;
    logic [25:0]        proportional_operand;
    logic               proportional_carry;
    logic [25:0]        delay_partial;
    logic [15:0]        integrator_reg;
    logic [25:0]        partial_reg;
    logic               update_clock;

    assign integral_shifted = integral_product[17:6];
    assign integral_inexact = integral_product[5:0] != 6'd0;
    assign integral_operand = delay_negative ? ~$signed({5'd0, integral_shifted}) : $signed({5'd0, integral_shifted});
    assign integral_carry = delay_negative && !integral_inexact;
    assign integrator_sum = $signed({delay_finger.integrator[15], delay_finger.integrator}) + integral_operand + $signed({16'd0, integral_carry});

    always_comb begin
        if (integrator_sum > 17'sd32767) begin
            integrator_next = 16'h7FFF;
        end else if (integrator_sum < -17'sd32768) begin
            integrator_next = 16'h8000;
        end else begin
            integrator_next = integrator_sum[15:0];
        end
    end

    assign proportional_shifted = proportional_product[17:2];
    assign proportional_inexact = proportional_product[1:0] != 2'd0;
    assign proportional_operand = delay_negative ? {10'd0, proportional_shifted} : ~{10'd0, proportional_shifted};
    assign proportional_carry = delay_negative ? proportional_inexact : 1'b1;
    assign delay_partial = {2'b00, delay_finger.delay} + proportional_operand + {25'd0, proportional_carry};

    clock_gate u_update_gate (
        .clk        (clk),
        .enable     (delay_valid && (phase == 2'd1)),
        .test_enable(test_mode),
        .gated_clk  (update_clock)
    );

    always_ff @(posedge update_clock) begin
        integrator_reg <= integrator_next;
        partial_reg    <= delay_partial;
    end

    // clamp the new delay
    logic signed [25:0] delay_sum;
    logic [23:0]        delay_next;

    assign delay_sum = $signed(partial_reg) - 26'($signed(integrator_reg));
    assign delay_next = delay_sum[25] ? 24'd0 : (delay_sum[24] ? 24'hFFFFFF : delay_sum[23:0]);

    // hold the word for the write slot
    // The integrator register still holds this report's value in cycle 14.
    logic [9:0]  write_addr;
    logic [21:0] write_flags;
    logic [23:0] write_delay;
    logic [63:0] write_back_word;
    logic        write_clock;

    clock_gate u_write_gate (
        .clk        (clk),
        .enable     (delay_valid && (phase == 2'd0)),
        .test_enable(test_mode),
        .gated_clk  (write_clock)
    );

    always_ff @(posedge write_clock) begin
        write_addr  <= delay_finger.addr;
        write_flags <= {delay_finger.generation, delay_finger.locked, delay_finger.count, delay_finger.energy};
        write_delay <= delay_next;
    end

    assign write_back_word = {1'b0, 1'b1, write_flags, integrator_reg, write_delay};

    // advance the stage valids in phase 0
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state_valid <= 1'b0;
            gain_valid  <= 1'b0;
            delay_valid <= 1'b0;
            write_valid <= 1'b0;
        end else if (phase == 2'd0) begin
            state_valid <= kept_valid;
            gain_valid  <= state_valid;
            delay_valid <= gain_valid;
            write_valid <= delay_valid;
        end
    end

    // register commands and clears
    logic report_command;

    assign report_command = delay_valid && (phase == 2'd2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_push          <= 1'b0;
            cmd_word          <= '0;
            pilot_clear_valid <= 1'b0;
            pilot_clear_addr  <= '0;
            pilot_clear_skip  <= 1'b0;
        end else begin
            cmd_push          <= report_command || (op_valid && op_pm && (phase == 2'd1));
            pilot_clear_valid <= op_valid && op_pm && (phase == 2'd1);
            if (report_command) begin
                cmd_word <= {8'd0,
                             delay_next[23:14],
                             delay_finger.locked,
                             delay_finger.generation,
                             2'd0,
                             delay_finger.addr[2:0],
                             delay_finger.addr[9:3]};
            end else if (op_valid && op_pm && (phase == 2'd1)) begin
                cmd_word         <= op_command;
                pilot_clear_addr <= op_addr;
                pilot_clear_skip <= op_birth;
            end
        end
    end

    // reserve queue entries
    // Every accepted report and every path-manager operation holds one queue
    // entry from the cycle it may arrive until it pushes or is dropped. Two
    // entries stay spare for the path manager, so that an operation raised
    // one cycle after it saw pm_op_room still finds one.
    logic              pm_op_counted;
    logic              new_op;
    logic              op_transfer;
    logic signed [5:0] owed;
    logic signed [5:0] owed_base;
    logic signed [5:0] owed_next;
    logic signed [5:0] free_now;
    logic              ready_next;

    assign new_op = pm_op_valid && !pm_op_counted;
    assign op_transfer = pm_op_valid && pm_op_ready;
    assign free_now = $signed({2'b00, cmd_free}) - $signed({5'd0, cmd_push});
    assign owed_base = owed
                     + $signed({5'd0, new_op})
                     - $signed({5'd0, offered && !port_valid})
                     - $signed({5'd0, report_check && !kept})
                     - $signed({5'd0, cmd_push});
    assign ready_next = (phase == 2'd1) && run && !sweep_active && !hold_valid
                     && (free_now - owed_base >= 6'sd3);
    assign owed_next = owed_base + $signed({5'd0, ready_next});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            owed           <= '0;
            pm_op_counted  <= 1'b0;
            rake_rep_ready <= 1'b0;
            pm_op_room     <= 1'b0;
        end else begin
            owed           <= owed_next;
            pm_op_counted  <= (pm_op_counted || new_op) && !op_transfer;
            rake_rep_ready <= ready_next;
            pm_op_room     <= run && (free_now - owed_next >= 6'sd2);
        end
    end

    // drive the finger-state port
    always_comb begin
        fs_men = 1'b0;
        fs_wen = 1'b0;
        fs_ren = 1'b0;
        fs_addr = candidate_addr;
        fs_din = write_back_word;
        fs_bm = {64{1'b1}};
        if (sweep_active) begin
            fs_men = 1'b1;
            fs_wen = 1'b1;
            fs_addr = sweep_addr;
            fs_din = '0;
        end else if (phase == 2'd0) begin
            fs_men = candidate_valid;
            fs_ren = 1'b1;
        end else if (phase == 2'd1) begin
            fs_men = write_valid;
            fs_wen = 1'b1;
            fs_addr = write_addr;
        end else if (op_valid) begin
            fs_men = 1'b1;
            fs_wen = 1'b1;
            fs_addr = op_addr;
            fs_din = op_din;
            fs_bm = op_bm;
        end else begin
            fs_men = read_valid;
            fs_ren = 1'b1;
            fs_addr = read_addr;
        end
    end

    // check the schedule
    assert property (@(posedge clk) disable iff (!rst_n) kept_valid |-> phase == 2'd0);
    assert property (@(posedge clk) disable iff (!rst_n) rake_rep_ready |-> phase == 2'd2);
    assert property (@(posedge clk) disable iff (!rst_n) owed >= 6'sd0);

endmodule
