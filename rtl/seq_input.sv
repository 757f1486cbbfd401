// ============================================================================
// seq_input.sv           Beat acceptance and burst strobe classification
// ============================================================================

module seq_input (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    // Registered pins
    input  logic        smp_valid,
    input  logic [63:0] smp_data,
    input  logic        bst_start,
    input  logic [3:0]  bst_id,

    // Strobe admission
    input  logic        refuse,
    output logic        strobe,
    output logic [3:0]  strobe_id,
    output logic [3:0]  strobe_tag,
    output logic        strobe_refused,

    // Burst being processed
    input  logic [3:0]  current_tag,
    input  logic        current_known,
    input  logic [13:0] current_limit,
    input  logic        burst_start,
    output logic [13:0] in_count,
    output logic        in_closed,

    // Raw-beat queue
    output logic        push,
    output logic [63:0] push_beat,
    output logic [3:0]  push_tag,
    input  logic        overrun
);

    logic        open;
    logic [3:0]  open_tag;
    logic [13:0] open_count;
    logic        closed;
    logic [13:0] closed_count;

    // ------------------------------------------------------------------------
    // Strobes
    // ------------------------------------------------------------------------

    logic valid_id;

    assign valid_id       = bst_id <= 4'd11;
    assign strobe         = bst_start && !refuse;
    assign strobe_refused = bst_start && refuse;
    assign strobe_id      = bst_id;
    assign strobe_tag     = open_tag + 4'd1;

    // ------------------------------------------------------------------------
    // Beats
    // ------------------------------------------------------------------------

    // A beat in the strobe's own cycle is the first of the new burst. The
    // last needed sample is known only once the burst's fields are latched,
    // so earlier beats are queued and the derotator discards any extra.
    logic        beat_open;
    logic [3:0]  beat_tag;
    logic [13:0] beat_count;
    logic        beat_limited;

    assign beat_open    = strobe ? valid_id : open;
    assign beat_tag     = strobe ? strobe_tag : open_tag;
    assign beat_count   = strobe ? 14'd0 : open_count;
    assign beat_limited = !strobe && current_known && open_tag == current_tag
                       && open_count >= current_limit;

    assign push      = smp_valid && beat_open && !beat_limited;
    assign push_beat = smp_data;
    assign push_tag  = beat_tag;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            open       <= 1'b0;
            open_tag   <= 4'd0;
            open_count <= 14'd0;
        end else begin
            if (strobe) begin
                open     <= valid_id;
                open_tag <= valid_id ? strobe_tag : open_tag;
            end
            open_count <= beat_count + {13'd0, push && !overrun};
        end
    end

    // ------------------------------------------------------------------------
    // Count of the burst being processed
    // ------------------------------------------------------------------------

    // A burst is loaded only while its input is still open, and only a strobe
    // closes it, so the count is taken at that strobe.
    logic close_now;
    logic clk_closed;

    assign close_now = strobe && open && open_tag == current_tag;

    clock_gate u_gate_closed (
        .clk     (clk),
        .enable  (burst_start || close_now),
        .scan_en (scan_en),
        .gclk    (clk_closed)
    );

    always_ff @(posedge clk_closed or negedge rst_n) begin
        if (!rst_n) begin
            closed       <= 1'b0;
            closed_count <= 14'd0;
        end else if (burst_start) begin
            closed       <= 1'b0;
            closed_count <= 14'd0;
        end else begin
            closed       <= 1'b1;
            closed_count <= open_count;
        end
    end

    assign in_closed = closed || !(open && open_tag == current_tag);
    assign in_count  = closed ? closed_count : open_count;

endmodule
