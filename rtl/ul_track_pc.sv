// Uplink tracking and power control

module ul_track_pc #(
    parameter int CANDIDATES = 6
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

    // resets
    logic core_rst_n;
    logic apb_rst_n;

    reset_synchronizer u_core_reset (
        .clk      (clk),
        .rst_n_in (rst_n),
        .test_mode(test_mode),
        .rst_n_out(core_rst_n)
    );

    reset_synchronizer u_apb_reset (
        .clk      (pclk),
        .rst_n_in (presetn),
        .test_mode(test_mode),
        .rst_n_out(apb_rst_n)
    );

    // configuration, core side
    logic [7:0]  cfg_kp;
    logic [7:0]  cfg_ki;
    logic [15:0] cfg_lock_threshold;
    logic [3:0]  cfg_lock_shift;
    logic [3:0]  cfg_lock_loss;
    logic [3:0]  cfg_filter_shift;
    logic [3:0]  cfg_birth_persistence;
    logic [15:0] cfg_birth_threshold;
    logic [15:0] cfg_drop_threshold;
    logic [15:0] cfg_guard;
    logic [15:0] cfg_default_target;
    logic [15:0] cfg_default_step_up;
    logic [15:0] cfg_default_step_down;
    logic [7:0]  cfg_default_minimum;
    logic [7:0]  cfg_default_maximum;
    logic        cfg_tpc_alternate;
    logic        cfg_loaded;

    // sequencing
    logic       run;
    logic       sweep_start;
    logic [4:0] sweep_done;
    logic       func_enable;
    logic       test_active;

    // indirect memory access
    logic [5:0]  dbg_valid;
    logic        dbg_write;
    logic [9:0]  dbg_addr;
    logic [63:0] dbg_wdata;
    logic [5:0]  dbg_done;
    logic [63:0] dbg_rdata_finger;
    logic [63:0] dbg_rdata_pilot;
    logic [63:0] dbg_rdata_candidate;
    logic [63:0] dbg_rdata_accumulator;
    logic [63:0] dbg_rdata_outer;

    // event counters
    logic stale_report;
    logic dead_report;
    logic late_fold;
    logic crc_overflow;
    logic deferred_op;
    logic frame_seen;

    // memory functional ports
    logic        fs_men, fs_wen, fs_ren;
    logic [9:0]  fs_addr;
    logic [63:0] fs_din, fs_bm, fs_dout;
    logic        ps0_men, ps0_wen, ps0_ren;
    logic [9:0]  ps0_addr;
    logic [63:0] ps0_din, ps0_bm, ps0_dout;
    logic        ps1_men, ps1_wen, ps1_ren;
    logic [9:0]  ps1_addr;
    logic [63:0] ps1_din, ps1_bm, ps1_dout;
    logic        cand_men, cand_wen, cand_ren;
    logic [9:0]  cand_addr;
    logic [31:0] cand_din, cand_bm, cand_dout;
    logic        acc_men, acc_wen, acc_ren;
    logic [7:0]  acc_addr;
    logic [63:0] acc_din, acc_bm, acc_dout;
    logic        ol_men, ol_wen, ol_ren;
    logic [7:0]  ol_addr;
    logic [47:0] ol_din, ol_bm, ol_dout;

    // memory test ports
    logic [5:0]  bist_en;
    logic [5:0]  bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [9:0]  bist_addr;
    logic [63:0] bist_din;

    // tracker, pilot statistics and command queue
    logic        pilot_valid;
    logic [9:0]  pilot_addr;
    logic        pilot_parity;
    logic        pilot_last;
    logic [47:0] pilot_prompt;
    logic        pilot_clear_valid;
    logic [9:0]  pilot_clear_addr;
    logic        pilot_clear_skip;
    logic [1:0]  phase;
    logic        cmd_push;
    logic [31:0] cmd_word;
    logic [3:0]  cmd_free;
    logic        report_seen;
    logic        report_parity;

    // path manager to tracker
    logic        pm_rd_valid;
    logic        pm_rd_ready;
    logic [9:0]  pm_rd_addr;
    logic        pm_rd_resp_valid;
    logic [63:0] pm_rd_resp_data;
    logic        pm_op_room;
    logic        pm_op_valid;
    logic        pm_op_ready;
    logic [1:0]  pm_op_kind;
    logic [9:0]  pm_op_addr;
    logic [63:0] pm_op_word;

    // peak list
    logic         peaks_valid;
    logic [6:0]   peaks_user;
    logic [3:0]   peaks_count;
    logic [63:0]  peaks_bin;
    logic [127:0] peaks_power;

    // folds and targets
    logic        fold_valid;
    logic [6:0]  fold_user;
    logic        fold_bank;
    logic [27:0] fold_signal;
    logic [27:0] fold_interference;
    logic [4:0]  fold_terms;
    logic        target_req;
    logic [6:0]  target_user;
    logic        target_ack;
    logic [23:0] target_value;

    // APB registers and crossing
    config_crossing u_config_crossing (
        .pclk                 (pclk),
        .apb_rst_n            (apb_rst_n),
        .psel                 (psel),
        .penable              (penable),
        .pwrite               (pwrite),
        .paddr                (paddr),
        .pwdata               (pwdata),
        .prdata               (prdata),
        .pready               (pready),
        .pslverr              (pslverr),
        .clk                  (clk),
        .core_rst_n           (core_rst_n),
        .test_mode            (test_mode),
        .cfg_kp               (cfg_kp),
        .cfg_ki               (cfg_ki),
        .cfg_lock_threshold   (cfg_lock_threshold),
        .cfg_lock_shift       (cfg_lock_shift),
        .cfg_lock_loss        (cfg_lock_loss),
        .cfg_filter_shift     (cfg_filter_shift),
        .cfg_birth_persistence(cfg_birth_persistence),
        .cfg_birth_threshold  (cfg_birth_threshold),
        .cfg_drop_threshold   (cfg_drop_threshold),
        .cfg_guard            (cfg_guard),
        .cfg_default_target   (cfg_default_target),
        .cfg_default_step_up  (cfg_default_step_up),
        .cfg_default_step_down(cfg_default_step_down),
        .cfg_default_minimum  (cfg_default_minimum),
        .cfg_default_maximum  (cfg_default_maximum),
        .cfg_tpc_alternate    (cfg_tpc_alternate),
        .cfg_loaded           (cfg_loaded),
        .run                  (run),
        .test_active          (test_active),
        .dbg_valid            (dbg_valid),
        .dbg_write            (dbg_write),
        .dbg_addr             (dbg_addr),
        .dbg_wdata            (dbg_wdata),
        .dbg_done             (dbg_done),
        .dbg_rdata_finger     (dbg_rdata_finger),
        .dbg_rdata_pilot      (dbg_rdata_pilot),
        .dbg_rdata_candidate  (dbg_rdata_candidate),
        .dbg_rdata_accumulator(dbg_rdata_accumulator),
        .dbg_rdata_outer      (dbg_rdata_outer),
        .stale_report         (stale_report),
        .dead_report          (dead_report),
        .late_fold            (late_fold),
        .crc_overflow         (crc_overflow),
        .deferred_op          (deferred_op),
        .frame_seen           (frame_seen)
    );

    // memory test and initialization sequencing
    memory_test u_memory_test (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .scan_en    (scan_en),
        .mbist_en   (mbist_en),
        .mbist_sel  (mbist_sel),
        .mbist_addr (mbist_addr),
        .mbist_wdata(mbist_wdata),
        .mbist_write(mbist_write),
        .mbist_read (mbist_read),
        .mbist_rdata(mbist_rdata),
        .cfg_loaded (cfg_loaded),
        .sweep_done (&sweep_done),
        .sweep_start(sweep_start),
        .run        (run),
        .func_enable(func_enable),
        .test_active(test_active),
        .bist_en    (bist_en),
        .bist_men   (bist_men),
        .bist_wen   (bist_wen),
        .bist_ren   (bist_ren),
        .bist_addr  (bist_addr),
        .bist_din   (bist_din),
        .fs_dout    (fs_dout),
        .ps0_dout   (ps0_dout),
        .ps1_dout   (ps1_dout),
        .cand_dout  (cand_dout),
        .acc_dout   (acc_dout),
        .ol_dout    (ol_dout)
    );

    // finger tracker
    finger_tracker u_finger_tracker (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .run               (run),
        .sweep_start       (sweep_start),
        .sweep_done        (sweep_done[0]),
        .cfg_kp            (cfg_kp),
        .cfg_ki            (cfg_ki),
        .cfg_lock_threshold(cfg_lock_threshold),
        .cfg_lock_shift    (cfg_lock_shift),
        .cfg_lock_loss     (cfg_lock_loss),
        .rake_rep_valid    (rake_rep_valid),
        .rake_rep_ready    (rake_rep_ready),
        .rake_rep_data     (rake_rep_data),
        .fs_men            (fs_men),
        .fs_wen            (fs_wen),
        .fs_ren            (fs_ren),
        .fs_addr           (fs_addr),
        .fs_din            (fs_din),
        .fs_bm             (fs_bm),
        .fs_dout           (fs_dout),
        .pm_rd_valid       (pm_rd_valid),
        .pm_rd_ready       (pm_rd_ready),
        .pm_rd_addr        (pm_rd_addr),
        .pm_rd_resp_valid  (pm_rd_resp_valid),
        .pm_rd_resp_data   (pm_rd_resp_data),
        .pm_op_room        (pm_op_room),
        .pm_op_valid       (pm_op_valid),
        .pm_op_ready       (pm_op_ready),
        .pm_op_kind        (pm_op_kind),
        .pm_op_addr        (pm_op_addr),
        .pm_op_word        (pm_op_word),
        .dbg_valid         (dbg_valid[0]),
        .dbg_write         (dbg_write),
        .dbg_addr          (dbg_addr),
        .dbg_wdata         (dbg_wdata),
        .dbg_done          (dbg_done[0]),
        .dbg_rdata         (dbg_rdata_finger),
        .phase             (phase),
        .pilot_valid       (pilot_valid),
        .pilot_addr        (pilot_addr),
        .pilot_parity      (pilot_parity),
        .pilot_last        (pilot_last),
        .pilot_prompt      (pilot_prompt),
        .pilot_clear_valid (pilot_clear_valid),
        .pilot_clear_addr  (pilot_clear_addr),
        .pilot_clear_skip  (pilot_clear_skip),
        .cmd_push          (cmd_push),
        .cmd_word          (cmd_word),
        .cmd_free          (cmd_free),
        .report_seen       (report_seen),
        .report_parity     (report_parity),
        .stale_report      (stale_report),
        .dead_report       (dead_report)
    );

    // pilot statistics
    pilot_stats u_pilot_stats (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .sweep_start      (sweep_start),
        .sweep_done       (sweep_done[1]),
        .phase            (phase),
        .pilot_valid      (pilot_valid),
        .pilot_addr       (pilot_addr),
        .pilot_parity     (pilot_parity),
        .pilot_last       (pilot_last),
        .pilot_prompt     (pilot_prompt),
        .pilot_clear_valid(pilot_clear_valid),
        .pilot_clear_addr (pilot_clear_addr),
        .pilot_clear_skip (pilot_clear_skip),
        .ps0_men          (ps0_men),
        .ps0_wen          (ps0_wen),
        .ps0_ren          (ps0_ren),
        .ps0_addr         (ps0_addr),
        .ps0_din          (ps0_din),
        .ps0_bm           (ps0_bm),
        .ps0_dout         (ps0_dout),
        .ps1_men          (ps1_men),
        .ps1_wen          (ps1_wen),
        .ps1_ren          (ps1_ren),
        .ps1_addr         (ps1_addr),
        .ps1_din          (ps1_din),
        .ps1_bm           (ps1_bm),
        .ps1_dout         (ps1_dout),
        .dbg_valid        (dbg_valid[2:1]),
        .dbg_addr         (dbg_addr),
        .dbg_done         (dbg_done[2:1]),
        .dbg_rdata        (dbg_rdata_pilot),
        .fold_valid       (fold_valid),
        .fold_user        (fold_user),
        .fold_bank        (fold_bank),
        .fold_signal      (fold_signal),
        .fold_interference(fold_interference),
        .fold_terms       (fold_terms)
    );

    // command queue and output register
    command_arbiter u_command_arbiter (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .test_mode     (test_mode),
        .cmd_push      (cmd_push),
        .cmd_word      (cmd_word),
        .cmd_free      (cmd_free),
        .rake_cmd_valid(rake_cmd_valid),
        .rake_cmd_ready(rake_cmd_ready),
        .rake_cmd_data (rake_cmd_data)
    );

    // peak picker
    peak_picker u_peak_picker (
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .run        (run),
        .srch_valid (srch_valid),
        .srch_ready (srch_ready),
        .srch_user  (srch_user),
        .srch_bin   (srch_bin),
        .srch_power (srch_power),
        .peaks_valid(peaks_valid),
        .peaks_user (peaks_user),
        .peaks_count(peaks_count),
        .peaks_bin  (peaks_bin),
        .peaks_power(peaks_power)
    );

    // path manager
    path_manager #(
        .CANDIDATES(CANDIDATES)
    ) u_path_manager (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .test_mode            (test_mode),
        .run                  (run),
        .sweep_start          (sweep_start),
        .sweep_done           (sweep_done[2]),
        .cfg_filter_shift     (cfg_filter_shift),
        .cfg_birth_persistence(cfg_birth_persistence),
        .cfg_birth_threshold  (cfg_birth_threshold),
        .cfg_drop_threshold   (cfg_drop_threshold),
        .cfg_lock_loss        (cfg_lock_loss),
        .peaks_valid          (peaks_valid),
        .peaks_user           (peaks_user),
        .peaks_count          (peaks_count),
        .peaks_bin            (peaks_bin),
        .peaks_power          (peaks_power),
        .cand_men             (cand_men),
        .cand_wen             (cand_wen),
        .cand_ren             (cand_ren),
        .cand_addr            (cand_addr),
        .cand_din             (cand_din),
        .cand_bm              (cand_bm),
        .cand_dout            (cand_dout),
        .pm_rd_valid          (pm_rd_valid),
        .pm_rd_ready          (pm_rd_ready),
        .pm_rd_addr           (pm_rd_addr),
        .pm_rd_resp_valid     (pm_rd_resp_valid),
        .pm_rd_resp_data      (pm_rd_resp_data),
        .pm_op_room           (pm_op_room),
        .pm_op_valid          (pm_op_valid),
        .pm_op_ready          (pm_op_ready),
        .pm_op_kind           (pm_op_kind),
        .pm_op_addr           (pm_op_addr),
        .pm_op_word           (pm_op_word),
        .dbg_valid            (dbg_valid[3]),
        .dbg_addr             (dbg_addr),
        .dbg_done             (dbg_done[3]),
        .dbg_rdata            (dbg_rdata_candidate),
        .deferred_op          (deferred_op)
    );

    // slot walk and TPC
    sir_estimator u_sir_estimator (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .test_mode        (test_mode),
        .run              (run),
        .sweep_start      (sweep_start),
        .sweep_done       (sweep_done[3]),
        .cfg_guard        (cfg_guard),
        .cfg_tpc_alternate(cfg_tpc_alternate),
        .slot_strobe      (slot_strobe),
        .frame_strobe     (frame_strobe),
        .report_seen      (report_seen),
        .report_parity    (report_parity),
        .fold_valid       (fold_valid),
        .fold_user        (fold_user),
        .fold_bank        (fold_bank),
        .fold_signal      (fold_signal),
        .fold_interference(fold_interference),
        .fold_terms       (fold_terms),
        .acc_men          (acc_men),
        .acc_wen          (acc_wen),
        .acc_ren          (acc_ren),
        .acc_addr         (acc_addr),
        .acc_din          (acc_din),
        .acc_bm           (acc_bm),
        .acc_dout         (acc_dout),
        .target_req       (target_req),
        .target_user      (target_user),
        .target_ack       (target_ack),
        .target_value     (target_value),
        .tpc_valid        (tpc_valid),
        .tpc_user         (tpc_user),
        .tpc_up           (tpc_up),
        .dbg_valid        (dbg_valid[4]),
        .dbg_addr         (dbg_addr),
        .dbg_done         (dbg_done[4]),
        .dbg_rdata        (dbg_rdata_accumulator),
        .late_fold        (late_fold),
        .frame_seen       (frame_seen)
    );

    // outer loop
    outer_loop u_outer_loop (
        .clk                  (clk),
        .rst_n                (core_rst_n),
        .test_mode            (test_mode),
        .run                  (run),
        .sweep_start          (sweep_start),
        .sweep_done           (sweep_done[4]),
        .cfg_default_target   (cfg_default_target),
        .cfg_default_step_up  (cfg_default_step_up),
        .cfg_default_step_down(cfg_default_step_down),
        .cfg_default_minimum  (cfg_default_minimum),
        .cfg_default_maximum  (cfg_default_maximum),
        .crc_valid            (crc_valid),
        .crc_user             (crc_user),
        .crc_ok               (crc_ok),
        .ol_men               (ol_men),
        .ol_wen               (ol_wen),
        .ol_ren               (ol_ren),
        .ol_addr              (ol_addr),
        .ol_din               (ol_din),
        .ol_bm                (ol_bm),
        .ol_dout              (ol_dout),
        .target_req           (target_req),
        .target_user          (target_user),
        .target_ack           (target_ack),
        .target_value         (target_value),
        .dbg_valid            (dbg_valid[5]),
        .dbg_write            (dbg_write),
        .dbg_addr             (dbg_addr),
        .dbg_wdata            (dbg_wdata),
        .dbg_done             (dbg_done[5]),
        .dbg_rdata            (dbg_rdata_outer),
        .crc_overflow         (crc_overflow)
    );

    // memories
    sram_1024x64 u_finger_state (
        .clk      (clk),
        .men      (fs_men & func_enable),
        .wen      (fs_wen),
        .ren      (fs_ren),
        .addr     (fs_addr),
        .din      (fs_din),
        .bm       (fs_bm),
        .dout     (fs_dout),
        .bist_en  (bist_en[0]),
        .bist_men (bist_men[0]),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr),
        .bist_din (bist_din),
        .bist_bm  ({64{1'b1}})
    );

    sram_1024x64 u_pilot_ant0 (
        .clk      (clk),
        .men      (ps0_men & func_enable),
        .wen      (ps0_wen),
        .ren      (ps0_ren),
        .addr     (ps0_addr),
        .din      (ps0_din),
        .bm       (ps0_bm),
        .dout     (ps0_dout),
        .bist_en  (bist_en[1]),
        .bist_men (bist_men[1]),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr),
        .bist_din (bist_din),
        .bist_bm  ({64{1'b1}})
    );

    sram_1024x64 u_pilot_ant1 (
        .clk      (clk),
        .men      (ps1_men & func_enable),
        .wen      (ps1_wen),
        .ren      (ps1_ren),
        .addr     (ps1_addr),
        .din      (ps1_din),
        .bm       (ps1_bm),
        .dout     (ps1_dout),
        .bist_en  (bist_en[2]),
        .bist_men (bist_men[2]),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr),
        .bist_din (bist_din),
        .bist_bm  ({64{1'b1}})
    );

    sram_1024x32 u_candidates (
        .clk      (clk),
        .men      (cand_men & func_enable),
        .wen      (cand_wen),
        .ren      (cand_ren),
        .addr     (cand_addr),
        .din      (cand_din),
        .bm       (cand_bm),
        .dout     (cand_dout),
        .bist_en  (bist_en[3]),
        .bist_men (bist_men[3]),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr),
        .bist_din (bist_din[31:0]),
        .bist_bm  ({32{1'b1}})
    );

    sram_256x64 u_slot_accumulators (
        .clk      (clk),
        .men      (acc_men & func_enable),
        .wen      (acc_wen),
        .ren      (acc_ren),
        .addr     (acc_addr),
        .din      (acc_din),
        .bm       (acc_bm),
        .dout     (acc_dout),
        .bist_en  (bist_en[4]),
        .bist_men (bist_men[4]),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr[7:0]),
        .bist_din (bist_din),
        .bist_bm  ({64{1'b1}})
    );

    sram_256x48 u_outer_loop_state (
        .clk      (clk),
        .men      (ol_men & func_enable),
        .wen      (ol_wen),
        .ren      (ol_ren),
        .addr     (ol_addr),
        .din      (ol_din),
        .bm       (ol_bm),
        .dout     (ol_dout),
        .bist_en  (bist_en[5]),
        .bist_men (bist_men[5]),
        .bist_wen (bist_wen),
        .bist_ren (bist_ren),
        .bist_addr(bist_addr[7:0]),
        .bist_din (bist_din[47:0]),
        .bist_bm  ({48{1'b1}})
    );

    // scan chains are stitched in the layout flow
    assign scan_out = '0;

endmodule
