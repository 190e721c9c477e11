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

endmodule
