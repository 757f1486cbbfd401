// ============================================================================
// ring_ratio.sv          Ring register file mutants at the clock ratio
// ============================================================================

// Read with read_verilog -formal, because the clocks are made on the global
// clock. The RTL modules are elaborated beforehand, a mutated register file
// as ring_regfile_mutant, both with their GRADE_VALUE.
module ring_ratio_clocks #(
    // clk toggles between two ring_clk toggles: 5 or 6 for 7.04 ns
    // against 40 ns
    parameter integer RING_HALF_MIN  = 5,
    parameter integer RING_HALF_MAX  = 6,
    // Rising edges that each reset pin is held low for
    parameter integer CORE_RESET_MIN = 4,
    parameter integer RING_RESET_MIN = 4,
    // With CLK_FREE set, clk may skip any of its toggles
    parameter integer CLK_FREE       = 0
) (
    input      clk_hold,
    input      ring_late,
    input      rst_pin_n,
    input      ring_rst_pin_n,
    output reg clk,
    output reg ring_clk,
    output     clk_rise,
    output     core_rst_n,
    output     ring_rst_n
);

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // Steps alternate between a clk toggle and a slot in which ring_clk may
    // toggle, so a ring_clk edge falls on either side of every clk edge.
    reg       clk_slot = 1'b1;
    initial clk = 1'b0;
    initial ring_clk = 1'b0;
    reg [2:0] clk_toggles = 3'd0;

    wire ring_toggle = !clk_slot && (clk_toggles >= RING_HALF_MAX || (clk_toggles >= RING_HALF_MIN && ring_late));
    assign clk_rise  = clk_slot && !clk && !(CLK_FREE && clk_hold);
    wire ring_rise   = ring_toggle && !ring_clk;

    always @($global_clock) begin
        clk_slot <= !clk_slot;
        if (clk_slot && !(CLK_FREE && clk_hold)) begin
            clk         <= !clk;
            clk_toggles <= (clk_toggles == 3'd7) ? 3'd7 : clk_toggles + 3'd1;
        end
        if (ring_toggle) begin
            ring_clk    <= !ring_clk;
            clk_toggles <= 3'd0;
        end
    end

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    reg       rst_pin_q = 1'b0;
    reg       ring_rst_pin_q = 1'b0;
    reg [2:0] core_low_edges = 3'd0;
    reg [2:0] ring_low_edges = 3'd0;

    always @($global_clock) begin
        rst_pin_q      <= rst_pin_n;
        ring_rst_pin_q <= ring_rst_pin_n;
        if (rst_pin_n) begin
            core_low_edges <= 3'd0;
        end else if (clk_rise && core_low_edges != 3'd7) begin
            core_low_edges <= core_low_edges + 3'd1;
        end
        if (ring_rst_pin_n) begin
            ring_low_edges <= 3'd0;
        end else if (ring_rise && ring_low_edges != 3'd7) begin
            ring_low_edges <= ring_low_edges + 3'd1;
        end
    end

    // Both pins start low
    always @* begin
        if (rst_pin_n && !rst_pin_q) begin
            a_core_reset_length : assume (core_low_edges >= CORE_RESET_MIN);
        end
        if (ring_rst_pin_n && !ring_rst_pin_q) begin
            a_ring_reset_length : assume (ring_low_edges >= RING_RESET_MIN);
        end
    end

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_pin_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_pin_n),
        .test_mode (1'b0),
        .rst_n_out (ring_rst_n)
    );

endmodule

// The bus of a ring access is stable from the clk edge before bus_req, and
// bus_req comes out of reset. The register file is left out and its answer
// is free.
module proof_ring_bus #(
    parameter integer RING_HALF_MIN  = 5,
    parameter integer RING_HALF_MAX  = 6,
    parameter integer CORE_RESET_MIN = 4,
    parameter integer RING_RESET_MIN = 4,
    parameter integer CLK_FREE       = 0,
    // clk edges back to the edge from which the bus must be stable
    parameter integer BUS_EDGES      = 1
) (
    input        clk_hold,
    input        ring_late,
    input        rst_pin_n,
    input        ring_rst_pin_n,
    input  [8:0] ring_in,
    input        bus_ack,
    input        bus_ok,
    input [31:0] bus_rdata
);

    wire clk;
    wire ring_clk;
    wire clk_rise;
    wire core_rst_n;
    wire ring_rst_n;

    ring_ratio_clocks #(
        .RING_HALF_MIN  (RING_HALF_MIN),
        .RING_HALF_MAX  (RING_HALF_MAX),
        .CORE_RESET_MIN (CORE_RESET_MIN),
        .RING_RESET_MIN (RING_RESET_MIN),
        .CLK_FREE       (CLK_FREE)
    ) u_clocks (
        .clk_hold       (clk_hold),
        .ring_late      (ring_late),
        .rst_pin_n      (rst_pin_n),
        .ring_rst_pin_n (ring_rst_pin_n),
        .clk            (clk),
        .ring_clk       (ring_clk),
        .clk_rise       (clk_rise),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n)
    );

    wire [8:0]  ring_out;
    wire        bus_req;
    wire        bus_write;
    wire [15:0] bus_addr;
    wire [31:0] bus_wdata;

    ring_node u_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .bus_req    (bus_req),
        .bus_write  (bus_write),
        .bus_addr   (bus_addr),
        .bus_wdata  (bus_wdata),
        .bus_ack    (bus_ack),
        .bus_ok     (bus_ok),
        .bus_rdata  (bus_rdata)
    );

    // Values at the last clk edges
    reg        last_req = 1'b0;
    reg        last_rst_n = 1'b0;
    reg [49*BUS_EDGES-1:0] last_bus = 0;

    always @($global_clock) begin
        if (clk_rise) begin
            last_req   <= bus_req;
            last_rst_n <= core_rst_n;
            last_bus   <= {last_bus, bus_write, bus_addr, bus_wdata};
        end
    end

    // Address decode of the training and tap memories in the register file
    wire memory_hit = bus_addr[15:8] == 8'h80
                   || (bus_addr[15] && bus_addr[14:12] != 3'd0 && bus_addr[14:12] < 3'd5 && bus_addr[11:8] == 4'd0);

    always @* begin
        if (clk_rise && bus_req && memory_hit) begin
            a_bus_stable : assert (!last_req && last_rst_n && last_bus[49*BUS_EDGES-1 -: 49] == {bus_write, bus_addr, bus_wdata});
        end
    end

endmodule

// The register file pair alone, on clk, with the bus of the ring node free
// but for the property that proof_ring_bus proves.
module proof_ring_bank (
    input        rst_pin_n,
    input        bus_req,
    input        bus_write,
    input [15:0] bus_addr,
    input [31:0] bus_wdata,
    input  [8:0] events,
    input        seq_busy,
    input        mbist_busy,
    input        mbist_end,
    input [11:0] cache_valid,
    input        cache_valid_ok,
    input        train_ring_ack,
    input        train_ring_ok,
    input [15:0] train_ring_rdata,
    input        tap_ring_ack,
    input        tap_ring_ok,
    input [31:0] tap_ring_rdata
);

    // clk toggles in every step, and every input may change between edges
    reg  clk = 1'b0;
    wire clk_rise = !clk;
    wire core_rst_n;

    reg  started = 1'b0;

    always @($global_clock) begin
        clk     <= !clk;
        started <= 1'b1;
    end

    always @* begin
        if (!started) begin
            a_reset_start : assume (!rst_pin_n);
        end
    end

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_pin_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    // Bus of the ring node
    reg        last_req = 1'b0;
    reg        last_rst_n = 1'b0;
    reg [48:0] last_bus = 49'd0;

    always @($global_clock) begin
        if (clk_rise) begin
            last_req   <= bus_req;
            last_rst_n <= core_rst_n;
            last_bus   <= {bus_write, bus_addr, bus_wdata};
        end
    end

    wire memory_hit = bus_addr[15:8] == 8'h80
                   || (bus_addr[15] && bus_addr[14:12] != 3'd0 && bus_addr[14:12] < 3'd5 && bus_addr[11:8] == 4'd0);

    always @* begin
        if (clk_rise && bus_req && memory_hit) begin
            a_bus_stable : assume (!last_req && last_rst_n && last_bus == {bus_write, bus_addr, bus_wdata});
        end
    end

    // RTL and mutant
    wire        rtl_ack;
    wire        rtl_ok;
    wire [31:0] rtl_rdata;
    wire [67:0] rtl_config;
    wire [12:0] rtl_cache;
    wire        rtl_train_req;
    wire [24:0] rtl_train_bank;
    wire        rtl_tap_req;
    wire [42:0] rtl_tap_bank;
    wire        mutant_ack;
    wire        mutant_ok;
    wire [31:0] mutant_rdata;
    wire [67:0] mutant_config;
    wire [12:0] mutant_cache;
    wire        mutant_train_req;
    wire [24:0] mutant_train_bank;
    wire        mutant_tap_req;
    wire [42:0] mutant_tap_bank;

    ring_regfile u_rtl_regfile (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .reset_pin_n            (rst_pin_n),
        .test_mode              (1'b0),
        .scan_en                (1'b0),
        .bus_req                (bus_req),
        .bus_write              (bus_write),
        .bus_addr               (bus_addr),
        .bus_wdata              (bus_wdata),
        .bus_ack                (rtl_ack),
        .bus_ok                 (rtl_ok),
        .bus_rdata              (rtl_rdata),
        .cfg_enable             (rtl_config[0]),
        .cfg_qam16              (rtl_config[1]),
        .cfg_mu                 (rtl_config[5:2]),
        .cfg_muc                (rtl_config[9:6]),
        .cfg_burst_len          (rtl_config[21:10]),
        .cfg_train_len          (rtl_config[30:22]),
        .cfg_gain_phase         (rtl_config[35:31]),
        .cfg_gain_freq          (rtl_config[41:36]),
        .cfg_gain_drift         (rtl_config[46:42]),
        .cfg_deskew             (rtl_config[66:47]),
        .train_reload           (rtl_config[67]),
        .ev_input_overrun       (events[0]),
        .ev_strobe_in_load      (events[1]),
        .ev_strobe_in_run       (events[2]),
        .ev_strobe_in_writeback (events[3]),
        .ev_invalid_id          (events[4]),
        .ev_strobe_replaced     (events[5]),
        .ev_fifo_overflow       (events[6]),
        .ev_strobe_refused      (events[7]),
        .ev_symbol_queued       (events[8]),
        .seq_busy               (seq_busy),
        .mbist_busy             (mbist_busy),
        .mbist_end              (mbist_end),
        .cache_valid            (cache_valid),
        .cache_valid_write      (rtl_cache[12]),
        .cache_valid_wdata      (rtl_cache[11:0]),
        .cache_valid_ok         (cache_valid_ok),
        .train_ring_req         (rtl_train_req),
        .train_ring_write       (rtl_train_bank[24]),
        .train_ring_addr        (rtl_train_bank[23:16]),
        .train_ring_wdata       (rtl_train_bank[15:0]),
        .train_ring_ack         (train_ring_ack),
        .train_ring_ok          (train_ring_ok),
        .train_ring_rdata       (train_ring_rdata),
        .tap_ring_req           (rtl_tap_req),
        .tap_ring_write         (rtl_tap_bank[42]),
        .tap_ring_branch        (rtl_tap_bank[41:40]),
        .tap_ring_word          (rtl_tap_bank[39:32]),
        .tap_ring_wdata         (rtl_tap_bank[31:0]),
        .tap_ring_ack           (tap_ring_ack),
        .tap_ring_ok            (tap_ring_ok),
        .tap_ring_rdata         (tap_ring_rdata)
    );

    ring_regfile_mutant u_mutant_regfile (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .reset_pin_n            (rst_pin_n),
        .test_mode              (1'b0),
        .scan_en                (1'b0),
        .bus_req                (bus_req),
        .bus_write              (bus_write),
        .bus_addr               (bus_addr),
        .bus_wdata              (bus_wdata),
        .bus_ack                (mutant_ack),
        .bus_ok                 (mutant_ok),
        .bus_rdata              (mutant_rdata),
        .cfg_enable             (mutant_config[0]),
        .cfg_qam16              (mutant_config[1]),
        .cfg_mu                 (mutant_config[5:2]),
        .cfg_muc                (mutant_config[9:6]),
        .cfg_burst_len          (mutant_config[21:10]),
        .cfg_train_len          (mutant_config[30:22]),
        .cfg_gain_phase         (mutant_config[35:31]),
        .cfg_gain_freq          (mutant_config[41:36]),
        .cfg_gain_drift         (mutant_config[46:42]),
        .cfg_deskew             (mutant_config[66:47]),
        .train_reload           (mutant_config[67]),
        .ev_input_overrun       (events[0]),
        .ev_strobe_in_load      (events[1]),
        .ev_strobe_in_run       (events[2]),
        .ev_strobe_in_writeback (events[3]),
        .ev_invalid_id          (events[4]),
        .ev_strobe_replaced     (events[5]),
        .ev_fifo_overflow       (events[6]),
        .ev_strobe_refused      (events[7]),
        .ev_symbol_queued       (events[8]),
        .seq_busy               (seq_busy),
        .mbist_busy             (mbist_busy),
        .mbist_end              (mbist_end),
        .cache_valid            (cache_valid),
        .cache_valid_write      (mutant_cache[12]),
        .cache_valid_wdata      (mutant_cache[11:0]),
        .cache_valid_ok         (cache_valid_ok),
        .train_ring_req         (mutant_train_req),
        .train_ring_write       (mutant_train_bank[24]),
        .train_ring_addr        (mutant_train_bank[23:16]),
        .train_ring_wdata       (mutant_train_bank[15:0]),
        .train_ring_ack         (train_ring_ack),
        .train_ring_ok          (train_ring_ok),
        .train_ring_rdata       (train_ring_rdata),
        .tap_ring_req           (mutant_tap_req),
        .tap_ring_write         (mutant_tap_bank[42]),
        .tap_ring_branch        (mutant_tap_bank[41:40]),
        .tap_ring_word          (mutant_tap_bank[39:32]),
        .tap_ring_wdata         (mutant_tap_bank[31:0]),
        .tap_ring_ack           (tap_ring_ack),
        .tap_ring_ok            (tap_ring_ok),
        .tap_ring_rdata         (tap_ring_rdata)
    );

    // Comparison

    // The memory ports take the request bank only with its request, as
    // mrc_train and seq_cache do, so the bank is compared in those cycles.
    always @* begin
        a_answer   : assert (mutant_ack == rtl_ack && mutant_ok == rtl_ok && mutant_rdata == rtl_rdata);
        a_config   : assert (mutant_config == rtl_config);
        a_cache    : assert (mutant_cache == rtl_cache);
        a_requests : assert (mutant_train_req == rtl_train_req && mutant_tap_req == rtl_tap_req);
        if (rtl_train_req) begin
            a_train_bank : assert (mutant_train_bank == rtl_train_bank);
        end
        if (rtl_tap_req) begin
            a_tap_bank : assert (mutant_tap_bank == rtl_tap_bank);
        end
    end

endmodule

// Clocks and resets for ring_answer_check, which is elaborated beforehand
module proof_ring_answer #(
    parameter integer RING_HALF_MIN  = 5,
    parameter integer RING_HALF_MAX  = 6,
    parameter integer CORE_RESET_MIN = 4,
    parameter integer RING_RESET_MIN = 4,
    parameter integer CLK_FREE       = 0
) (
    input        clk_hold,
    input        ring_late,
    input        rst_pin_n,
    input        ring_rst_pin_n,
    input  [8:0] ring_in,
    input  [8:0] events,
    input        seq_busy,
    input        mbist_busy,
    input        mbist_end,
    input [11:0] cache_valid,
    input        cache_valid_ok,
    input        train_ring_ack,
    input        train_ring_ok,
    input [15:0] train_ring_rdata,
    input        tap_ring_ack,
    input        tap_ring_ok,
    input [31:0] tap_ring_rdata
);

    wire clk;
    wire ring_clk;
    wire clk_rise;
    wire core_rst_n;
    wire ring_rst_n;

    ring_ratio_clocks #(
        .RING_HALF_MIN  (RING_HALF_MIN),
        .RING_HALF_MAX  (RING_HALF_MAX),
        .CORE_RESET_MIN (CORE_RESET_MIN),
        .RING_RESET_MIN (RING_RESET_MIN),
        .CLK_FREE       (CLK_FREE)
    ) u_clocks (
        .clk_hold       (clk_hold),
        .ring_late      (ring_late),
        .rst_pin_n      (rst_pin_n),
        .ring_rst_pin_n (ring_rst_pin_n),
        .clk            (clk),
        .ring_clk       (ring_clk),
        .clk_rise       (clk_rise),
        .core_rst_n     (core_rst_n),
        .ring_rst_n     (ring_rst_n)
    );

    ring_answer_check u_check (
        .clk              (clk),
        .ring_clk         (ring_clk),
        .core_rst_n       (core_rst_n),
        .ring_rst_n       (ring_rst_n),
        .rst_pin_n        (rst_pin_n),
        .ring_in          (ring_in),
        .events           (events),
        .seq_busy         (seq_busy),
        .mbist_busy       (mbist_busy),
        .mbist_end        (mbist_end),
        .cache_valid      (cache_valid),
        .cache_valid_ok   (cache_valid_ok),
        .train_ring_ack   (train_ring_ack),
        .train_ring_ok    (train_ring_ok),
        .train_ring_rdata (train_ring_rdata),
        .tap_ring_ack     (tap_ring_ack),
        .tap_ring_ok      (tap_ring_ok),
        .tap_ring_rdata   (tap_ring_rdata)
    );

endmodule
