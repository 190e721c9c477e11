// SRAM wrapper, 1024x64

module sram_1024x64 (
    input  logic        clk,

    // functional port
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [9:0]  addr,
    input  logic [63:0] din,
    input  logic [63:0] bm,
    output logic [63:0] dout,

    // test port
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [9:0]  bist_addr,
    input  logic [63:0] bist_din,
    input  logic [63:0] bist_bm
);

    // A_DLY tied high as the datasheet recommends
    RM_IHPSG13_1P_1024x64_c2_bm_bist u_macro (
        .A_CLK      (clk),
        .A_MEN      (men),
        .A_WEN      (wen),
        .A_REN      (ren),
        .A_ADDR     (addr),
        .A_DIN      (din),
        .A_DLY      (1'b1),
        .A_DOUT     (dout),
        .A_BM       (bm),
        .A_BIST_CLK (clk),
        .A_BIST_EN  (bist_en),
        .A_BIST_MEN (bist_men),
        .A_BIST_WEN (bist_wen),
        .A_BIST_REN (bist_ren),
        .A_BIST_ADDR(bist_addr),
        .A_BIST_DIN (bist_din),
        .A_BIST_BM  (bist_bm)
    );

    // The datasheet forbids any access from one cycle before to one cycle
    // after a change of the test enable.
    property no_access_at_test_enable_change;
        @(posedge clk) disable iff ($isunknown({bist_en, $past(bist_en), men, bist_men, $past(men), $past(bist_men)}))
        (bist_en != $past(bist_en)) |-> (!men && !bist_men && !$past(men) && !$past(bist_men));
    endproperty

    property no_access_after_test_enable_change;
        @(posedge clk) disable iff ($isunknown({$past(bist_en), $past(bist_en, 2), men, bist_men}))
        ($past(bist_en) != $past(bist_en, 2)) |-> (!men && !bist_men);
    endproperty

    assert property (no_access_at_test_enable_change);
    assert property (no_access_after_test_enable_change);

endmodule
