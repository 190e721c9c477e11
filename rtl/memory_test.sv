// Memory test and initialization sequencing

module memory_test (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_mode,
    input  logic          scan_en,
    input  logic          mbist_en,
    input  logic [2:0]    mbist_sel,
    input  logic [9:0]    mbist_addr,
    input  logic [63:0]   mbist_wdata,
    input  logic          mbist_write,
    input  logic          mbist_read,
    output logic [63:0]   mbist_rdata,
    input  logic          cfg_loaded,
    input  logic          sweep_done,
    output logic          sweep_start,
    output logic          run,
    output logic          func_enable,
    output logic          test_active,
    output logic [5:0]    bist_en,
    output logic [5:0]    bist_men,
    output logic          bist_wen,
    output logic          bist_ren,
    output logic [9:0]    bist_addr,
    output logic [63:0]   bist_din,
    input  logic [63:0]   fs_dout,
    input  logic [63:0]   ps0_dout,
    input  logic [63:0]   ps1_dout,
    input  logic [31:0]   cand_dout,
    input  logic [63:0]   acc_dout,
    input  logic [47:0]   ol_dout
);

    typedef enum logic [3:0] {
        WAIT_CONFIG,
        SWEEP,
        RUN,
        DRAIN,
        ENTER_BEFORE,
        ENTER_AFTER,
        TEST,
        LEAVE_BEFORE,
        LEAVE_AFTER
    } state_t;

    // Pipelines in flight finish their writes within this many cycles
    // after run falls, before the functional enables are cut.
    localparam logic [4:0] DRAIN_CYCLES = 5'd16;

    // Units drop sweep_done within this many cycles of sweep_start.
    localparam logic [4:0] SWEEP_SETTLE = 5'd8;

    // The macros first see a new test enable one edge after the register
    // changes, so the window after the change is one cycle longer.
    localparam logic [4:0] WINDOW_BEFORE = 5'd2;
    localparam logic [4:0] WINDOW_AFTER  = 5'd3;

    // register the test pins
    logic        enable_pin;
    logic [2:0]  select_pin;
    logic        write_pin;
    logic        read_pin;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            enable_pin <= 1'b0;
            write_pin  <= 1'b0;
            read_pin   <= 1'b0;
        end else begin
            enable_pin <= mbist_en;
            write_pin  <= mbist_write;
            read_pin   <= mbist_read;
        end
    end

    always_ff @(posedge clk) begin
        select_pin <= mbist_sel;
        bist_addr  <= mbist_addr;
        bist_din   <= mbist_wdata;
    end

    // sequence reset, sweep and test
    state_t     state;
    state_t     state_next;
    logic [4:0] count;
    logic [4:0] count_next;
    logic       count_zero;

    assign count_zero = count == 5'd0;

    always_comb begin
        state_next = state;
        count_next = count_zero ? 5'd0 : count - 5'd1;
        case (state)
            WAIT_CONFIG: begin
                if (enable_pin) begin
                    state_next = DRAIN;
                    count_next = DRAIN_CYCLES - 5'd1;
                end else if (cfg_loaded) begin
                    state_next = SWEEP;
                    count_next = SWEEP_SETTLE - 5'd1;
                end
            end
            SWEEP: begin
                if (enable_pin) begin
                    state_next = DRAIN;
                    count_next = DRAIN_CYCLES - 5'd1;
                end else if (count_zero & sweep_done) begin
                    state_next = RUN;
                end
            end
            RUN: begin
                if (enable_pin) begin
                    state_next = DRAIN;
                    count_next = DRAIN_CYCLES - 5'd1;
                end
            end
            DRAIN: begin
                if (count_zero) begin
                    state_next = ENTER_BEFORE;
                    count_next = WINDOW_BEFORE - 5'd1;
                end
            end
            ENTER_BEFORE: begin
                if (count_zero) begin
                    state_next = ENTER_AFTER;
                    count_next = WINDOW_AFTER - 5'd1;
                end
            end
            ENTER_AFTER: begin
                if (count_zero) begin
                    state_next = TEST;
                end
            end
            TEST: begin
                if (~enable_pin) begin
                    state_next = LEAVE_BEFORE;
                    count_next = WINDOW_BEFORE - 5'd1;
                end
            end
            LEAVE_BEFORE: begin
                if (count_zero) begin
                    state_next = LEAVE_AFTER;
                    count_next = WINDOW_AFTER - 5'd1;
                end
            end
            LEAVE_AFTER: begin
                if (count_zero) begin
                    state_next = WAIT_CONFIG;
                end
            end
            default: begin
                state_next = WAIT_CONFIG;
            end
        endcase
    end

    // register the state and its outputs
    logic test_enable;
    logic test_enable_request;
    logic serving;
    logic functional;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state       <= WAIT_CONFIG;
            count       <= '0;
            sweep_start <= 1'b0;
            run         <= 1'b0;
            test_active <= 1'b0;
            functional  <= 1'b1;
            serving     <= 1'b0;
        end else begin
            state       <= state_next;
            count       <= count_next;
            sweep_start <= (state == WAIT_CONFIG) & (state_next == SWEEP);
            run         <= state_next == RUN;
            test_active <= (state_next == DRAIN) | (state_next == ENTER_BEFORE) | (state_next == ENTER_AFTER)
                         | (state_next == TEST) | (state_next == LEAVE_BEFORE) | (state_next == LEAVE_AFTER);
            functional  <= (state_next == WAIT_CONFIG) | (state_next == SWEEP) | (state_next == RUN)
                         | (state_next == DRAIN);
            serving     <= state_next == TEST;
        end
    end

    // A core reset cuts the test accesses at once, but the macros must not see
    // the test enable change next to the access that they have just taken. The
    // enable is held while rst_n is low and falls once two flops have sampled
    // the reset, which leaves the window inside the reset's eight cycles.
    logic reset_sampled_n;

    assign test_enable_request = (state_next == ENTER_AFTER) | (state_next == TEST) | (state_next == LEAVE_BEFORE);

    synchronizer u_reset_sample (
        .clk  (clk),
        .rst_n(1'b1),
        .d    (rst_n),
        .q    (reset_sampled_n)
    );

    always_ff @(posedge clk) begin
        test_enable <= reset_sampled_n & (test_enable_request | (test_enable & ~rst_n));
    end

    // scan_en and test_mode are static test pins and gate the enables directly
    assign func_enable = functional & ~scan_en;
    assign bist_en     = {6{test_enable & ~test_mode}};

    // drive the test port
    logic [5:0] select_decode;

    always_comb begin
        select_decode = '0;
        if (select_pin <= 3'd5) begin
            select_decode[select_pin] = 1'b1;
        end
    end

    assign bist_men = {6{serving & enable_pin & (write_pin | read_pin)}} & select_decode;
    assign bist_wen = write_pin;
    assign bist_ren = read_pin;

    // track reads to the output register
    logic       read_first;
    logic       read_second;
    logic [2:0] select_first;
    logic [2:0] select_second;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_first  <= 1'b0;
            read_second <= 1'b0;
        end else begin
            read_first  <= serving & enable_pin & read_pin;
            read_second <= read_first;
        end
    end

    always_ff @(posedge clk) begin
        select_first  <= select_pin;
        select_second <= select_first;
    end

    // capture SRAM data with no logic in front
    logic        capture_clk;
    logic [63:0] fs_capture;
    logic [63:0] ps0_capture;
    logic [63:0] ps1_capture;
    logic [31:0] cand_capture;
    logic [63:0] acc_capture;
    logic [47:0] ol_capture;

    clock_gate u_capture_gate (
        .clk        (clk),
        .enable     (read_first),
        .test_enable(test_mode),
        .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
        fs_capture   <= fs_dout;
        ps0_capture  <= ps0_dout;
        ps1_capture  <= ps1_dout;
        cand_capture <= cand_dout;
        acc_capture  <= acc_dout;
        ol_capture   <= ol_dout;
    end

    // select the word for the pin
    logic output_clk;

    clock_gate u_output_gate (
        .clk        (clk),
        .enable     (read_second | ~rst_n),
        .test_enable(test_mode),
        .gated_clk  (output_clk)
    );

    always_ff @(posedge output_clk or negedge rst_n) begin
        if (!rst_n) begin
            mbist_rdata <= '0;
        end else begin
            case (select_second)
                3'd0:    mbist_rdata <= fs_capture;
                3'd1:    mbist_rdata <= ps0_capture;
                3'd2:    mbist_rdata <= ps1_capture;
                3'd3:    mbist_rdata <= {32'd0, cand_capture};
                3'd4:    mbist_rdata <= acc_capture;
                3'd5:    mbist_rdata <= {16'd0, ol_capture};
                default: mbist_rdata <= '0;
            endcase
        end
    end

endmodule
