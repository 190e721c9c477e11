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

endmodule
