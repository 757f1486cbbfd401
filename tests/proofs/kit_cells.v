// ============================================================================
// kit_cells.v            Kit cells of the RTL as models for formal proofs
// ============================================================================

// Clock gate: latch open while CLK is low
module sg13g2_slgcp_1 (
    output GCLK,
    input  GATE,
    input  CLK,
    input  SCE
);

    reg enable_latch;

    always @* begin
        if (!CLK) begin
            enable_latch = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latch;

endmodule

// Two-input multiplexer
module sg13g2_mux2_1 (
    output X,
    input  A0,
    input  A1,
    input  S
);

    assign X = S ? A1 : A0;

endmodule
