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

endmodule
