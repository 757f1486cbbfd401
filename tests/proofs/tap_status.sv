// ============================================================================
// tap_status.sv          TAP and status crossing, RTL against a mutant
// ============================================================================

// Each side holds the tck clock multiplexer, the tck and core reset
// synchronizers and the TAP controller of the top level. The mutant side takes
// tap_controller_mutant, a copy in which status_seen has no reset. Every
// input is shared, and tdo and mbist_start are compared at every step, or
// with COPY_PROOF the two status copies.
module proof_tap_status #(
    parameter int CLK_EDGES_MIN    = 7,
    parameter int CLK_EDGES_MAX    = 0,
    parameter int CORE_RESET_MIN   = 0,
    parameter int TAP_RESET_MIN    = 0,
    parameter int STATUS_READ_MIN  = 0,
    parameter bit COPY_PROOF       = 1'b0,
    parameter bit COPY_GIVEN       = 1'b0,
    parameter bit STATUS_ONE_BIT   = 1'b0,
    parameter bit TEST_MODE_FREE   = 1'b0
) (
    input logic        tck,
    input logic        trst_n,
    input logic        tms,
    input logic        tdi,
    input logic        clk,
    input logic        rst_n,
    input logic        test_mode,
    input logic        scan_en,
    input logic        mbist_busy,
    input logic        mbist_done,
    input logic        mbist_pass,
    input logic        mbist_refused,
    input logic        train_reload,
    input logic [9:0]  mbist_fail,
    input logic [12:0] mbist_cycles
);

    // ------------------------------------------------------------------------
    // RTL
    // ------------------------------------------------------------------------

    logic rtl_tck_clock;
    logic rtl_tck_reset_n;
    logic rtl_core_rst_n;
    logic rtl_tdo;
    logic rtl_mbist_start;

    test_clock_mux u_rtl_clock_mux (
        .func_clk  (tck),
        .test_clk  (clk),
        .test_mode (test_mode),
        .clk_out   (rtl_tck_clock)
    );

    reset_sync u_rtl_reset (
        .clk       (rtl_tck_clock),
        .rst_n_in  (trst_n),
        .test_mode (test_mode),
        .rst_n_out (rtl_tck_reset_n)
    );

    reset_sync u_rtl_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (rtl_core_rst_n)
    );

    tap_controller u_rtl_tap (
        .tck           (rtl_tck_clock),
        .trst_n        (rtl_tck_reset_n),
        .scan_en       (scan_en),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (rtl_tdo),
        .clk           (clk),
        .rst_n         (rtl_core_rst_n),
        .mbist_start   (rtl_mbist_start),
        .mbist_busy    (mbist_busy),
        .mbist_done    (mbist_done),
        .mbist_pass    (mbist_pass),
        .mbist_refused (mbist_refused),
        .train_reload  (train_reload),
        .mbist_fail    (mbist_fail),
        .mbist_cycles  (mbist_cycles)
    );

    // ------------------------------------------------------------------------
    // Mutant
    // ------------------------------------------------------------------------

    logic mutant_tck_clock;
    logic mutant_tck_reset_n;
    logic mutant_core_rst_n;
    logic mutant_tdo;
    logic mutant_mbist_start;

    test_clock_mux u_mutant_clock_mux (
        .func_clk  (tck),
        .test_clk  (clk),
        .test_mode (test_mode),
        .clk_out   (mutant_tck_clock)
    );

    reset_sync u_mutant_reset (
        .clk       (mutant_tck_clock),
        .rst_n_in  (trst_n),
        .test_mode (test_mode),
        .rst_n_out (mutant_tck_reset_n)
    );

    reset_sync u_mutant_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (mutant_core_rst_n)
    );

    tap_controller_mutant u_mutant_tap (
        .tck           (mutant_tck_clock),
        .trst_n        (mutant_tck_reset_n),
        .scan_en       (scan_en),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (mutant_tdo),
        .clk           (clk),
        .rst_n         (mutant_core_rst_n),
        .mbist_start   (mutant_mbist_start),
        .mbist_busy    (mbist_busy),
        .mbist_done    (mbist_done),
        .mbist_pass    (mbist_pass),
        .mbist_refused (mbist_refused),
        .train_reload  (train_reload),
        .mbist_fail    (mbist_fail),
        .mbist_cycles  (mbist_cycles)
    );

    // ------------------------------------------------------------------------
    // Power-up
    // ------------------------------------------------------------------------

    // Both reset pins are held low until the first rising edge of their
    // clocks. The start state of the registers is set by the script.
    logic tck_started = 1'b0;
    logic clk_started = 1'b0;

    always_ff @(posedge tck) begin
        tck_started <= 1'b1;
    end

    always_ff @(posedge clk) begin
        clk_started <= 1'b1;
    end

    // ------------------------------------------------------------------------
    // Clock ratio
    // ------------------------------------------------------------------------

    // clk_rises counts the rising edges of clk since the last rising edge of
    // tck, saturating at 15. The tck side flips tck_phase on each edge, and
    // the clk side restarts its count when it sees a new phase.
    logic       tck_phase = 1'b0;
    logic       tck_phase_seen = 1'b0;
    logic [3:0] clk_rises = 4'd0;

    always_ff @(posedge tck) begin
        tck_phase <= ~tck_phase;
    end

    always_ff @(posedge clk) begin
        tck_phase_seen <= tck_phase;
        if (tck_phase != tck_phase_seen) begin
            clk_rises <= 4'd1;
        end else if (clk_rises != 4'd15) begin
            clk_rises <= clk_rises + 4'd1;
        end
    end

    // A clk edge at the same step as a tck edge is counted in neither
    // period. The count belongs to the period that ends only when the clk
    // side has seen its phase.
    always_ff @(posedge tck) begin
        if (CLK_EDGES_MIN > 0 && tck_started) begin
            a_clock_ratio : assume (tck_phase_seen == tck_phase && clk_rises >= 4'(CLK_EDGES_MIN));
        end
        if (CLK_EDGES_MAX > 0 && tck_started) begin
            a_clock_ratio_max : assume (clk_rises <= 4'(CLK_EDGES_MAX));
        end
    end

    // ------------------------------------------------------------------------
    // Core reset length
    // ------------------------------------------------------------------------

    // With CORE_RESET_MIN above 0, rst_n rises only after that many rising
    // edges of clk with rst_n low. The count is cleared while rst_n is high,
    // so a pulse between two clk edges counts none.
    logic [2:0] core_low_rises = 3'd0;

    always_ff @(posedge clk or posedge rst_n) begin
        if (rst_n) begin
            core_low_rises <= 3'd0;
        end else if (core_low_rises != 3'd7) begin
            core_low_rises <= core_low_rises + 3'd1;
        end
    end

    always_ff @(posedge rst_n) begin
        if (CORE_RESET_MIN > 0) begin
            a_core_length : assume (core_low_rises >= 3'(CORE_RESET_MIN));
        end
    end

    // ------------------------------------------------------------------------
    // TAP reset length
    // ------------------------------------------------------------------------

    // With TAP_RESET_MIN above 0, trst_n rises only after that many rising
    // edges of tck with trst_n low, the reset at power-up included.
    logic [1:0] tap_low_rises = 2'd0;

    always_ff @(posedge tck or posedge trst_n) begin
        if (trst_n) begin
            tap_low_rises <= 2'd0;
        end else if (tap_low_rises != 2'd3) begin
            tap_low_rises <= tap_low_rises + 2'd1;
        end
    end

    always_ff @(posedge trst_n) begin
        if (TAP_RESET_MIN > 0) begin
            a_tap_length : assume (tap_low_rises >= 2'(TAP_RESET_MIN));
        end
    end

    // ------------------------------------------------------------------------
    // Status read after a reset
    // ------------------------------------------------------------------------

    // With STATUS_READ_MIN above 0, MBIST_STATUS is captured only after that
    // many rising edges of tck with rst_n and trst_n high. Both sides run the
    // same TAP states, so the RTL side alone is watched. The copy proof takes
    // the count as its bound and leaves the reads free.
    localparam logic [3:0] TAP_CAPTURE_DR  = 4'd3;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

    logic       resets_high;
    logic [3:0] tck_since_reset = 4'd0;

    assign resets_high = rst_n & trst_n;

    always_ff @(posedge tck or negedge resets_high) begin
        if (!resets_high) begin
            tck_since_reset <= 4'd0;
        end else if (tck_since_reset != 4'd15) begin
            tck_since_reset <= tck_since_reset + 4'd1;
        end
    end

    always_ff @(posedge tck) begin
        if (STATUS_READ_MIN > 0 && !COPY_PROOF && u_rtl_tap.state == TAP_CAPTURE_DR
            && u_rtl_tap.ir == IR_MBIST_STATUS) begin
            a_status_read : assume (tck_since_reset >= 4'(STATUS_READ_MIN));
        end
    end

    // ------------------------------------------------------------------------
    // Status copies
    // ------------------------------------------------------------------------

    // The proof runs in two tasks. COPY_PROOF shows that both status copies
    // agree once both resets have been high for STATUS_READ_MIN tck edges,
    // with no rule on the reads. COPY_GIVEN takes that as proved, so that the
    // tdo comparison need not find it again.
    logic copies_agree;

    assign copies_agree = tck_since_reset < 4'(STATUS_READ_MIN)
                          || u_rtl_tap.status_copy == u_mutant_tap.status_copy;

    always_comb begin
        if (COPY_PROOF) begin
            a_copy : assert (copies_agree);
        end
        if (COPY_GIVEN) begin
            a_copy_given : assume (copies_agree);
        end
    end

    // With STATUS_ONE_BIT the status word carries busy alone and the other
    // inputs stay 0. Every bit of status_hold and status_copy is loaded by
    // the same enables, so a copy that differs in any bit differs in busy
    // when busy takes that bit's inputs, and one bit stands for the word.
    always_comb begin
        if (STATUS_ONE_BIT) begin
            a_one_bit : assume (mbist_fail == 10'd0 && mbist_cycles == 13'd0 && !train_reload
                                && !mbist_refused && !mbist_pass && !mbist_done);
        end
    end

    // ------------------------------------------------------------------------
    // Assumptions and the comparison
    // ------------------------------------------------------------------------

    always_comb begin
        if (!tck_started) begin
            a_trst_power_up : assume (!trst_n);
        end
        if (!clk_started) begin
            a_core_power_up : assume (!rst_n);
        end
        if (!TEST_MODE_FREE) begin
            a_functional : assume (!test_mode);
        end
        a_no_scan : assume (!scan_en);
        if (!COPY_PROOF) begin
            a_tdo : assert (mutant_tdo == rtl_tdo);
            a_mbist_start : assert (mutant_mbist_start == rtl_mbist_start);
        end
    end

endmodule
