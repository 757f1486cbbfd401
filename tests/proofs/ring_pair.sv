// ============================================================================
// ring_pair.sv           Ring node and register file, RTL against a mutant
// ============================================================================

// Both copies share every input. The mutant's register file is the module
// ring_regfile_mutant, written by grade_mutant.py with --rename.
module proof_ring_pair #(
    parameter logic [31:0] GRADE_VALUE   = 32'h0003_2404,
    parameter int          CLK_EDGES_MIN = 0
) (
    input logic        ring_clk,
    input logic        ring_rst_n,
    input logic [8:0]  ring_in,
    input logic        clk,
    input logic        rst_n,
    input logic        reset_pin_n,
    input logic        scan_en,
    input logic        test_mode,
    input logic [8:0]  events,
    input logic        seq_busy,
    input logic        mbist_busy,
    input logic        mbist_end,
    input logic [11:0] cache_valid,
    input logic        cache_valid_ok,
    input logic        train_ring_ack,
    input logic        train_ring_ok,
    input logic [15:0] train_ring_rdata,
    input logic        tap_ring_ack,
    input logic        tap_ring_ok,
    input logic [31:0] tap_ring_rdata
);

    typedef struct packed {
        logic [8:0]  ring_out;
        logic        cfg_enable;
        logic        cfg_qam16;
        logic [3:0]  cfg_mu;
        logic [3:0]  cfg_muc;
        logic [11:0] cfg_burst_len;
        logic [8:0]  cfg_train_len;
        logic [4:0]  cfg_gain_phase;
        logic [5:0]  cfg_gain_freq;
        logic [4:0]  cfg_gain_drift;
        logic [19:0] cfg_deskew;
        logic        train_reload;
        logic        cache_valid_write;
        logic [11:0] cache_valid_wdata;
        logic        train_ring_req;
        logic        train_ring_write;
        logic [7:0]  train_ring_addr;
        logic [15:0] train_ring_wdata;
        logic        tap_ring_req;
        logic        tap_ring_write;
        logic [1:0]  tap_ring_branch;
        logic [7:0]  tap_ring_word;
        logic [31:0] tap_ring_wdata;
    } outputs_t;

    outputs_t rtl;
    outputs_t mutant;

    // RTL
    logic        rtl_req;
    logic        rtl_write;
    logic [15:0] rtl_addr;
    logic [31:0] rtl_wdata;
    logic        rtl_ack;
    logic        rtl_ok;
    logic [31:0] rtl_rdata;

    ring_node u_rtl_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_in    (ring_in),
        .ring_out   (rtl.ring_out),
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .bus_req    (rtl_req),
        .bus_write  (rtl_write),
        .bus_addr   (rtl_addr),
        .bus_wdata  (rtl_wdata),
        .bus_ack    (rtl_ack),
        .bus_ok     (rtl_ok),
        .bus_rdata  (rtl_rdata)
    );

    ring_regfile #(
        .GRADE_VALUE (GRADE_VALUE)
    ) u_rtl_regfile (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .reset_pin_n            (reset_pin_n),
        .test_mode              (1'b0),
        .scan_en                (scan_en),
        .bus_req                (rtl_req),
        .bus_write              (rtl_write),
        .bus_addr               (rtl_addr),
        .bus_wdata              (rtl_wdata),
        .bus_ack                (rtl_ack),
        .bus_ok                 (rtl_ok),
        .bus_rdata              (rtl_rdata),
        .cfg_enable             (rtl.cfg_enable),
        .cfg_qam16              (rtl.cfg_qam16),
        .cfg_mu                 (rtl.cfg_mu),
        .cfg_muc                (rtl.cfg_muc),
        .cfg_burst_len          (rtl.cfg_burst_len),
        .cfg_train_len          (rtl.cfg_train_len),
        .cfg_gain_phase         (rtl.cfg_gain_phase),
        .cfg_gain_freq          (rtl.cfg_gain_freq),
        .cfg_gain_drift         (rtl.cfg_gain_drift),
        .cfg_deskew             (rtl.cfg_deskew),
        .train_reload           (rtl.train_reload),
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
        .cache_valid_write      (rtl.cache_valid_write),
        .cache_valid_wdata      (rtl.cache_valid_wdata),
        .cache_valid_ok         (cache_valid_ok),
        .train_ring_req         (rtl.train_ring_req),
        .train_ring_write       (rtl.train_ring_write),
        .train_ring_addr        (rtl.train_ring_addr),
        .train_ring_wdata       (rtl.train_ring_wdata),
        .train_ring_ack         (train_ring_ack),
        .train_ring_ok          (train_ring_ok),
        .train_ring_rdata       (train_ring_rdata),
        .tap_ring_req           (rtl.tap_ring_req),
        .tap_ring_write         (rtl.tap_ring_write),
        .tap_ring_branch        (rtl.tap_ring_branch),
        .tap_ring_word          (rtl.tap_ring_word),
        .tap_ring_wdata         (rtl.tap_ring_wdata),
        .tap_ring_ack           (tap_ring_ack),
        .tap_ring_ok            (tap_ring_ok),
        .tap_ring_rdata         (tap_ring_rdata)
    );

    // Mutant
    logic        mutant_req;
    logic        mutant_write;
    logic [15:0] mutant_addr;
    logic [31:0] mutant_wdata;
    logic        mutant_ack;
    logic        mutant_ok;
    logic [31:0] mutant_rdata;

    ring_node u_mutant_node (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_in    (ring_in),
        .ring_out   (mutant.ring_out),
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .bus_req    (mutant_req),
        .bus_write  (mutant_write),
        .bus_addr   (mutant_addr),
        .bus_wdata  (mutant_wdata),
        .bus_ack    (mutant_ack),
        .bus_ok     (mutant_ok),
        .bus_rdata  (mutant_rdata)
    );

    ring_regfile_mutant #(
        .GRADE_VALUE (GRADE_VALUE)
    ) u_mutant_regfile (
        .clk                    (clk),
        .rst_n                  (rst_n),
        .reset_pin_n            (reset_pin_n),
        .test_mode              (1'b0),
        .scan_en                (scan_en),
        .bus_req                (mutant_req),
        .bus_write              (mutant_write),
        .bus_addr               (mutant_addr),
        .bus_wdata              (mutant_wdata),
        .bus_ack                (mutant_ack),
        .bus_ok                 (mutant_ok),
        .bus_rdata              (mutant_rdata),
        .cfg_enable             (mutant.cfg_enable),
        .cfg_qam16              (mutant.cfg_qam16),
        .cfg_mu                 (mutant.cfg_mu),
        .cfg_muc                (mutant.cfg_muc),
        .cfg_burst_len          (mutant.cfg_burst_len),
        .cfg_train_len          (mutant.cfg_train_len),
        .cfg_gain_phase         (mutant.cfg_gain_phase),
        .cfg_gain_freq          (mutant.cfg_gain_freq),
        .cfg_gain_drift         (mutant.cfg_gain_drift),
        .cfg_deskew             (mutant.cfg_deskew),
        .train_reload           (mutant.train_reload),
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
        .cache_valid_write      (mutant.cache_valid_write),
        .cache_valid_wdata      (mutant.cache_valid_wdata),
        .cache_valid_ok         (cache_valid_ok),
        .train_ring_req         (mutant.train_ring_req),
        .train_ring_write       (mutant.train_ring_write),
        .train_ring_addr        (mutant.train_ring_addr),
        .train_ring_wdata       (mutant.train_ring_wdata),
        .train_ring_ack         (train_ring_ack),
        .train_ring_ok          (train_ring_ok),
        .train_ring_rdata       (train_ring_rdata),
        .tap_ring_req           (mutant.tap_ring_req),
        .tap_ring_write         (mutant.tap_ring_write),
        .tap_ring_branch        (mutant.tap_ring_branch),
        .tap_ring_word          (mutant.tap_ring_word),
        .tap_ring_wdata         (mutant.tap_ring_wdata),
        .tap_ring_ack           (tap_ring_ack),
        .tap_ring_ok            (tap_ring_ok),
        .tap_ring_rdata         (tap_ring_rdata)
    );

    // Both resets are held from the start until the first edge of each clock
    logic clk_started = 1'b0;
    logic ring_started = 1'b0;

    always_ff @(posedge clk) begin
        clk_started <= 1'b1;
    end

    always_ff @(posedge ring_clk) begin
        ring_started <= 1'b1;
    end

    // With CLK_EDGES_MIN above 0, every ring_clk period holds at least that
    // many rising edges of clk. The count runs over the half-open period from
    // one ring_clk edge to the next.
    logic [7:0] clk_edges = 8'd0;
    logic [7:0] clk_edges_seen = 8'd0;

    always_ff @(posedge clk) begin
        clk_edges <= clk_edges + 8'd1;
    end

    always_ff @(posedge ring_clk) begin
        clk_edges_seen <= clk_edges;
        if (CLK_EDGES_MIN > 0 && ring_started) begin
            a_clock_ratio : assume (8'(clk_edges - clk_edges_seen) >= 8'(CLK_EDGES_MIN));
        end
    end

    // The request word, req_level and req_seen take no reset, and scan_en
    // loads every gated register of the register file from that word. Both
    // nodes are the RTL and load these registers from the same inputs, so
    // they start equal, as in one chip at power-up.
    always_comb begin
        if (!clk_started || !ring_started) begin
            a_reset : assume (!rst_n && !ring_rst_n);
        end
        if (!clk_started && !ring_started) begin
            a_start_word : assume ({mutant_write, mutant_addr, mutant_wdata, u_mutant_node.req_level,
                                    u_mutant_node.req_seen}
                                   == {rtl_write, rtl_addr, rtl_wdata, u_rtl_node.req_level, u_rtl_node.req_seen});
        end
        a_outputs : assert (mutant == rtl);
    end

endmodule
