// ============================================================================
// mrc_slicer.sv          QPSK and 16-QAM decision of one rail
// ============================================================================

module mrc_slicer (
    input  logic               qam16,
    input  logic signed [15:0] y,
    output logic signed [11:0] decision
);

    logic negative;
    logic outer;
    logic signed [11:0] qpsk_level;
    logic signed [11:0] qam_level;

    // Outer means y >= 1024 or y < -1024.
    assign negative   = y[15];
    assign outer      = negative ? ~(&y[14:10]) : (|y[14:10]);
    assign qpsk_level = negative ? -12'sd1024 : 12'sd1024;
    assign qam_level  = negative ? (outer ? -12'sd1536 : -12'sd512) : (outer ? 12'sd1536 : 12'sd512);
    assign decision   = qam16 ? qam_level : qpsk_level;

endmodule
