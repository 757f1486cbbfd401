// ============================================================================
// mrc_sat.sv             Signed saturation to a narrower width
// ============================================================================

module mrc_sat #(
    parameter int IN_WIDTH  = 20,
    parameter int OUT_WIDTH = 16
) (
    input  logic signed [IN_WIDTH-1:0]  value,
    output logic signed [OUT_WIDTH-1:0] result
);

    logic sign;
    logic all_ones;
    logic all_zeros;

    assign sign      = value[IN_WIDTH-1];
    assign all_ones  = &value[IN_WIDTH-1:OUT_WIDTH-1];
    assign all_zeros = ~(|value[IN_WIDTH-1:OUT_WIDTH-1]);
    assign result    = (all_ones | all_zeros) ? value[OUT_WIDTH-1:0] : {sign, {(OUT_WIDTH-1){~sign}}};

endmodule
