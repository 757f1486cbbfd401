// ============================================================================
// derot_rotator.sv       Shared complex rotation of one sample a cycle
// ============================================================================

module derot_rotator (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [1:0]  in_branch,
    input  logic [15:0] in_sample,
    input  logic [9:0]  in_index,
    output logic [3:0]  out_valid,
    output logic [15:0] out_sample
);

    // ------------------------------------------------------------------------
    // Table
    // ------------------------------------------------------------------------

    logic signed [9:0] cosine;
    logic signed [9:0] sine;
    logic signed [7:0] table_xi;
    logic signed [7:0] table_xq;
    logic              table_valid;
    logic [1:0]        table_branch;

    derot_sincos u_sincos (
        .clk    (clk),
        .index  (in_index),
        .cosine (cosine),
        .sine   (sine)
    );

    always_ff @(posedge clk) begin
        table_xi     <= in_sample[15:8];
        table_xq     <= in_sample[7:0];
        table_branch <= in_branch;
    end

    // ------------------------------------------------------------------------
    // Partial products
    // ------------------------------------------------------------------------

    // The 8-bit sample is split at bit 4, as in the lanes, to keep each
    // stage within the cycle at the slow corner.
    logic signed [4:0]  xi_low;
    logic signed [4:0]  xq_low;
    logic signed [3:0]  xi_high;
    logic signed [3:0]  xq_high;

    assign xi_low  = $signed({1'b0, table_xi[3:0]});
    assign xq_low  = $signed({1'b0, table_xq[3:0]});
    assign xi_high = table_xi[7:4];
    assign xq_high = table_xq[7:4];

    logic signed [14:0] ic_low_next;
    logic signed [13:0] ic_high_next;
    logic signed [14:0] qs_low_next;
    logic signed [13:0] qs_high_next;
    logic signed [14:0] qc_low_next;
    logic signed [13:0] qc_high_next;
    logic signed [14:0] is_low_next;
    logic signed [13:0] is_high_next;

    assign ic_low_next  = xi_low * cosine;
    assign ic_high_next = xi_high * cosine;
    assign qs_low_next  = xq_low * sine;
    assign qs_high_next = xq_high * sine;
    assign qc_low_next  = xq_low * cosine;
    assign qc_high_next = xq_high * cosine;
    assign is_low_next  = xi_low * sine;
    assign is_high_next = xi_high * sine;

    logic signed [14:0] ic_low;
    logic signed [13:0] ic_high;
    logic signed [14:0] qs_low;
    logic signed [13:0] qs_high;
    logic signed [14:0] qc_low;
    logic signed [13:0] qc_high;
    logic signed [14:0] is_low;
    logic signed [13:0] is_high;
    logic [1:0]         partial_branch;

    always_ff @(posedge clk) begin
        ic_low         <= ic_low_next;
        ic_high        <= ic_high_next;
        qs_low         <= qs_low_next;
        qs_high        <= qs_high_next;
        qc_low         <= qc_low_next;
        qc_high        <= qc_high_next;
        is_low         <= is_low_next;
        is_high        <= is_high_next;
        partial_branch <= table_branch;
    end

    // ------------------------------------------------------------------------
    // Sum, rounding and saturation
    // ------------------------------------------------------------------------

    logic signed [19:0] sum_i;
    logic signed [19:0] sum_q;
    logic signed [10:0] scaled_i;
    logic signed [10:0] scaled_q;

    assign sum_i = (20'(ic_high) <<< 4) + 20'(ic_low) + (20'(qs_high) <<< 4) + 20'(qs_low) + 20'sd256;
    assign sum_q = (20'(qc_high) <<< 4) + 20'(qc_low) - (20'(is_high) <<< 4) - 20'(is_low) + 20'sd256;

    assign scaled_i = 11'(sum_i >>> 9);
    assign scaled_q = 11'(sum_q >>> 9);

    function automatic logic [7:0] saturate(input logic signed [10:0] value);
        if (value > 11'sd127) begin
            saturate = 8'sd127;
        end else if (value < -11'sd127) begin
            saturate = -8'sd127;
        end else begin
            saturate = value[7:0];
        end
    endfunction

    always_ff @(posedge clk) begin
        out_sample <= {saturate(scaled_i), saturate(scaled_q)};
    end

    // ------------------------------------------------------------------------
    // Valid pipeline
    // ------------------------------------------------------------------------

    logic partial_valid;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            table_valid   <= 1'b0;
            partial_valid <= 1'b0;
            out_valid     <= 4'b0000;
        end else begin
            table_valid   <= in_valid;
            partial_valid <= table_valid;
            out_valid     <= partial_valid ? 4'b0001 << partial_branch : 4'b0000;
        end
    end

endmodule
