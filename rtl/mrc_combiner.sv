// ============================================================================
// mrc_combiner.sv        Maximal-ratio combiner, slicer and error feedback
// ============================================================================

module mrc_combiner (
    input  logic        clk,
    input  logic        rst_n,
    // The block's reset pin and test mode, read by the assertions alone
    input  logic        reset_pin_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        cfg_qam16,
    input  logic [3:0]  cfg_muc,
    input  logic [8:0]  cfg_train_len,
    input  logic [3:0]  cfg_remote,
    input  logic        period_start,
    input  logic [11:0] period_index,
    input  logic        z_valid,
    input  logic [63:0] z_i,
    input  logic [63:0] z_q,
    input  logic [11:0] z_index,
    input  logic        z_first,
    input  logic        z_last,
    output logic        err_valid,
    output logic [11:0] err_index,
    output logic [47:0] err_i,
    output logic [47:0] err_q,
    output logic [47:0] phase_err,
    input  logic        weight_load,
    input  logic [47:0] weight_load_value,
    output logic [47:0] weight,
    output logic        train_men,
    output logic        train_wen,
    output logic        train_ren,
    output logic [7:0]  train_addr,
    output logic [15:0] train_din,
    input  logic [15:0] train_dout,
    input  logic        train_ring_req,
    input  logic        train_ring_write,
    input  logic [7:0]  train_ring_addr,
    input  logic [15:0] train_ring_wdata,
    output logic        train_ring_ack,
    output logic        train_ring_ok,
    output logic [15:0] train_ring_rdata,
    input  logic        mbist_busy,
    output logic        word_valid,
    output logic [30:0] word,
    output logic        word_last,
    output logic        empty
);

    localparam int MRC_LATENCY = 7;

    // ------------------------------------------------------------------------
    // Pipeline control
    // ------------------------------------------------------------------------

    // stage[k] is high in the k-th cycle after z_valid.
    logic [MRC_LATENCY:1] stage;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage <= '0;
        end else begin
            stage <= {stage[MRC_LATENCY-1:1], z_valid};
        end
    end

    assign empty = ~(z_valid | (|stage));

    // ------------------------------------------------------------------------
    // Symbol fields
    // ------------------------------------------------------------------------

    logic [11:0] index_held;
    logic        first_held;
    logic        last_held;
    logic        training_held;

    logic clk_held;

    clock_gate u_gate_held (
        .clk     (clk),
        .enable  (z_valid),
        .scan_en (scan_en),
        .gclk    (clk_held)
    );

    always_ff @(posedge clk_held or negedge rst_n) begin
        if (!rst_n) begin
            index_held    <= '0;
            first_held    <= 1'b0;
            last_held     <= 1'b0;
            training_held <= 1'b0;
        end else begin
            index_held    <= z_index;
            first_held    <= z_first;
            last_held     <= z_last;
            training_held <= z_index < {3'b000, cfg_train_len};
        end
    end

    // ------------------------------------------------------------------------
    // Training references
    // ------------------------------------------------------------------------

    logic [15:0] reference;

    mrc_train u_train_port (
        .clk              (clk),
        .rst_n            (rst_n),
        .scan_en          (scan_en),
        .mbist_busy       (mbist_busy),
        .cfg_train_len    (cfg_train_len),
        .period_start     (period_start),
        .period_index     (period_index),
        .reference_select (index_held[0]),
        .reference        (reference),
        .train_men        (train_men),
        .train_wen        (train_wen),
        .train_ren        (train_ren),
        .train_addr       (train_addr),
        .train_din        (train_din),
        .train_dout       (train_dout),
        .train_ring_req   (train_ring_req),
        .train_ring_write (train_ring_write),
        .train_ring_addr  (train_ring_addr),
        .train_ring_wdata (train_ring_wdata),
        .train_ring_ack   (train_ring_ack),
        .train_ring_ok    (train_ring_ok),
        .train_ring_rdata (train_ring_rdata)
    );

    // ------------------------------------------------------------------------
    // Branches
    // ------------------------------------------------------------------------

    logic signed [11:0] error_i;
    logic signed [11:0] error_q;
    logic signed [11:0] decision_i;
    logic signed [11:0] decision_q;
    logic signed [28:0] product_i [4];
    logic signed [28:0] product_q [4];

    for (genvar b = 0; b < 4; b++) begin : g_branch
        mrc_branch u_branch (
            .clk               (clk),
            .rst_n             (rst_n),
            .scan_en           (scan_en),
            .cfg_muc           (cfg_muc),
            .z_valid           (z_valid),
            .z_in_i            (z_i[16*b+15:16*b]),
            .z_in_q            (z_q[16*b+15:16*b]),
            .step_error        (stage[3]),
            .step_gradient     (stage[4]),
            .step_phase        (stage[5]),
            .step_update       (stage[6]),
            .error_i           (error_i),
            .error_q           (error_q),
            .decision_i        (decision_i),
            .decision_q        (decision_q),
            .weight_load       (weight_load),
            .weight_load_value (weight_load_value[12*b+11:12*b]),
            .weight            (weight[12*b+11:12*b]),
            .product_i         (product_i[b]),
            .product_q         (product_q[b]),
            .branch_error_i    (err_i[12*b+11:12*b]),
            .branch_error_q    (err_q[12*b+11:12*b]),
            .phase_error       (phase_err[12*b+11:12*b])
        );
    end

    // ------------------------------------------------------------------------
    // Weighted sum
    // ------------------------------------------------------------------------

    logic signed [30:0] sum_next_i;
    logic signed [30:0] sum_next_q;
    logic signed [19:0] sum_i;
    logic signed [19:0] sum_q;

    assign sum_next_i = product_i[0] + product_i[1] + product_i[2] + product_i[3] + 31'sd1024;
    assign sum_next_q = product_q[0] + product_q[1] + product_q[2] + product_q[3] + 31'sd1024;

    logic clk_sum;

    clock_gate u_gate_sum (
        .clk     (clk),
        .enable  (stage[1]),
        .scan_en (scan_en),
        .gclk    (clk_sum)
    );

    always_ff @(posedge clk_sum or negedge rst_n) begin
        if (!rst_n) begin
            sum_i <= '0;
            sum_q <= '0;
        end else begin
            sum_i <= sum_next_i[30:11];
            sum_q <= sum_next_q[30:11];
        end
    end

    // ------------------------------------------------------------------------
    // Output, decision and error
    // ------------------------------------------------------------------------

    logic signed [15:0] y_next_i;
    logic signed [15:0] y_next_q;
    logic signed [11:0] slicer_i;
    logic signed [11:0] slicer_q;
    logic signed [11:0] decision_next_i;
    logic signed [11:0] decision_next_q;
    logic signed [16:0] difference_i;
    logic signed [16:0] difference_q;
    logic signed [11:0] error_next_i;
    logic signed [11:0] error_next_q;

    mrc_sat #(.IN_WIDTH(20), .OUT_WIDTH(16)) u_sat_y_i (
        .value  (sum_i),
        .result (y_next_i)
    );

    mrc_sat #(.IN_WIDTH(20), .OUT_WIDTH(16)) u_sat_y_q (
        .value  (sum_q),
        .result (y_next_q)
    );

    mrc_slicer u_slicer_i (
        .qam16    (cfg_qam16),
        .y        (y_next_i),
        .decision (slicer_i)
    );

    mrc_slicer u_slicer_q (
        .qam16    (cfg_qam16),
        .y        (y_next_q),
        .decision (slicer_q)
    );

    assign decision_next_i = training_held ? $signed({reference[15:8], 4'b0000}) : slicer_i;
    assign decision_next_q = training_held ? $signed({reference[7:0], 4'b0000}) : slicer_q;
    assign difference_i    = decision_next_i - y_next_i;
    assign difference_q    = decision_next_q - y_next_q;

    mrc_sat #(.IN_WIDTH(17), .OUT_WIDTH(12)) u_sat_error_i (
        .value  (difference_i),
        .result (error_next_i)
    );

    mrc_sat #(.IN_WIDTH(17), .OUT_WIDTH(12)) u_sat_error_q (
        .value  (difference_q),
        .result (error_next_q)
    );

    logic clk_slice;

    clock_gate u_gate_slice (
        .clk     (clk),
        .enable  (stage[2]),
        .scan_en (scan_en),
        .gclk    (clk_slice)
    );

    always_ff @(posedge clk_slice or negedge rst_n) begin
        if (!rst_n) begin
            decision_i <= '0;
            decision_q <= '0;
            error_i    <= '0;
            error_q    <= '0;
        end else begin
            decision_i <= decision_next_i;
            decision_q <= decision_next_q;
            error_i    <= error_next_i;
            error_q    <= error_next_q;
        end
    end

    // ------------------------------------------------------------------------
    // Soft symbol
    // ------------------------------------------------------------------------

    logic signed [16:0] y_round_i;
    logic signed [16:0] y_round_q;
    logic signed [11:0] soft_i;
    logic signed [11:0] soft_q;

    assign y_round_i = y_next_i + 17'sd2;
    assign y_round_q = y_next_q + 17'sd2;

    mrc_sat #(.IN_WIDTH(15), .OUT_WIDTH(12)) u_sat_soft_i (
        .value  (y_round_i[16:2]),
        .result (soft_i)
    );

    mrc_sat #(.IN_WIDTH(15), .OUT_WIDTH(12)) u_sat_soft_q (
        .value  (y_round_q[16:2]),
        .result (soft_q)
    );

    always_ff @(posedge clk_slice or negedge rst_n) begin
        if (!rst_n) begin
            word      <= '0;
            word_last <= 1'b0;
        end else begin
            word      <= {training_held, last_held, first_held, cfg_remote, soft_i, soft_q};
            word_last <= last_held;
        end
    end

    assign word_valid = stage[3];

    // ------------------------------------------------------------------------
    // Error outputs
    // ------------------------------------------------------------------------

    // The branch errors are ready in stage 5 and the phase errors in stage 7.
    // Both hold until the next symbol reaches stage 4, so they are presented
    // together.
    assign err_valid = stage[MRC_LATENCY];
    assign err_index = index_held;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // The multipliers serve one symbol at a time.
    // Before the first reset the synchronized reset holds whatever its
    // flops start with, so the assertions also wait for the reset pin.
    a_symbol_spacing : assert property (@(posedge clk) disable iff (!rst_n || !reset_pin_n || test_mode) z_valid |-> stage == '0);

    // The branches take z from the lanes for the gradient and phase products
    // of stages 4 and 5, so the lanes must hold it that long.
    a_z_held : assert property (@(posedge clk) disable iff (!rst_n || !reset_pin_n || test_mode) |stage[5:1] |-> $stable(z_i) && $stable(z_q));

endmodule
