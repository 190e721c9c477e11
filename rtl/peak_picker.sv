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

endmodule
