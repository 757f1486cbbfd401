// ============================================================================
// lane_branch.sv         Window, error and tap update of one branch
// ============================================================================

module lane_branch (
    input  logic               clk,
    input  logic               clk_data,
    input  logic               rst_n,
    input  logic               scan_en,
    input  logic               busy,

    input  logic [31:0]        tap_dout,
    input  logic [15:0]        hist_dout,
    input  logic [2:0]         hist_kind,
    input  logic               hist_zero,

    input  logic               err_valid,
    input  logic               err_parity,
    input  logic [11:0]        err_i,
    input  logic [11:0]        err_q,
    input  logic               e_copy,
    input  logic               e_copy_zero,
    input  logic               e_copy_parity,

    input  logic [3:0]         f_tap,
    input  logic               f_same,
    output logic signed [15:0] fa_i,
    output logic signed [15:0] fa_q,
    output logic signed [7:0]  fb_i,
    output logic signed [7:0]  fb_q,
    output logic signed [15:0] ua_i,
    output logic signed [15:0] ua_q,
    output logic signed [7:0]  ub_i,
    output logic signed [7:0]  ub_q,

    input  logic               f_prod_valid,
    input  logic               f_prod_first,
    input  logic               f_prod_last,
    input  logic signed [24:0] f_prod_i,
    input  logic signed [24:0] f_prod_q,
    input  logic               u_prod_valid,
    input  logic [3:0]         u_prod_tap,
    input  logic signed [24:0] u_prod_i,
    input  logic signed [24:0] u_prod_q,
    input  logic [3:0]         mu,

    output logic signed [15:0] z_i,
    output logic signed [15:0] z_q,

    output logic               tap_write,
    output logic [3:0]         tap_write_addr,
    output logic [31:0]        tap_write_data
);

    localparam logic [2:0] KIND_HEAD0  = 3'd1;
    localparam logic [2:0] KIND_HEAD1  = 3'd2;
    localparam logic [2:0] KIND_PRIME0 = 3'd3;
    localparam logic [2:0] KIND_PRIME1 = 3'd4;
    localparam logic [2:0] KIND_TAIL   = 3'd5;

    // ------------------------------------------------------------------------
    // Read registers
    // ------------------------------------------------------------------------

    logic [31:0] read_tap;
    logic [15:0] read_sample;
    logic [2:0]  read_kind;

    always_ff @(posedge clk_data) begin
        read_tap    <= tap_dout;
        read_sample <= hist_zero ? 16'h0000 : hist_dout;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_kind <= 3'd0;
        end else begin
            read_kind <= hist_kind;
        end
    end

    // ------------------------------------------------------------------------
    // Tap delay to the write stage
    // ------------------------------------------------------------------------

    logic [31:0] tap_delay [1:4];

    always_ff @(posedge clk_data) begin
        tap_delay[1] <= read_tap;
        tap_delay[2] <= tap_delay[1];
        tap_delay[3] <= tap_delay[2];
        tap_delay[4] <= tap_delay[3];
    end

    // ------------------------------------------------------------------------
    // Head and tail windows
    // ------------------------------------------------------------------------

    // Packed, so that synthesis keeps the entries as registers, each on
    // the clock gate of its own pair.
    logic [0:3][15:0] head;
    logic [15:0] tail [0:4];

    // The window banks run from clk with the lanes' busy term in their
    // enables, so no gate stands behind the clk_data gate.
    logic load_head_even;
    logic load_head_odd;
    logic clk_head [0:3];
    logic clk_tail;

    assign load_head_even = read_kind == KIND_HEAD0 || read_kind == KIND_PRIME0;
    assign load_head_odd  = read_kind == KIND_HEAD1 || read_kind == KIND_PRIME1;

    clock_gate u_gate_head_0 (
        .clk     (clk),
        .enable  (busy && load_head_even),
        .scan_en (scan_en),
        .gclk    (clk_head[0])
    );

    clock_gate u_gate_head_1 (
        .clk     (clk),
        .enable  (busy && load_head_odd),
        .scan_en (scan_en),
        .gclk    (clk_head[1])
    );

    clock_gate u_gate_head_2 (
        .clk     (clk),
        .enable  (busy && read_kind == KIND_HEAD0),
        .scan_en (scan_en),
        .gclk    (clk_head[2])
    );

    clock_gate u_gate_head_3 (
        .clk     (clk),
        .enable  (busy && read_kind == KIND_HEAD1),
        .scan_en (scan_en),
        .gclk    (clk_head[3])
    );

    clock_gate u_gate_tail (
        .clk     (clk),
        .enable  (busy && read_kind == KIND_TAIL),
        .scan_en (scan_en),
        .gclk    (clk_tail)
    );

    always_ff @(posedge clk_head[0]) begin
        head[0] <= read_sample;
    end

    always_ff @(posedge clk_head[1]) begin
        head[1] <= read_sample;
    end

    always_ff @(posedge clk_head[2]) begin
        head[2] <= head[0];
    end

    always_ff @(posedge clk_head[3]) begin
        head[3] <= head[1];
    end

    always_ff @(posedge clk_tail) begin
        tail[0] <= read_sample;
        tail[1] <= tail[0];
        tail[2] <= tail[1];
        tail[3] <= tail[2];
        tail[4] <= tail[3];
    end

    // ------------------------------------------------------------------------
    // Branch error staging
    // ------------------------------------------------------------------------

    // Two staging registers, selected by the parity of the symbol index,
    // because period n+2 can be held for samples until e_b(n+1) has arrived.
    logic [0:1][11:0] stage_i;
    logic [11:0] e_operand_i;
    logic [11:0] e_operand_q;
    logic [0:1][11:0] stage_q;

    logic clk_stage [0:1];
    logic clk_operand;

    clock_gate u_gate_stage_0 (
        .clk     (clk),
        .enable  (err_valid && !err_parity),
        .scan_en (scan_en),
        .gclk    (clk_stage[0])
    );

    clock_gate u_gate_stage_1 (
        .clk     (clk),
        .enable  (err_valid && err_parity),
        .scan_en (scan_en),
        .gclk    (clk_stage[1])
    );

    clock_gate u_gate_operand (
        .clk     (clk),
        .enable  (e_copy),
        .scan_en (scan_en),
        .gclk    (clk_operand)
    );

    always_ff @(posedge clk_stage[0]) begin
        stage_i[0] <= err_i;
        stage_q[0] <= err_q;
    end

    always_ff @(posedge clk_stage[1]) begin
        stage_i[1] <= err_i;
        stage_q[1] <= err_q;
    end

    always_ff @(posedge clk_operand or negedge rst_n) begin
        if (!rst_n) begin
            e_operand_i <= 12'h000;
            e_operand_q <= 12'h000;
        end else begin
            e_operand_i <= e_copy_zero ? 12'h000 : stage_i[e_copy_parity];
            e_operand_q <= e_copy_zero ? 12'h000 : stage_q[e_copy_parity];
        end
    end

    // ------------------------------------------------------------------------
    // Operand candidates
    // ------------------------------------------------------------------------

    logic [31:0] f_tap_word;
    logic [15:0] f_sample;

    assign f_tap_word = f_same ? read_tap : tap_delay[1];

    always_comb begin
        if (f_tap < 4'd4) begin
            f_sample = head[f_tap[1:0]];
        end else if (f_same) begin
            f_sample = tail[3];
        end else begin
            f_sample = tail[4];
        end
    end

    assign fa_i = f_tap_word[31:16];
    assign fa_q = f_tap_word[15:0];
    assign fb_i = f_sample[15:8];
    assign fb_q = f_sample[7:0];

    // The update multiplies by the conjugate sample, and a derotated Q of at
    // most 127 in magnitude negates without overflow.
    assign ua_i = {{4{e_operand_i[11]}}, e_operand_i};
    assign ua_q = {{4{e_operand_q[11]}}, e_operand_q};
    assign ub_i = read_sample[15:8];
    assign ub_q = -read_sample[7:0];

    // ------------------------------------------------------------------------
    // Filter accumulation
    // ------------------------------------------------------------------------

    logic signed [29:0] acc_i;
    logic signed [29:0] acc_q;
    logic signed [29:0] sum_i;
    logic signed [29:0] sum_q;

    assign sum_i = acc_i + 30'(f_prod_i);
    assign sum_q = acc_q + 30'(f_prod_q);

    function automatic logic signed [15:0] round_z(input logic signed [22:0] shifted);
        if (shifted > 23'sd32767) begin
            round_z = 16'sh7FFF;
        end else if (shifted < -23'sd32768) begin
            round_z = -16'sh8000;
        end else begin
            round_z = shifted[15:0];
        end
    endfunction

    logic clk_acc;
    logic clk_z;

    clock_gate u_gate_acc (
        .clk     (clk),
        .enable  (busy && f_prod_valid),
        .scan_en (scan_en),
        .gclk    (clk_acc)
    );

    clock_gate u_gate_z (
        .clk     (clk),
        .enable  (busy && f_prod_valid && f_prod_last),
        .scan_en (scan_en),
        .gclk    (clk_z)
    );

    // The rounding constant of z is the accumulator's start value.
    always_ff @(posedge clk_acc) begin
        if (f_prod_first) begin
            acc_i <= 30'sd64 + 30'(f_prod_i);
            acc_q <= 30'sd64 + 30'(f_prod_q);
        end else begin
            acc_i <= sum_i;
            acc_q <= sum_q;
        end
    end

    always_ff @(posedge clk_z) begin
        z_i <= round_z(sum_i[29:7]);
        z_q <= round_z(sum_q[29:7]);
    end

    // ------------------------------------------------------------------------
    // Tap update
    // ------------------------------------------------------------------------

    function automatic logic signed [15:0] step(input logic signed [24:0] product,
                                                input logic [3:0]         shift);
        logic signed [24:0] rounded;
        rounded = product + (25'sd64 <<< shift);
        step    = 16'(rounded >>> (5'd7 + {1'b0, shift}));
    endfunction

    function automatic logic [15:0] saturate_tap(input logic signed [15:0] tap,
                                                 input logic signed [15:0] delta);
        logic signed [16:0] total;
        total = 17'(tap) + 17'(delta);
        if (total > 17'sd32767) begin
            saturate_tap = 16'h7FFF;
        end else if (total < -17'sd32768) begin
            saturate_tap = 16'h8000;
        end else begin
            saturate_tap = total[15:0];
        end
    endfunction

    logic signed [15:0] delta_i;
    logic signed [15:0] delta_q;
    logic [3:0]         delta_tap;
    logic               delta_valid;

    always_ff @(posedge clk_data) begin
        delta_i   <= step(u_prod_i, mu);
        delta_q   <= step(u_prod_q, mu);
        delta_tap <= u_prod_tap;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delta_valid <= 1'b0;
        end else begin
            delta_valid <= u_prod_valid;
        end
    end

    assign tap_write      = delta_valid;
    assign tap_write_addr = delta_tap;
    assign tap_write_data = {saturate_tap(tap_delay[4][31:16], delta_i),
                             saturate_tap(tap_delay[4][15:0], delta_q)};

endmodule
