// ============================================================================
// sram_1p_256x16.sv      Single-port 256x16 SRAM with BIST port
// ============================================================================

module sram_1p_256x16 (
    input  logic        clk,
    input  logic        func_hold,
    input  logic        men,
    input  logic        wen,
    input  logic        ren,
    input  logic [7:0]  addr,
    input  logic [15:0] din,
    output logic [15:0] dout,
    input  logic        bist_en,
    input  logic        bist_men,
    input  logic        bist_wen,
    input  logic        bist_ren,
    input  logic [7:0]  bist_addr,
    input  logic [15:0] bist_din
);

    logic        men_open;
    logic [15:0] macro_dout;

    assign men_open = men & ~func_hold;

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    RM_IHPSG13_1P_256x16_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (men_open),
        .A_WEN       (wen),
        .A_REN       (ren),
        .A_ADDR      (addr),
        .A_DIN       (din),
        .A_DLY       (1'b1),
        .A_DOUT      (macro_dout),
        .A_BM        (16'hFFFF),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (bist_en),
        .A_BIST_MEN  (bist_men),
        .A_BIST_WEN  (bist_wen),
        .A_BIST_REN  (bist_ren),
        .A_BIST_ADDR (bist_addr),
        .A_BIST_DIN  (bist_din),
        .A_BIST_BM   (16'hFFFF)
    );

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------

    // The macro holds DOUT from one read to the next, so this register loads
    // every cycle and still holds the last read. A load enable would put a
    // mux between the pin and the flop, inside the 0.87 ns wire window.
    always_ff @(posedge clk) begin
        dout <= macro_dout;
    end

endmodule
