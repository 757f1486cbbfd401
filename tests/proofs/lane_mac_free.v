// ============================================================================
// lane_mac_free.v        lane_mac with free products, for formal proofs
// ============================================================================

// Each product is a new free value in every cycle, which covers every value
// that the multipliers can give. Yosys's own reader takes $anyseq.
module lane_mac (
    input         clk_operand,
    input         clk_partial,
    input         clk_product,
    input  [15:0] a_i,
    input  [15:0] a_q,
    input  [7:0]  b_i,
    input  [7:0]  b_q,
    output [24:0] p_i,
    output [24:0] p_q
);

    assign p_i = $anyseq;
    assign p_q = $anyseq;

endmodule
