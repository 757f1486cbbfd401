// ============================================================================
// lane_pool.sv           MAC lanes, slot schedule and memory ports
// ============================================================================

module lane_pool #(
    parameter int LANES = 6
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Burst
    input  logic         burst_start,
    input  logic         run,
    input  logic [11:0]  burst_len,
    input  logic [4:0]   dmax,
    input  logic [19:0]  deskew,
    input  logic [3:0]   mu,
    input  logic [13:0]  in_count,
    input  logic         in_closed,
    output logic         done,
    output logic [12:0]  symbols,
    output logic         hist_empty,

    // Derotated samples
    input  logic         sample_reserve,
    input  logic [3:0]   sample_valid,
    input  logic [15:0]  sample,
    output logic         sample_room,

    // Combiner
    output logic         period_start,
    output logic [11:0]  period_index,
    output logic         z_valid,
    output logic [63:0]  z_i,
    output logic [63:0]  z_q,
    output logic [11:0]  z_index,
    output logic         z_first,
    output logic         z_last,
    input  logic         err_valid,
    input  logic [11:0]  err_index,
    input  logic [47:0]  err_i,
    input  logic [47:0]  err_q,

    // Sequencer access to the tap memories
    input  logic         seq_tap_own,
    input  logic [3:0]   seq_tap_read,
    input  logic [7:0]   seq_tap_read_addr,
    input  logic [3:0]   seq_tap_write,
    input  logic [7:0]   seq_tap_write_addr,
    input  logic [127:0] seq_tap_write_data,

    // History memories
    output logic [3:0]   hist_men,
    output logic [3:0]   hist_wen,
    output logic [3:0]   hist_ren,
    output logic [31:0]  hist_addr,
    output logic [63:0]  hist_din,
    input  logic [63:0]  hist_dout,

    // Tap memories
    output logic [3:0]   tap_a_men,
    output logic [3:0]   tap_a_ren,
    output logic [31:0]  tap_a_addr,
    input  logic [127:0] tap_a_dout,
    output logic [3:0]   tap_b_men,
    output logic [3:0]   tap_b_wen,
    output logic [31:0]  tap_b_addr,
    output logic [127:0] tap_b_din
);

    // ------------------------------------------------------------------------
    // Scheduler
    // ------------------------------------------------------------------------

    logic        head_read;
    logic [4:0]  head_offset;
    logic [2:0]  head_kind;
    logic [55:0] read_point;
    logic        issue_valid;
    logic [6:0]  issue_base;
    logic        e_copy;
    logic        e_copy_zero;
    logic        e_copy_parity;
    logic        busy;
    logic [13:0] written [0:3];
    logic [13:0] written_min;

    lane_scheduler #(
        .LANES (LANES)
    ) u_scheduler (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (scan_en),
        .burst_start   (burst_start),
        .run           (run),
        .burst_len     (burst_len),
        .dmax          (dmax),
        .deskew        (deskew),
        .in_count      (in_count),
        .in_closed     (in_closed),
        .written       (written_min),
        .err_valid     (err_valid),
        .err_index     (err_index),
        .period_start  (period_start),
        .period_index  (period_index),
        .head_read     (head_read),
        .head_offset   (head_offset),
        .head_kind     (head_kind),
        .read_point    (read_point),
        .issue_valid   (issue_valid),
        .issue_base    (issue_base),
        .z_index       (z_index),
        .z_first       (z_first),
        .z_last        (z_last),
        .e_copy        (e_copy),
        .e_copy_zero   (e_copy_zero),
        .e_copy_parity (e_copy_parity),
        .busy          (busy),
        .done          (done),
        .symbols       (symbols)
    );

    always_comb begin
        written_min = written[0];
        for (int b = 1; b < 4; b++) begin
            if (written[b] < written_min) begin
                written_min = written[b];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Slot issue per branch
    // ------------------------------------------------------------------------

    logic [3:0] issue_branch;
    logic [3:0] issue_tap [0:3];

    always_comb begin
        issue_branch = 4'b0000;
        for (int b = 0; b < 4; b++) begin
            issue_tap[b] = 4'd0;
        end
        for (int l = 0; l < LANES; l++) begin
            logic [7:0] op;
            op = {1'b0, issue_base} + 8'(l);
            if (issue_valid && op < 8'd128 && !op[0]) begin
                issue_branch[op[2:1]] = 1'b1;
                issue_tap[op[2:1]]    = op[6:3];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Issue pipeline to the operand load
    // ------------------------------------------------------------------------

    // Read data reach the branch read registers four cycles after issue:
    // port register, macro, capture register, read register.
    logic       load_valid_pipe [1:4];
    logic [6:0] load_base_pipe  [1:4];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int s = 1; s <= 4; s++) begin
                load_valid_pipe[s] <= 1'b0;
                load_base_pipe[s]  <= 7'd0;
            end
        end else begin
            load_valid_pipe[1] <= issue_valid;
            load_base_pipe[1]  <= issue_base;
            for (int s = 2; s <= 4; s++) begin
                load_valid_pipe[s] <= load_valid_pipe[s-1];
                load_base_pipe[s]  <= load_base_pipe[s-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Clock gates
    // ------------------------------------------------------------------------

    logic stage_valid [0:1];
    logic clk_operand;
    logic clk_partial;
    logic clk_product;
    logic clk_branch;

    clock_gate u_gate_operand (
        .clk     (clk),
        .enable  (load_valid_pipe[4]),
        .scan_en (scan_en),
        .gclk    (clk_operand)
    );

    clock_gate u_gate_partial (
        .clk     (clk),
        .enable  (stage_valid[0]),
        .scan_en (scan_en),
        .gclk    (clk_partial)
    );

    clock_gate u_gate_product (
        .clk     (clk),
        .enable  (stage_valid[1]),
        .scan_en (scan_en),
        .gclk    (clk_product)
    );

    clock_gate u_gate_branch (
        .clk     (clk),
        .enable  (busy),
        .scan_en (scan_en),
        .gclk    (clk_branch)
    );

    // ------------------------------------------------------------------------
    // Operand load decode
    // ------------------------------------------------------------------------

    logic        lane_valid [0:LANES-1];
    logic        lane_filter [0:LANES-1];
    logic [1:0]  lane_branch [0:LANES-1];
    logic [3:0]  lane_tap [0:LANES-1];
    logic [3:0]  f_tap [0:3];
    logic [3:0]  f_same;

    always_comb begin
        f_same = 4'b0000;
        for (int b = 0; b < 4; b++) begin
            f_tap[b] = 4'd0;
        end
        for (int l = 0; l < LANES; l++) begin
            logic [7:0] op;
            op             = {1'b0, load_base_pipe[4]} + 8'(l);
            lane_valid[l]  = load_valid_pipe[4] && op < 8'd128;
            lane_filter[l] = op[0];
            lane_branch[l] = op[2:1];
            lane_tap[l]    = op[6:3];
            // A filter product in lane 0 belongs to a slot whose update
            // product was issued in the cycle before.
            if (lane_valid[l] && op[0]) begin
                f_tap[op[2:1]]  = op[6:3];
                f_same[op[2:1]] = (l != 0);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Branches
    // ------------------------------------------------------------------------

    logic signed [15:0] fa_i [0:3];
    logic signed [15:0] fa_q [0:3];
    logic signed [7:0]  fb_i [0:3];
    logic signed [7:0]  fb_q [0:3];
    logic signed [15:0] ua_i [0:3];
    logic signed [15:0] ua_q [0:3];
    logic signed [7:0]  ub_i [0:3];
    logic signed [7:0]  ub_q [0:3];

    logic               f_prod_valid [0:3];
    logic [3:0]         f_prod_tap   [0:3];
    logic signed [24:0] f_prod_i     [0:3];
    logic signed [24:0] f_prod_q     [0:3];
    logic               u_prod_valid [0:3];
    logic [3:0]         u_prod_tap   [0:3];
    logic signed [24:0] u_prod_i     [0:3];
    logic signed [24:0] u_prod_q     [0:3];

    logic [3:0]  hist_room;
    logic [3:0]  hist_idle;
    logic [2:0]  dout_kind [0:3];
    logic [3:0]  dout_zero;
    logic [3:0]  lane_tap_write;
    logic [3:0]  lane_tap_write_addr [0:3];
    logic [31:0] lane_tap_write_data [0:3];

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_branch
            logic        hist_read;
            logic [4:0]  hist_offset;
            logic [2:0]  hist_kind;

            assign hist_read   = head_read || issue_branch[b];
            assign hist_offset = head_read ? head_offset : 5'd4 + {1'b0, issue_tap[b]};
            assign hist_kind   = head_read ? head_kind : 3'd5;

            lane_hist_port u_hist_port (
                .clk          (clk),
                .rst_n        (rst_n),
                .scan_en      (scan_en),
                .burst_start  (burst_start),
                .read_req     (hist_read),
                .read_offset  (hist_offset),
                .read_kind    (hist_kind),
                .read_point   (read_point[14*b +: 14]),
                .reserve      (sample_reserve),
                .sample_valid (sample_valid[b]),
                .sample       (sample),
                .room         (hist_room[b]),
                .empty        (hist_idle[b]),
                .written      (written[b]),
                .men          (hist_men[b]),
                .wen          (hist_wen[b]),
                .ren          (hist_ren[b]),
                .addr         (hist_addr[8*b +: 8]),
                .din          (hist_din[16*b +: 16]),
                .dout_kind    (dout_kind[b]),
                .dout_zero    (dout_zero[b])
            );

            lane_tap_port u_tap_port (
                .clk             (clk),
                .rst_n           (rst_n),
                .seq_own         (seq_tap_own),
                .lane_read       (issue_branch[b]),
                .lane_read_addr  (issue_tap[b]),
                .lane_write      (lane_tap_write[b]),
                .lane_write_addr (lane_tap_write_addr[b]),
                .lane_write_data (lane_tap_write_data[b]),
                .seq_read        (seq_tap_read[b]),
                .seq_read_addr   (seq_tap_read_addr),
                .seq_write       (seq_tap_write[b]),
                .seq_write_addr  (seq_tap_write_addr),
                .seq_write_data  (seq_tap_write_data[32*b +: 32]),
                .a_men           (tap_a_men[b]),
                .a_ren           (tap_a_ren[b]),
                .a_addr          (tap_a_addr[8*b +: 8]),
                .b_men           (tap_b_men[b]),
                .b_wen           (tap_b_wen[b]),
                .b_addr          (tap_b_addr[8*b +: 8]),
                .b_din           (tap_b_din[32*b +: 32])
            );

            lane_branch u_branch (
                .clk            (clk),
                .clk_data       (clk_branch),
                .rst_n          (rst_n),
                .scan_en        (scan_en),
                .busy           (busy),
                .tap_dout       (tap_a_dout[32*b +: 32]),
                .hist_dout      (hist_dout[16*b +: 16]),
                .hist_kind      (dout_kind[b]),
                .hist_zero      (dout_zero[b]),
                .err_valid      (err_valid),
                .err_parity     (err_index[0]),
                .err_i          (err_i[12*b +: 12]),
                .err_q          (err_q[12*b +: 12]),
                .e_copy         (e_copy),
                .e_copy_zero    (e_copy_zero),
                .e_copy_parity  (e_copy_parity),
                .f_tap          (f_tap[b]),
                .f_same         (f_same[b]),
                .fa_i           (fa_i[b]),
                .fa_q           (fa_q[b]),
                .fb_i           (fb_i[b]),
                .fb_q           (fb_q[b]),
                .ua_i           (ua_i[b]),
                .ua_q           (ua_q[b]),
                .ub_i           (ub_i[b]),
                .ub_q           (ub_q[b]),
                .f_prod_valid   (f_prod_valid[b]),
                .f_prod_first   (f_prod_tap[b] == 4'd0),
                .f_prod_last    (f_prod_tap[b] == 4'd15),
                .f_prod_i       (f_prod_i[b]),
                .f_prod_q       (f_prod_q[b]),
                .u_prod_valid   (u_prod_valid[b]),
                .u_prod_tap     (u_prod_tap[b]),
                .u_prod_i       (u_prod_i[b]),
                .u_prod_q       (u_prod_q[b]),
                .mu             (mu),
                .z_i            (z_i[16*b +: 16]),
                .z_q            (z_q[16*b +: 16]),
                .tap_write      (lane_tap_write[b]),
                .tap_write_addr (lane_tap_write_addr[b]),
                .tap_write_data (lane_tap_write_data[b])
            );
        end
    endgenerate

    assign sample_room = &hist_room;
    assign hist_empty  = &hist_idle;

    // ------------------------------------------------------------------------
    // Lanes
    // ------------------------------------------------------------------------

    logic               s0_valid  [0:LANES-1];
    logic               s0_filter [0:LANES-1];
    logic [1:0]         s0_branch [0:LANES-1];
    logic [3:0]         s0_tap    [0:LANES-1];
    logic               s1_valid  [0:LANES-1];
    logic               s1_filter [0:LANES-1];
    logic [1:0]         s1_branch [0:LANES-1];
    logic [3:0]         s1_tap    [0:LANES-1];
    logic               s2_valid  [0:LANES-1];
    logic               s2_filter [0:LANES-1];
    logic [1:0]         s2_branch [0:LANES-1];
    logic [3:0]         s2_tap    [0:LANES-1];
    logic signed [24:0] product_i [0:LANES-1];
    logic signed [24:0] product_q [0:LANES-1];

    genvar l;
    generate
        for (l = 0; l < LANES; l = l + 1) begin : g_lane
            logic signed [15:0] a_i;
            logic signed [15:0] a_q;
            logic signed [7:0]  b_i;
            logic signed [7:0]  b_q;

            assign a_i = lane_filter[l] ? fa_i[lane_branch[l]] : ua_i[lane_branch[l]];
            assign a_q = lane_filter[l] ? fa_q[lane_branch[l]] : ua_q[lane_branch[l]];
            assign b_i = lane_filter[l] ? fb_i[lane_branch[l]] : ub_i[lane_branch[l]];
            assign b_q = lane_filter[l] ? fb_q[lane_branch[l]] : ub_q[lane_branch[l]];

            lane_mac u_mac (
                .clk_operand (clk_operand),
                .clk_partial (clk_partial),
                .clk_product (clk_product),
                .a_i         (a_i),
                .a_q         (a_q),
                .b_i         (b_i),
                .b_q         (b_q),
                .p_i         (product_i[l]),
                .p_q         (product_q[l])
            );

            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    s0_valid[l] <= 1'b0;
                    s1_valid[l] <= 1'b0;
                    s2_valid[l] <= 1'b0;
                end else begin
                    s0_valid[l] <= lane_valid[l];
                    s1_valid[l] <= s0_valid[l];
                    s2_valid[l] <= s1_valid[l];
                end
            end

            always_ff @(posedge clk) begin
                s0_filter[l] <= lane_filter[l];
                s0_branch[l] <= lane_branch[l];
                s0_tap[l]    <= lane_tap[l];
                s1_filter[l] <= s0_filter[l];
                s1_branch[l] <= s0_branch[l];
                s1_tap[l]    <= s0_tap[l];
                s2_filter[l] <= s1_filter[l];
                s2_branch[l] <= s1_branch[l];
                s2_tap[l]    <= s1_tap[l];
            end
        end
    endgenerate

    always_comb begin
        stage_valid[0] = 1'b0;
        stage_valid[1] = 1'b0;
        for (int i = 0; i < LANES; i++) begin
            stage_valid[0] = stage_valid[0] | s0_valid[i];
            stage_valid[1] = stage_valid[1] | s1_valid[i];
        end
    end

    // ------------------------------------------------------------------------
    // Products to the branches
    // ------------------------------------------------------------------------

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            f_prod_valid[i] = 1'b0;
            f_prod_tap[i]   = 4'd0;
            f_prod_i[i]     = 25'sd0;
            f_prod_q[i]     = 25'sd0;
            u_prod_valid[i] = 1'b0;
            u_prod_tap[i]   = 4'd0;
            u_prod_i[i]     = 25'sd0;
            u_prod_q[i]     = 25'sd0;
        end
        for (int j = 0; j < LANES; j++) begin
            for (int i = 0; i < 4; i++) begin
                if (s2_valid[j] && s2_branch[j] == 2'(i)) begin
                    if (s2_filter[j]) begin
                        f_prod_valid[i] = 1'b1;
                        f_prod_tap[i]   = f_prod_tap[i] | s2_tap[j];
                        f_prod_i[i]     = f_prod_i[i] | product_i[j];
                        f_prod_q[i]     = f_prod_q[i] | product_q[j];
                    end else begin
                        u_prod_valid[i] = 1'b1;
                        u_prod_tap[i]   = u_prod_tap[i] | s2_tap[j];
                        u_prod_i[i]     = u_prod_i[i] | product_i[j];
                        u_prod_q[i]     = u_prod_q[i] | product_q[j];
                    end
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Branch outputs
    // ------------------------------------------------------------------------

    // Slot 63 carries the last filter product of every period.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            z_valid <= 1'b0;
        end else begin
            z_valid <= f_prod_valid[3] && f_prod_tap[3] == 4'd15;
        end
    end

endmodule
