// ============================================================================
// mrc_mult.sv            First stage of a 16 x 13 signed multiplier
// ============================================================================

module mrc_mult (
    input  logic               clk,
    input  logic               rst_n,
    input  logic signed [15:0] a,
    input  logic signed [12:0] b,
    output logic signed [22:0] low_product,
    output logic signed [21:0] high_product
);

    // The product is low_product + high_product * 128. The consumer adds the
    // two halves in the second stage, together with its other operands and
    // its rounding constant, so that each sum is one carry-save tree.
    logic signed [7:0]  b_low;
    logic signed [5:0]  b_high;
    logic signed [22:0] low_next;
    logic signed [21:0] high_next;

    assign b_low     = $signed({1'b0, b[6:0]});
    assign b_high    = b[12:7];
    assign low_next  = a * b_low;
    assign high_next = a * b_high;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            low_product  <= '0;
            high_product <= '0;
        end else begin
            low_product  <= low_next;
            high_product <= high_next;
        end
    end

endmodule
