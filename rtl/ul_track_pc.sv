// Uplink tracking and power control

module ul_track_pc #(
    parameter int CANDIDATES = 8
) (
    // core clock and reset
    input  logic         clk,
    input  logic         rst_n,

    // finger reports from the rake
    input  logic         rake_rep_valid,
    output logic         rake_rep_ready,
    input  logic [159:0] rake_rep_data,

    // delay commands to the rake
    output logic         rake_cmd_valid,
    input  logic         rake_cmd_ready,
    output logic [31:0]  rake_cmd_data,

    // searcher power-delay profiles
    input  logic         srch_valid,
    output logic         srch_ready,
    input  logic [6:0]   srch_user,
    input  logic [7:0]   srch_bin,
    input  logic [15:0]  srch_power,

    // decoder results and slot timing
    input  logic         crc_valid,
    input  logic [6:0]   crc_user,
    input  logic         crc_ok,
    input  logic         slot_strobe,
    input  logic         frame_strobe,

    // power-control commands
    output logic         tpc_valid,
    output logic [6:0]   tpc_user,
    output logic         tpc_up,

    // APB3 slave
    input  logic         pclk,
    input  logic         presetn,
    input  logic         psel,
    input  logic         penable,
    input  logic         pwrite,
    input  logic [11:0]  paddr,
    input  logic [31:0]  pwdata,
    output logic [31:0]  prdata,
    output logic         pready,
    output logic         pslverr,

    // scan
    input  logic         scan_en,
    input  logic         test_mode,
    input  logic [7:0]   scan_in,
    output logic [7:0]   scan_out,

    // memory test
    input  logic         mbist_en,
    input  logic [2:0]   mbist_sel,
    input  logic [9:0]   mbist_addr,
    input  logic [63:0]  mbist_wdata,
    input  logic         mbist_write,
    input  logic         mbist_read,
    output logic [63:0]  mbist_rdata
);

endmodule
