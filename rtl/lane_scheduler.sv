// ============================================================================
// lane_scheduler.sv      Symbol periods and slot issue
// ============================================================================

module lane_scheduler #(
    parameter int LANES = 6
) (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        burst_start,
    input  logic        run,
    input  logic [11:0] burst_len,
    input  logic [4:0]  dmax,
    input  logic [19:0] deskew,
    input  logic [13:0] in_count,
    input  logic        in_closed,
    input  logic [13:0] written,
    input  logic        err_valid,
    input  logic [11:0] err_index,

    output logic        period_start,
    output logic [11:0] period_index,

    output logic        head_read,
    output logic [4:0]  head_offset,
    output logic [2:0]  head_kind,
    output logic [55:0] read_point,

    output logic        issue_valid,
    output logic [6:0]  issue_base,

    output logic [11:0] z_index,
    output logic        z_first,
    output logic        z_last,

    output logic        e_copy,
    output logic        e_copy_zero,
    output logic        e_copy_parity,

    output logic        busy,
    output logic        done,
    output logic [12:0] symbols
);

    localparam int PRODUCT_CYCLES = (128 + LANES - 1) / LANES;
    localparam int PERIOD         = PRODUCT_CYCLES + 4;

    // The previous period's last operand load falls in cycle 1 of this one
    // and this period's first in cycle 6, so the error operand is copied in
    // between.
    localparam int COPY_CYCLE = 3;

    localparam logic [1:0] PHASE_IDLE   = 2'd0;
    localparam logic [1:0] PHASE_PRIME  = 2'd1;
    localparam logic [1:0] PHASE_PERIOD = 2'd2;

    logic [1:0]  phase;
    logic [5:0]  cycle;
    logic [12:0] next_symbol;
    logic [11:0] symbol;
    logic        primed;
    logic        symbol_last;
    logic        err_seen;
    logic [11:0] err_last;
    logic [3:0]  drain;

    // ------------------------------------------------------------------------
    // Start conditions
    // ------------------------------------------------------------------------

    logic [13:0] need_written;
    logic        samples_ready;
    logic        last_now;
    logic        never;
    logic        error_ready;
    logic        at_end;
    logic        can_start;
    logic        period_free;

    assign need_written  = {next_symbol, 1'b0} + 14'd2 + {9'd0, dmax};
    assign samples_ready = written >= need_written;
    assign last_now      = next_symbol == {1'b0, burst_len} - 13'd1;
    assign never         = in_closed && in_count < need_written;
    assign error_ready   = (next_symbol < 13'd2) || (err_seen && {1'b0, err_last} + 13'd2 >= next_symbol);
    assign at_end        = (next_symbol == {1'b0, burst_len}) || never;
    assign can_start     = run && !at_end && samples_ready && error_ready;
    assign period_free   = (phase == PHASE_IDLE)
                        || (phase == PHASE_PERIOD && cycle == 6'(PERIOD - 1));

    // ------------------------------------------------------------------------
    // Period state
    // ------------------------------------------------------------------------

    logic in_period;
    logic in_prime;
    logic open_period;
    logic load_symbol;
    logic count_symbol;

    assign in_period    = (phase == PHASE_PERIOD);
    assign in_prime     = (phase == PHASE_PRIME);
    assign open_period  = (period_free && can_start && primed) || (in_prime && cycle == 6'd1);
    assign load_symbol  = burst_start || (period_free && can_start) || (in_prime && cycle == 6'd1);
    assign count_symbol = burst_start || open_period;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            phase  <= PHASE_IDLE;
            cycle  <= 6'd0;
            primed <= 1'b0;
        end else if (burst_start) begin
            phase  <= PHASE_IDLE;
            cycle  <= 6'd0;
            primed <= 1'b0;
        end else if (period_free) begin
            cycle <= 6'd0;
            if (!can_start) begin
                phase <= PHASE_IDLE;
            end else if (!primed) begin
                phase  <= PHASE_PRIME;
                primed <= 1'b1;
            end else begin
                phase <= PHASE_PERIOD;
            end
        end else if (in_prime && cycle == 6'd1) begin
            phase <= PHASE_PERIOD;
            cycle <= 6'd0;
        end else begin
            cycle <= cycle + 6'd1;
        end
    end

    logic clk_symbol;
    logic clk_count;
    logic clk_error;

    clock_gate u_gate_symbol (
        .clk     (clk),
        .enable  (load_symbol),
        .scan_en (scan_en),
        .gclk    (clk_symbol)
    );

    clock_gate u_gate_count (
        .clk     (clk),
        .enable  (count_symbol),
        .scan_en (scan_en),
        .gclk    (clk_count)
    );

    clock_gate u_gate_error (
        .clk     (clk),
        .enable  (burst_start || err_valid),
        .scan_en (scan_en),
        .gclk    (clk_error)
    );

    // The first period after priming starts from symbol 0.
    always_ff @(posedge clk_symbol or negedge rst_n) begin
        if (!rst_n) begin
            symbol <= 12'd0;
        end else if (burst_start || (period_free && !primed)) begin
            symbol <= 12'd0;
        end else begin
            symbol <= next_symbol[11:0];
        end
    end

    always_ff @(posedge clk_count or negedge rst_n) begin
        if (!rst_n) begin
            next_symbol <= 13'd0;
            symbol_last <= 1'b0;
        end else if (burst_start) begin
            next_symbol <= 13'd0;
            symbol_last <= 1'b0;
        end else begin
            next_symbol <= next_symbol + 13'd1;
            symbol_last <= last_now;
        end
    end

    always_ff @(posedge clk_error or negedge rst_n) begin
        if (!rst_n) begin
            err_seen <= 1'b0;
            err_last <= 12'd0;
        end else if (burst_start) begin
            err_seen <= 1'b0;
            err_last <= 12'd0;
        end else begin
            err_seen <= 1'b1;
            err_last <= err_index;
        end
    end

    // ------------------------------------------------------------------------
    // End of burst
    // ------------------------------------------------------------------------

    // The drain covers the last tap write, six cycles after the period ends.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            drain <= 4'd0;
            done  <= 1'b0;
        end else if (burst_start) begin
            drain <= 4'd0;
            done  <= 1'b0;
        end else if (phase != PHASE_IDLE) begin
            drain <= 4'd10;
            done  <= 1'b0;
        end else if (drain != 4'd0) begin
            drain <= drain - 4'd1;
        end else begin
            done <= run && at_end;
        end
    end

    assign busy    = (phase != PHASE_IDLE) || (drain != 4'd0);
    assign symbols = next_symbol;

    // ------------------------------------------------------------------------
    // Head reads and read points
    // ------------------------------------------------------------------------

    assign period_start = in_period && cycle == 6'd0;
    assign period_index = symbol;

    always_comb begin
        head_read   = (in_period || in_prime) && cycle < 6'd2;
        head_offset = {3'd0, in_prime, cycle[0]};
        head_kind   = in_prime ? (cycle[0] ? 3'd4 : 3'd3) : (cycle[0] ? 3'd2 : 3'd1);
    end

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_point
            assign read_point[14*b +: 14] = {1'b0, symbol, 1'b1} + {9'd0, deskew[5*b +: 5]};
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Slot issue
    // ------------------------------------------------------------------------

    assign issue_valid = in_period && cycle >= 6'd2 && cycle < 6'(PRODUCT_CYCLES + 2);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            issue_base <= 7'd0;
        end else if (!issue_valid) begin
            issue_base <= 7'd0;
        end else begin
            issue_base <= issue_base + 7'(LANES);
        end
    end

    // ------------------------------------------------------------------------
    // Symbol flags and error copy
    // ------------------------------------------------------------------------

    logic clk_flags;

    clock_gate u_gate_flags (
        .clk     (clk),
        .enable  (in_period && cycle == 6'(PRODUCT_CYCLES + 1)),
        .scan_en (scan_en),
        .gclk    (clk_flags)
    );

    always_ff @(posedge clk_flags or negedge rst_n) begin
        if (!rst_n) begin
            z_index <= 12'd0;
            z_first <= 1'b0;
            z_last  <= 1'b0;
        end else begin
            z_index <= symbol;
            z_first <= symbol == 12'd0;
            z_last  <= symbol_last;
        end
    end

    assign e_copy        = in_period && cycle == 6'(COPY_CYCLE);
    assign e_copy_zero   = symbol < 12'd2;
    assign e_copy_parity = symbol[0];

endmodule
