// APB registers and clock crossing

module config_crossing (
    input  logic          pclk,
    input  logic          apb_rst_n,
    input  logic          psel,
    input  logic          penable,
    input  logic          pwrite,
    input  logic [11:0]   paddr,
    input  logic [31:0]   pwdata,
    output logic [31:0]   prdata,
    output logic          pready,
    output logic          pslverr,
    input  logic          clk,
    input  logic          core_rst_n,
    input  logic          test_mode,
    output logic [7:0]    cfg_kp,
    output logic [7:0]    cfg_ki,
    output logic [15:0]   cfg_lock_threshold,
    output logic [3:0]    cfg_lock_shift,
    output logic [3:0]    cfg_lock_loss,
    output logic [3:0]    cfg_filter_shift,
    output logic [3:0]    cfg_birth_persistence,
    output logic [15:0]   cfg_birth_threshold,
    output logic [15:0]   cfg_drop_threshold,
    output logic [15:0]   cfg_guard,
    output logic [15:0]   cfg_default_target,
    output logic [15:0]   cfg_default_step_up,
    output logic [15:0]   cfg_default_step_down,
    output logic [7:0]    cfg_default_minimum,
    output logic [7:0]    cfg_default_maximum,
    output logic          cfg_tpc_alternate,
    output logic          cfg_loaded,
    input  logic          run,
    input  logic          test_active,
    output logic [5:0]    dbg_valid,
    output logic          dbg_write,
    output logic [9:0]    dbg_addr,
    output logic [63:0]   dbg_wdata,
    input  logic [5:0]    dbg_done,
    input  logic [63:0]   dbg_rdata_finger,
    input  logic [63:0]   dbg_rdata_pilot,
    input  logic [63:0]   dbg_rdata_candidate,
    input  logic [63:0]   dbg_rdata_accumulator,
    input  logic [63:0]   dbg_rdata_outer,
    input  logic          stale_report,
    input  logic          dead_report,
    input  logic          late_fold,
    input  logic          crc_overflow,
    input  logic          deferred_op,
    input  logic          frame_seen
);

    localparam logic [1:0] KIND_STATUS = 2'd0;
    localparam logic [1:0] KIND_READ   = 2'd1;
    localparam logic [1:0] KIND_WRITE  = 2'd2;

    // APB slave and registers
    logic [160:0] configuration;
    logic         configuration_written;
    logic         access_request;
    logic [1:0]   access_kind;
    logic [2:0]   access_select;
    logic [9:0]   access_addr;
    logic [63:0]  access_wdata;
    logic         access_done;
    logic [63:0]  answer;

    apb_registers u_apb_registers (
        .pclk                 (pclk),
        .rst_n                (apb_rst_n),
        .test_mode            (test_mode),
        .psel                 (psel),
        .penable              (penable),
        .pwrite               (pwrite),
        .paddr                (paddr),
        .pwdata               (pwdata),
        .prdata               (prdata),
        .pready               (pready),
        .pslverr              (pslverr),
        .configuration        (configuration),
        .configuration_written(configuration_written),
        .access_request       (access_request),
        .access_kind          (access_kind),
        .access_select        (access_select),
        .access_addr          (access_addr),
        .access_wdata         (access_wdata),
        .access_done          (access_done),
        .access_rdata         (answer)
    );

    // handshake synchronizers
    logic config_request;
    logic config_ack;
    logic config_request_core;
    logic config_ack_apb;
    logic config_loaded_apb;
    logic config_loaded;
    logic config_settled;
    logic config_settled_core;
    logic access_handshake_request;
    logic access_ack;
    logic access_request_core;
    logic access_ack_apb;

    synchronizer u_config_request_sync (
        .clk  (clk),
        .rst_n(core_rst_n),
        .d    (config_request),
        .q    (config_request_core)
    );

    synchronizer u_access_request_sync (
        .clk  (clk),
        .rst_n(core_rst_n),
        .d    (access_handshake_request),
        .q    (access_request_core)
    );

    synchronizer u_config_ack_sync (
        .clk  (pclk),
        .rst_n(apb_rst_n),
        .d    (config_ack),
        .q    (config_ack_apb)
    );

    synchronizer u_config_loaded_sync (
        .clk  (pclk),
        .rst_n(apb_rst_n),
        .d    (config_loaded),
        .q    (config_loaded_apb)
    );

    synchronizer u_config_settled_sync (
        .clk  (clk),
        .rst_n(core_rst_n),
        .d    (config_settled),
        .q    (config_settled_core)
    );

    synchronizer u_access_ack_sync (
        .clk  (pclk),
        .rst_n(apb_rst_n),
        .d    (access_ack),
        .q    (access_ack_apb)
    );

    // send the configuration after either reset and after every write
    logic config_pending;
    logic config_load;

    assign config_load = ~config_request & ~config_ack_apb & (config_pending | ~config_loaded_apb);

    // report when the core holds every write made so far
    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            config_settled <= 1'b0;
        end else begin
            config_settled <= ~config_load & ~config_request & ~config_ack_apb & ~config_pending & config_loaded_apb;
        end
    end

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            config_request <= 1'b0;
            config_pending <= 1'b1;
        end else begin
            if (config_load) begin
                config_request <= 1'b1;
            end else if (config_ack_apb) begin
                config_request <= 1'b0;
            end
            if (configuration_written) begin
                config_pending <= 1'b1;
            end else if (config_load) begin
                config_pending <= 1'b0;
            end
        end
    end

    // hold the configuration for the core
    logic         held_config_clk;
    logic [160:0] held_configuration;

    // Keep the word while the APB reset is asserted. The reset withdraws the
    // request at once, and the core can still capture for three clk cycles.
    clock_gate u_held_config_gate (
        .clk        (pclk),
        .enable     (config_load & apb_rst_n),
        .test_enable(test_mode),
        .gated_clk  (held_config_clk)
    );

    // Not reset, so that a reset on either side cannot change it while
    // the core captures it. It loads only with request and acknowledge low.
    always_ff @(posedge held_config_clk) begin
        held_configuration <= configuration;
    end

    // capture the configuration in the core
    logic config_capture;
    logic core_config_clk;

    assign config_capture = config_request_core & ~config_ack;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            config_ack    <= 1'b0;
            config_loaded <= 1'b0;
        end else begin
            if (config_capture) begin
                config_ack    <= 1'b1;
                config_loaded <= 1'b1;
            end else if (~config_request_core) begin
                config_ack <= 1'b0;
            end
        end
    end

    // Raise cfg_loaded only when the APB side reports nothing left to send,
    // so that the sweep uses every write made before it. The settled flag
    // falls with the request but may be seen a cycle late, so it must be
    // seen low after each capture before it counts.
    logic settled_seen_low;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            settled_seen_low <= 1'b0;
            cfg_loaded       <= 1'b0;
        end else begin
            if (config_capture) begin
                settled_seen_low <= 1'b0;
                cfg_loaded       <= 1'b0;
            end else if (~config_settled_core) begin
                settled_seen_low <= 1'b1;
            end else if (settled_seen_low & config_loaded) begin
                cfg_loaded <= 1'b1;
            end
        end
    end

    clock_gate u_core_config_gate (
        .clk        (clk),
        .enable     (config_capture | ~core_rst_n),
        .test_enable(test_mode),
        .gated_clk  (core_config_clk)
    );

    always_ff @(posedge core_config_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            cfg_kp                <= 8'h20;
            cfg_ki                <= 8'h04;
            cfg_lock_threshold    <= 16'h0400;
            cfg_lock_shift        <= 4'd3;
            cfg_lock_loss         <= 4'd8;
            cfg_filter_shift      <= 4'd2;
            cfg_birth_persistence <= 4'd3;
            cfg_birth_threshold   <= 16'h0200;
            cfg_drop_threshold    <= 16'h0040;
            cfg_guard             <= 16'h0100;
            cfg_default_target    <= 16'h0200;
            cfg_default_step_up   <= 16'h2A85;
            cfg_default_step_down <= 16'h006E;
            cfg_default_minimum   <= 8'hE0;
            cfg_default_maximum   <= 8'h60;
            cfg_tpc_alternate     <= 1'b0;
        end else begin
            {cfg_tpc_alternate,
             cfg_default_maximum, cfg_default_minimum, cfg_default_step_down, cfg_default_step_up,
             cfg_default_target, cfg_guard, cfg_drop_threshold, cfg_birth_threshold,
             cfg_birth_persistence, cfg_filter_shift, cfg_lock_loss, cfg_lock_shift,
             cfg_lock_threshold, cfg_ki, cfg_kp} <= held_configuration;
        end
    end

    // Start an access when the channel is idle. The request of a finished
    // access is still high in the cycle of access_done, and a core reset can
    // drop the acknowledge that early, so that cycle must not start another.
    logic access_load;

    assign access_load = access_request & ~access_done & ~access_handshake_request & ~access_ack_apb;

    always_ff @(posedge pclk or negedge apb_rst_n) begin
        if (!apb_rst_n) begin
            access_handshake_request <= 1'b0;
            access_done              <= 1'b0;
        end else begin
            access_done <= access_handshake_request & access_ack_apb;
            if (access_load) begin
                access_handshake_request <= 1'b1;
            end else if (access_ack_apb) begin
                access_handshake_request <= 1'b0;
            end
        end
    end

    // hold the access for the core
    logic        held_access_clk;
    logic [1:0]  held_kind;
    logic [2:0]  held_select;
    logic [9:0]  held_addr;
    logic [63:0] held_wdata;

    clock_gate u_held_access_gate (
        .clk        (pclk),
        .enable     (access_load),
        .test_enable(test_mode),
        .gated_clk  (held_access_clk)
    );

    always_ff @(posedge held_access_clk) begin
        held_kind   <= access_kind;
        held_select <= access_select;
        held_addr   <= access_addr;
        held_wdata  <= access_wdata;
    end

    // take the access in the core
    logic       access_capture;
    logic       access_busy;
    logic       access_withdrawn;
    logic       access_issued;
    logic [1:0] core_kind;
    logic [2:0] core_select;
    logic       withdrawn;
    logic       status_finish;
    logic       memory_issue;
    logic       memory_finish;
    logic       access_abort;
    logic       access_finish;
    logic       answer_load;

    assign access_capture = access_request_core & ~access_ack & ~access_busy;

    assign withdrawn = access_withdrawn | ~access_request_core;

    assign status_finish = access_busy & (core_kind == KIND_STATUS) & (run | test_active);
    assign memory_issue  = access_busy & (core_kind != KIND_STATUS) & ~access_issued & run & ~withdrawn;
    assign memory_finish = access_issued & |(dbg_valid & dbg_done);
    assign access_abort  = access_busy & (core_kind != KIND_STATUS) & ~access_issued & withdrawn;
    assign access_finish = status_finish | memory_finish | access_abort;
    assign answer_load   = access_finish & ~withdrawn;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            access_ack       <= 1'b0;
            access_busy      <= 1'b0;
            access_withdrawn <= 1'b0;
            access_issued    <= 1'b0;
            core_kind        <= KIND_STATUS;
            core_select      <= '0;
            dbg_valid        <= '0;
            dbg_write        <= 1'b0;
        end else begin
            if (access_capture) begin
                access_busy      <= 1'b1;
                access_withdrawn <= 1'b0;
                core_kind        <= held_kind;
                core_select      <= held_select;
                dbg_write        <= held_kind == KIND_WRITE;
            end else if (access_finish) begin
                access_busy      <= 1'b0;
                access_withdrawn <= 1'b0;
            end else if (access_busy) begin
                access_withdrawn <= withdrawn;
            end

            if (memory_issue) begin
                access_issued          <= 1'b1;
                dbg_valid[core_select] <= 1'b1;
            end else if (memory_finish) begin
                access_issued <= 1'b0;
                dbg_valid     <= '0;
            end

            if (answer_load) begin
                access_ack <= 1'b1;
            end else if (~access_request_core) begin
                access_ack <= 1'b0;
            end
        end
    end

    // address and data need no reset, since dbg_valid qualifies them
    logic capture_clk;

    clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (access_capture),
        .test_enable(test_mode),
        .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        dbg_addr  <= held_addr;
        dbg_wdata <= held_wdata;
    end

    // count core events
    logic [15:0] stale_count;
    logic [15:0] dead_count;
    logic [15:0] late_count;
    logic [15:0] overflow_count;
    logic [15:0] deferred_count;
    logic [15:0] frame_count;
    logic        counter_enable;
    logic        counter_clk;

    // The gated clocks on reset registers also run during reset, as in the
    // APB register bank.
    assign counter_enable = stale_report | dead_report | late_fold | crc_overflow | deferred_op | frame_seen | ~core_rst_n;

    clock_gate u_counter_gate (
        .clk        (clk),
        .enable     (counter_enable),
        .test_enable(test_mode),
        .gated_clk  (counter_clk)
    );

    always_ff @(posedge counter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            stale_count    <= '0;
            dead_count     <= '0;
            late_count     <= '0;
            overflow_count <= '0;
            deferred_count <= '0;
            frame_count    <= '0;
        end else begin
            if (stale_report & ~&stale_count) begin
                stale_count <= stale_count + 16'd1;
            end
            if (dead_report & ~&dead_count) begin
                dead_count <= dead_count + 16'd1;
            end
            if (late_fold & ~&late_count) begin
                late_count <= late_count + 16'd1;
            end
            if (crc_overflow & ~&overflow_count) begin
                overflow_count <= overflow_count + 16'd1;
            end
            if (deferred_op & ~&deferred_count) begin
                deferred_count <= deferred_count + 16'd1;
            end
            if (frame_seen) begin
                frame_count <= frame_count + 16'd1;
            end
        end
    end

    // select the answer
    logic [15:0] status_value;
    logic [63:0] answer_value;

    always_comb begin
        case (core_select)
            3'd0:    status_value = stale_count;
            3'd1:    status_value = dead_count;
            3'd2:    status_value = late_count;
            3'd3:    status_value = overflow_count;
            3'd4:    status_value = deferred_count;
            3'd5:    status_value = frame_count;
            default: status_value = {14'd0, test_active, run};
        endcase
    end

    always_comb begin
        answer_value = '0;
        if (core_kind == KIND_STATUS) begin
            answer_value = {48'd0, status_value};
        end else if (core_kind == KIND_READ) begin
            case (core_select)
                3'd0:    answer_value = dbg_rdata_finger;
                3'd1:    answer_value = dbg_rdata_pilot;
                3'd2:    answer_value = dbg_rdata_pilot;
                3'd3:    answer_value = dbg_rdata_candidate & 64'h0000_0000_FFFF_FFFF;
                3'd4:    answer_value = dbg_rdata_accumulator;
                default: answer_value = dbg_rdata_outer & 64'h0000_FFFF_FFFF_FFFF;
            endcase
        end
    end

    // hold the answer for the APB side
    logic answer_clk;

    clock_gate u_answer_gate (
        .clk        (clk),
        .enable     (answer_load),
        .test_enable(test_mode),
        .gated_clk  (answer_clk)
    );

    // Not reset, so that a core reset cannot change it while the APB side
    // captures it. It loads only in the cycle that raises the acknowledge.
    always_ff @(posedge answer_clk) begin
        answer <= answer_value;
    end

endmodule
