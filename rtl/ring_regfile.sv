// ============================================================================
// ring_regfile.sv        Register file and memory access behind the ring
// ============================================================================

module ring_regfile #(
    // Value of the read-only GRADE register: LANES in bits 3:0, T in bits
    // 13:8 and the change revision in bits 19:16
    parameter logic [31:0] GRADE_VALUE = 32'd0
) (
    input  logic        clk,
    input  logic        rst_n,
    // The block's reset pin and test mode, read by the assertions alone
    input  logic        reset_pin_n,
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        bus_req,
    input  logic        bus_write,
    input  logic [15:0] bus_addr,
    input  logic [31:0] bus_wdata,
    output logic        bus_ack,
    output logic        bus_ok,
    output logic [31:0] bus_rdata,
    output logic        cfg_enable,
    output logic        cfg_qam16,
    output logic [3:0]  cfg_mu,
    output logic [3:0]  cfg_muc,
    output logic [11:0] cfg_burst_len,
    output logic [8:0]  cfg_train_len,
    output logic [4:0]  cfg_gain_phase,
    output logic [5:0]  cfg_gain_freq,
    output logic [4:0]  cfg_gain_drift,
    output logic [19:0] cfg_deskew,
    output logic        train_reload,
    input  logic        ev_input_overrun,
    input  logic        ev_strobe_in_load,
    input  logic        ev_strobe_in_run,
    input  logic        ev_strobe_in_writeback,
    input  logic        ev_invalid_id,
    input  logic        ev_strobe_replaced,
    input  logic        ev_fifo_overflow,
    input  logic        ev_strobe_refused,
    input  logic        ev_symbol_queued,
    input  logic        seq_busy,
    input  logic        mbist_busy,
    input  logic        mbist_end,
    input  logic [11:0] cache_valid,
    output logic        cache_valid_write,
    output logic [11:0] cache_valid_wdata,
    input  logic        cache_valid_ok,
    output logic        train_ring_req,
    output logic        train_ring_write,
    output logic [7:0]  train_ring_addr,
    output logic [15:0] train_ring_wdata,
    input  logic        train_ring_ack,
    input  logic        train_ring_ok,
    input  logic [15:0] train_ring_rdata,
    output logic        tap_ring_req,
    output logic        tap_ring_write,
    output logic [1:0]  tap_ring_branch,
    output logic [7:0]  tap_ring_word,
    output logic [31:0] tap_ring_wdata,
    input  logic        tap_ring_ack,
    input  logic        tap_ring_ok,
    input  logic [31:0] tap_ring_rdata
);

    localparam logic [31:0] ID_VALUE = 32'h4745_0001;

    // The GRADE register lies outside the eight registers that bus_addr[15:3]
    // decodes, at the last word of the next eight.
    localparam logic [15:0] GRADE_ADDRESS = 16'h000F;

    localparam logic [2:0] ADDR_ID          = 3'd0;
    localparam logic [2:0] ADDR_CONTROL     = 3'd1;
    localparam logic [2:0] ADDR_BURST       = 3'd2;
    localparam logic [2:0] ADDR_LOOP        = 3'd3;
    localparam logic [2:0] ADDR_DESKEW      = 3'd4;
    localparam logic [2:0] ADDR_STATUS      = 3'd5;
    localparam logic [2:0] ADDR_CACHE_VALID = 3'd6;
    localparam logic [2:0] ADDR_SYMBOLS     = 3'd7;

    typedef enum logic [1:0] {
        IDLE,
        CACHE,
        TRAIN,
        TAP
    } state_t;

    state_t state;

    // ------------------------------------------------------------------------
    // Address decode
    // ------------------------------------------------------------------------

    logic       start;
    logic       register_hit;
    logic       grade_hit;
    logic       train_hit;
    logic       tap_hit;
    logic [1:0] tap_branch;
    logic       register_write;
    logic       cache_write;

    // A memory access that arrives while MBIST runs is answered not done,
    // and the registers stay open so that STATUS can be read.
    assign register_hit   = bus_addr[15:3] == 13'd0;
    assign grade_hit      = bus_addr == GRADE_ADDRESS;
    assign train_hit      = bus_addr[15:8] == 8'h80;
    assign tap_branch     = bus_addr[13:12] - 2'd1;
    assign tap_hit        = bus_addr[15] & (bus_addr[14:12] != 3'd0) & (bus_addr[14:12] < 3'd5) & (bus_addr[11:8] == 4'd0);
    assign start          = bus_req & (state == IDLE) & ~(mbist_busy & (train_hit | tap_hit));
    assign register_write = start & register_hit & bus_write;
    assign cache_write    = register_write & (bus_addr[2:0] == ADDR_CACHE_VALID);

    // ------------------------------------------------------------------------
    // Configuration registers
    // ------------------------------------------------------------------------

    logic [11:0] burst_len_written;

    assign burst_len_written = (bus_wdata[11:0] == 12'd0) ? 12'd1 : bus_wdata[11:0];

    logic clk_control;
    logic clk_burst;
    logic clk_loop;
    logic clk_deskew;

    clock_gate u_gate_control (
        .clk     (clk),
        .enable  (register_write && bus_addr[2:0] == ADDR_CONTROL),
        .scan_en (scan_en),
        .gclk    (clk_control)
    );

    clock_gate u_gate_burst (
        .clk     (clk),
        .enable  (register_write && bus_addr[2:0] == ADDR_BURST),
        .scan_en (scan_en),
        .gclk    (clk_burst)
    );

    clock_gate u_gate_loop (
        .clk     (clk),
        .enable  (register_write && bus_addr[2:0] == ADDR_LOOP),
        .scan_en (scan_en),
        .gclk    (clk_loop)
    );

    clock_gate u_gate_deskew (
        .clk     (clk),
        .enable  (register_write && bus_addr[2:0] == ADDR_DESKEW),
        .scan_en (scan_en),
        .gclk    (clk_deskew)
    );

    always_ff @(posedge clk_control or negedge rst_n) begin
        if (!rst_n) begin
            cfg_enable <= 1'b0;
            cfg_qam16  <= 1'b0;
            cfg_mu     <= '0;
            cfg_muc    <= '0;
        end else begin
            cfg_enable <= bus_wdata[0];
            cfg_qam16  <= bus_wdata[1];
            cfg_mu     <= bus_wdata[7:4];
            cfg_muc    <= bus_wdata[11:8];
        end
    end

    always_ff @(posedge clk_burst or negedge rst_n) begin
        if (!rst_n) begin
            cfg_burst_len <= 12'd1;
            cfg_train_len <= '0;
        end else begin
            cfg_burst_len <= burst_len_written;
            cfg_train_len <= bus_wdata[24:16];
        end
    end

    always_ff @(posedge clk_loop or negedge rst_n) begin
        if (!rst_n) begin
            cfg_gain_phase <= '0;
            cfg_gain_freq  <= '0;
            cfg_gain_drift <= '0;
        end else begin
            cfg_gain_phase <= bus_wdata[4:0];
            cfg_gain_freq  <= bus_wdata[13:8];
            cfg_gain_drift <= bus_wdata[20:16];
        end
    end

    always_ff @(posedge clk_deskew or negedge rst_n) begin
        if (!rst_n) begin
            cfg_deskew <= '0;
        end else begin
            cfg_deskew <= {bus_wdata[28:24], bus_wdata[20:16], bus_wdata[12:8], bus_wdata[4:0]};
        end
    end

    // ------------------------------------------------------------------------
    // Status and counters
    // ------------------------------------------------------------------------

    // An event in the cycle of a write-1-to-clear keeps its flag set, and
    // mbist_end wins over a train_loaded write in the same way.
    logic [7:0]  events;
    logic [7:0]  flags;
    logic [7:0]  flags_cleared;
    logic        reload_cleared;
    logic [31:0] symbols;

    assign events         = {ev_strobe_refused, ev_fifo_overflow, ev_strobe_replaced, ev_invalid_id,
                             ev_strobe_in_writeback, ev_strobe_in_run, ev_strobe_in_load, ev_input_overrun};
    assign flags_cleared  = (register_write & (bus_addr[2:0] == ADDR_STATUS)) ? bus_wdata[7:0] : 8'd0;
    assign reload_cleared = register_write & (bus_addr[2:0] == ADDR_CONTROL) & bus_wdata[2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flags        <= '0;
            train_reload <= 1'b1;
            symbols      <= '0;
        end else begin
            flags        <= (flags & ~flags_cleared) | events;
            train_reload <= mbist_end | (train_reload & ~reload_cleared);
            symbols      <= symbols + {31'd0, ev_symbol_queued};
        end
    end

    // ------------------------------------------------------------------------
    // Register read
    // ------------------------------------------------------------------------

    logic [31:0] register_value;

    always_comb begin
        case (bus_addr[2:0])
            ADDR_ID:          register_value = ID_VALUE;
            ADDR_CONTROL:     register_value = {20'd0, cfg_muc, cfg_mu, 2'b00, cfg_qam16, cfg_enable};
            ADDR_BURST:       register_value = {7'd0, cfg_train_len, 4'd0, cfg_burst_len};
            ADDR_LOOP:        register_value = {11'd0, cfg_gain_drift, 2'd0, cfg_gain_freq, 3'd0, cfg_gain_phase};
            ADDR_DESKEW:      register_value = {3'd0, cfg_deskew[19:15], 3'd0, cfg_deskew[14:10],
                                                3'd0, cfg_deskew[9:5], 3'd0, cfg_deskew[4:0]};
            ADDR_STATUS:      register_value = {21'd0, mbist_busy, seq_busy, train_reload, flags};
            ADDR_CACHE_VALID: register_value = {20'd0, cache_valid};
            ADDR_SYMBOLS:     register_value = symbols;
        endcase
    end

    // ------------------------------------------------------------------------
    // Access control
    // ------------------------------------------------------------------------

    // A memory access is answered from the flag that says whether it reached
    // the macro, so an MBIST start after that still gives done.
    logic read_access;

    // Answer to the ring node
    logic        answer;
    logic        answer_ok;
    logic [31:0] answer_rdata;
    logic        ring_start;

    assign ring_start = start & ~cache_write & ~register_hit & (train_hit | tap_hit);

    always_comb begin
        answer       = 1'b0;
        answer_ok    = 1'b0;
        answer_rdata = '0;

        case (state)
            IDLE: begin
                if (start) begin
                    if (!cache_write && register_hit) begin
                        answer       = 1'b1;
                        answer_ok    = 1'b1;
                        answer_rdata = bus_write ? 32'd0 : register_value;
                    end else if (grade_hit) begin
                        // GRADE is read-only: a write is answered done, as
                        // at ID, and changes nothing.
                        answer       = 1'b1;
                        answer_ok    = 1'b1;
                        answer_rdata = bus_write ? 32'd0 : GRADE_VALUE;
                    end else if (!cache_write && !train_hit && !tap_hit) begin
                        answer = 1'b1;
                    end
                end else if (bus_req) begin
                    answer = 1'b1;
                end
            end

            // The sequencer sees the write pulse and answers in the same
            // cycle, so ok and the write agree.
            CACHE: begin
                answer    = 1'b1;
                answer_ok = cache_valid_ok;
            end

            TRAIN: begin
                if (train_ring_ack) begin
                    answer       = 1'b1;
                    answer_ok    = train_ring_ok;
                    answer_rdata = (train_ring_ok & read_access) ? {16'd0, train_ring_rdata} : 32'd0;
                end
            end

            TAP: begin
                if (tap_ring_ack) begin
                    answer       = 1'b1;
                    answer_ok    = tap_ring_ok;
                    answer_rdata = (tap_ring_ok & read_access) ? tap_ring_rdata : 32'd0;
                end
            end
        endcase
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state             <= IDLE;
            read_access       <= 1'b0;
            bus_ack           <= 1'b0;
            cache_valid_write <= 1'b0;
            train_ring_req    <= 1'b0;
            tap_ring_req      <= 1'b0;
        end else begin
            bus_ack           <= answer;
            cache_valid_write <= 1'b0;
            train_ring_req    <= 1'b0;
            tap_ring_req      <= 1'b0;

            case (state)
                IDLE: begin
                    if (start) begin
                        read_access <= ~bus_write;
                        if (cache_write) begin
                            cache_valid_write <= 1'b1;
                            state             <= CACHE;
                        end else if (!register_hit && (train_hit | tap_hit)) begin
                            train_ring_req <= train_hit;
                            tap_ring_req   <= tap_hit;
                            state          <= train_hit ? TRAIN : TAP;
                        end
                    end
                end

                CACHE: begin
                    state <= IDLE;
                end

                TRAIN: begin
                    if (train_ring_ack) begin
                        state <= IDLE;
                    end
                end

                TAP: begin
                    if (tap_ring_ack) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    logic clk_answer;
    logic clk_cache;
    logic clk_ring;

    clock_gate u_gate_answer (
        .clk     (clk),
        .enable  (answer),
        .scan_en (scan_en),
        .gclk    (clk_answer)
    );

    clock_gate u_gate_cache (
        .clk     (clk),
        .enable  (start & cache_write),
        .scan_en (scan_en),
        .gclk    (clk_cache)
    );

    clock_gate u_gate_ring (
        .clk     (clk),
        .enable  (ring_start),
        .scan_en (scan_en),
        .gclk    (clk_ring)
    );

    always_ff @(posedge clk_answer or negedge rst_n) begin
        if (!rst_n) begin
            bus_ok    <= 1'b0;
            bus_rdata <= '0;
        end else begin
            bus_ok    <= answer_ok;
            bus_rdata <= answer_rdata;
        end
    end

    always_ff @(posedge clk_cache or negedge rst_n) begin
        if (!rst_n) begin
            cache_valid_wdata <= '0;
        end else begin
            cache_valid_wdata <= bus_wdata[11:0];
        end
    end

    always_ff @(posedge clk_ring or negedge rst_n) begin
        if (!rst_n) begin
            train_ring_write <= 1'b0;
            train_ring_addr  <= '0;
            train_ring_wdata <= '0;
            tap_ring_write   <= 1'b0;
            tap_ring_branch  <= '0;
            tap_ring_word    <= '0;
            tap_ring_wdata   <= '0;
        end else begin
            train_ring_write <= bus_write;
            train_ring_addr  <= bus_addr[7:0];
            train_ring_wdata <= bus_wdata[15:0];
            tap_ring_write   <= bus_write;
            tap_ring_branch  <= tap_branch;
            tap_ring_word    <= bus_addr[7:0];
            tap_ring_wdata   <= bus_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // Before the first reset the synchronized reset holds whatever its
    // flops start with, so the assertion also waits for the reset pin.
    a_one_access : assert property (@(posedge clk) disable iff (!rst_n || !reset_pin_n || test_mode) bus_req |-> state == IDLE);

endmodule
