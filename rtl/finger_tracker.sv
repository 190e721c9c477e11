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
    logic         hold_valid;
    logic [159:0] hold_data;
    logic [22:0]  hold_square [12];
    logic [22:0]  square [12];
    logic         candidate_valid;
    logic [159:0] candidate;
    logic [9:0]   candidate_addr;
    logic         candidate_conflict;
    logic         candidate_go;

    assign candidate_valid = (phase == 2'd0) && (hold_valid || accepted);
    assign candidate = hold_valid ? hold_data : port_data;
    assign candidate_addr = {candidate[6:0], candidate[9:7]};

    // check the interlock
    logic        r4_valid;
    logic        r7_valid;
    logic        r10_valid;
    logic        r13_valid;
    logic [9:0]  r4_addr;
    logic [9:0]  r7_addr;
    logic [9:0]  r10_addr;
    logic [9:0]  r13_addr;
    logic        dbg_busy;
    logic        dbg_free;
    logic        dbg_write_waiting;
    logic        dbg_read_waiting;

    assign dbg_free = dbg_valid && !dbg_busy && !dbg_done;
    assign dbg_write_waiting = dbg_free && dbg_write;
    assign dbg_read_waiting = dbg_free && !dbg_write;

    // A report waits while a write-only operation on its finger has not been
    // made, and while an earlier report on that finger has not written back.
    assign candidate_conflict = (r4_valid && (r4_addr == candidate_addr))
                              || (r7_valid && (r7_addr == candidate_addr))
                              || (r10_valid && (r10_addr == candidate_addr))
                              || (r13_valid && (r13_addr == candidate_addr))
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

    logic hold_clock;

    clock_gate u_hold_gate (
        .clk        (clk),
        .enable     (candidate_valid && candidate_conflict && !hold_valid),
        .test_enable(test_mode),
        .gated_clk  (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        hold_data   <= port_data;
        hold_square <= square;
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
                         || (r4_valid && (r4_addr == pm_op_addr))
                         || (r7_valid && (r7_addr == pm_op_addr))
                         || (r10_valid && (r10_addr == pm_op_addr));
    assign op_blocked_dbg = (candidate_go && (candidate_addr == dbg_addr))
                          || (r4_valid && (r4_addr == dbg_addr))
                          || (r7_valid && (r7_addr == dbg_addr))
                          || (r10_valid && (r10_addr == dbg_addr));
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
    logic [63:0] read_data;

    always_ff @(posedge clk) begin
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

    // square the samples
    // Squares are taken from the port register alone, and a held report keeps
    // its own squares, so that the hold select is not in front of the multipliers.
    logic signed [11:0] sample [12];

    for (genvar term = 0; term < 12; term++) begin : g_square
        logic signed [23:0] product;

        assign sample[term] = port_data[16 + 12*term +: 12];
        assign product = sample[term] * sample[term];
        assign square[term] = product[22:0];
    end

    logic        r2_valid;
    logic [9:0]  r2_addr;
    logic        r2_parity;
    logic        r2_last;
    logic        r2_generation;
    logic [47:0] r2_prompt;
    logic [22:0] r2_square [12];
    logic        r2_clock;

    clock_gate u_r2_gate (
        .clk        (clk),
        .enable     (candidate_go),
        .test_enable(test_mode),
        .gated_clk  (r2_clock)
    );

    // keep squares in report order
    always_ff @(posedge r2_clock) begin
        r2_addr       <= candidate_addr;
        r2_parity     <= candidate[10];
        r2_last       <= candidate[11];
        r2_generation <= candidate[15];
        r2_prompt     <= {candidate[135:112], candidate[63:40]};
        r2_square     <= hold_valid ? hold_square : square;
    end

    // sum the powers
    logic [24:0] early_sum;
    logic [24:0] prompt_sum;
    logic [24:0] late_sum;

    assign early_sum = {2'd0, r2_square[0]} + {2'd0, r2_square[1]} + {2'd0, r2_square[6]} + {2'd0, r2_square[7]};
    assign prompt_sum = {2'd0, r2_square[2]} + {2'd0, r2_square[3]} + {2'd0, r2_square[8]} + {2'd0, r2_square[9]};
    assign late_sum = {2'd0, r2_square[4]} + {2'd0, r2_square[5]} + {2'd0, r2_square[10]} + {2'd0, r2_square[11]};

    logic        r3_valid;
    logic [9:0]  r3_addr;
    logic        r3_parity;
    logic        r3_last;
    logic        r3_generation;
    logic [47:0] r3_prompt;
    logic [24:0] r3_early;
    logic [24:0] r3_prompt_power;
    logic [24:0] r3_late;
    logic        r3_clock;

    clock_gate u_r3_gate (
        .clk        (clk),
        .enable     (r2_valid),
        .test_enable(test_mode),
        .gated_clk  (r3_clock)
    );

    always_ff @(posedge r3_clock) begin
        r3_addr         <= r2_addr;
        r3_parity       <= r2_parity;
        r3_last         <= r2_last;
        r3_generation   <= r2_generation;
        r3_prompt       <= r2_prompt;
        r3_early        <= early_sum;
        r3_prompt_power <= prompt_sum;
        r3_late         <= late_sum;
    end

    // keep or drop, form the operands
    typedef struct packed {
        logic [9:0]  addr;
        logic [23:0] delay;
        logic [15:0] integrator;
        logic [15:0] energy;
        logic [3:0]  count;
        logic        locked;
        logic        generation;
    } finger_t;

    logic        state_alive;
    logic        state_current;
    logic        kept;
    logic        late_greater;
    logic        one_sided;
    logic [24:0] early_minus_late;
    logic [24:0] late_minus_early;
    logic [25:0] power_total;
    logic [16:0] prompt_scaled;
    logic [15:0] prompt_clamped;

    assign state_alive = read_data[ALIVE_BIT];
    assign state_current = read_data[61] == r3_generation;
    assign kept = r3_valid && state_alive && state_current;
    assign late_greater = r3_late > r3_early;
    assign early_minus_late = r3_early - r3_late;
    assign late_minus_early = r3_late - r3_early;
    assign power_total = {1'b0, r3_early} + {1'b0, r3_late};
    assign prompt_scaled = r3_prompt_power[24:8];
    assign prompt_clamped = prompt_scaled[16] ? 16'hFFFF : prompt_scaled[15:0];

    // Quotient bit 9 is set exactly when one of the two powers is zero, so it
    // is taken here from two zero tests instead of a trial subtraction.
    assign one_sided = (r3_early == 25'd0) != (r3_late == 25'd0);

    logic [25:0] r4_remainder;
    logic [25:0] r4_total;
    logic        r4_negative;
    logic        r4_zero;
    logic        r4_full;
    logic [15:0] r4_prompt_energy;
    finger_t     r4_finger;
    logic        r4_clock;

    clock_gate u_r4_gate (
        .clk        (clk),
        .enable     (kept),
        .test_enable(test_mode),
        .gated_clk  (r4_clock)
    );

    always_ff @(posedge r4_clock) begin
        r4_remainder          <= one_sided ? 26'd0 : {1'b0, late_greater ? late_minus_early : early_minus_late};
        r4_total              <= power_total;
        r4_negative           <= late_greater;
        r4_zero               <= power_total == 26'd0;
        r4_full               <= one_sided;
        r4_prompt_energy      <= prompt_clamped;
        r4_finger.addr        <= r3_addr;
        r4_finger.delay       <= read_data[23:0];
        r4_finger.integrator  <= read_data[39:24];
        r4_finger.energy      <= read_data[55:40];
        r4_finger.count       <= read_data[59:56];
        r4_finger.locked      <= read_data[60];
        r4_finger.generation  <= read_data[61];
    end

    assign r4_addr = r4_finger.addr;

    // flag drops, pass prompts on
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            report_seen   <= 1'b0;
            report_parity <= 1'b0;
            dead_report   <= 1'b0;
            stale_report  <= 1'b0;
            pilot_valid   <= 1'b0;
        end else begin
            report_seen <= accepted;
            if (accepted) begin
                report_parity <= port_data[10];
            end
            dead_report  <= r3_valid && !state_alive;
            stale_report <= r3_valid && state_alive && !state_current;
            pilot_valid  <= kept;
        end
    end

    always_ff @(posedge r4_clock) begin
        pilot_addr   <= r3_addr;
        pilot_parity <= r3_parity;
        pilot_last   <= r3_last;
        pilot_prompt <= r3_prompt;
    end

    // subtract with a prefix borrow
    // The prefix form is written out so that the division steps do not depend
    // on the adder architecture chosen by synthesis, which maps to ripple carry.
    function automatic logic [27:0] trial_subtract(input logic [26:0] minuend, input logic [26:0] subtrahend);
        logic [26:0] generate_bits;
        logic [26:0] propagate_bits;
        logic [26:0] group_generate;
        logic [26:0] group_propagate;
        logic [26:0] carry;

        generate_bits = minuend & ~subtrahend;
        propagate_bits = minuend ^ ~subtrahend;
        group_generate = generate_bits;
        group_generate[0] = generate_bits[0] | propagate_bits[0];
        group_propagate = propagate_bits;
        for (int distance = 1; distance < 27; distance = distance * 2) begin
            for (int bit_index = 26; bit_index >= distance; bit_index--) begin
                group_generate[bit_index] = group_generate[bit_index] | (group_propagate[bit_index] & group_generate[bit_index - distance]);
                group_propagate[bit_index] = group_propagate[bit_index] & group_propagate[bit_index - distance];
            end
        end
        carry = {group_generate[25:0], 1'b1};
        return {group_generate[26], propagate_bits ^ carry};
    endfunction

    // divide, two quotient bits a stage
    logic [25:0] division_remainder [4:8];
    logic [25:0] division_total [4:8];
    logic [9:0]  division_quotient [4:8];
    logic        division_negative [4:8];
    logic        division_zero [4:8];
    logic [1:0]  step_bits [4:8];
    logic [14:4] stage_valid;
    logic [14:5] stage_valid_reg;
    finger_t     stage_finger [4:14];
    finger_t     locked_finger;
    finger_t     finger_9;
    finger_t     finger_10;
    finger_t     finger_11;
    finger_t     finger_12;
    finger_t     finger_13;
    finger_t     finger_14;

    assign division_remainder[4] = r4_remainder;
    assign division_total[4] = r4_total;
    assign division_quotient[4] = {r4_full, 9'd0};
    assign division_negative[4] = r4_negative;
    assign division_zero[4] = r4_zero;
    assign stage_finger[4] = r4_finger;
    assign stage_finger[9] = finger_9;
    assign stage_finger[10] = finger_10;
    assign stage_finger[11] = finger_11;
    assign stage_finger[12] = finger_12;
    assign stage_finger[13] = finger_13;
    assign stage_finger[14] = finger_14;
    assign stage_valid = {stage_valid_reg, r4_valid};

    for (genvar stage = 4; stage <= 8; stage++) begin : g_division
        logic [25:0] remainder [3];

        assign remainder[0] = division_remainder[stage];

        for (genvar step = 0; step < 2; step++) begin : g_step
            logic [26:0] shifted;
            logic [27:0] trial;

            assign shifted = {remainder[step], 1'b0};
            assign trial = trial_subtract(shifted, {1'b0, division_total[stage]});
            assign step_bits[stage][1 - step] = trial[27];
            assign remainder[step + 1] = trial[27] ? trial[25:0] : shifted[25:0];
        end

        if (stage < 8) begin : g_next
            logic        stage_clock;
            logic [25:0] next_remainder;
            logic [25:0] next_total;
            logic        next_negative;
            logic        next_zero;
            logic [9:0]  next_quotient;
            finger_t     next_finger;

            clock_gate u_stage_gate (
                .clk        (clk),
                .enable     (stage_valid[stage]),
                .test_enable(test_mode),
                .gated_clk  (stage_clock)
            );

            always_ff @(posedge stage_clock) begin
                next_remainder <= remainder[2];
                next_total     <= division_total[stage];
                next_negative  <= division_negative[stage];
                next_zero      <= division_zero[stage];
                next_finger    <= (stage == 5) ? locked_finger : stage_finger[stage];
                next_quotient  <= division_quotient[stage] | (10'(step_bits[stage]) << (2 * (8 - stage) - 1));
            end

            assign division_remainder[stage + 1] = next_remainder;
            assign division_total[stage + 1] = next_total;
            assign division_negative[stage + 1] = next_negative;
            assign division_zero[stage + 1] = next_zero;
            assign division_quotient[stage + 1] = next_quotient;
            assign stage_finger[stage + 1] = next_finger;
        end
    end

    // filter the energy, detect lock
    logic signed [16:0] energy_step;
    logic signed [16:0] r5_energy_step;
    logic               r5_clock;

    assign energy_step = $signed({1'b0, r4_prompt_energy}) - $signed({1'b0, r4_finger.energy});

    clock_gate u_r5_gate (
        .clk        (clk),
        .enable     (stage_valid[4]),
        .test_enable(test_mode),
        .gated_clk  (r5_clock)
    );

    always_ff @(posedge r5_clock) begin
        r5_energy_step <= energy_step >>> cfg_lock_shift;
    end

    logic [17:0] energy_sum;
    logic [15:0] energy_next;
    logic        energy_high;
    logic [3:0]  count_next;

    assign energy_sum = 18'($signed({2'b0, stage_finger[5].energy}) + r5_energy_step);
    assign energy_next = energy_sum[15:0];
    assign energy_high = energy_next >= cfg_lock_threshold;
    assign count_next = energy_high ? 4'd0 : ((stage_finger[5].count == 4'd15) ? 4'd15 : stage_finger[5].count + 4'd1);

    always_comb begin
        locked_finger = stage_finger[5];
        locked_finger.energy = energy_next;
        locked_finger.count = count_next;
        locked_finger.locked = energy_high || ((count_next < cfg_lock_loss) && stage_finger[5].locked);
    end

    // take the last bit, zero for no power
    logic [9:0] quotient_final;
    logic       r9_negative;
    logic [9:0] r9_quotient;
    logic       r9_clock;

    assign quotient_final = division_zero[8] ? 10'd0 : (division_quotient[8] | {9'd0, step_bits[8][1]});

    clock_gate u_r9_gate (
        .clk        (clk),
        .enable     (stage_valid[8]),
        .test_enable(test_mode),
        .gated_clk  (r9_clock)
    );

    always_ff @(posedge r9_clock) begin
        r9_negative     <= division_negative[8];
        r9_quotient     <= quotient_final;
        finger_9 <= stage_finger[8];
    end

    // apply the loop gains
    logic        r10_negative;
    logic [17:0] r10_integral;
    logic [17:0] r10_proportional;
    logic        r10_clock;

    clock_gate u_r10_gate (
        .clk        (clk),
        .enable     (stage_valid[9]),
        .test_enable(test_mode),
        .gated_clk  (r10_clock)
    );

    always_ff @(posedge r10_clock) begin
        r10_negative     <= r9_negative;
        r10_integral     <= r9_quotient * cfg_ki;
        r10_proportional <= r9_quotient * cfg_kp;
        finger_10 <= stage_finger[9];
    end

    // update the integrator
    logic signed [18:0] integral_term;
    logic signed [18:0] proportional_term;
    logic signed [16:0] integrator_sum;
    logic [15:0]        integrator_next;

    assign integral_term = r10_negative ? -$signed({1'b0, r10_integral}) : $signed({1'b0, r10_integral});
    assign proportional_term = r10_negative ? -$signed({1'b0, r10_proportional}) : $signed({1'b0, r10_proportional});
    assign integrator_sum = $signed({stage_finger[10].integrator[15], stage_finger[10].integrator}) + 17'(integral_term >>> 6);

    always_comb begin
        if (integrator_sum > 17'sd32767) begin
            integrator_next = 16'h7FFF;
        end else if (integrator_sum < -17'sd32768) begin
            integrator_next = 16'h8000;
        end else begin
            integrator_next = integrator_sum[15:0];
        end
    end

    logic signed [16:0] r11_proportional;
    logic               r11_clock;

    clock_gate u_r11_gate (
        .clk        (clk),
        .enable     (stage_valid[10]),
        .test_enable(test_mode),
        .gated_clk  (r11_clock)
    );

    always_ff @(posedge r11_clock) begin
        r11_proportional <= 17'(proportional_term >>> 2);
        finger_11 <= '{addr: stage_finger[10].addr,
                              delay: stage_finger[10].delay,
                              integrator: integrator_next,
                              energy: stage_finger[10].energy,
                              count: stage_finger[10].count,
                              locked: stage_finger[10].locked,
                              generation: stage_finger[10].generation};
    end

    // add the correction terms
    logic signed [17:0] r12_correction;
    logic               r12_clock;

    clock_gate u_r12_gate (
        .clk        (clk),
        .enable     (stage_valid[11]),
        .test_enable(test_mode),
        .gated_clk  (r12_clock)
    );

    always_ff @(posedge r12_clock) begin
        r12_correction   <= 18'(r11_proportional) + 18'($signed(stage_finger[11].integrator));
        finger_12 <= stage_finger[11];
    end

    // clamp the new delay
    logic signed [25:0] delay_sum;
    logic [23:0]        delay_next;
    logic               r13_clock;

    assign delay_sum = $signed({2'b00, stage_finger[12].delay}) - 26'(r12_correction);
    assign delay_next = delay_sum[25] ? 24'd0 : (delay_sum[24] ? 24'hFFFFFF : delay_sum[23:0]);

    clock_gate u_r13_gate (
        .clk        (clk),
        .enable     (stage_valid[12]),
        .test_enable(test_mode),
        .gated_clk  (r13_clock)
    );

    always_ff @(posedge r13_clock) begin
        finger_13       <= stage_finger[12];
        finger_13.delay <= delay_next;
    end

    // wait for the write slot
    logic r14_clock;

    clock_gate u_r14_gate (
        .clk        (clk),
        .enable     (stage_valid[13]),
        .test_enable(test_mode),
        .gated_clk  (r14_clock)
    );

    always_ff @(posedge r14_clock) begin
        finger_14 <= stage_finger[13];
    end

    logic [63:0] write_back_word;

    assign write_back_word = {1'b0,
                              1'b1,
                              stage_finger[14].generation,
                              stage_finger[14].locked,
                              stage_finger[14].count,
                              stage_finger[14].energy,
                              stage_finger[14].integrator,
                              stage_finger[14].delay};

    // advance the valids
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            r2_valid          <= 1'b0;
            r3_valid          <= 1'b0;
            r4_valid          <= 1'b0;
            stage_valid_reg   <= '0;
        end else begin
            r2_valid          <= candidate_go;
            r3_valid          <= r2_valid;
            r4_valid          <= kept;
            stage_valid_reg   <= stage_valid[13:4];
        end
    end

    assign r7_valid = stage_valid[7];
    assign r10_valid = stage_valid[10];
    assign r13_valid = stage_valid[13];
    assign r7_addr = stage_finger[7].addr;
    assign r10_addr = stage_finger[10].addr;
    assign r13_addr = stage_finger[13].addr;

    // register commands and clears
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cmd_push          <= 1'b0;
            cmd_word          <= '0;
            pilot_clear_valid <= 1'b0;
            pilot_clear_addr  <= '0;
            pilot_clear_skip  <= 1'b0;
        end else begin
            cmd_push          <= stage_valid[12] || (op_valid && op_pm && (phase == 2'd1));
            pilot_clear_valid <= op_valid && op_pm && (phase == 2'd1);
            if (stage_valid[12]) begin
                cmd_word <= {8'd0,
                             delay_next[23:14],
                             stage_finger[12].locked,
                             stage_finger[12].generation,
                             2'd0,
                             stage_finger[12].addr[2:0],
                             stage_finger[12].addr[9:3]};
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
                     - $signed({5'd0, r3_valid && !kept})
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
            fs_men = stage_valid[14];
            fs_wen = 1'b1;
            fs_addr = stage_finger[14].addr;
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
    assert property (@(posedge clk) disable iff (!rst_n) stage_valid[14] |-> phase == 2'd1);
    assert property (@(posedge clk) disable iff (!rst_n) rake_rep_ready |-> phase == 2'd2);
    assert property (@(posedge clk) disable iff (!rst_n) owed >= 6'sd0);

endmodule
