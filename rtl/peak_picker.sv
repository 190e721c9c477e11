// Peak picker

module peak_picker (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_mode,
    input  logic          run,
    input  logic          srch_valid,
    output logic          srch_ready,
    input  logic [6:0]    srch_user,
    input  logic [7:0]    srch_bin,
    input  logic [15:0]   srch_power,
    output logic          peaks_valid,
    output logic [6:0]    peaks_user,
    output logic [3:0]    peaks_count,
    output logic [63:0]   peaks_bin,
    output logic [127:0]  peaks_power
);

    localparam int ENTRIES = 8;

    typedef struct packed {
        logic [ENTRIES-1:0]       valid;
        logic [ENTRIES-1:0][7:0]  bin;
        logic [ENTRIES-1:0][15:0] power;
    } peak_list_t;

    // Insert a bin into a sorted list. Bins arrive in ascending order, so a
    // new bin goes behind every entry of equal power.
    function automatic peak_list_t insert(
        input peak_list_t  list,
        input logic [7:0]  bin,
        input logic [15:0] power
    );
        logic [ENTRIES-1:0] stronger;
        logic [ENTRIES-1:0] above;
        peak_list_t         result;
        for (int k = 0; k < ENTRIES; k++) begin
            stronger[k] = list.valid[k] & (list.power[k] >= power);
        end
        above = {stronger[ENTRIES-2:0], 1'b1};
        result = list;
        for (int k = 0; k < ENTRIES; k++) begin
            if (!stronger[k] && above[k]) begin
                result.valid[k] = 1'b1;
                result.bin[k]   = bin;
                result.power[k] = power;
            end else if (!stronger[k] && k > 0) begin
                result.valid[k] = list.valid[k-1];
                result.bin[k]   = list.bin[k-1];
                result.power[k] = list.power[k-1];
            end
        end
        return result;
    endfunction

    // capture the searcher pins
    logic        beat_valid;
    logic [6:0]  beat_user;
    logic [7:0]  beat_bin;
    logic [15:0] beat_power;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            srch_ready <= 1'b0;
            beat_valid <= 1'b0;
            beat_user  <= '0;
            beat_bin   <= '0;
            beat_power <= '0;
        end else begin
            srch_ready <= run;
            beat_valid <= srch_valid & srch_ready;
            beat_user  <= srch_user;
            beat_bin   <= srch_bin;
            beat_power <= srch_power;
        end
    end

    // list after the last bin and after the one before it
    peak_list_t  held_list;
    peak_list_t  prior_list;
    logic        held_inserted;
    logic [15:0] held_power;

    // restart both lists at bin 0
    logic       first_bin;
    peak_list_t held_base;
    peak_list_t prior_base;

    assign first_bin = beat_bin == 8'd0;

    always_comb begin
        held_base  = held_list;
        prior_base = prior_list;
        if (first_bin) begin
            held_base.valid  = '0;
            prior_base.valid = '0;
        end
    end

    // compute both inserts and choose one
    peak_list_t insert_prior;
    peak_list_t insert_held;
    logic       beats_held;
    peak_list_t next_list;
    logic       next_inserted;

    assign insert_prior = insert(prior_base, beat_bin, beat_power);
    assign insert_held  = insert(held_base, beat_bin, beat_power);
    assign beats_held   = beat_power > held_power;

    always_comb begin
        if (held_inserted && !first_bin) begin
            if (beats_held) begin
                next_list     = insert_prior;
                next_inserted = ~prior_base.valid[ENTRIES-1] | (beat_power > prior_base.power[ENTRIES-1]);
            end else begin
                next_list     = held_base;
                next_inserted = 1'b0;
            end
        end else begin
            next_list     = insert_held;
            next_inserted = ~held_base.valid[ENTRIES-1] | (beat_power > held_base.power[ENTRIES-1]);
        end
    end

    // count the entries of the new list
    logic [3:0] next_count;

    always_comb begin
        next_count = '0;
        for (int k = 0; k < ENTRIES; k++) begin
            if (next_list.valid[k]) begin
                next_count = 4'(k + 1);
            end
        end
    end

    // step the lists once per beat
    logic list_clk;

    // Every gate is also open during reset, so that a simulation that starts
    // with rst_n already low still resets the gated registers.
    clock_gate u_list_gate (
        .clk        (clk),
        .enable     (beat_valid | ~rst_n),
        .test_enable(test_mode),
        .gated_clk  (list_clk)
    );

    always_ff @(posedge list_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_list     <= '0;
            prior_list    <= '0;
            held_inserted <= 1'b0;
            held_power    <= '0;
            peaks_user    <= '0;
            peaks_count   <= '0;
        end else begin
            held_list     <= next_list;
            prior_list    <= held_base;
            held_inserted <= next_inserted;
            held_power    <= beat_power;
            peaks_user    <= beat_user;
            peaks_count   <= next_count;
        end
    end

    // flag the list after bin 255
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peaks_valid <= 1'b0;
        end else begin
            peaks_valid <= beat_valid & (beat_bin == 8'd255);
        end
    end

    // The list registers are the peak list. They hold while peaks_valid is
    // high, because the next bin 0 reaches them one edge later.
    always_comb begin
        for (int k = 0; k < ENTRIES; k++) begin
            peaks_bin[8*k +: 8]    = held_list.bin[k];
            peaks_power[16*k +: 16] = held_list.power[k];
        end
    end

endmodule
