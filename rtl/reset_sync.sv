// ============================================================================
// reset_sync.sv          Reset synchronizer with test-mode bypass
// ============================================================================

module reset_sync (
    input  logic clk,
    input  logic rst_n_in,
    input  logic test_mode,
    output logic rst_n_out
);

    logic meta;
    logic release_q;

    always_ff @(posedge clk or negedge rst_n_in) begin
        if (!rst_n_in) begin
            meta      <= 1'b0;
            release_q <= 1'b0;
        end else begin
            meta      <= 1'b1;
            release_q <= meta;
        end
    end

    // In test mode the pin drives the reset, so scan controls it directly.
    // The select is a mux cell, because a mux built of gates in front of
    // the asynchronous clears can pulse when an arm and the select change
    // together.
    sg13g2_mux2_1 u_bypass (
        .X  (rst_n_out),
        .A0 (release_q),
        .A1 (rst_n_in),
        .S  (test_mode)
    );

endmodule
