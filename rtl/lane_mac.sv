// ============================================================================
// lane_mac.sv            Complex multiplier lane, two stages
// ============================================================================

module lane_mac (
    input  logic               clk_operand,
    input  logic               clk_partial,
    input  logic               clk_product,
    input  logic signed [15:0] a_i,
    input  logic signed [15:0] a_q,
    input  logic signed [7:0]  b_i,
    input  logic signed [7:0]  b_q,
    output logic signed [24:0] p_i,
    output logic signed [24:0] p_q
);

    // ------------------------------------------------------------------------
    // Operand registers
    // ------------------------------------------------------------------------

    logic signed [15:0] op_a_i;
    logic signed [15:0] op_a_q;
    logic signed [7:0]  op_b_i;
    logic signed [7:0]  op_b_q;

    always_ff @(posedge clk_operand) begin
        op_a_i <= a_i;
        op_a_q <= a_q;
        op_b_i <= b_i;
        op_b_q <= b_q;
    end

    // ------------------------------------------------------------------------
    // Stage 1: nibble partial products
    // ------------------------------------------------------------------------

    // Each 16x8 product is split at bit 4 of the 8-bit operand, because a
    // whole 16x8 array with its wiring does not meet the slow corner in one
    // cycle. The low nibble is unsigned and the high nibble carries the sign.
    logic signed [4:0]  bi_low;
    logic signed [4:0]  bq_low;
    logic signed [3:0]  bi_high;
    logic signed [3:0]  bq_high;

    assign bi_low  = $signed({1'b0, op_b_i[3:0]});
    assign bq_low  = $signed({1'b0, op_b_q[3:0]});
    assign bi_high = op_b_i[7:4];
    assign bq_high = op_b_q[7:4];

    logic signed [20:0] ii_low_next;
    logic signed [19:0] ii_high_next;
    logic signed [20:0] qq_low_next;
    logic signed [19:0] qq_high_next;
    logic signed [20:0] iq_low_next;
    logic signed [19:0] iq_high_next;
    logic signed [20:0] qi_low_next;
    logic signed [19:0] qi_high_next;

    assign ii_low_next  = op_a_i * bi_low;
    assign ii_high_next = op_a_i * bi_high;
    assign qq_low_next  = op_a_q * bq_low;
    assign qq_high_next = op_a_q * bq_high;
    assign iq_low_next  = op_a_i * bq_low;
    assign iq_high_next = op_a_i * bq_high;
    assign qi_low_next  = op_a_q * bi_low;
    assign qi_high_next = op_a_q * bi_high;

    logic signed [20:0] ii_low;
    logic signed [19:0] ii_high;
    logic signed [20:0] qq_low;
    logic signed [19:0] qq_high;
    logic signed [20:0] iq_low;
    logic signed [19:0] iq_high;
    logic signed [20:0] qi_low;
    logic signed [19:0] qi_high;

    always_ff @(posedge clk_partial) begin
        ii_low  <= ii_low_next;
        ii_high <= ii_high_next;
        qq_low  <= qq_low_next;
        qq_high <= qq_high_next;
        iq_low  <= iq_low_next;
        iq_high <= iq_high_next;
        qi_low  <= qi_low_next;
        qi_high <= qi_high_next;
    end

    // ------------------------------------------------------------------------
    // Stage 2: complex sum
    // ------------------------------------------------------------------------

    logic signed [24:0] sum_i;
    logic signed [24:0] sum_q;

    assign sum_i = (25'(ii_high) <<< 4) + 25'(ii_low) - (25'(qq_high) <<< 4) - 25'(qq_low);
    assign sum_q = (25'(iq_high) <<< 4) + 25'(iq_low) + (25'(qi_high) <<< 4) + 25'(qi_low);

    always_ff @(posedge clk_product) begin
        p_i <= sum_i;
        p_q <= sum_q;
    end

endmodule
