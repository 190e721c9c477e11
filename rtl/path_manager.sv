// Path manager

module path_manager #(
    parameter int CANDIDATES = 8
) (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_mode,
    input  logic          run,
    input  logic          sweep_start,
    output logic          sweep_done,
    input  logic [3:0]    cfg_filter_shift,
    input  logic [3:0]    cfg_birth_persistence,
    input  logic [15:0]   cfg_birth_threshold,
    input  logic [15:0]   cfg_drop_threshold,
    input  logic [3:0]    cfg_lock_loss,
    input  logic          peaks_valid,
    input  logic [6:0]    peaks_user,
    input  logic [3:0]    peaks_count,
    input  logic [63:0]   peaks_bin,
    input  logic [127:0]  peaks_power,
    output logic          cand_men,
    output logic          cand_wen,
    output logic          cand_ren,
    output logic [9:0]    cand_addr,
    output logic [31:0]   cand_din,
    output logic [31:0]   cand_bm,
    input  logic [31:0]   cand_dout,
    output logic          pm_rd_valid,
    input  logic          pm_rd_ready,
    output logic [9:0]    pm_rd_addr,
    input  logic          pm_rd_resp_valid,
    input  logic [63:0]   pm_rd_resp_data,
    input  logic          pm_op_room,
    output logic          pm_op_valid,
    input  logic          pm_op_ready,
    output logic [1:0]    pm_op_kind,
    output logic [9:0]    pm_op_addr,
    output logic [63:0]   pm_op_word,
    input  logic          dbg_valid,
    input  logic [9:0]    dbg_addr,
    output logic          dbg_done,
    output logic [63:0]   dbg_rdata,
    output logic          deferred_op
);

    localparam int FINGERS = 8;
    localparam int PEAKS   = 8;

    // Operations are issued only up to this cycle of a profile. Later
    // decisions are deferred, so the profile ends within 256 cycles even when
    // the tracker is slow to take operations.
    localparam int DEADLINE = 160;

    localparam logic [1:0] OP_BIRTH = 2'd1;
    localparam logic [1:0] OP_KILL  = 2'd2;

    typedef enum logic [2:0] {
        FILTER_IDLE,
        FILTER_LOAD,
        FILTER_MATCH,
        FILTER_UPDATE,
        FILTER_ENTER,
        FILTER_WRITE
    } filter_state_t;

    typedef enum logic [2:0] {
        DECIDE_IDLE,
        DECIDE_READ,
        DECIDE_KILL,
        DECIDE_MERGE,
        DECIDE_BIRTH_START,
        DECIDE_BIRTH_SELECT,
        DECIDE_BIRTH_PLACE
    } decide_state_t;

    // initialization sweep

    logic       sweeping;
    logic       sweep_last;
    logic [9:0] sweep_address;

    // report done once the last write has reached the memory
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sweeping      <= 1'b0;
            sweep_last    <= 1'b0;
            sweep_address <= '0;
            sweep_done    <= 1'b0;
        end else if (sweep_start) begin
            sweeping      <= 1'b1;
            sweep_last    <= 1'b0;
            sweep_address <= '0;
            sweep_done    <= 1'b0;
        end else if (sweeping) begin
            sweep_address <= sweep_address + 10'd1;
            if (sweep_address == 10'd1023) begin
                sweeping   <= 1'b0;
                sweep_last <= 1'b1;
            end
        end else if (sweep_last) begin
            sweep_last <= 1'b0;
            sweep_done <= 1'b1;
        end
    end

    // profile control

    filter_state_t filter_state;
    decide_state_t decide_state;
    logic          op_armed;
    logic          active;
    logic          busy;
    logic          profile_start;
    logic [7:0]    profile_cycle;
    logic          late;

    assign active        = run & ~sweeping & ~sweep_last;
    assign busy          = (filter_state != FILTER_IDLE) | (decide_state != DECIDE_IDLE) | op_armed;
    assign profile_start = active & peaks_valid & ~busy;
    assign late          = profile_cycle >= 8'(DEADLINE);

    // count the cycles of the profile
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            profile_cycle <= '0;
        end else if (profile_start) begin
            profile_cycle <= '0;
        end else if (busy && profile_cycle != 8'd255) begin
            profile_cycle <= profile_cycle + 8'd1;
        end
    end

    // copy the peak list
    logic [6:0]  user;
    logic [3:0]  peak_count;
    logic [7:0]  peak_bin   [PEAKS];
    logic [15:0] peak_power [PEAKS];
    logic        peak_clk;

    // Every gate is also open during reset, so that a simulation that starts
    // with rst_n already low still resets the gated registers.
    clock_gate u_peak_gate (
        .clk        (clk),
        .enable     (profile_start | ~rst_n),
        .test_enable(test_mode),
        .gated_clk  (peak_clk)
    );

    always_ff @(posedge peak_clk or negedge rst_n) begin
        if (!rst_n) begin
            user       <= '0;
            peak_count <= '0;
            for (int k = 0; k < PEAKS; k++) begin
                peak_bin[k]   <= '0;
                peak_power[k] <= '0;
            end
        end else begin
            user       <= peaks_user;
            peak_count <= peaks_count;
            for (int k = 0; k < PEAKS; k++) begin
                peak_bin[k]   <= peaks_bin[8*k +: 8];
                peak_power[k] <= peaks_power[16*k +: 16];
            end
        end
    end

    // candidate memory port

    logic [3:0]  filter_step;
    logic [3:0]  read_count;
    logic        load_issue;
    logic        store_issue;
    logic        dbg_issue;
    logic        dbg_busy;
    logic        dbg_wait;
    logic [2:0]  load_tag;
    logic [2:0]  dbg_tag;
    logic [31:0] read_data;
    logic [31:0] cand_word [CANDIDATES];

    assign load_issue  = (filter_state == FILTER_LOAD) & (read_count < 4'(CANDIDATES));
    assign store_issue = filter_state == FILTER_WRITE;
    assign dbg_issue   = dbg_valid & active & ~dbg_busy & ~dbg_wait & ~load_issue & ~store_issue;
    assign cand_bm     = '1;

    // drive the port from registers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_men  <= 1'b0;
            cand_wen  <= 1'b0;
            cand_ren  <= 1'b0;
            cand_addr <= '0;
            cand_din  <= '0;
        end else if (sweeping) begin
            cand_men  <= 1'b1;
            cand_wen  <= 1'b1;
            cand_ren  <= 1'b0;
            cand_addr <= sweep_address;
            cand_din  <= '0;
        end else if (store_issue) begin
            cand_men  <= 1'b1;
            cand_wen  <= 1'b1;
            cand_ren  <= 1'b0;
            cand_addr <= {user, filter_step[2:0]};
            cand_din  <= cand_word[0];
        end else if (load_issue) begin
            cand_men  <= 1'b1;
            cand_wen  <= 1'b0;
            cand_ren  <= 1'b1;
            cand_addr <= {user, read_count[2:0]};
        end else if (dbg_issue) begin
            cand_men  <= 1'b1;
            cand_wen  <= 1'b0;
            cand_ren  <= 1'b1;
            cand_addr <= dbg_addr;
        end else begin
            cand_men  <= 1'b0;
            cand_wen  <= 1'b0;
            cand_ren  <= 1'b0;
        end
    end

    // register the read data with nothing in front
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_data <= '0;
        end else begin
            read_data <= cand_dout;
        end
    end

    // track reads to the cycle their data is registered
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            load_tag <= '0;
            dbg_tag  <= '0;
        end else if (!active) begin
            load_tag <= '0;
            dbg_tag  <= '0;
        end else begin
            load_tag <= {load_tag[1:0], load_issue};
            dbg_tag  <= {dbg_tag[1:0], dbg_issue};
        end
    end

    // answer indirect reads, one per request
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dbg_busy  <= 1'b0;
            dbg_wait  <= 1'b0;
            dbg_done  <= 1'b0;
            dbg_rdata <= '0;
        end else begin
            dbg_done <= 1'b0;
            if (!dbg_valid) begin
                dbg_wait <= 1'b0;
            end
            if (!active) begin
                dbg_busy <= 1'b0;
            end else if (dbg_issue) begin
                dbg_busy <= 1'b1;
            end else if (dbg_tag[2]) begin
                dbg_busy  <= 1'b0;
                dbg_wait  <= 1'b1;
                dbg_done  <= 1'b1;
                dbg_rdata <= {32'd0, read_data};
            end
        end
    end

    // candidate filter

    logic [CANDIDATES-1:0] cand_valid;
    logic [7:0]            cand_bin        [CANDIDATES];
    logic [15:0]           cand_power      [CANDIDATES];
    logic [3:0]            cand_persistence[CANDIDATES];
    logic [CANDIDATES-1:0] cand_matched;
    logic [2:0]            cand_peak       [CANDIDATES];
    logic [PEAKS-1:0]      peak_matched;

    always_comb begin
        for (int c = 0; c < CANDIDATES; c++) begin
            cand_valid[c]       = cand_word[c][28];
            cand_bin[c]         = cand_word[c][7:0];
            cand_power[c]       = cand_word[c][23:8];
            cand_persistence[c] = cand_word[c][27:24];
        end
    end

    // Hold the bin of the next peak to match and its two neighbours, so
    // that the match itself needs only equality compares.
    logic [2:0] match_peak;
    logic [2:0] match_next;
    logic [8:0] match_bin;
    logic [8:0] match_above;
    logic [8:0] match_below;

    assign match_peak = filter_step[2:0];
    assign match_next = (filter_state == FILTER_MATCH) ? match_peak + 3'd1 : 3'd0;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_bin   <= '0;
            match_above <= '0;
            match_below <= '0;
        end else begin
            match_bin   <= {1'b0, peak_bin[match_next]};
            match_above <= {1'b0, peak_bin[match_next]} + 9'd1;
            match_below <= {1'b0, peak_bin[match_next]} - 9'd1;
        end
    end

    // match one peak per cycle against every candidate
    logic                  match_open;
    logic [CANDIDATES-1:0] near;
    logic                  match_found;
    logic [2:0]            match_index;

    assign match_open = {1'b0, match_peak} < peak_count;

    always_comb begin
        match_found = 1'b0;
        match_index = '0;
        for (int c = 0; c < CANDIDATES; c++) begin
            near[c] = cand_valid[c] & ~cand_matched[c]
                      & (({1'b0, cand_bin[c]} == match_bin) | ({1'b0, cand_bin[c]} == match_above)
                         | ({1'b0, cand_bin[c]} == match_below));
        end
        for (int c = CANDIDATES - 1; c >= 0; c--) begin
            if (near[c]) begin
                match_found = 1'b1;
                match_index = 3'(c);
            end
        end
    end

    // Filter or decay the candidate at the head of the rotation in two
    // cycles. The gap to the peak and the decayed power are registered in
    // the first, and the shift, the sum and the drop test are made as the
    // words rotate in the second, so that each cycle holds one carry chain.
    logic [31:0]        head;
    logic [2:0]         head_peak;
    logic signed [16:0] power_gap;
    logic [15:0]        power_step;
    logic [15:0]        filtered;
    logic [15:0]        decayed;
    logic [3:0]         persistence_next;
    logic [31:0]        updated;

    assign head      = cand_word[0];
    assign head_peak = cand_peak[0];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            power_gap <= '0;
            decayed   <= '0;
        end else begin
            power_gap <= $signed({1'b0, peak_power[head_peak]}) - $signed({1'b0, head[23:8]});
            decayed   <= head[23:8] - (head[23:8] >> cfg_filter_shift);
        end
    end

    assign power_step       = 16'(power_gap >>> cfg_filter_shift);
    assign filtered         = head[23:8] + power_step;
    assign persistence_next = (head[27:24] == 4'd15) ? 4'd15 : head[27:24] + 4'd1;

    always_comb begin
        if (cand_matched[0]) begin
            updated = {3'd0, 1'b1, persistence_next, filtered, peak_bin[head_peak]};
        end else if (!head[28]) begin
            updated = head;
        end else if (decayed < cfg_drop_threshold) begin
            updated = '0;
        end else begin
            updated = {3'd0, 1'b1, 4'd0, decayed, head[7:0]};
        end
    end

    // find the lowest free slot
    logic       free_slot_found;
    logic [2:0] free_slot;

    always_comb begin
        free_slot_found = 1'b0;
        free_slot       = '0;
        for (int c = CANDIDATES - 1; c >= 0; c--) begin
            if (!cand_valid[c]) begin
                free_slot_found = 1'b1;
                free_slot       = 3'(c);
            end
        end
    end

    // Each peak takes three cycles to enter. The weakest candidate is found
    // in two of them, pairs first and then the four pair winners, because a
    // full compare tree does not fit in one cycle.
    logic [2:0]  enter_peak;
    logic [1:0]  enter_phase;
    logic        pair_present [4];
    logic [15:0] pair_power   [4];
    logic [2:0]  pair_index   [4];
    logic [15:0] slot_power   [8];
    logic        pair_clk;

    always_comb begin
        for (int c = 0; c < 8; c++) begin
            slot_power[c] = '0;
        end
        for (int c = 0; c < CANDIDATES; c++) begin
            slot_power[c] = cand_power[c];
        end
        for (int k = 0; k < 4; k++) begin
            pair_present[k] = 2 * k < CANDIDATES;
        end
    end

    clock_gate u_pair_gate (
        .clk        (clk),
        .enable     ((filter_state == FILTER_ENTER) & (enter_phase == 2'd0)),
        .test_enable(test_mode),
        .gated_clk  (pair_clk)
    );

    // keep the weaker of each pair, lower index on a tie
    always_ff @(posedge pair_clk) begin
        for (int k = 0; k < 4; k++) begin
            if (2 * k + 1 < CANDIDATES && slot_power[2*k+1] < slot_power[2*k]) begin
                pair_power[k] <= slot_power[2*k+1];
                pair_index[k] <= 3'(2 * k + 1);
            end else begin
                pair_power[k] <= slot_power[2*k];
                pair_index[k] <= 3'(2 * k);
            end
        end
    end

    // pick the weakest pair winner, lower index on a tie
    logic [3:0]  pair_beaten;
    logic [2:0]  weakest_cand;
    logic [15:0] weakest_power;

    always_comb begin
        pair_beaten   = '0;
        weakest_cand  = '0;
        weakest_power = '0;
        for (int i = 0; i < 4; i++) begin
            for (int j = 0; j < 4; j++) begin
                if (j < i && pair_present[j] && pair_power[j] <= pair_power[i]) begin
                    pair_beaten[i] = 1'b1;
                end
                if (j > i && pair_present[j] && pair_power[j] < pair_power[i]) begin
                    pair_beaten[i] = 1'b1;
                end
            end
        end
        for (int i = 0; i < 4; i++) begin
            if (pair_present[i] && !pair_beaten[i]) begin
                weakest_cand  = weakest_cand | pair_index[i];
                weakest_power = weakest_power | pair_power[i];
            end
        end
    end

    // enter a peak in the third cycle of its step
    logic [2:0]  enter_target;
    logic        enter_free;
    logic [15:0] enter_floor;
    logic        enter_open;
    logic        enter_write;
    logic [31:0] enter_word;

    assign enter_open  = ({1'b0, enter_peak} < peak_count) & ~peak_matched[enter_peak];
    assign enter_write = (filter_state == FILTER_ENTER) & (enter_phase == 2'd2) & enter_open
                         & (enter_free | (peak_power[enter_peak] > enter_floor));
    assign enter_word  = {3'd0, 1'b1, 4'd1, peak_power[enter_peak], peak_bin[enter_peak]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enter_target <= '0;
            enter_free   <= 1'b0;
            enter_floor  <= '0;
        end else if (filter_state == FILTER_ENTER && enter_phase == 2'd1) begin
            enter_target <= free_slot_found ? free_slot : weakest_cand;
            enter_free   <= free_slot_found;
            enter_floor  <= weakest_power;
        end
    end

    // step the filter
    logic candidates_ready;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            filter_state     <= FILTER_IDLE;
            filter_step      <= '0;
            enter_peak       <= '0;
            enter_phase      <= '0;
            read_count       <= '0;
            candidates_ready <= 1'b0;
        end else if (!active) begin
            filter_state     <= FILTER_IDLE;
            filter_step      <= '0;
            enter_peak       <= '0;
            enter_phase      <= '0;
            read_count       <= '0;
            candidates_ready <= 1'b0;
        end else begin
            case (filter_state)
                FILTER_IDLE: begin
                    if (profile_start) begin
                        filter_state     <= FILTER_LOAD;
                        filter_step      <= '0;
                        read_count       <= '0;
                        candidates_ready <= 1'b0;
                    end
                end
                FILTER_LOAD: begin
                    if (load_issue) begin
                        read_count <= read_count + 4'd1;
                    end
                    if (load_tag[2]) begin
                        if (filter_step == 4'(CANDIDATES - 1)) begin
                            filter_state <= FILTER_MATCH;
                            filter_step  <= '0;
                        end else begin
                            filter_step <= filter_step + 4'd1;
                        end
                    end
                end
                FILTER_MATCH: begin
                    if (filter_step == 4'(PEAKS - 1)) begin
                        filter_state <= FILTER_UPDATE;
                        filter_step  <= '0;
                    end else begin
                        filter_step <= filter_step + 4'd1;
                    end
                end
                FILTER_UPDATE: begin
                    if (filter_step == 4'(2 * CANDIDATES - 1)) begin
                        filter_state <= FILTER_ENTER;
                        filter_step  <= '0;
                        enter_peak   <= '0;
                        enter_phase  <= '0;
                    end else begin
                        filter_step <= filter_step + 4'd1;
                    end
                end
                FILTER_ENTER: begin
                    if (enter_phase != 2'd2) begin
                        enter_phase <= enter_phase + 2'd1;
                    end else if (enter_peak == 3'(PEAKS - 1)) begin
                        filter_state <= FILTER_WRITE;
                        enter_phase  <= '0;
                    end else begin
                        enter_peak  <= enter_peak + 3'd1;
                        enter_phase <= '0;
                    end
                end
                FILTER_WRITE: begin
                    if (filter_step == 4'(CANDIDATES - 1)) begin
                        filter_state     <= FILTER_IDLE;
                        filter_step      <= '0;
                        candidates_ready <= 1'b1;
                    end else begin
                        filter_step <= filter_step + 4'd1;
                    end
                end
                default: begin
                    filter_state <= FILTER_IDLE;
                end
            endcase
        end
    end

    // mark matches and rotate them with the words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_matched <= '0;
            peak_matched <= '0;
            for (int c = 0; c < CANDIDATES; c++) begin
                cand_peak[c] <= '0;
            end
        end else if (profile_start) begin
            cand_matched <= '0;
            peak_matched <= '0;
        end else if (filter_state == FILTER_MATCH) begin
            if (match_open && match_found) begin
                cand_matched[match_index] <= 1'b1;
                cand_peak[match_index]    <= match_peak;
                peak_matched[match_peak]  <= 1'b1;
            end
        end else if (filter_state == FILTER_UPDATE && filter_step[0]) begin
            for (int c = 0; c < CANDIDATES; c++) begin
                cand_matched[c] <= cand_matched[(c + 1) % CANDIDATES];
                cand_peak[c]    <= cand_peak[(c + 1) % CANDIDATES];
            end
        end
    end

    // Shift the words by one place when loading, updating and writing back,
    // so that one datapath serves every candidate. Writes from the enter
    // step go to one word.
    logic        cand_shift;
    logic [31:0] shift_tail;
    logic [31:0] shift_source [CANDIDATES];

    assign cand_shift = ((filter_state == FILTER_LOAD) & load_tag[2])
                        | ((filter_state == FILTER_UPDATE) & filter_step[0])
                        | (filter_state == FILTER_WRITE);

    always_comb begin
        if (filter_state == FILTER_LOAD) begin
            shift_tail = read_data;
        end else if (filter_state == FILTER_UPDATE) begin
            shift_tail = updated;
        end else begin
            shift_tail = cand_word[0];
        end
        for (int c = 0; c < CANDIDATES - 1; c++) begin
            shift_source[c] = cand_word[c + 1];
        end
        shift_source[CANDIDATES - 1] = shift_tail;
    end

    for (genvar c = 0; c < CANDIDATES; c++) begin : g_candidate
        logic word_enable;
        logic word_clk;

        assign word_enable = cand_shift | (enter_write & (enter_target == 3'(c)));

        clock_gate u_word_gate (
            .clk        (clk),
            .enable     (word_enable | ~rst_n),
            .test_enable(test_mode),
            .gated_clk  (word_clk)
        );

        logic [31:0] word;

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
            end else if (cand_shift) begin
                word <= shift_source[c];
            end else begin
                word <= enter_word;
            end
        end

        assign cand_word[c] = word;
    end

    // finger decisions

    logic [63:0]        finger_word [FINGERS];
    logic [FINGERS-1:0] killed;
    logic [FINGERS-1:0] born;
    logic [FINGERS-1:0] alive_now;
    logic [FINGERS-1:0] free;
    logic [9:0]         finger_delay [FINGERS];
    logic [7:0][15:0]   finger_energy;

    always_comb begin
        for (int f = 0; f < FINGERS; f++) begin
            alive_now[f]     = finger_word[f][62] & ~killed[f];
            free[f]          = ~finger_word[f][62] & ~killed[f];
            finger_delay[f]  = finger_word[f][23:14];
            finger_energy[f] = finger_word[f][55:40];
        end
    end

    // read the eight finger words through the tracker
    logic [2:0] read_finger;
    logic [3:0] response_count;

    assign pm_rd_addr = {user, read_finger};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pm_rd_valid <= 1'b0;
            read_finger <= '0;
        end else if (!active) begin
            pm_rd_valid <= 1'b0;
            read_finger <= '0;
        end else if (profile_start) begin
            pm_rd_valid <= 1'b1;
            read_finger <= '0;
        end else if (pm_rd_valid && pm_rd_ready) begin
            if (read_finger == 3'd7) begin
                pm_rd_valid <= 1'b0;
            end else begin
                read_finger <= read_finger + 3'd1;
            end
        end
    end

    // operation in hand
    logic        op_reserved;
    logic        op_replace;
    logic [2:0]  op_finger;
    logic        room_ok;
    logic        op_apply;

    // The first cycle of pm_op_valid follows pm_op_room through one gate, so
    // the queue entry is reserved in the cycle that the operation is offered.
    assign room_ok     = pm_op_room & ~late;
    assign op_apply    = op_armed & ~op_reserved & room_ok;
    assign pm_op_valid = op_armed & (op_reserved | room_ok);
    assign pm_op_addr  = {user, op_finger};

    // kill step
    logic [2:0] decide_step;
    logic [2:0] kill_finger;
    logic       step_locked;
    logic [3:0] step_count;
    logic       kill_due;

    assign step_locked = finger_word[kill_finger][60];
    assign step_count  = finger_word[kill_finger][59:56];
    assign kill_due    = alive_now[kill_finger] & ~step_locked & (step_count != 4'd0)
                         & (step_count >= cfg_lock_loss);

    // Order the fingers by energy as their words arrive, in ascending finger
    // order. below[d][c] with d < c is set when finger d has the lower
    // energy, so an equal energy leaves the higher index first.
    logic        fresh;
    logic [2:0]  fresh_finger;
    logic [15:0] fresh_energy;
    logic        below [FINGERS][FINGERS];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fresh        <= 1'b0;
            fresh_finger <= '0;
            fresh_energy <= '0;
        end else begin
            fresh        <= (decide_state == DECIDE_READ) & pm_rd_resp_valid;
            fresh_finger <= response_count[2:0];
            fresh_energy <= pm_rd_resp_data[55:40];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int d = 0; d < FINGERS; d++) begin
                for (int c = 0; c < FINGERS; c++) begin
                    below[d][c] <= 1'b0;
                end
            end
        end else if (fresh) begin
            for (int d = 0; d < FINGERS; d++) begin
                for (int c = d + 1; c < FINGERS; c++) begin
                    if (fresh_finger == 3'(c)) begin
                        below[d][c] <= finger_energy[d] < fresh_energy;
                    end
                end
            end
        end
    end

    // Merge one pair a step. The delay gap and the energy order of the pair
    // are registered one step ahead from a probe pair, so that the step
    // itself only combines them with the kills made so far. kill_finger
    // holds the finger that the current kill or merge step would kill.
    logic [2:0]  merge_low;
    logic [2:0]  merge_high;
    logic [2:0]  probe_low;
    logic [2:0]  probe_high;
    logic        merge_advance;
    logic [10:0] probe_gap;
    logic        pair_close;
    logic        merge_due;

    assign merge_advance = ((decide_state == DECIDE_KILL) & ~op_armed & (decide_step == 3'(FINGERS - 1)))
                           | ((decide_state == DECIDE_MERGE) & ~op_armed);

    // offset the gap by 4 so that one compare tests both signs
    assign probe_gap = {1'b0, finger_delay[probe_low]} - {1'b0, finger_delay[probe_high]} + 11'd4;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            merge_low   <= '0;
            merge_high  <= '0;
            probe_low   <= '0;
            probe_high  <= 3'd1;
            pair_close  <= 1'b0;
            kill_finger <= '0;
        end else if (decide_state == DECIDE_READ) begin
            probe_low   <= '0;
            probe_high  <= 3'd1;
            kill_finger <= '0;
        end else if (merge_advance) begin
            merge_low   <= probe_low;
            merge_high  <= probe_high;
            pair_close  <= probe_gap <= 11'd8;
            kill_finger <= below[probe_low][probe_high] ? probe_low : probe_high;
            if (probe_high != 3'(FINGERS - 1)) begin
                probe_high <= probe_high + 3'd1;
            end else begin
                probe_low  <= probe_low + 3'd1;
                probe_high <= probe_low + 3'd2;
            end
        end else if (decide_state == DECIDE_KILL && !op_armed) begin
            kill_finger <= decide_step + 3'd1;
        end
    end

    assign merge_due = alive_now[merge_low] & alive_now[merge_high] & pair_close;

    // Order the candidates for birth while the filter writes them back. The
    // words rotate through the head in index order, so candidate d meets
    // every later candidate c at position c - d. Candidate d goes ahead of c
    // when its power is at least as high.
    logic [CANDIDATES-1:0] head_first;
    logic                  ahead [CANDIDATES][CANDIDATES];

    always_comb begin
        head_first = '0;
        for (int k = 1; k < CANDIDATES; k++) begin
            head_first[k] = cand_power[0] >= cand_power[k];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int d = 0; d < CANDIDATES; d++) begin
                for (int c = 0; c < CANDIDATES; c++) begin
                    ahead[d][c] <= 1'b0;
                end
            end
        end else if (filter_state == FILTER_WRITE) begin
            for (int d = 0; d < CANDIDATES; d++) begin
                for (int c = d + 1; c < CANDIDATES; c++) begin
                    if (filter_step == 4'(d)) begin
                        ahead[d][c] <= head_first[c-d];
                    end
                end
            end
        end
    end

    // take the strongest candidate left for birth
    logic [CANDIDATES-1:0] eligible;
    logic [CANDIDATES-1:0] birth_pending;
    logic [CANDIDATES-1:0] strongest;
    logic                  strongest_found;
    logic [7:0]            strongest_bin;

    always_comb begin
        strongest     = '0;
        strongest_bin = '0;
        for (int c = 0; c < CANDIDATES; c++) begin
            eligible[c]  = cand_valid[c] & (cand_persistence[c] >= cfg_birth_persistence)
                           & (cand_power[c] >= cfg_birth_threshold);
            strongest[c] = birth_pending[c];
            for (int d = 0; d < CANDIDATES; d++) begin
                if (d < c && birth_pending[d] && ahead[d][c]) begin
                    strongest[c] = 1'b0;
                end
                if (d > c && birth_pending[d] && !ahead[c][d]) begin
                    strongest[c] = 1'b0;
                end
            end
        end
        for (int c = 0; c < CANDIDATES; c++) begin
            if (strongest[c]) begin
                strongest_bin = strongest_bin | cand_bin[c];
            end
        end
    end

    assign strongest_found = |birth_pending;

    // track the weakest alive finger for a replacement
    logic [FINGERS-1:0] replaceable;
    logic [FINGERS-1:0] weakest;
    logic [2:0]         weakest_finger;
    logic               weakest_found;

    always_comb begin
        replaceable = alive_now & ~born;
        for (int c = 0; c < FINGERS; c++) begin
            weakest[c] = replaceable[c];
            for (int d = 0; d < FINGERS; d++) begin
                if (d < c && replaceable[d] && below[d][c]) begin
                    weakest[c] = 1'b0;
                end
                if (d > c && replaceable[d] && !below[c][d]) begin
                    weakest[c] = 1'b0;
                end
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            weakest_finger <= '0;
            weakest_found  <= 1'b0;
        end else begin
            weakest_finger <= '0;
            for (int f = 0; f < FINGERS; f++) begin
                if (weakest[f]) begin
                    weakest_finger <= 3'(f);
                end
            end
            weakest_found <= |replaceable;
        end
    end

    // place the selected candidate
    logic [9:0]         target_delay;
    logic signed [10:0] track_gap [FINGERS];
    logic [FINGERS-1:0] tracking;
    logic               free_found;
    logic [2:0]         free_finger;
    logic               replaced;
    logic               replace_ok;
    logic               birth_due;
    logic [2:0]         birth_finger;
    logic [63:0]        birth_word;

    always_comb begin
        free_found  = 1'b0;
        free_finger = '0;
        for (int f = 0; f < FINGERS; f++) begin
            track_gap[f] = $signed({1'b0, finger_delay[f]}) - $signed({1'b0, target_delay});
            tracking[f]  = alive_now[f] & (track_gap[f] >= -11'sd4) & (track_gap[f] <= 11'sd4);
        end
        for (int f = FINGERS - 1; f >= 0; f--) begin
            if (free[f]) begin
                free_found  = 1'b1;
                free_finger = 3'(f);
            end
        end
    end

    assign replace_ok   = weakest_found & ~finger_word[weakest_finger][60] & ~replaced;
    assign birth_due    = ~|tracking & (free_found | replace_ok);
    assign birth_finger = free_found ? free_finger : weakest_finger;
    assign birth_word   = {1'b0, 1'b1, ~finger_word[birth_finger][61], 1'b0, 4'd0, 16'd0, 16'd0, target_delay, 14'd0};

    // arm at most one operation per decision
    logic        decision;
    logic        arm;
    logic [1:0]  arm_kind;
    logic [2:0]  arm_finger;
    logic        arm_replace;
    logic [63:0] arm_word;

    always_comb begin
        decision    = 1'b0;
        arm_kind    = OP_KILL;
        arm_finger  = kill_finger;
        arm_replace = 1'b0;
        case (decide_state)
            DECIDE_KILL: begin
                decision = ~op_armed & kill_due;
            end
            DECIDE_MERGE: begin
                decision = ~op_armed & merge_due;
            end
            DECIDE_BIRTH_PLACE: begin
                decision    = birth_due;
                arm_kind    = OP_BIRTH;
                arm_finger  = birth_finger;
                arm_replace = ~free_found;
            end
            default: begin
                decision = 1'b0;
            end
        endcase
    end

    // share one word multiplexer between kills and births
    assign arm_word = (decide_state == DECIDE_BIRTH_PLACE) ? birth_word : finger_word[kill_finger];

    // Past the deadline a decision is deferred at once, without waiting a
    // cycle for the room check, to keep the rest of the profile short.
    assign arm = decision & ~late;

    // hold the operation until the tracker takes it
    logic op_clk;

    clock_gate u_op_gate (
        .clk        (clk),
        .enable     (arm | ~rst_n),
        .test_enable(test_mode),
        .gated_clk  (op_clk)
    );

    always_ff @(posedge op_clk or negedge rst_n) begin
        if (!rst_n) begin
            pm_op_kind <= OP_KILL;
            pm_op_word <= '0;
            op_finger  <= '0;
            op_replace <= 1'b0;
        end else begin
            pm_op_kind <= arm_kind;
            pm_op_word <= arm_word;
            op_finger  <= arm_finger;
            op_replace <= arm_replace;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op_armed    <= 1'b0;
            op_reserved <= 1'b0;
            deferred_op <= 1'b0;
        end else if (!active) begin
            op_armed    <= 1'b0;
            op_reserved <= 1'b0;
            deferred_op <= 1'b0;
        end else begin
            deferred_op <= (op_armed & ~op_reserved & ~room_ok) | (decision & late);
            if (arm) begin
                op_armed    <= 1'b1;
                op_reserved <= 1'b0;
            end else if (op_armed && !op_reserved && !room_ok) begin
                op_armed <= 1'b0;
            end else if (pm_op_valid && pm_op_ready) begin
                op_armed    <= 1'b0;
                op_reserved <= 1'b0;
            end else if (op_apply) begin
                op_reserved <= 1'b1;
            end
        end
    end

    // apply a reserved operation to the local finger state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            killed   <= '0;
            born     <= '0;
            replaced <= 1'b0;
        end else if (profile_start) begin
            killed   <= '0;
            born     <= '0;
            replaced <= 1'b0;
        end else if (op_apply) begin
            if (pm_op_kind == OP_KILL) begin
                killed[op_finger] <= 1'b1;
            end
            if (pm_op_kind == OP_BIRTH) begin
                born[op_finger] <= 1'b1;
            end
            if (op_replace) begin
                replaced <= 1'b1;
            end
        end
    end

    for (genvar f = 0; f < FINGERS; f++) begin : g_finger
        logic response_here;
        logic birth_here;
        logic word_clk;

        assign response_here = (decide_state == DECIDE_READ) & pm_rd_resp_valid & (response_count == 4'(f));
        assign birth_here    = op_apply & (pm_op_kind == OP_BIRTH) & (op_finger == 3'(f));

        clock_gate u_word_gate (
            .clk        (clk),
            .enable     (response_here | birth_here | ~rst_n),
            .test_enable(test_mode),
            .gated_clk  (word_clk)
        );

        logic [63:0] word;

        always_ff @(posedge word_clk or negedge rst_n) begin
            if (!rst_n) begin
                word <= '0;
            end else if (response_here) begin
                word <= pm_rd_resp_data;
            end else begin
                word <= pm_op_word;
            end
        end

        assign finger_word[f] = word;
    end

    // step the decisions
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            decide_state   <= DECIDE_IDLE;
            decide_step    <= '0;
            response_count <= '0;
            birth_pending  <= '0;
            target_delay   <= '0;
        end else if (!active) begin
            decide_state   <= DECIDE_IDLE;
            response_count <= '0;
        end else begin
            case (decide_state)
                DECIDE_IDLE: begin
                    if (profile_start) begin
                        decide_state   <= DECIDE_READ;
                        response_count <= '0;
                    end
                end
                DECIDE_READ: begin
                    if (pm_rd_resp_valid) begin
                        response_count <= response_count + 4'd1;
                        if (response_count == 4'(FINGERS - 1)) begin
                            decide_state <= DECIDE_KILL;
                            decide_step  <= '0;
                        end
                    end
                end
                DECIDE_KILL: begin
                    if (!op_armed) begin
                        decide_step <= decide_step + 3'd1;
                        if (decide_step == 3'(FINGERS - 1)) begin
                            decide_state <= DECIDE_MERGE;
                        end
                    end
                end
                DECIDE_MERGE: begin
                    if (!op_armed && merge_low == 3'(FINGERS - 2)) begin
                        decide_state <= DECIDE_BIRTH_START;
                    end
                end
                DECIDE_BIRTH_START: begin
                    if (!op_armed && candidates_ready) begin
                        birth_pending <= eligible;
                        decide_state  <= DECIDE_BIRTH_SELECT;
                    end
                end
                DECIDE_BIRTH_SELECT: begin
                    if (!op_armed) begin
                        if (strongest_found) begin
                            birth_pending <= birth_pending & ~strongest;
                            target_delay  <= {strongest_bin, 2'b00};
                            decide_state  <= DECIDE_BIRTH_PLACE;
                        end else begin
                            decide_state <= DECIDE_IDLE;
                        end
                    end
                end
                DECIDE_BIRTH_PLACE: begin
                    decide_state <= DECIDE_BIRTH_SELECT;
                end
                default: begin
                    decide_state <= DECIDE_IDLE;
                end
            endcase
        end
    end

    // A new peak list must find the unit idle. The deadline keeps every
    // profile inside 256 cycles while the tracker takes operations in time.
    peak_list_taken: assert property (@(posedge clk) disable iff (!active)
        peaks_valid |-> !busy);

    operation_held: assert property (@(posedge clk) disable iff (!active)
        (pm_op_valid && !pm_op_ready) |=> (pm_op_valid && $stable(pm_op_word) && $stable(pm_op_addr) && $stable(pm_op_kind)));

endmodule
