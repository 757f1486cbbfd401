// ============================================================================
// ring_answer.sv         Read answers of the ring node at the clock ratio
// ============================================================================

// rdata_always_value changes only the answer data of a write to GRADE.
// rdata_differs and hold_differs mark where the mutant's bus_rdata and
// hold_rdata may differ from the RTL's, and hold_unset marks hold registers
// not loaded since the start. The ring carries hold_ok in every answer and
// hold_rdata in an answered read. With PAIR = 0 the RTL alone is checked
// never to answer from a marked hold register. With PAIR = 1 that is
// assumed, and the mutant's node and register file stand beside the RTL and
// are compared at ring_out.
module ring_answer_check #(
    parameter logic [31:0] GRADE_VALUE  = 32'h0003_2404,
    parameter int          PAIR         = 0,
    // With ANSWER_NEVER set, the check claims that no read is ever answered,
    // which must fail to show that the clocks let answers through.
    parameter int          ANSWER_NEVER = 0
) (
    input  logic        clk,
    input  logic        ring_clk,
    input  logic        core_rst_n,
    input  logic        ring_rst_n,
    input  logic        rst_pin_n,
    input  logic [8:0]  ring_in,
    input  logic [8:0]  events,
    input  logic        seq_busy,
    input  logic        mbist_busy,
    input  logic        mbist_end,
    input  logic [11:0] cache_valid,
    input  logic        cache_valid_ok,
    input  logic        train_ring_ack,
    input  logic        train_ring_ok,
    input  logic [15:0] train_ring_rdata,
    input  logic        tap_ring_ack,
    input  logic        tap_ring_ok,
    input  logic [31:0] tap_ring_rdata
);

    // ------------------------------------------------------------------------
    // RTL
    // ------------------------------------------------------------------------

    logic [8:0]  rtl_ring_out;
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
        .ring_out   (rtl_ring_out),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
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
        .rst_n                  (core_rst_n),
        .reset_pin_n            (rst_pin_n),
        .test_mode              (1'b0),
        .scan_en                (1'b0),
        .bus_req                (rtl_req),
        .bus_write              (rtl_write),
        .bus_addr               (rtl_addr),
        .bus_wdata              (rtl_wdata),
        .bus_ack                (rtl_ack),
        .bus_ok                 (rtl_ok),
        .bus_rdata              (rtl_rdata),
        .cfg_enable             (),
        .cfg_qam16              (),
        .cfg_mu                 (),
        .cfg_muc                (),
        .cfg_burst_len          (),
        .cfg_train_len          (),
        .cfg_gain_phase         (),
        .cfg_gain_freq          (),
        .cfg_gain_drift         (),
        .cfg_deskew             (),
        .train_reload           (),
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
        .cache_valid_write      (),
        .cache_valid_wdata      (),
        .cache_valid_ok         (cache_valid_ok),
        .train_ring_req         (),
        .train_ring_write       (),
        .train_ring_addr        (),
        .train_ring_wdata       (),
        .train_ring_ack         (train_ring_ack),
        .train_ring_ok          (train_ring_ok),
        .train_ring_rdata       (train_ring_rdata),
        .tap_ring_req           (),
        .tap_ring_write         (),
        .tap_ring_branch        (),
        .tap_ring_word          (),
        .tap_ring_wdata         (),
        .tap_ring_ack           (tap_ring_ack),
        .tap_ring_ok            (tap_ring_ok),
        .tap_ring_rdata         (tap_ring_rdata)
    );

    // ------------------------------------------------------------------------
    // Marks
    // ------------------------------------------------------------------------

    // The GRADE branch of the answer, taken on a write
    logic grade_write_answer;

    assign grade_write_answer = u_rtl_regfile.state == 2'd0 && u_rtl_regfile.start
                             && !(!u_rtl_regfile.cache_write && u_rtl_regfile.register_hit)
                             && u_rtl_regfile.grade_hit && rtl_write;

    // bus_rdata loads with answer and resets with the core
    logic rdata_differs;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            rdata_differs <= 1'b0;
        end else if (u_rtl_regfile.answer) begin
            rdata_differs <= grade_write_answer;
        end
    end

    // hold_ok and hold_rdata have no reset, so the two copies may start
    // apart until the first answer is taken.
    logic hold_unset = 1'b1;
    logic hold_differs = 1'b1;

    always_ff @(posedge clk) begin
        if (u_rtl_node.take_answer) begin
            hold_unset   <= 1'b0;
            hold_differs <= rtl_ok & rdata_differs;
        end
    end

    logic marked_answer;

    assign marked_answer = u_rtl_node.exec_now && u_rtl_node.answered
                        && (hold_unset || (u_rtl_node.exec_read && hold_differs));

    // ------------------------------------------------------------------------
    // Lemma or comparison
    // ------------------------------------------------------------------------

    if (PAIR == 0) begin : g_lemma

        always_ff @(posedge ring_clk) begin
            if (ANSWER_NEVER) begin
                a_answer_never : assert (!(u_rtl_node.exec_now && u_rtl_node.exec_read && u_rtl_node.answered));
            end else begin
                a_answer_fresh : assert (!marked_answer);
            end
        end

    end else begin : g_pair

        always_ff @(posedge ring_clk) begin
            a_answer_fresh : assume (!marked_answer);
        end

        logic [8:0]  mutant_ring_out;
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
            .ring_out   (mutant_ring_out),
            .clk        (clk),
            .rst_n      (core_rst_n),
            .scan_en    (1'b0),
            .test_mode  (1'b0),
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
            .rst_n                  (core_rst_n),
            .reset_pin_n            (rst_pin_n),
            .test_mode              (1'b0),
            .scan_en                (1'b0),
            .bus_req                (mutant_req),
            .bus_write              (mutant_write),
            .bus_addr               (mutant_addr),
            .bus_wdata              (mutant_wdata),
            .bus_ack                (mutant_ack),
            .bus_ok                 (mutant_ok),
            .bus_rdata              (mutant_rdata),
            .cfg_enable             (),
            .cfg_qam16              (),
            .cfg_mu                 (),
            .cfg_muc                (),
            .cfg_burst_len          (),
            .cfg_train_len          (),
            .cfg_gain_phase         (),
            .cfg_gain_freq          (),
            .cfg_gain_drift         (),
            .cfg_deskew             (),
            .train_reload           (),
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
            .cache_valid_write      (),
            .cache_valid_wdata      (),
            .cache_valid_ok         (cache_valid_ok),
            .train_ring_req         (),
            .train_ring_write       (),
            .train_ring_addr        (),
            .train_ring_wdata       (),
            .train_ring_ack         (train_ring_ack),
            .train_ring_ok          (train_ring_ok),
            .train_ring_rdata       (train_ring_rdata),
            .tap_ring_req           (),
            .tap_ring_write         (),
            .tap_ring_branch        (),
            .tap_ring_word          (),
            .tap_ring_wdata         (),
            .tap_ring_ack           (tap_ring_ack),
            .tap_ring_ok            (tap_ring_ok),
            .tap_ring_rdata         (tap_ring_rdata)
        );

        // The request word, req_level and req_seen take no reset. Both nodes
        // are the RTL and load them from the same inputs, so they are assumed
        // equal until the first clk edge, as in one chip at power-up, and
        // compared in the node state from then on.
        logic clk_started = 1'b0;

        always_ff @(posedge clk) begin
            clk_started <= 1'b1;
        end

        always_comb begin
            if (!clk_started) begin
                a_start_word : assume ({u_mutant_node.bus_write, u_mutant_node.bus_addr, u_mutant_node.bus_wdata,
                                        u_mutant_node.req_level, u_mutant_node.req_seen}
                                       == {u_rtl_node.bus_write, u_rtl_node.bus_addr, u_rtl_node.bus_wdata,
                                           u_rtl_node.req_level, u_rtl_node.req_seen});
            end
        end

        // State correspondence, which makes the comparison inductive. Every
        // register of the two copies is equal but the answer data and the
        // hold registers, which differ only where they are marked.
        logic [1023:0] rtl_node_state;
        logic [1023:0] mutant_node_state;
        logic [1023:0] rtl_regfile_state;
        logic [1023:0] mutant_regfile_state;

        assign rtl_node_state = {u_rtl_node.byte_count, u_rtl_node.gap, u_rtl_node.frame_node, u_rtl_node.frame_write,
                                  u_rtl_node.frame_open, u_rtl_node.bus_write, u_rtl_node.bus_addr, u_rtl_node.bus_wdata,
                                  u_rtl_node.req, u_rtl_node.exec_pipe, u_rtl_node.exec_open, u_rtl_node.exec_read,
                                  u_rtl_node.u_link_reset.meta, u_rtl_node.u_link_reset.release_q, u_rtl_node.u_req_sync.meta,
                                  u_rtl_node.u_req_sync.q, u_rtl_node.req_level, u_rtl_node.req_seen, u_rtl_node.ack_flag,
                                  u_rtl_node.bus_req, u_rtl_node.pending, u_rtl_node.answer_taken, u_rtl_node.u_ack_sync.meta,
                                  u_rtl_node.u_ack_sync.q,
                                  u_rtl_node.u_gate_answer.u_cell.enable_latch,
                                  u_rtl_node.g_byte[0].u_gate_byte.u_cell.enable_latch,
                                  u_rtl_node.g_byte[1].u_gate_byte.u_cell.enable_latch,
                                  u_rtl_node.g_byte[2].u_gate_byte.u_cell.enable_latch,
                                  u_rtl_node.g_byte[3].u_gate_byte.u_cell.enable_latch,
                                  u_rtl_node.g_byte[4].u_gate_byte.u_cell.enable_latch,
                                  u_rtl_node.g_byte[5].u_gate_byte.u_cell.enable_latch, u_rtl_node.pipe[0], u_rtl_node.pipe[1],
                                  u_rtl_node.pipe[2], u_rtl_node.pipe[3], u_rtl_node.pipe[4], u_rtl_node.pipe[5],
                                  u_rtl_node.pipe[6], u_rtl_node.pipe[7], u_rtl_node.pipe[8], u_rtl_node.pipe[9],
                                  u_rtl_node.pipe[10], u_rtl_node.pipe[11]};
        assign mutant_node_state = {u_mutant_node.byte_count, u_mutant_node.gap, u_mutant_node.frame_node, u_mutant_node.frame_write,
                                     u_mutant_node.frame_open, u_mutant_node.bus_write, u_mutant_node.bus_addr,
                                     u_mutant_node.bus_wdata, u_mutant_node.req, u_mutant_node.exec_pipe, u_mutant_node.exec_open,
                                     u_mutant_node.exec_read, u_mutant_node.u_link_reset.meta, u_mutant_node.u_link_reset.release_q,
                                     u_mutant_node.u_req_sync.meta, u_mutant_node.u_req_sync.q, u_mutant_node.req_level,
                                     u_mutant_node.req_seen, u_mutant_node.ack_flag, u_mutant_node.bus_req,
                                     u_mutant_node.pending, u_mutant_node.answer_taken,
                                     u_mutant_node.u_ack_sync.meta, u_mutant_node.u_ack_sync.q,
                                     u_mutant_node.u_gate_answer.u_cell.enable_latch,
                                     u_mutant_node.g_byte[0].u_gate_byte.u_cell.enable_latch,
                                     u_mutant_node.g_byte[1].u_gate_byte.u_cell.enable_latch,
                                     u_mutant_node.g_byte[2].u_gate_byte.u_cell.enable_latch,
                                     u_mutant_node.g_byte[3].u_gate_byte.u_cell.enable_latch,
                                     u_mutant_node.g_byte[4].u_gate_byte.u_cell.enable_latch,
                                     u_mutant_node.g_byte[5].u_gate_byte.u_cell.enable_latch, u_mutant_node.pipe[0],
                                     u_mutant_node.pipe[1], u_mutant_node.pipe[2], u_mutant_node.pipe[3], u_mutant_node.pipe[4],
                                     u_mutant_node.pipe[5], u_mutant_node.pipe[6], u_mutant_node.pipe[7], u_mutant_node.pipe[8],
                                     u_mutant_node.pipe[9], u_mutant_node.pipe[10], u_mutant_node.pipe[11]};
        assign rtl_regfile_state = {u_rtl_regfile.cfg_enable, u_rtl_regfile.cfg_qam16, u_rtl_regfile.cfg_mu, u_rtl_regfile.cfg_muc,
                                     u_rtl_regfile.cfg_burst_len, u_rtl_regfile.cfg_train_len, u_rtl_regfile.cfg_gain_phase,
                                     u_rtl_regfile.cfg_gain_freq, u_rtl_regfile.cfg_gain_drift, u_rtl_regfile.cfg_deskew,
                                     u_rtl_regfile.flags, u_rtl_regfile.train_reload, u_rtl_regfile.symbols, u_rtl_regfile.state,
                                     u_rtl_regfile.read_access, u_rtl_regfile.bus_ack,
                                     u_rtl_regfile.cache_valid_write, u_rtl_regfile.train_ring_req, u_rtl_regfile.tap_ring_req,
                                     u_rtl_regfile.bus_ok, u_rtl_regfile.cache_valid_wdata, u_rtl_regfile.train_ring_write,
                                     u_rtl_regfile.train_ring_addr, u_rtl_regfile.train_ring_wdata, u_rtl_regfile.tap_ring_write,
                                     u_rtl_regfile.tap_ring_branch, u_rtl_regfile.tap_ring_word, u_rtl_regfile.tap_ring_wdata,
                                     u_rtl_regfile.u_gate_control.u_cell.enable_latch, u_rtl_regfile.u_gate_burst.u_cell.enable_latch,
                                     u_rtl_regfile.u_gate_loop.u_cell.enable_latch, u_rtl_regfile.u_gate_deskew.u_cell.enable_latch,
                                     u_rtl_regfile.u_gate_answer.u_cell.enable_latch, u_rtl_regfile.u_gate_cache.u_cell.enable_latch,
                                     u_rtl_regfile.u_gate_ring.u_cell.enable_latch};
        assign mutant_regfile_state = {u_mutant_regfile.cfg_enable, u_mutant_regfile.cfg_qam16, u_mutant_regfile.cfg_mu,
                                        u_mutant_regfile.cfg_muc, u_mutant_regfile.cfg_burst_len, u_mutant_regfile.cfg_train_len,
                                        u_mutant_regfile.cfg_gain_phase, u_mutant_regfile.cfg_gain_freq, u_mutant_regfile.cfg_gain_drift,
                                        u_mutant_regfile.cfg_deskew, u_mutant_regfile.flags, u_mutant_regfile.train_reload,
                                        u_mutant_regfile.symbols, u_mutant_regfile.state, u_mutant_regfile.read_access,
                                        u_mutant_regfile.bus_ack, u_mutant_regfile.cache_valid_write,
                                        u_mutant_regfile.train_ring_req, u_mutant_regfile.tap_ring_req, u_mutant_regfile.bus_ok,
                                        u_mutant_regfile.cache_valid_wdata, u_mutant_regfile.train_ring_write,
                                        u_mutant_regfile.train_ring_addr, u_mutant_regfile.train_ring_wdata,
                                        u_mutant_regfile.tap_ring_write, u_mutant_regfile.tap_ring_branch,
                                        u_mutant_regfile.tap_ring_word, u_mutant_regfile.tap_ring_wdata,
                                        u_mutant_regfile.u_gate_control.u_cell.enable_latch,
                                        u_mutant_regfile.u_gate_burst.u_cell.enable_latch,
                                        u_mutant_regfile.u_gate_loop.u_cell.enable_latch,
                                        u_mutant_regfile.u_gate_deskew.u_cell.enable_latch,
                                        u_mutant_regfile.u_gate_answer.u_cell.enable_latch,
                                        u_mutant_regfile.u_gate_cache.u_cell.enable_latch,
                                        u_mutant_regfile.u_gate_ring.u_cell.enable_latch};

        always_comb begin
            a_ring_out      : assert (mutant_ring_out == rtl_ring_out);
            a_node_state    : assert (mutant_node_state == rtl_node_state);
            a_regfile_state : assert (mutant_regfile_state == rtl_regfile_state);
            if (!rdata_differs) begin
                a_rdata_marked : assert (u_mutant_regfile.bus_rdata == u_rtl_regfile.bus_rdata);
            end
            if (!hold_unset) begin
                a_hold_ok_marked : assert (u_mutant_node.hold_ok == u_rtl_node.hold_ok);
            end
            if (!hold_differs) begin
                a_hold_marked : assert (u_mutant_node.hold_rdata == u_rtl_node.hold_rdata);
            end
        end

    end

endmodule
