// Command queue

module command_arbiter (
    input  logic          clk,
    input  logic          rst_n,
    input  logic          test_mode,
    input  logic          cmd_push,
    input  logic [31:0]   cmd_word,
    output logic [3:0]    cmd_free,
    output logic          rake_cmd_valid,
    input  logic          rake_cmd_ready,
    output logic [31:0]   rake_cmd_data
);

endmodule
