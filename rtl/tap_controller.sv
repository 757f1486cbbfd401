// ============================================================================
// tap_controller.sv      IEEE 1149.1 TAP with MBIST control and status
// ============================================================================

module tap_controller (
    input  logic        tck,
    input  logic        trst_n,
    input  logic        scan_en,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    input  logic        clk,
    input  logic        rst_n,
    output logic        mbist_start,
    input  logic        mbist_busy,
    input  logic        mbist_done,
    input  logic        mbist_pass,
    input  logic        mbist_refused,
    input  logic        train_reload,
    input  logic [9:0]  mbist_fail,
    input  logic [12:0] mbist_cycles
);

    localparam logic [3:0]  IR_CAPTURE      = 4'b0001;
    localparam logic [3:0]  IR_IDCODE       = 4'b0010;
    localparam logic [3:0]  IR_MBIST_CTRL   = 4'b1000;
    localparam logic [3:0]  IR_MBIST_STATUS = 4'b1001;
    localparam logic [31:0] IDCODE          = 32'h1A5E_0001;

    typedef enum logic [3:0] {
        TEST_LOGIC_RESET,
        RUN_TEST_IDLE,
        SELECT_DR,
        CAPTURE_DR,
        SHIFT_DR,
        EXIT1_DR,
        PAUSE_DR,
        EXIT2_DR,
        UPDATE_DR,
        SELECT_IR,
        CAPTURE_IR,
        SHIFT_IR,
        EXIT1_IR,
        PAUSE_IR,
        EXIT2_IR,
        UPDATE_IR
    } tap_state_t;

    tap_state_t  state;
    tap_state_t  state_next;
    logic [3:0]  ir;
    logic [3:0]  ir_shift;
    logic [31:0] dr_shift;
    logic        dr_long;
    logic [27:0] status_copy;

    // ------------------------------------------------------------------------
    // State machine
    // ------------------------------------------------------------------------

    always_comb begin
        case (state)
            TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
            RUN_TEST_IDLE:    state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_DR:        state_next = tms ? SELECT_IR        : CAPTURE_DR;
            CAPTURE_DR:       state_next = tms ? EXIT1_DR         : SHIFT_DR;
            SHIFT_DR:         state_next = tms ? EXIT1_DR         : SHIFT_DR;
            EXIT1_DR:         state_next = tms ? UPDATE_DR        : PAUSE_DR;
            PAUSE_DR:         state_next = tms ? EXIT2_DR         : PAUSE_DR;
            EXIT2_DR:         state_next = tms ? UPDATE_DR        : SHIFT_DR;
            UPDATE_DR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
            CAPTURE_IR:       state_next = tms ? EXIT1_IR         : SHIFT_IR;
            SHIFT_IR:         state_next = tms ? EXIT1_IR         : SHIFT_IR;
            EXIT1_IR:         state_next = tms ? UPDATE_IR        : PAUSE_IR;
            PAUSE_IR:         state_next = tms ? EXIT2_IR         : PAUSE_IR;
            EXIT2_IR:         state_next = tms ? UPDATE_IR        : SHIFT_IR;
            UPDATE_IR:        state_next = tms ? SELECT_DR        : RUN_TEST_IDLE;
            default:          state_next = TEST_LOGIC_RESET;
        endcase
    end

    // ------------------------------------------------------------------------
    // Instruction and data registers
    // ------------------------------------------------------------------------

    assign dr_long = (ir == IR_IDCODE) | (ir == IR_MBIST_STATUS);

    // The instruction and MBIST_CTRL take their update on the rising edge
    // that leaves Update-IR or Update-DR, half a period after the falling
    // edge that the standard names. No pin can tell the difference.
    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            state    <= TEST_LOGIC_RESET;
            ir       <= IR_IDCODE;
            ir_shift <= 4'b0;
            dr_shift[0] <= 1'b0;
        end else begin
            state <= state_next;

            case (state)
                TEST_LOGIC_RESET: begin
                    ir <= IR_IDCODE;
                end

                CAPTURE_IR: begin
                    ir_shift <= IR_CAPTURE;
                end

                SHIFT_IR: begin
                    ir_shift <= {tdi, ir_shift[3:1]};
                end

                UPDATE_IR: begin
                    ir <= ir_shift;
                end

                CAPTURE_DR: begin
                    if (ir == IR_IDCODE) begin
                        dr_shift[0] <= IDCODE[0];
                    end else if (ir == IR_MBIST_STATUS) begin
                        dr_shift[0] <= status_copy[0];
                    end else begin
                        dr_shift[0] <= 1'b0;
                    end
                end

                SHIFT_DR: begin
                    dr_shift[0] <= dr_long ? dr_shift[1] : tdi;
                end

                default: begin
                end
            endcase
        end
    end

    // Bit 0 serves every instruction, the upper bits only the long ones.
    logic dr_upper_load;
    logic tck_upper;

    assign dr_upper_load = dr_long & (state == CAPTURE_DR || state == SHIFT_DR);

    clock_gate u_gate_upper (
        .clk     (tck),
        .enable  (dr_upper_load),
        .scan_en (scan_en),
        .gclk    (tck_upper)
    );

    always_ff @(posedge tck_upper or negedge trst_n) begin
        if (!trst_n) begin
            dr_shift[31:1] <= 31'b0;
        end else if (state == CAPTURE_DR) begin
            dr_shift[31:1] <= (ir == IR_IDCODE) ? IDCODE[31:1]
                                                : {3'b0, status_copy[27:15], 1'b0, status_copy[14:1]};
        end else begin
            dr_shift[31:1] <= {tdi, dr_shift[31:2]};
        end
    end

    // ------------------------------------------------------------------------
    // Test data out
    // ------------------------------------------------------------------------

    always_ff @(negedge tck or negedge trst_n) begin
        if (!trst_n) begin
            tdo <= 1'b1;
        end else if (state == SHIFT_DR) begin
            tdo <= dr_shift[0];
        end else if (state == SHIFT_IR) begin
            tdo <= ir_shift[0];
        end else begin
            tdo <= 1'b1;
        end
    end

    // ------------------------------------------------------------------------
    // MBIST start request, tck to clk
    // ------------------------------------------------------------------------

    // Four-phase handshake. The clk side synchronizer resets to 1, so a
    // request held across a core reset is acknowledged but never starts a
    // run.
    logic start_req;
    logic start_req_clk;
    logic start_seen;
    logic start_ack;

    always_ff @(posedge tck or negedge trst_n) begin
        if (!trst_n) begin
            start_req <= 1'b0;
        end else if (start_ack) begin
            start_req <= 1'b0;
        end else if ((state == UPDATE_DR) & (ir == IR_MBIST_CTRL) & dr_shift[0]) begin
            start_req <= 1'b1;
        end
    end

    sync_2ff #(.RESET_VALUE(1'b1)) u_start_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (start_req),
        .q     (start_req_clk)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_seen  <= 1'b1;
            mbist_start <= 1'b0;
        end else begin
            start_seen  <= start_req_clk;
            mbist_start <= start_req_clk & ~start_seen;
        end
    end

    sync_2ff u_start_ack_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (start_seen),
        .q     (start_ack)
    );

    // ------------------------------------------------------------------------
    // MBIST status, clk to tck
    // ------------------------------------------------------------------------

    // The clk side takes a new snapshot each time the tck side has copied
    // the last one. The copy is enabled by the synchronized toggle, so the
    // held word is stable whenever it is read.
    logic [27:0] status_hold;
    logic        status_flag;
    logic        status_flag_tck;
    logic        status_seen;
    logic        status_ack;

    logic clk_status;

    clock_gate u_gate_status (
        .clk     (clk),
        .enable  (status_flag == status_ack),
        .scan_en (scan_en),
        .gclk    (clk_status)
    );

    always_ff @(posedge clk_status or negedge rst_n) begin
        if (!rst_n) begin
            status_hold <= 28'b0;
            status_flag <= 1'b0;
        end else begin
            status_hold <= {mbist_cycles, mbist_fail, train_reload, mbist_refused,
                            mbist_pass, mbist_done, mbist_busy};
            status_flag <= ~status_flag;
        end
    end

    sync_2ff u_status_sync (
        .clk   (tck),
        .rst_n (trst_n),
        .d     (status_flag),
        .q     (status_flag_tck)
    );

    logic tck_copy;

    clock_gate u_gate_copy (
        .clk     (tck),
        .enable  (status_flag_tck != status_seen),
        .scan_en (scan_en),
        .gclk    (tck_copy)
    );

    always_ff @(posedge tck_copy or negedge trst_n) begin
        if (!trst_n) begin
            status_seen <= 1'b0;
            status_copy <= 28'b0;
        end else begin
            status_seen <= status_flag_tck;
            status_copy <= status_hold;
        end
    end

    sync_2ff u_status_ack_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_seen),
        .q     (status_ack)
    );

endmodule
