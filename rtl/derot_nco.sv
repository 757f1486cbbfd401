// ============================================================================
// derot_nco.sv           Four NCO states in a rotating register ring
// ============================================================================

module derot_nco (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        step,
    input  logic        update,
    input  logic [23:0] term_drift,
    input  logic [23:0] term_phase,
    input  logic [39:0] term_freq,

    input  logic        load,
    input  logic [95:0] load_theta,
    input  logic [159:0] load_freq,
    input  logic [95:0] load_drift,

    output logic [9:0]  head_index,
    output logic [95:0] theta,
    output logic [159:0] freq,
    output logic [95:0] drift
);

    // ------------------------------------------------------------------------
    // Ring
    // ------------------------------------------------------------------------

    // Entry 0 is the branch at the head. A step moves every entry down by
    // one, so after four steps each branch is back in its own entry. The
    // frequency of an update is finished one step later, in entry 2, to
    // split the drift and frequency sums over two cycles.
    logic [23:0] ring_theta [0:3];
    logic [39:0] ring_freq  [0:3];
    logic [23:0] ring_drift [0:3];
    logic [39:0] held_freq;
    logic        held;

    // ------------------------------------------------------------------------
    // Head arithmetic
    // ------------------------------------------------------------------------

    function automatic logic [23:0] saturate_drift(input logic signed [24:0] value);
        if (value > 25'sh07F_FFFF) begin
            saturate_drift = 24'h7F_FFFF;
        end else if (value < -25'sh080_0000) begin
            saturate_drift = 24'h80_0000;
        end else begin
            saturate_drift = value[23:0];
        end
    endfunction

    function automatic logic [39:0] saturate_freq(input logic signed [41:0] value);
        if (value > 42'sh07F_FFFF_FFFF) begin
            saturate_freq = 40'h7F_FFFF_FFFF;
        end else if (value < -42'sh080_0000_0000) begin
            saturate_freq = 40'h80_0000_0000;
        end else begin
            saturate_freq = value[39:0];
        end
    endfunction

    logic [23:0] head_theta_next;
    logic [23:0] head_drift_next;
    logic [39:0] tail_freq_next;

    assign head_theta_next = update ? ring_theta[0] + term_phase
                                    : ring_theta[0] + ring_freq[0][39:16];
    assign head_drift_next = update ? saturate_drift($signed({ring_drift[0][23], ring_drift[0]})
                                                     + $signed({term_drift[23], term_drift}))
                                    : ring_drift[0];
    assign tail_freq_next  = held ? saturate_freq($signed({{2{ring_freq[3][39]}}, ring_freq[3]})
                                                  + $signed({{18{ring_drift[3][23]}}, ring_drift[3]})
                                                  + $signed({{2{held_freq[39]}}, held_freq}))
                                  : ring_freq[3];

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    logic clk_state;

    clock_gate u_gate_state (
        .clk     (clk),
        .enable  (step || load || held),
        .scan_en (scan_en),
        .gclk    (clk_state)
    );

    always_ff @(posedge clk_state or negedge rst_n) begin
        if (!rst_n) begin
            for (int b = 0; b < 4; b++) begin
                ring_theta[b] <= 24'd0;
                ring_freq[b]  <= 40'd0;
                ring_drift[b] <= 24'd0;
            end
            held_freq <= 40'd0;
            held      <= 1'b0;
        end else if (load) begin
            for (int b = 0; b < 4; b++) begin
                ring_theta[b] <= load_theta[24*b +: 24];
                ring_freq[b]  <= load_freq[40*b +: 40];
                ring_drift[b] <= load_drift[24*b +: 24];
            end
            held <= 1'b0;
        end else if (step) begin
            ring_theta[0] <= ring_theta[1];
            ring_freq[0]  <= ring_freq[1];
            ring_drift[0] <= ring_drift[1];
            ring_theta[1] <= ring_theta[2];
            ring_freq[1]  <= ring_freq[2];
            ring_drift[1] <= ring_drift[2];
            ring_theta[2] <= ring_theta[3];
            ring_freq[2]  <= tail_freq_next;
            ring_drift[2] <= ring_drift[3];
            ring_theta[3] <= head_theta_next;
            ring_freq[3]  <= ring_freq[0];
            ring_drift[3] <= head_drift_next;
            held_freq     <= term_freq;
            held          <= update;
        end else begin
            ring_freq[3] <= tail_freq_next;
            held         <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign head_index = ring_theta[0][23:14];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_state
            assign theta[24*b +: 24] = ring_theta[b];
            assign freq[40*b +: 40]  = ring_freq[b];
            assign drift[24*b +: 24] = ring_drift[b];
        end
    endgenerate

endmodule
