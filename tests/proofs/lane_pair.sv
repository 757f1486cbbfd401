// ============================================================================
// lane_pair.sv           Lane pool, RTL against a mutant
// ============================================================================

// Both copies are written by lane_mutant.py without their multipliers. The
// mutant reads the reference's free products while its multiplier registers
// would hold the same values, and products of its own after that, so the
// pair covers every value that the real lanes can give.
module proof_lane_pair #(
    parameter int LANES        = 4,
    parameter bit IDLE_START   = 1'b1,
    parameter int RUN_QUIET    = 0,
    parameter bit ENABLED_PINS = 1'b1
) (
    input logic               clk,
    input logic               rst_n,
    input logic               scan_en,
    input logic               burst_start,
    input logic               run,
    input logic [11:0]        burst_len,
    input logic [4:0]         dmax,
    input logic [19:0]        deskew,
    input logic [3:0]         mu,
    input logic [13:0]        in_count,
    input logic               in_closed,
    input logic               sample_reserve,
    input logic [3:0]         sample_valid,
    input logic [15:0]        sample,
    input logic               err_valid,
    input logic [11:0]        err_index,
    input logic [47:0]        err_i,
    input logic [47:0]        err_q,
    input logic               seq_tap_own,
    input logic [3:0]         seq_tap_read,
    input logic [7:0]         seq_tap_read_addr,
    input logic [3:0]         seq_tap_write,
    input logic [7:0]         seq_tap_write_addr,
    input logic [127:0]       seq_tap_write_data,
    input logic [63:0]        hist_dout,
    input logic [127:0]       tap_a_dout,
    input logic signed [24:0] cut_product_i [0:LANES-1],
    input logic signed [24:0] cut_product_q [0:LANES-1],
    input logic signed [24:0] own_product_i [0:LANES-1],
    input logic signed [24:0] own_product_q [0:LANES-1]
);

    typedef struct packed {
        logic         done;
        logic [12:0]  symbols;
        logic         hist_empty;
        logic         sample_room;
        logic         period_start;
        logic [11:0]  period_index;
        logic         z_valid;
        logic [63:0]  z_i;
        logic [63:0]  z_q;
        logic [11:0]  z_index;
        logic         z_first;
        logic         z_last;
        logic [3:0]   hist_men;
        logic [3:0]   hist_wen;
        logic [3:0]   hist_ren;
        logic [31:0]  hist_addr;
        logic [63:0]  hist_din;
        logic [3:0]   tap_a_men;
        logic [3:0]   tap_a_ren;
        logic [31:0]  tap_a_addr;
        logic [3:0]   tap_b_men;
        logic [3:0]   tap_b_wen;
        logic [31:0]  tap_b_addr;
        logic [127:0] tap_b_din;
    } outputs_t;

    outputs_t reference;
    outputs_t mutant;

    logic signed [24:0] mutant_product_i [0:LANES-1];
    logic signed [24:0] mutant_product_q [0:LANES-1];

    // ------------------------------------------------------------------------
    // Copies
    // ------------------------------------------------------------------------

    lane_pool_reference #(
        .LANES (LANES)
    ) u_reference (
        .done         (reference.done),
        .symbols      (reference.symbols),
        .hist_empty   (reference.hist_empty),
        .sample_room  (reference.sample_room),
        .period_start (reference.period_start),
        .period_index (reference.period_index),
        .z_valid      (reference.z_valid),
        .z_i          (reference.z_i),
        .z_q          (reference.z_q),
        .z_index      (reference.z_index),
        .z_first      (reference.z_first),
        .z_last       (reference.z_last),
        .hist_men     (reference.hist_men),
        .hist_wen     (reference.hist_wen),
        .hist_ren     (reference.hist_ren),
        .hist_addr    (reference.hist_addr),
        .hist_din     (reference.hist_din),
        .tap_a_men    (reference.tap_a_men),
        .tap_a_ren    (reference.tap_a_ren),
        .tap_a_addr   (reference.tap_a_addr),
        .tap_b_men    (reference.tap_b_men),
        .tap_b_wen    (reference.tap_b_wen),
        .tap_b_addr   (reference.tap_b_addr),
        .tap_b_din    (reference.tap_b_din),
        .*
    );

    lane_pool_mutant #(
        .LANES (LANES)
    ) u_mutant (
        .done         (mutant.done),
        .symbols      (mutant.symbols),
        .hist_empty   (mutant.hist_empty),
        .sample_room  (mutant.sample_room),
        .period_start (mutant.period_start),
        .period_index (mutant.period_index),
        .z_valid      (mutant.z_valid),
        .z_i          (mutant.z_i),
        .z_q          (mutant.z_q),
        .z_index      (mutant.z_index),
        .z_first      (mutant.z_first),
        .z_last       (mutant.z_last),
        .hist_men     (mutant.hist_men),
        .hist_wen     (mutant.hist_wen),
        .hist_ren     (mutant.hist_ren),
        .hist_addr    (mutant.hist_addr),
        .hist_din     (mutant.hist_din),
        .tap_a_men    (mutant.tap_a_men),
        .tap_a_ren    (mutant.tap_a_ren),
        .tap_a_addr   (mutant.tap_a_addr),
        .tap_b_men    (mutant.tap_b_men),
        .tap_b_wen    (mutant.tap_b_wen),
        .tap_b_addr   (mutant.tap_b_addr),
        .tap_b_din    (mutant.tap_b_din),
        .cut_product_i (mutant_product_i),
        .cut_product_q (mutant_product_q),
        .*
    );

    // ------------------------------------------------------------------------
    // Memory pins
    // ------------------------------------------------------------------------

    // An address or write word reaches a macro only with its enable, so it
    // is compared only then. Every other output counts in every cycle.
    function automatic outputs_t visible(input outputs_t seen);
        outputs_t kept;
        kept = seen;
        if (ENABLED_PINS) begin
            for (int b = 0; b < 4; b++) begin
                if (!seen.hist_men[b]) begin
                    kept.hist_addr[8*b +: 8] = '0;
                end
                if (!(seen.hist_men[b] && seen.hist_wen[b])) begin
                    kept.hist_din[16*b +: 16] = '0;
                end
                if (!seen.tap_a_men[b]) begin
                    kept.tap_a_addr[8*b +: 8] = '0;
                end
                if (!seen.tap_b_men[b]) begin
                    kept.tap_b_addr[8*b +: 8] = '0;
                end
                if (!(seen.tap_b_men[b] && seen.tap_b_wen[b])) begin
                    kept.tap_b_din[32*b +: 32] = '0;
                end
            end
        end
        return kept;
    endfunction

    // ------------------------------------------------------------------------
    // Shared products
    // ------------------------------------------------------------------------

    // Every lane shares the three stage clocks, so one pair of flags covers
    // all of them. A stage is stale while the reference has not loaded it
    // since its input last changed, and apart while the mutant's register
    // may hold another value than the reference's. Every register starts at
    // zero, and so do the products of zeros.
    logic operand_load;
    logic partial_edge [0:1];
    logic product_edge [0:1];
    logic partial_stale = 1'b0;
    logic product_stale = 1'b0;
    logic partial_apart = 1'b0;
    logic product_apart = 1'b0;

    assign operand_load    = u_reference.load_valid_pipe[4];
    assign partial_edge[0] = u_reference.stage_valid[0];
    assign partial_edge[1] = u_mutant.stage_valid[0];
    assign product_edge[0] = u_reference.stage_valid[1];
    assign product_edge[1] = u_mutant.stage_valid[1];

    always_ff @(posedge clk) begin
        if (operand_load) begin
            partial_stale <= 1'b1;
        end else if (partial_edge[0]) begin
            partial_stale <= 1'b0;
        end
        if (partial_edge[0] && partial_stale) begin
            product_stale <= 1'b1;
        end else if (product_edge[0]) begin
            product_stale <= 1'b0;
        end

        if (partial_edge[0] && partial_edge[1]) begin
            partial_apart <= 1'b0;
        end else if (partial_edge[1]) begin
            partial_apart <= partial_stale;
        end else if (partial_edge[0]) begin
            partial_apart <= 1'b1;
        end
        if (product_edge[0] && product_edge[1]) begin
            product_apart <= partial_apart;
        end else if (product_edge[1]) begin
            product_apart <= partial_apart || product_stale;
        end else if (product_edge[0]) begin
            product_apart <= 1'b1;
        end
    end

    always_comb begin
        for (int l = 0; l < LANES; l++) begin
            mutant_product_i[l] = product_apart ? own_product_i[l] : cut_product_i[l];
            mutant_product_q[l] = product_apart ? own_product_q[l] : cut_product_q[l];
        end
    end

    // The operand registers load together and must take the same operands
    always_comb begin
        a_operand_gate : assert (u_mutant.load_valid_pipe[4] == operand_load);
    end

    for (genvar l = 0; l < LANES; l++) begin : g_operand
        always_comb begin
            if (operand_load) begin
                a_operand : assert (u_mutant.g_lane[l].a_i == u_reference.g_lane[l].a_i
                                    && u_mutant.g_lane[l].a_q == u_reference.g_lane[l].a_q
                                    && u_mutant.g_lane[l].b_i == u_reference.g_lane[l].b_i
                                    && u_mutant.g_lane[l].b_q == u_reference.g_lane[l].b_q);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Rules of the driving units
    // ------------------------------------------------------------------------

    // Functional mode, with clk toggling in every step
    logic clk_phase;

    clock_phase u_clock_phase (
        .phase (clk_phase)
    );

    always_comb begin
        a_functional : assume (!scan_en);
        a_clock      : assume (clk == clk_phase);
    end

    // A load starts only while the lanes are idle
    always_comb begin
        if (IDLE_START && burst_start) begin
            a_idle_start : assume (u_reference.u_scheduler.phase == 2'd0 && u_reference.u_scheduler.drain == 4'd0);
        end
    end

    // run stays low from a load's start through the RUN_QUIET cycles after it
    logic [5:0] quiet_left = 6'd0;

    always_ff @(posedge clk) begin
        if (burst_start) begin
            quiet_left <= 6'(RUN_QUIET);
        end else if (quiet_left != 6'd0) begin
            quiet_left <= quiet_left - 6'd1;
        end
    end

    always_comb begin
        if (RUN_QUIET > 0 && (burst_start || quiet_left != 6'd0)) begin
            a_run_quiet : assume (!run);
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    // Reset is held from the start until the first clock edge
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            a_reset : assume (!rst_n);
        end
        a_outputs : assert (visible(mutant) == visible(reference));
    end

endmodule
