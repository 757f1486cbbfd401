// ============================================================================
// mbist_compare.sv       MBIST read comparator with sticky fail
// ============================================================================

module mbist_compare #(
    parameter int WIDTH = 16
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             clear,
    input  logic             check_a,
    input  logic             check_b,
    input  logic             expect_bit,
    input  logic [WIDTH-1:0] dout_a,
    input  logic [WIDTH-1:0] dout_b,
    output logic             fail
);

    logic mismatch_a;
    logic mismatch_b;

    assign mismatch_a = dout_a != {WIDTH{expect_bit}};
    assign mismatch_b = dout_b != {WIDTH{expect_bit}};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fail <= 1'b0;
        end else if (clear) begin
            fail <= 1'b0;
        end else if ((check_a & mismatch_a) | (check_b & mismatch_b)) begin
            fail <= 1'b1;
        end
    end

endmodule
