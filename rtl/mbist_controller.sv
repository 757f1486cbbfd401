// ============================================================================
// mbist_controller.sv    March C- controller for the ten macros
// ============================================================================

module mbist_controller (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        mbist_start,
    input  logic        mbist_allowed,
    output logic        mbist_busy,
    output logic        mbist_end,
    output logic        func_hold,
    output logic        bist_en_a,
    output logic        bist_en_b,
    output logic        bist_men,
    output logic        bist_wen,
    output logic        bist_ren,
    output logic [7:0]  bist_addr,
    output logic [31:0] bist_din,
    input  logic [15:0] hist0_dout,
    input  logic [15:0] hist1_dout,
    input  logic [15:0] hist2_dout,
    input  logic [15:0] hist3_dout,
    input  logic [31:0] tapm0_a_dout,
    input  logic [31:0] tapm0_b_dout,
    input  logic [31:0] tapm1_a_dout,
    input  logic [31:0] tapm1_b_dout,
    input  logic [31:0] tapm2_a_dout,
    input  logic [31:0] tapm2_b_dout,
    input  logic [31:0] tapm3_a_dout,
    input  logic [31:0] tapm3_b_dout,
    input  logic [15:0] train_dout,
    input  logic [31:0] soft_a_dout,
    input  logic [31:0] soft_b_dout,
    output logic        mbist_done,
    output logic        mbist_pass,
    output logic        mbist_refused,
    output logic [9:0]  mbist_fail,
    output logic [12:0] mbist_cycles
);

    typedef enum logic [2:0] {
        IDLE,
        CONFIRM,
        SETUP,
        OPEN,
        MARCH,
        CLOSE,
        FINISH
    } state_t;

    state_t      state;
    logic        phase_b;
    logic [2:0]  element;
    logic        step;
    logic [7:0]  address;

    // ------------------------------------------------------------------------
    // Unit clock gate
    // ------------------------------------------------------------------------

    // Outside a run every register holds once the state is IDLE, no start is
    // seen, the end pulse and the compare strobes have cleared and the
    // expected bit has settled on ~element[0]. The start from the TAP wakes
    // the gate in the cycle it arrives.
    logic read_a_d1;
    logic read_b_d1;
    logic expect_d1;
    logic check_a;
    logic check_b;
    logic expect_bit;
    logic awake;
    logic clk_unit;

    assign awake = state != IDLE || mbist_start || mbist_end || func_hold
                || read_a_d1 || read_b_d1 || check_a || check_b
                || expect_d1 == element[0] || expect_bit != expect_d1;

    clock_gate u_gate_unit (
        .clk     (clk),
        .enable  (awake),
        .scan_en (scan_en),
        .gclk    (clk_unit)
    );

    // ------------------------------------------------------------------------
    // March C- decode
    // ------------------------------------------------------------------------

    // Elements 0 to 5 are w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0 and
    // r0. Odd elements write ones and even ones read ones, so the write data
    // is element[0] and the expected read data its inverse.
    logic        down;
    logic        single;
    logic        write_op;
    logic        last_address;
    logic        keep_address;
    logic        element_end;
    logic [7:0]  address_next;

    assign down         = (element == 3'd3) | (element == 3'd4);
    assign single       = (element == 3'd0) | (element == 3'd5);
    assign write_op     = (element == 3'd0) | (~single & step);
    assign last_address = address == {8{~down}};
    assign element_end  = (single | step) & last_address;
    assign address_next = down ? address - 8'd1 : address + 8'd1;

    // The direction turns after elements 2 and 4, where the next element
    // starts on the address the last one ended on.
    assign keep_address = last_address & ((element == 3'd2) | (element == 3'd4));

    assign bist_men  = state == MARCH;
    assign bist_wen  = bist_men & write_op;
    assign bist_ren  = bist_men & ~write_op;
    assign bist_addr = address;
    assign bist_din  = {32{element[0]}};

    // ------------------------------------------------------------------------
    // Sequencer
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            state         <= IDLE;
            phase_b       <= 1'b0;
            element       <= 3'd0;
            step          <= 1'b0;
            address       <= 8'd0;
            mbist_busy    <= 1'b0;
            func_hold     <= 1'b0;
            bist_en_a     <= 1'b0;
            bist_en_b     <= 1'b0;
            mbist_end     <= 1'b0;
            mbist_done    <= 1'b0;
            mbist_refused <= 1'b0;
            mbist_cycles  <= 13'd0;
        end else begin
            mbist_end <= 1'b0;

            if (func_hold) begin
                mbist_cycles <= mbist_cycles + 13'd1;
            end

            case (state)
                IDLE: begin
                    if (mbist_start & mbist_allowed) begin
                        mbist_busy <= 1'b1;
                        state      <= CONFIRM;
                    end
                end

                // A strobe or ring access taken in the start cycle shows as
                // mbist_allowed low here, and the run is then refused before
                // any memory enable is held.
                CONFIRM: begin
                    if (mbist_allowed) begin
                        func_hold     <= 1'b1;
                        mbist_done    <= 1'b0;
                        mbist_refused <= 1'b0;
                        mbist_cycles  <= 13'd1;
                        state         <= SETUP;
                    end else begin
                        mbist_busy    <= 1'b0;
                        mbist_refused <= 1'b1;
                        state         <= IDLE;
                    end
                end

                SETUP: begin
                    bist_en_a <= 1'b1;
                    state     <= OPEN;
                end

                OPEN: begin
                    state <= MARCH;
                end

                MARCH: begin
                    if (single | step) begin
                        step <= 1'b0;
                        if (!keep_address) begin
                            address <= address_next;
                        end
                        if (element_end) begin
                            if (element == 3'd5) begin
                                element <= 3'd0;
                                state   <= CLOSE;
                            end else begin
                                element <= element + 3'd1;
                            end
                        end
                    end else begin
                        step <= 1'b1;
                    end
                end

                // Port A is closed and port B opened on the same edge, with
                // quiet cycles on either side.
                CLOSE: begin
                    if (!phase_b) begin
                        bist_en_a <= 1'b0;
                        bist_en_b <= 1'b1;
                        phase_b   <= 1'b1;
                        state     <= OPEN;
                    end else begin
                        bist_en_b <= 1'b0;
                        state     <= FINISH;
                    end
                end

                FINISH: begin
                    mbist_busy <= 1'b0;
                    func_hold  <= 1'b0;
                    mbist_done <= 1'b1;
                    mbist_end  <= 1'b1;
                    phase_b    <= 1'b0;
                    state      <= IDLE;
                end

                default: begin
                    state <= IDLE;
                end
            endcase

            if (mbist_start & ((state != IDLE) | ~mbist_allowed)) begin
                mbist_refused <= 1'b1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Compare strobes
    // ------------------------------------------------------------------------

    // A read issued in cycle t shows on the wrappers' dout in cycle t+2.
    logic clear;

    always_ff @(posedge clk_unit or negedge rst_n) begin
        if (!rst_n) begin
            read_a_d1  <= 1'b0;
            read_b_d1  <= 1'b0;
            expect_d1  <= 1'b0;
            check_a    <= 1'b0;
            check_b    <= 1'b0;
            expect_bit <= 1'b0;
        end else begin
            read_a_d1  <= bist_ren & ~phase_b;
            read_b_d1  <= bist_ren & phase_b;
            expect_d1  <= ~element[0];
            check_a    <= read_a_d1;
            check_b    <= read_b_d1;
            expect_bit <= expect_d1;
        end
    end

    assign clear = state == SETUP;

    // ------------------------------------------------------------------------
    // Comparators
    // ------------------------------------------------------------------------

    mbist_compare #(.WIDTH(16)) u_cmp_hist0 (
        .clk        (clk_unit),
        .rst_n      (rst_n),
        .clear      (clear),
        .check_a    (check_a),
        .check_b    (1'b0),
        .expect_bit (expect_bit),
        .dout_a     (hist0_dout),
        .dout_b     (16'h0),
        .fail       (mbist_fail[0])
    );

    mbist_compare #(.WIDTH(16)) u_cmp_hist1 (
        .clk        (clk_unit),
        .rst_n      (rst_n),
        .clear      (clear),
        .check_a    (check_a),
        .check_b    (1'b0),
        .expect_bit (expect_bit),
        .dout_a     (hist1_dout),
        .dout_b     (16'h0),
        .fail       (mbist_fail[1])
    );

    mbist_compare #(.WIDTH(16)) u_cmp_hist2 (
        .clk        (clk_unit),
        .rst_n      (rst_n),
        .clear      (clear),
        .check_a    (check_a),
        .check_b    (1'b0),
        .expect_bit (expect_bit),
        .dout_a     (hist2_dout),
        .dout_b     (16'h0),
        .fail       (mbist_fail[2])
    );

    mbist_compare #(.WIDTH(16)) u_cmp_hist3 (
        .clk        (clk_unit),
        .rst_n      (rst_n),
        .clear      (clear),
        .check_a    (check_a),
        .check_b    (1'b0),
        .expect_bit (expect_bit),
        .dout_a     (hist3_dout),
        .dout_b     (16'h0),
        .fail       (mbist_fail[3])
    );

    mbist_compare #(.WIDTH(32)) u_cmp_tapm0 (
        .clk        (clk_unit),
        .rst_n      (rst_n),
        .clear      (clear),
        .check_a    (check_a),
        .check_b    (check_b),
        .expect_bit (expect_bit),
        .dout_a     (tapm0_a_dout),
        .dout_b     (tapm0_b_dout),
        .fail       (mbist_fail[4])
    );

    mbist_compare #(.WIDTH(32)) u_cmp_tapm1 (
        .clk        (clk_unit),
        .rst_n      (rst_n),
        .clear      (clear),
        .check_a    (check_a),
        .check_b    (check_b),
        .expect_bit (expect_bit),
        .dout_a     (tapm1_a_dout),
        .dout_b     (tapm1_b_dout),
        .fail       (mbist_fail[5])
    );

    mbist_compare #(.WIDTH(32)) u_cmp_tapm2 (
        .clk        (clk_unit),
        .rst_n      (rst_n),
        .clear      (clear),
        .check_a    (check_a),
        .check_b    (check_b),
        .expect_bit (expect_bit),
        .dout_a     (tapm2_a_dout),
        .dout_b     (tapm2_b_dout),
        .fail       (mbist_fail[6])
    );

    mbist_compare #(.WIDTH(32)) u_cmp_tapm3 (
        .clk        (clk_unit),
        .rst_n      (rst_n),
        .clear      (clear),
        .check_a    (check_a),
        .check_b    (check_b),
        .expect_bit (expect_bit),
        .dout_a     (tapm3_a_dout),
        .dout_b     (tapm3_b_dout),
        .fail       (mbist_fail[7])
    );

    mbist_compare #(.WIDTH(16)) u_cmp_train (
        .clk        (clk_unit),
        .rst_n      (rst_n),
        .clear      (clear),
        .check_a    (check_a),
        .check_b    (1'b0),
        .expect_bit (expect_bit),
        .dout_a     (train_dout),
        .dout_b     (16'h0),
        .fail       (mbist_fail[8])
    );

    mbist_compare #(.WIDTH(32)) u_cmp_soft (
        .clk        (clk_unit),
        .rst_n      (rst_n),
        .clear      (clear),
        .check_a    (check_a),
        .check_b    (check_b),
        .expect_bit (expect_bit),
        .dout_a     (soft_a_dout),
        .dout_b     (soft_b_dout),
        .fail       (mbist_fail[9])
    );

    assign mbist_pass = mbist_done & ~|mbist_fail;

endmodule
