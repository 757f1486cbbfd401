// ============================================================================
// sram_2p_256x32.sv      Two-port 256x32 SRAM with BIST ports
// ============================================================================

module sram_2p_256x32 #(
    parameter WRITE_PORT = "B"
) (
    input  logic        clk,
    input  logic        func_hold,
    input  logic        a_men,
    input  logic        a_wen,
    input  logic        a_ren,
    input  logic [7:0]  a_addr,
    input  logic [31:0] a_din,
    output logic [31:0] a_dout,
    input  logic        b_men,
    input  logic        b_wen,
    input  logic        b_ren,
    input  logic [7:0]  b_addr,
    input  logic [31:0] b_din,
    output logic [31:0] b_dout,
    input  logic        a_bist_en,
    input  logic        a_bist_men,
    input  logic        a_bist_wen,
    input  logic        a_bist_ren,
    input  logic [7:0]  a_bist_addr,
    input  logic [31:0] a_bist_din,
    input  logic        b_bist_en,
    input  logic        b_bist_men,
    input  logic        b_bist_wen,
    input  logic        b_bist_ren,
    input  logic [7:0]  b_bist_addr,
    input  logic [31:0] b_bist_din
);

    logic        a_men_open;
    logic        a_wen_tied;
    logic        a_ren_tied;
    logic [31:0] a_din_tied;
    logic        b_men_open;
    logic        b_wen_tied;
    logic        b_ren_tied;
    logic [31:0] b_din_tied;
    logic [31:0] a_macro_dout;
    logic [31:0] b_macro_dout;

    assign a_men_open = a_men & ~func_hold;
    assign b_men_open = b_men & ~func_hold;

    // ------------------------------------------------------------------------
    // Port directions
    // ------------------------------------------------------------------------

    generate
        if (WRITE_PORT == "A") begin : g_write_a
            assign a_wen_tied = a_wen;
            assign a_ren_tied = 1'b0;
            assign a_din_tied = a_din;
            assign b_wen_tied = 1'b0;
            assign b_ren_tied = b_ren;
            assign b_din_tied = 32'h0;
        end else begin : g_write_b
            assign a_wen_tied = 1'b0;
            assign a_ren_tied = a_ren;
            assign a_din_tied = 32'h0;
            assign b_wen_tied = b_wen;
            assign b_ren_tied = 1'b0;
            assign b_din_tied = b_din;
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Macro
    // ------------------------------------------------------------------------

    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
        .A_CLK       (clk),
        .A_MEN       (a_men_open),
        .A_WEN       (a_wen_tied),
        .A_REN       (a_ren_tied),
        .A_ADDR      (a_addr),
        .A_DIN       (a_din_tied),
        .A_DLY       (1'b1),
        .A_DOUT      (a_macro_dout),
        .A_BM        (32'hFFFF_FFFF),
        .A_BIST_CLK  (clk),
        .A_BIST_EN   (a_bist_en),
        .A_BIST_MEN  (a_bist_men),
        .A_BIST_WEN  (a_bist_wen),
        .A_BIST_REN  (a_bist_ren),
        .A_BIST_ADDR (a_bist_addr),
        .A_BIST_DIN  (a_bist_din),
        .A_BIST_BM   (32'hFFFF_FFFF),
        .B_CLK       (clk),
        .B_MEN       (b_men_open),
        .B_WEN       (b_wen_tied),
        .B_REN       (b_ren_tied),
        .B_ADDR      (b_addr),
        .B_DIN       (b_din_tied),
        .B_DLY       (1'b1),
        .B_DOUT      (b_macro_dout),
        .B_BM        (32'hFFFF_FFFF),
        .B_BIST_CLK  (clk),
        .B_BIST_EN   (b_bist_en),
        .B_BIST_MEN  (b_bist_men),
        .B_BIST_WEN  (b_bist_wen),
        .B_BIST_REN  (b_bist_ren),
        .B_BIST_ADDR (b_bist_addr),
        .B_BIST_DIN  (b_bist_din),
        .B_BIST_BM   (32'hFFFF_FFFF)
    );

    // ------------------------------------------------------------------------
    // Read capture
    // ------------------------------------------------------------------------

    // Both ports keep a capture register, because MBIST reads both. The
    // macro holds DOUT between reads, so the registers load every cycle and
    // no enable mux sits in front of them.
    always_ff @(posedge clk) begin
        a_dout <= a_macro_dout;
        b_dout <= b_macro_dout;
    end

endmodule
