// ============================================================================
// seq_control.sv         Burst state, strobe outcomes and cache flags
// ============================================================================

module seq_control (
    input  logic        clk,
    input  logic        rst_n,
    // Test mode, read by the assertions alone
    input  logic        test_mode,
    input  logic        scan_en,

    // Registers
    input  logic        cfg_enable,
    input  logic        cfg_qam16,
    input  logic [3:0]  cfg_mu,
    input  logic [3:0]  cfg_muc,
    input  logic [11:0] cfg_burst_len,
    input  logic [8:0]  cfg_train_len,
    input  logic [4:0]  cfg_gain_phase,
    input  logic [5:0]  cfg_gain_freq,
    input  logic [4:0]  cfg_gain_drift,
    input  logic [19:0] cfg_deskew,
    input  logic        train_reload,

    // Strobes
    output logic        refuse,
    input  logic        strobe,
    input  logic [3:0]  strobe_id,
    input  logic [3:0]  strobe_tag,
    output logic        ev_strobe_in_load,
    output logic        ev_strobe_in_run,
    output logic        ev_strobe_in_writeback,
    output logic        ev_invalid_id,
    output logic        ev_strobe_replaced,

    // Burst fields
    output logic        burst_qam16,
    output logic [3:0]  burst_mu,
    output logic [3:0]  burst_muc,
    output logic [11:0] burst_len,
    output logic [8:0]  burst_train_len,
    output logic [4:0]  burst_gain_phase,
    output logic [5:0]  burst_gain_freq,
    output logic [4:0]  burst_gain_drift,
    output logic [19:0] burst_deskew,
    output logic [4:0]  burst_dmax,
    output logic [13:0] burst_limit,
    output logic [3:0]  remote,
    output logic [3:0]  load_remote,
    output logic        cold,

    // Units
    output logic [3:0]  current_tag,
    output logic        current_known,
    output logic        pending_valid,
    output logic [3:0]  pending_tag,
    output logic        burst_start,
    output logic        beats_wait,
    output logic        beats_run,
    output logic        run,
    output logic        tap_own,
    output logic        load_start,
    output logic        load_cancel,
    input  logic        load_loop,
    input  logic        load_done,
    output logic        writeback_start,
    input  logic        writeback_done,
    input  logic        lanes_done,
    input  logic [12:0] symbols,
    input  logic [13:0] in_count,
    input  logic        in_closed,
    input  logic        hist_empty,
    input  logic        derot_done,
    input  logic        derot_idle,
    input  logic [12:0] updates,

    // Cache flags
    output logic [11:0] cache_valid,
    input  logic        cache_valid_write,
    input  logic [11:0] cache_valid_wdata,
    output logic        cache_valid_ok,

    // Test
    input  logic        mbist_busy,
    input  logic        mbist_hold,
    input  logic        mbist_end,
    input  logic        ring_clear,
    input  logic [3:0]  ring_clear_remote,
    input  logic        combiner_empty,
    input  logic        fifo_empty,
    input  logic        ring_busy,
    input  logic        ring_request,
    output logic        mbist_allowed,
    output logic        ring_allowed,
    output logic        seq_busy
);

    localparam logic [2:0] STATE_IDLE      = 3'd0;
    localparam logic [2:0] STATE_LOAD      = 3'd1;
    localparam logic [2:0] STATE_RUN       = 3'd2;
    localparam logic [2:0] STATE_WRITEBACK = 3'd3;
    localparam logic [2:0] STATE_SAVE      = 3'd4;
    localparam logic [2:0] STATE_SAVED     = 3'd5;

    logic [2:0] state;
    logic       load_armed;
    logic [3:0] pending_id;

    // ------------------------------------------------------------------------
    // Strobe outcomes
    // ------------------------------------------------------------------------

    // Rows are taken in the order refused, invalid ID, pending, state, and
    // the first that applies gives the one flag. A run whose samples have
    // all arrived is draining, so a strobe then waits for its write-back.
    // A run whose input is open counts as a run while it is saved, and a
    // strobe after the save starts its load at once.
    logic valid_id;
    logic draining;
    logic open_run;
    logic replace;
    logic take_now;
    logic hold_pending;
    logic drop_pending;

    assign refuse       = !cfg_enable || mbist_busy || train_reload;
    assign valid_id     = strobe_id <= 4'd11;
    assign draining     = state == STATE_RUN && (in_closed || in_count >= burst_limit);
    assign open_run     = (state == STATE_RUN && !draining) || state == STATE_SAVE || state == STATE_SAVED;
    assign replace      = strobe && valid_id && pending_valid;
    assign take_now     = strobe && (state == STATE_IDLE || state == STATE_LOAD || state == STATE_SAVED);
    assign hold_pending = strobe && valid_id
                       && (state == STATE_RUN || state == STATE_WRITEBACK || state == STATE_SAVE);
    assign drop_pending = strobe && !valid_id;

    assign ev_invalid_id          = strobe && !valid_id;
    assign ev_strobe_replaced     = replace;
    assign ev_strobe_in_load      = strobe && valid_id && !pending_valid && state == STATE_LOAD;
    assign ev_strobe_in_run       = strobe && valid_id && !pending_valid && open_run;
    assign ev_strobe_in_writeback = strobe && valid_id && !pending_valid
                                 && (state == STATE_WRITEBACK || draining);

    // A strobe in the last cycle of a write-back is served at once, like a
    // held one, because the pending register is cleared in that cycle.
    logic       next_pending;
    logic [3:0] next_id;
    logic [3:0] next_tag;

    assign next_pending = hold_pending || (pending_valid && !drop_pending);
    assign next_id      = hold_pending ? strobe_id : pending_id;
    assign next_tag     = hold_pending ? strobe_tag : pending_tag;

    // ------------------------------------------------------------------------
    // Run completion
    // ------------------------------------------------------------------------

    logic run_finished;

    assign run_finished = state == STATE_RUN && lanes_done && derot_done && derot_idle
                       && hist_empty && updates == symbols;

    // ------------------------------------------------------------------------
    // Save of a quiet run
    // ------------------------------------------------------------------------

    // A run whose input is open but quiet is written back as if it had
    // ended, once its last possible period and every loop update are done,
    // so that the strobe that ends it need not wait. The derotator then
    // reports its input done. A beat of the burst makes the derotator busy,
    // which stops the write-back, and the run goes on. Every loop update is
    // applied at most 17 cycles after its period ends, later than the
    // drain, so no lane still writes a tap when the save starts.
    logic [13:0] next_need;
    logic        period_ready;
    logic        save_start;
    logic        resume;

    assign next_need    = {symbols, 1'b0} + 14'd2 + {9'd0, burst_dmax};
    assign period_ready = symbols < {1'b0, burst_len} && next_need <= in_count;
    assign save_start   = state == STATE_RUN && !draining && derot_done && derot_idle && hist_empty
                       && updates == symbols && !period_ready;
    assign resume       = (state == STATE_SAVE || state == STATE_SAVED) && !derot_idle;

    // ------------------------------------------------------------------------
    // State
    // ------------------------------------------------------------------------

    // A load starts in the strobe's own cycle when the derotator and the
    // history buffers are empty. After a cancelled load it waits for them,
    // because beats of the cancelled burst may still be in flight. It also
    // waits one cycle behind a tap ring access taken in the strobe's cycle,
    // so that the access reaches the memory before the load owns its ports.
    logic       idle_open;
    logic       ring_handed;
    logic       units_empty;
    logic       load_now;
    logic       load_later;
    logic       load_begin;
    logic [3:0] load_id;

    assign idle_open   = state == STATE_IDLE && !mbist_busy;
    assign ring_handed = ring_request && idle_open;
    assign units_empty = derot_idle && hist_empty;
    assign load_now    = take_now && valid_id && units_empty && !ring_handed;
    assign load_later  = state == STATE_LOAD && load_armed && !strobe && units_empty;
    assign load_begin  = load_now || load_later;
    assign load_id     = take_now ? strobe_id : remote;

    // The burst's tag and remote ID change at a strobe taken at once, or at
    // the end of a write-back that serves a held strobe.
    logic serve_pending;
    logic take_burst;
    logic keep_pending;

    assign serve_pending = !take_now && !load_later && !load_done && !run_finished
                        && writeback_done && next_pending;
    assign take_burst    = take_now || serve_pending;
    assign keep_pending  = hold_pending && !writeback_done && !drop_pending;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state         <= STATE_IDLE;
            load_armed    <= 1'b0;
            pending_valid <= 1'b0;
        end else begin
            if (take_now) begin
                state      <= valid_id ? STATE_LOAD : STATE_IDLE;
                load_armed <= valid_id && !load_now;
            end else if (load_later) begin
                load_armed <= 1'b0;
            end else if (load_done) begin
                state <= STATE_RUN;
            end else if (run_finished) begin
                state <= STATE_WRITEBACK;
            end else if (save_start) begin
                state <= STATE_SAVE;
            end else if (resume) begin
                state <= STATE_RUN;
            end else if (writeback_done) begin
                if (next_pending) begin
                    state      <= STATE_LOAD;
                    load_armed <= 1'b1;
                end else if (state == STATE_SAVE && !in_closed && !strobe) begin
                    state <= STATE_SAVED;
                end else begin
                    state <= STATE_IDLE;
                end
            end

            if (writeback_done || drop_pending) begin
                pending_valid <= 1'b0;
            end else if (hold_pending) begin
                pending_valid <= 1'b1;
            end
        end
    end

    logic clk_burst_id;
    logic clk_pending;

    clock_gate u_gate_burst_id (
        .clk     (clk),
        .enable  (take_burst),
        .scan_en (scan_en),
        .gclk    (clk_burst_id)
    );

    clock_gate u_gate_pending (
        .clk     (clk),
        .enable  (keep_pending),
        .scan_en (scan_en),
        .gclk    (clk_pending)
    );

    always_ff @(posedge clk_burst_id or negedge rst_n) begin
        if (!rst_n) begin
            current_tag <= 4'd0;
            remote      <= 4'd0;
        end else if (take_now) begin
            current_tag <= strobe_tag;
            remote      <= strobe_id;
        end else begin
            current_tag <= next_tag;
            remote      <= next_id;
        end
    end

    always_ff @(posedge clk_pending or negedge rst_n) begin
        if (!rst_n) begin
            pending_id  <= 4'd0;
            pending_tag <= 4'd0;
        end else begin
            pending_id  <= strobe_id;
            pending_tag <= strobe_tag;
        end
    end

    assign load_cancel     = (strobe && state == STATE_LOAD) || (resume && state == STATE_SAVE);
    assign burst_start     = load_begin;
    assign load_start      = load_begin;
    assign load_remote     = load_id;
    assign writeback_start = run_finished || save_start;
    assign run             = state == STATE_RUN;
    assign tap_own         = state != STATE_RUN || writeback_start;
    assign beats_wait      = (state == STATE_LOAD && !load_loop) || state == STATE_SAVE || state == STATE_SAVED;
    assign beats_run       = (state == STATE_LOAD && load_loop && !load_armed) || state == STATE_RUN;
    assign current_known   = (state == STATE_LOAD && !load_armed) || state == STATE_RUN
                          || state == STATE_SAVE || state == STATE_SAVED;
    assign seq_busy        = state != STATE_IDLE;

    // ------------------------------------------------------------------------
    // Burst fields
    // ------------------------------------------------------------------------

    logic [4:0] deskew_max;

    always_comb begin
        deskew_max = cfg_deskew[4:0];
        for (int b = 1; b < 4; b++) begin
            if (cfg_deskew[5*b +: 5] > deskew_max) begin
                deskew_max = cfg_deskew[5*b +: 5];
            end
        end
    end

    logic clk_burst;

    clock_gate u_gate_burst (
        .clk     (clk),
        .enable  (load_begin),
        .scan_en (scan_en),
        .gclk    (clk_burst)
    );

    always_ff @(posedge clk_burst or negedge rst_n) begin
        if (!rst_n) begin
            burst_qam16      <= 1'b0;
            burst_mu         <= 4'd0;
            burst_muc        <= 4'd0;
            burst_len        <= 12'd1;
            burst_train_len  <= 9'd0;
            burst_gain_phase <= 5'd0;
            burst_gain_freq  <= 6'd0;
            burst_gain_drift <= 5'd0;
            burst_deskew     <= 20'd0;
            burst_dmax       <= 5'd0;
        end else begin
            burst_qam16      <= cfg_qam16;
            burst_mu         <= cfg_mu;
            burst_muc        <= cfg_muc;
            burst_len        <= (cfg_burst_len == 12'd0) ? 12'd1 : cfg_burst_len;
            burst_train_len  <= (cfg_train_len > 9'd256) ? 9'd256 : cfg_train_len;
            burst_gain_phase <= cfg_gain_phase;
            burst_gain_freq  <= cfg_gain_freq;
            burst_gain_drift <= cfg_gain_drift;
            burst_deskew     <= cfg_deskew;
            burst_dmax       <= deskew_max;
        end
    end

    assign burst_limit = {1'b0, burst_len, 1'b0} + {9'd0, burst_dmax};
    assign cold        = !cache_valid[load_id];

    // ------------------------------------------------------------------------
    // Cache valid flags
    // ------------------------------------------------------------------------

    // A write is answered from the condition that performs it, so one in the
    // cycle of the MBIST clear is answered not done.
    logic cache_open;
    logic cache_taken;

    assign cache_open  = idle_open && !cfg_enable;
    assign cache_taken = cache_open && !(mbist_hold || mbist_end || writeback_start || writeback_done);

    logic cache_change;
    logic clk_cache;

    assign cache_change = mbist_hold || mbist_end || writeback_start || writeback_done
                       || (cache_valid_write && cache_taken) || ring_clear;

    clock_gate u_gate_cache (
        .clk     (clk),
        .enable  (cache_change),
        .scan_en (scan_en),
        .gclk    (clk_cache)
    );

    always_ff @(posedge clk_cache or negedge rst_n) begin
        if (!rst_n) begin
            cache_valid <= 12'd0;
        end else if (mbist_hold || mbist_end) begin
            cache_valid <= 12'd0;
        end else if (writeback_start) begin
            cache_valid[remote] <= 1'b0;
        end else if (writeback_done) begin
            cache_valid[remote] <= 1'b1;
        end else if (cache_valid_write && cache_taken) begin
            cache_valid <= cache_valid_wdata;
        end else begin
            cache_valid[ring_clear_remote] <= 1'b0;
        end
    end

    assign cache_valid_ok = cache_taken;

    // ------------------------------------------------------------------------
    // Test and ring admission
    // ------------------------------------------------------------------------

    assign ring_allowed  = idle_open;
    assign mbist_allowed = state == STATE_IDLE && !cfg_enable && !strobe && !ring_busy
                        && combiner_empty && fifo_empty;

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // A held strobe lives only in a run or a write-back, so the end of the
    // write-back always serves it.
    a_held_strobe : assert property (@(posedge clk) disable iff (!rst_n || test_mode)
        pending_valid |-> state == STATE_RUN || state == STATE_WRITEBACK || state == STATE_SAVE);

    // The units are empty when a write-back ends, so a held strobe starts
    // its load in the next cycle unless a newer strobe takes over.
    a_held_served : assert property (@(posedge clk) disable iff (!rst_n || test_mode)
        writeback_done && next_pending |=> load_begin || (strobe && !valid_id));

endmodule
