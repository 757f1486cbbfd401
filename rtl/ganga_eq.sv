// ============================================================================
// ganga_eq.sv            Ganga-EQ equalizer and combiner, top level
// ============================================================================

module ganga_eq #(
    parameter int LANES = `GANGA_EQ_LANES
) (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        smp_valid,
    input  logic [63:0] smp_data,
    input  logic        bst_start,
    input  logic [3:0]  bst_id,

    output logic        sym_valid,
    input  logic        sym_ready,
    output logic [31:0] sym_data,

    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [8:0]  ring_in,
    output logic [8:0]  ring_out,

    input  logic        tck,
    input  logic        tms,
    input  logic        tdi,
    output logic        tdo,
    input  logic        trst_n,

    input  logic        test_mode,
    input  logic        scan_en,
    // The flow stitches the scan chains from these inputs.
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic [7:0]  scan_out
);

    // ========================================================================
    // Clocks and resets
    // ========================================================================

    logic ring_clock;
    logic tck_clock;
    logic core_rst_n;
    logic ring_reset_n;
    logic tck_reset_n;

    test_clock_mux u_ring_clock_mux (
        .func_clk  (ring_clk),
        .test_clk  (clk),
        .test_mode (test_mode),
        .clk_out   (ring_clock)
    );

    test_clock_mux u_tck_clock_mux (
        .func_clk  (tck),
        .test_clk  (clk),
        .test_mode (test_mode),
        .clk_out   (tck_clock)
    );

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (test_mode),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clock),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (ring_reset_n)
    );

    reset_sync u_tck_reset (
        .clk       (tck_clock),
        .rst_n_in  (trst_n),
        .test_mode (test_mode),
        .rst_n_out (tck_reset_n)
    );

    assign scan_out = 8'h00;

    // ========================================================================
    // Input registers
    // ========================================================================

    logic        smp_valid_q;
    logic [63:0] smp_data_q;
    logic        bst_start_q;
    logic [3:0]  bst_id_q;

    always_ff @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            smp_valid_q <= 1'b0;
            bst_start_q <= 1'b0;
        end else begin
            smp_valid_q <= smp_valid;
            bst_start_q <= bst_start;
        end
    end

    always_ff @(posedge clk) begin
        smp_data_q <= smp_data;
        bst_id_q   <= bst_id;
    end

    // ========================================================================
    // Register ring
    // ========================================================================

    logic        bus_req;
    logic        bus_write;
    logic [15:0] bus_addr;
    logic [31:0] bus_wdata;
    logic        bus_ack;
    logic        bus_ok;
    logic [31:0] bus_rdata;

    ring_node u_ring_node (
        .ring_clk   (ring_clock),
        .ring_rst_n (ring_reset_n),
        .scan_en    (scan_en),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .bus_req    (bus_req),
        .bus_write  (bus_write),
        .bus_addr   (bus_addr),
        .bus_wdata  (bus_wdata),
        .bus_ack    (bus_ack),
        .bus_ok     (bus_ok),
        .bus_rdata  (bus_rdata)
    );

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

    logic        ev_input_overrun;
    logic        ev_strobe_in_load;
    logic        ev_strobe_in_run;
    logic        ev_strobe_in_writeback;
    logic        ev_invalid_id;
    logic        ev_strobe_replaced;
    logic        ev_fifo_overflow;
    logic        ev_strobe_refused;
    logic        ev_symbol_queued;
    logic        seq_busy;
    logic        mbist_busy;
    logic        mbist_end;

    logic [11:0] cache_valid;
    logic        cache_valid_write;
    logic [11:0] cache_valid_wdata;
    logic        cache_valid_ok;

    logic        train_ring_req;
    logic        train_ring_write;
    logic [7:0]  train_ring_addr;
    logic [15:0] train_ring_wdata;
    logic        train_ring_ack;
    logic        train_ring_ok;
    logic [15:0] train_ring_rdata;

    logic        tap_ring_req;
    logic        tap_ring_write;
    logic [1:0]  tap_ring_branch;
    logic [7:0]  tap_ring_word;
    logic [31:0] tap_ring_wdata;
    logic        tap_ring_ack;
    logic        tap_ring_ok;
    logic [31:0] tap_ring_rdata;

    // GRADE register: LANES, T = ceil(128 / LANES) + 4 and the change
    // revision, which a later metal change steps
    localparam int          GRADE_PERIOD   = (128 + LANES - 1) / LANES + 4;
    localparam int          GRADE_REVISION = 3;
    localparam logic [31:0] GRADE_VALUE    = {12'd0, 4'(GRADE_REVISION), 2'd0, 6'(GRADE_PERIOD), 4'd0, 4'(LANES)};

    ring_regfile #(
        .GRADE_VALUE            (GRADE_VALUE)
    ) u_regfile (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .reset_pin_n            (rst_n),
        .test_mode              (test_mode),
        .scan_en                (scan_en),
        .bus_req                (bus_req),
        .bus_write              (bus_write),
        .bus_addr               (bus_addr),
        .bus_wdata              (bus_wdata),
        .bus_ack                (bus_ack),
        .bus_ok                 (bus_ok),
        .bus_rdata              (bus_rdata),
        .cfg_enable             (cfg_enable),
        .cfg_qam16              (cfg_qam16),
        .cfg_mu                 (cfg_mu),
        .cfg_muc                (cfg_muc),
        .cfg_burst_len          (cfg_burst_len),
        .cfg_train_len          (cfg_train_len),
        .cfg_gain_phase         (cfg_gain_phase),
        .cfg_gain_freq          (cfg_gain_freq),
        .cfg_gain_drift         (cfg_gain_drift),
        .cfg_deskew             (cfg_deskew),
        .train_reload           (train_reload),
        .ev_input_overrun       (ev_input_overrun),
        .ev_strobe_in_load      (ev_strobe_in_load),
        .ev_strobe_in_run       (ev_strobe_in_run),
        .ev_strobe_in_writeback (ev_strobe_in_writeback),
        .ev_invalid_id          (ev_invalid_id),
        .ev_strobe_replaced     (ev_strobe_replaced),
        .ev_fifo_overflow       (ev_fifo_overflow),
        .ev_strobe_refused      (ev_strobe_refused),
        .ev_symbol_queued       (ev_symbol_queued),
        .seq_busy               (seq_busy),
        .mbist_busy             (mbist_busy),
        .mbist_end              (mbist_end),
        .cache_valid            (cache_valid),
        .cache_valid_write      (cache_valid_write),
        .cache_valid_wdata      (cache_valid_wdata),
        .cache_valid_ok         (cache_valid_ok),
        .train_ring_req         (train_ring_req),
        .train_ring_write       (train_ring_write),
        .train_ring_addr        (train_ring_addr),
        .train_ring_wdata       (train_ring_wdata),
        .train_ring_ack         (train_ring_ack),
        .train_ring_ok          (train_ring_ok),
        .train_ring_rdata       (train_ring_rdata),
        .tap_ring_req           (tap_ring_req),
        .tap_ring_write         (tap_ring_write),
        .tap_ring_branch        (tap_ring_branch),
        .tap_ring_word          (tap_ring_word),
        .tap_ring_wdata         (tap_ring_wdata),
        .tap_ring_ack           (tap_ring_ack),
        .tap_ring_ok            (tap_ring_ok),
        .tap_ring_rdata         (tap_ring_rdata)
    );

    // ========================================================================
    // Burst sequencer
    // ========================================================================

    logic        func_hold;

    logic        refuse;
    logic        strobe;
    logic [3:0]  strobe_id;
    logic [3:0]  strobe_tag;
    logic        push;
    logic [63:0] push_beat;
    logic [3:0]  push_tag;
    logic [13:0] in_count;
    logic        in_closed;

    logic        burst_qam16;
    logic [3:0]  burst_mu;
    logic [3:0]  burst_muc;
    logic [11:0] burst_len;
    logic [8:0]  burst_train_len;
    logic [4:0]  burst_gain_phase;
    logic [5:0]  burst_gain_freq;
    logic [4:0]  burst_gain_drift;
    logic [19:0] burst_deskew;
    logic [4:0]  burst_dmax;
    logic [13:0] burst_limit;
    logic [3:0]  remote;
    logic [3:0]  load_remote;
    logic        cold;

    logic [3:0]  current_tag;
    logic        current_known;
    logic        pending_valid;
    logic [3:0]  pending_tag;
    logic        burst_start;
    logic        beats_wait;
    logic        beats_run;
    logic        run;
    logic        tap_own;
    logic        load_start;
    logic        load_cancel;
    logic        load_loop;
    logic        load_done;
    logic        writeback_start;
    logic        writeback_done;

    logic        lanes_done;
    logic [12:0] symbols;
    logic        hist_empty;
    logic        derot_done;
    logic        derot_idle;
    logic [12:0] updates;

    logic        combiner_empty;
    logic        fifo_empty;
    logic        ring_busy;
    logic        ring_clear;
    logic [3:0]  ring_clear_remote;
    logic        ring_allowed;
    logic        mbist_allowed;

    seq_input u_seq_input (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .smp_valid      (smp_valid_q),
        .smp_data       (smp_data_q),
        .bst_start      (bst_start_q),
        .bst_id         (bst_id_q),
        .refuse         (refuse),
        .strobe         (strobe),
        .strobe_id      (strobe_id),
        .strobe_tag     (strobe_tag),
        .strobe_refused (ev_strobe_refused),
        .current_tag    (current_tag),
        .current_known  (current_known),
        .current_limit  (burst_limit),
        .burst_start    (burst_start),
        .in_count       (in_count),
        .in_closed      (in_closed),
        .push           (push),
        .push_beat      (push_beat),
        .push_tag       (push_tag),
        .overrun        (ev_input_overrun)
    );

    seq_control u_seq_control (
        .clk                    (clk),
        .rst_n                  (core_rst_n),
        .test_mode              (test_mode),
        .scan_en                (scan_en),
        .cfg_enable             (cfg_enable),
        .cfg_qam16              (cfg_qam16),
        .cfg_mu                 (cfg_mu),
        .cfg_muc                (cfg_muc),
        .cfg_burst_len          (cfg_burst_len),
        .cfg_train_len          (cfg_train_len),
        .cfg_gain_phase         (cfg_gain_phase),
        .cfg_gain_freq          (cfg_gain_freq),
        .cfg_gain_drift         (cfg_gain_drift),
        .cfg_deskew             (cfg_deskew),
        .train_reload           (train_reload),
        .refuse                 (refuse),
        .strobe                 (strobe),
        .strobe_id              (strobe_id),
        .strobe_tag             (strobe_tag),
        .ev_strobe_in_load      (ev_strobe_in_load),
        .ev_strobe_in_run       (ev_strobe_in_run),
        .ev_strobe_in_writeback (ev_strobe_in_writeback),
        .ev_invalid_id          (ev_invalid_id),
        .ev_strobe_replaced     (ev_strobe_replaced),
        .burst_qam16            (burst_qam16),
        .burst_mu               (burst_mu),
        .burst_muc              (burst_muc),
        .burst_len              (burst_len),
        .burst_train_len        (burst_train_len),
        .burst_gain_phase       (burst_gain_phase),
        .burst_gain_freq        (burst_gain_freq),
        .burst_gain_drift       (burst_gain_drift),
        .burst_deskew           (burst_deskew),
        .burst_dmax             (burst_dmax),
        .burst_limit            (burst_limit),
        .remote                 (remote),
        .load_remote            (load_remote),
        .cold                   (cold),
        .current_tag            (current_tag),
        .current_known          (current_known),
        .pending_valid          (pending_valid),
        .pending_tag            (pending_tag),
        .burst_start            (burst_start),
        .beats_wait             (beats_wait),
        .beats_run              (beats_run),
        .run                    (run),
        .tap_own                (tap_own),
        .load_start             (load_start),
        .load_cancel            (load_cancel),
        .load_loop              (load_loop),
        .load_done              (load_done),
        .writeback_start        (writeback_start),
        .writeback_done         (writeback_done),
        .lanes_done             (lanes_done),
        .symbols                (symbols),
        .in_count               (in_count),
        .in_closed              (in_closed),
        .hist_empty             (hist_empty),
        .derot_done             (derot_done),
        .derot_idle             (derot_idle),
        .updates                (updates),
        .cache_valid            (cache_valid),
        .cache_valid_write      (cache_valid_write),
        .cache_valid_wdata      (cache_valid_wdata),
        .cache_valid_ok         (cache_valid_ok),
        .mbist_busy             (mbist_busy),
        .mbist_hold             (func_hold),
        .mbist_end              (mbist_end),
        .ring_clear             (ring_clear),
        .ring_clear_remote      (ring_clear_remote),
        .combiner_empty         (combiner_empty),
        .fifo_empty             (fifo_empty),
        .ring_busy              (ring_busy),
        .ring_request           (tap_ring_req),
        .mbist_allowed          (mbist_allowed),
        .ring_allowed           (ring_allowed),
        .seq_busy               (seq_busy)
    );

    logic [3:0]   seq_tap_read;
    logic [7:0]   seq_tap_read_addr;
    logic [3:0]   seq_tap_write;
    logic [7:0]   seq_tap_write_addr;
    logic [127:0] seq_tap_write_data;
    logic [127:0] tap_a_dout;

    logic         nco_load;
    logic [95:0]  load_theta;
    logic [159:0] load_freq;
    logic [95:0]  load_drift;
    logic [95:0]  nco_theta;
    logic [159:0] nco_freq;
    logic [95:0]  nco_drift;
    logic         weight_load;
    logic [47:0]  weight_load_value;
    logic [47:0]  weight;

    seq_cache u_seq_cache (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .remote            (load_remote),
        .cold              (cold),
        .load_start        (load_start),
        .cancel            (load_cancel),
        .load_loop         (load_loop),
        .load_done         (load_done),
        .writeback_start   (writeback_start),
        .writeback_done    (writeback_done),
        .ring_allowed      (ring_allowed),
        .tap_ring_req      (tap_ring_req),
        .tap_ring_write    (tap_ring_write),
        .tap_ring_branch   (tap_ring_branch),
        .tap_ring_word     (tap_ring_word),
        .tap_ring_wdata    (tap_ring_wdata),
        .tap_ring_ack      (tap_ring_ack),
        .tap_ring_ok       (tap_ring_ok),
        .tap_ring_rdata    (tap_ring_rdata),
        .ring_busy         (ring_busy),
        .ring_clear        (ring_clear),
        .ring_clear_remote (ring_clear_remote),
        .tap_read          (seq_tap_read),
        .tap_read_addr     (seq_tap_read_addr),
        .tap_write         (seq_tap_write),
        .tap_write_addr    (seq_tap_write_addr),
        .tap_write_data    (seq_tap_write_data),
        .tap_dout          (tap_a_dout),
        .nco_load          (nco_load),
        .load_theta        (load_theta),
        .load_freq         (load_freq),
        .load_drift        (load_drift),
        .theta             (nco_theta),
        .freq              (nco_freq),
        .drift             (nco_drift),
        .weight_load       (weight_load),
        .weight_load_value (weight_load_value),
        .weight            (weight)
    );

    // ========================================================================
    // Derotator
    // ========================================================================

    logic        err_valid;
    logic [11:0] err_index;
    logic [47:0] err_i;
    logic [47:0] err_q;
    logic [47:0] phase_err;

    logic        sample_room;
    logic        sample_reserve;
    logic [3:0]  sample_valid;
    logic [15:0] sample;

    derot_unit u_derot (
        .clk            (clk),
        .rst_n          (core_rst_n),
        .scan_en        (scan_en),
        .push           (push),
        .push_beat      (push_beat),
        .push_tag       (push_tag),
        .overrun        (ev_input_overrun),
        .burst_start    (burst_start),
        .current_tag    (current_tag),
        .pending_valid  (pending_valid),
        .pending_tag    (pending_tag),
        .beats_wait     (beats_wait),
        .beats_run      (beats_run),
        .burst_len      (burst_len),
        .dmax           (burst_dmax),
        .in_count       (in_count),
        .in_closed      (in_closed),
        .gain_phase     (burst_gain_phase),
        .gain_freq      (burst_gain_freq),
        .gain_drift     (burst_gain_drift),
        .nco_load       (nco_load),
        .load_theta     (load_theta),
        .load_freq      (load_freq),
        .load_drift     (load_drift),
        .theta          (nco_theta),
        .freq           (nco_freq),
        .drift          (nco_drift),
        .err_valid      (err_valid),
        .phase_err      (phase_err),
        .sample_room    (sample_room),
        .sample_reserve (sample_reserve),
        .sample_valid   (sample_valid),
        .sample         (sample),
        .updates        (updates),
        .input_done     (derot_done),
        .idle           (derot_idle)
    );

    // ========================================================================
    // Lane pool
    // ========================================================================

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
    logic [63:0]  hist_dout;

    logic [3:0]   tap_a_men;
    logic [3:0]   tap_a_ren;
    logic [31:0]  tap_a_addr;
    logic [3:0]   tap_b_men;
    logic [3:0]   tap_b_wen;
    logic [31:0]  tap_b_addr;
    logic [127:0] tap_b_din;
    logic [127:0] tap_b_dout;

    lane_pool #(
        .LANES (LANES)
    ) u_lanes (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .scan_en            (scan_en),
        .burst_start        (burst_start),
        .run                (run),
        .burst_len          (burst_len),
        .dmax               (burst_dmax),
        .deskew             (burst_deskew),
        .mu                 (burst_mu),
        .in_count           (in_count),
        .in_closed          (in_closed),
        .done               (lanes_done),
        .symbols            (symbols),
        .hist_empty         (hist_empty),
        .sample_reserve     (sample_reserve),
        .sample_valid       (sample_valid),
        .sample             (sample),
        .sample_room        (sample_room),
        .period_start       (period_start),
        .period_index       (period_index),
        .z_valid            (z_valid),
        .z_i                (z_i),
        .z_q                (z_q),
        .z_index            (z_index),
        .z_first            (z_first),
        .z_last             (z_last),
        .err_valid          (err_valid),
        .err_index          (err_index),
        .err_i              (err_i),
        .err_q              (err_q),
        .seq_tap_own        (tap_own),
        .seq_tap_read       (seq_tap_read),
        .seq_tap_read_addr  (seq_tap_read_addr),
        .seq_tap_write      (seq_tap_write),
        .seq_tap_write_addr (seq_tap_write_addr),
        .seq_tap_write_data (seq_tap_write_data),
        .hist_men           (hist_men),
        .hist_wen           (hist_wen),
        .hist_ren           (hist_ren),
        .hist_addr          (hist_addr),
        .hist_din           (hist_din),
        .hist_dout          (hist_dout),
        .tap_a_men          (tap_a_men),
        .tap_a_ren          (tap_a_ren),
        .tap_a_addr         (tap_a_addr),
        .tap_a_dout         (tap_a_dout),
        .tap_b_men          (tap_b_men),
        .tap_b_wen          (tap_b_wen),
        .tap_b_addr         (tap_b_addr),
        .tap_b_din          (tap_b_din)
    );

    // ========================================================================
    // Combiner and soft-symbol queue
    // ========================================================================

    logic        train_men;
    logic        train_wen;
    logic        train_ren;
    logic [7:0]  train_addr;
    logic [15:0] train_din;
    logic [15:0] train_dout;

    logic        word_valid;
    logic [30:0] word;
    logic        word_last;

    mrc_combiner u_combiner (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .reset_pin_n       (rst_n),
        .test_mode         (test_mode),
        .scan_en           (scan_en),
        .cfg_qam16         (burst_qam16),
        .cfg_muc           (burst_muc),
        .cfg_train_len     (burst_train_len),
        .cfg_remote        (remote),
        .period_start      (period_start),
        .period_index      (period_index),
        .z_valid           (z_valid),
        .z_i               (z_i),
        .z_q               (z_q),
        .z_index           (z_index),
        .z_first           (z_first),
        .z_last            (z_last),
        .err_valid         (err_valid),
        .err_index         (err_index),
        .err_i             (err_i),
        .err_q             (err_q),
        .phase_err         (phase_err),
        .weight_load       (weight_load),
        .weight_load_value (weight_load_value),
        .weight            (weight),
        .train_men         (train_men),
        .train_wen         (train_wen),
        .train_ren         (train_ren),
        .train_addr        (train_addr),
        .train_din         (train_din),
        .train_dout        (train_dout),
        .train_ring_req    (train_ring_req),
        .train_ring_write  (train_ring_write),
        .train_ring_addr   (train_ring_addr),
        .train_ring_wdata  (train_ring_wdata),
        .train_ring_ack    (train_ring_ack),
        .train_ring_ok     (train_ring_ok),
        .train_ring_rdata  (train_ring_rdata),
        .mbist_busy        (mbist_busy),
        .word_valid        (word_valid),
        .word              (word),
        .word_last         (word_last),
        .empty             (combiner_empty)
    );

    logic        soft_a_men;
    logic        soft_a_wen;
    logic [7:0]  soft_a_addr;
    logic [31:0] soft_a_din;
    logic [31:0] soft_a_dout;
    logic        soft_b_men;
    logic        soft_b_ren;
    logic [7:0]  soft_b_addr;
    logic [31:0] soft_b_dout;

    sym_fifo u_fifo (
        .clk         (clk),
        .rst_n       (core_rst_n),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .word_valid  (word_valid),
        .word        (word),
        .word_last   (word_last),
        .sym_valid   (sym_valid),
        .sym_ready   (sym_ready),
        .sym_data    (sym_data),
        .clear       (mbist_end),
        .empty       (fifo_empty),
        .overflow    (ev_fifo_overflow),
        .queued      (ev_symbol_queued),
        .soft_a_men  (soft_a_men),
        .soft_a_wen  (soft_a_wen),
        .soft_a_addr (soft_a_addr),
        .soft_a_din  (soft_a_din),
        .soft_b_men  (soft_b_men),
        .soft_b_ren  (soft_b_ren),
        .soft_b_addr (soft_b_addr),
        .soft_b_dout (soft_b_dout),
        .mbist_busy  (mbist_busy)
    );

    // ========================================================================
    // Test access and memory BIST
    // ========================================================================

    logic        mbist_start;
    logic        bist_en_a;
    logic        bist_en_b;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [31:0] bist_din;
    logic        mbist_done;
    logic        mbist_pass;
    logic        mbist_refused;
    logic [9:0]  mbist_fail;
    logic [12:0] mbist_cycles;
    logic [15:0] train_b_dout;

    tap_controller u_tap (
        .tck           (tck_clock),
        .trst_n        (tck_reset_n),
        .scan_en       (scan_en),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .clk           (clk),
        .rst_n         (core_rst_n),
        .mbist_start   (mbist_start),
        .mbist_busy    (mbist_busy),
        .mbist_done    (mbist_done),
        .mbist_pass    (mbist_pass),
        .mbist_refused (mbist_refused),
        .train_reload  (train_reload),
        .mbist_fail    (mbist_fail),
        .mbist_cycles  (mbist_cycles)
    );

    mbist_controller u_mbist (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (scan_en),
        .mbist_start   (mbist_start),
        .mbist_allowed (mbist_allowed),
        .mbist_busy    (mbist_busy),
        .mbist_end     (mbist_end),
        .func_hold     (func_hold),
        .bist_en_a     (bist_en_a),
        .bist_en_b     (bist_en_b),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din),
        .hist0_dout    (hist_dout[15:0]),
        .hist1_dout    (hist_dout[31:16]),
        .hist2_dout    (hist_dout[47:32]),
        .hist3_dout    (hist_dout[63:48]),
        .tapm0_a_dout  (tap_a_dout[31:0]),
        .tapm0_b_dout  (tap_b_dout[31:0]),
        .tapm1_a_dout  (tap_a_dout[63:32]),
        .tapm1_b_dout  (tap_b_dout[63:32]),
        .tapm2_a_dout  (tap_a_dout[95:64]),
        .tapm2_b_dout  (tap_b_dout[95:64]),
        .tapm3_a_dout  (tap_a_dout[127:96]),
        .tapm3_b_dout  (tap_b_dout[127:96]),
        .train_dout    (train_b_dout),
        .soft_a_dout   (soft_a_dout),
        .soft_b_dout   (soft_b_dout),
        .mbist_done    (mbist_done),
        .mbist_pass    (mbist_pass),
        .mbist_refused (mbist_refused),
        .mbist_fail    (mbist_fail),
        .mbist_cycles  (mbist_cycles)
    );

    assign train_dout = train_b_dout;

    // ========================================================================
    // Memories
    // ========================================================================

    sram_1p_256x16 u_hist0 (
        .clk       (clk),
        .func_hold (func_hold),
        .men       (hist_men[0]),
        .wen       (hist_wen[0]),
        .ren       (hist_ren[0]),
        .addr      (hist_addr[7:0]),
        .din       (hist_din[15:0]),
        .dout      (hist_dout[15:0]),
        .bist_en   (bist_en_a),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din[15:0])
    );

    sram_1p_256x16 u_hist1 (
        .clk       (clk),
        .func_hold (func_hold),
        .men       (hist_men[1]),
        .wen       (hist_wen[1]),
        .ren       (hist_ren[1]),
        .addr      (hist_addr[15:8]),
        .din       (hist_din[31:16]),
        .dout      (hist_dout[31:16]),
        .bist_en   (bist_en_a),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din[15:0])
    );

    sram_1p_256x16 u_hist2 (
        .clk       (clk),
        .func_hold (func_hold),
        .men       (hist_men[2]),
        .wen       (hist_wen[2]),
        .ren       (hist_ren[2]),
        .addr      (hist_addr[23:16]),
        .din       (hist_din[47:32]),
        .dout      (hist_dout[47:32]),
        .bist_en   (bist_en_a),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din[15:0])
    );

    sram_1p_256x16 u_hist3 (
        .clk       (clk),
        .func_hold (func_hold),
        .men       (hist_men[3]),
        .wen       (hist_wen[3]),
        .ren       (hist_ren[3]),
        .addr      (hist_addr[31:24]),
        .din       (hist_din[63:48]),
        .dout      (hist_dout[63:48]),
        .bist_en   (bist_en_a),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din[15:0])
    );

    sram_2p_256x32 #(
        .WRITE_PORT ("B")
    ) u_tapm0 (
        .clk         (clk),
        .func_hold   (func_hold),
        .a_men       (tap_a_men[0]),
        .a_wen       (1'b0),
        .a_ren       (tap_a_ren[0]),
        .a_addr      (tap_a_addr[7:0]),
        .a_din       (32'd0),
        .a_dout      (tap_a_dout[31:0]),
        .b_men       (tap_b_men[0]),
        .b_wen       (tap_b_wen[0]),
        .b_ren       (1'b0),
        .b_addr      (tap_b_addr[7:0]),
        .b_din       (tap_b_din[31:0]),
        .b_dout      (tap_b_dout[31:0]),
        .a_bist_en   (bist_en_a),
        .a_bist_men  (bist_men),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr),
        .a_bist_din  (bist_din),
        .b_bist_en   (bist_en_b),
        .b_bist_men  (bist_men),
        .b_bist_wen  (bist_wen),
        .b_bist_ren  (bist_ren),
        .b_bist_addr (bist_addr),
        .b_bist_din  (bist_din)
    );

    sram_2p_256x32 #(
        .WRITE_PORT ("B")
    ) u_tapm1 (
        .clk         (clk),
        .func_hold   (func_hold),
        .a_men       (tap_a_men[1]),
        .a_wen       (1'b0),
        .a_ren       (tap_a_ren[1]),
        .a_addr      (tap_a_addr[15:8]),
        .a_din       (32'd0),
        .a_dout      (tap_a_dout[63:32]),
        .b_men       (tap_b_men[1]),
        .b_wen       (tap_b_wen[1]),
        .b_ren       (1'b0),
        .b_addr      (tap_b_addr[15:8]),
        .b_din       (tap_b_din[63:32]),
        .b_dout      (tap_b_dout[63:32]),
        .a_bist_en   (bist_en_a),
        .a_bist_men  (bist_men),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr),
        .a_bist_din  (bist_din),
        .b_bist_en   (bist_en_b),
        .b_bist_men  (bist_men),
        .b_bist_wen  (bist_wen),
        .b_bist_ren  (bist_ren),
        .b_bist_addr (bist_addr),
        .b_bist_din  (bist_din)
    );

    sram_2p_256x32 #(
        .WRITE_PORT ("B")
    ) u_tapm2 (
        .clk         (clk),
        .func_hold   (func_hold),
        .a_men       (tap_a_men[2]),
        .a_wen       (1'b0),
        .a_ren       (tap_a_ren[2]),
        .a_addr      (tap_a_addr[23:16]),
        .a_din       (32'd0),
        .a_dout      (tap_a_dout[95:64]),
        .b_men       (tap_b_men[2]),
        .b_wen       (tap_b_wen[2]),
        .b_ren       (1'b0),
        .b_addr      (tap_b_addr[23:16]),
        .b_din       (tap_b_din[95:64]),
        .b_dout      (tap_b_dout[95:64]),
        .a_bist_en   (bist_en_a),
        .a_bist_men  (bist_men),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr),
        .a_bist_din  (bist_din),
        .b_bist_en   (bist_en_b),
        .b_bist_men  (bist_men),
        .b_bist_wen  (bist_wen),
        .b_bist_ren  (bist_ren),
        .b_bist_addr (bist_addr),
        .b_bist_din  (bist_din)
    );

    sram_2p_256x32 #(
        .WRITE_PORT ("B")
    ) u_tapm3 (
        .clk         (clk),
        .func_hold   (func_hold),
        .a_men       (tap_a_men[3]),
        .a_wen       (1'b0),
        .a_ren       (tap_a_ren[3]),
        .a_addr      (tap_a_addr[31:24]),
        .a_din       (32'd0),
        .a_dout      (tap_a_dout[127:96]),
        .b_men       (tap_b_men[3]),
        .b_wen       (tap_b_wen[3]),
        .b_ren       (1'b0),
        .b_addr      (tap_b_addr[31:24]),
        .b_din       (tap_b_din[127:96]),
        .b_dout      (tap_b_dout[127:96]),
        .a_bist_en   (bist_en_a),
        .a_bist_men  (bist_men),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr),
        .a_bist_din  (bist_din),
        .b_bist_en   (bist_en_b),
        .b_bist_men  (bist_men),
        .b_bist_wen  (bist_wen),
        .b_bist_ren  (bist_ren),
        .b_bist_addr (bist_addr),
        .b_bist_din  (bist_din)
    );

    sram_1p_256x16 u_train (
        .clk       (clk),
        .func_hold (func_hold),
        .men       (train_men),
        .wen       (train_wen),
        .ren       (train_ren),
        .addr      (train_addr),
        .din       (train_din),
        .dout      (train_b_dout),
        .bist_en   (bist_en_a),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din[15:0])
    );

    sram_2p_256x32 #(
        .WRITE_PORT ("A")
    ) u_soft (
        .clk         (clk),
        .func_hold   (func_hold),
        .a_men       (soft_a_men),
        .a_wen       (soft_a_wen),
        .a_ren       (1'b0),
        .a_addr      (soft_a_addr),
        .a_din       (soft_a_din),
        .a_dout      (soft_a_dout),
        .b_men       (soft_b_men),
        .b_wen       (1'b0),
        .b_ren       (soft_b_ren),
        .b_addr      (soft_b_addr),
        .b_din       (32'd0),
        .b_dout      (soft_b_dout),
        .a_bist_en   (bist_en_a),
        .a_bist_men  (bist_men),
        .a_bist_wen  (bist_wen),
        .a_bist_ren  (bist_ren),
        .a_bist_addr (bist_addr),
        .a_bist_din  (bist_din),
        .b_bist_en   (bist_en_b),
        .b_bist_men  (bist_men),
        .b_bist_wen  (bist_wen),
        .b_bist_ren  (bist_ren),
        .b_bist_addr (bist_addr),
        .b_bist_din  (bist_din)
    );

endmodule
