// Reset synchronizer

module reset_synchronizer (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic stage1;
    logic stage2;

    // assert asynchronously, release on the second edge
    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Bypass in test mode so that scan controls the reset from its pin. An
    // AND-OR instead of a mux, because stage2 is high only while the pin is,
    // so the output cannot glitch low when test_mode changes with both high.
    assign rst_n_out = stage2 | (test_mode & rst_n_in);

endmodule
