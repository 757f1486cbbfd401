// ============================================================================
// tap_cross_tb.sv        Resets swept across the TAP and MBIST crossings
// ============================================================================

`timescale 1ns/1ps

module tap_cross_tb;

    localparam logic [31:0] IDCODE       = 32'h1A5E_0001;
    localparam logic [31:0] CLEARED      = 32'h0000_0010;
    localparam int          RUN_CYCLES   = 5127;

    // Times in ps
    localparam longint CLK_PERIOD    = 7040;
    localparam longint RING_PERIOD   = 40000;
    localparam longint TCK_PERIOD    = 50000;
    localparam longint TCK_FIRST     = 125000;
    localparam longint COPY_BOUND    = 429000;
    localparam longint RULE_TIME     = 10 * TCK_PERIOD;
    localparam longint JUST_AFTER    = 100;
    localparam longint RST_LENGTH    = 4 * CLK_PERIOD;
    localparam longint RING_LENGTH   = 4 * RING_PERIOD;
    localparam longint TRST_LENGTH   = 2 * TCK_PERIOD;

    // Reset masks and clocks
    localparam int CORE = 0;
    localparam int TAP  = 1;
    localparam int RING = 2;

    localparam int ON_CLK  = 0;
    localparam int ON_TCK  = 1;
    localparam int ON_RING = 2;

    localparam int START  = 0;
    localparam int STATUS = 1;
    localparam int DONE   = 2;

    int errors  = 0;
    int checks  = 0;
    int outside = 0;

    // Requests outside the rule and the runs they started
    int early_requests = 0;
    int early_runs     = 0;
    int outside_zero   = 0;

    task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
        checks++;
        if (seen !== expected) begin
            errors++;
            $display("FAIL %s at %0t: 0x%08h, expected 0x%08h", what, $time, seen, expected);
        end
    endtask

    // The time goes through a real variable first. Verilator evaluates
    // longint'($realtime * 1000.0) on whole ns, which moved every edge the
    // bench computes by up to 1 ns.
    function automatic longint now_ps();
        real ns = $realtime;
        return longint'(ns * 1000.0);
    endfunction

    task automatic wait_to(input longint at);
        longint gap = at - now_ps();
        if (gap > 0) #(real'(gap) / 1000.0);
    endtask

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    // clk rises on odd ps and ring_clk on ps that are 2 modulo 4, while tck
    // and the tck-based resets land on multiples of 4, so no two clocks and
    // no reset edge share a time step.
    longint clk_first;
    longint ring_first;
    int     seed = 1;

    logic clk      = 1'b0;
    logic ring_clk = 1'b0;
    logic tck      = 1'b0;

    function automatic longint period_of(input int clock);
        return clock == ON_CLK ? CLK_PERIOD : clock == ON_RING ? RING_PERIOD : TCK_PERIOD;
    endfunction

    function automatic longint first_of(input int clock);
        return clock == ON_CLK ? clk_first : clock == ON_RING ? ring_first : TCK_FIRST;
    endfunction

    // First rising edge at or after t
    function automatic longint edge_from(input int clock, input longint t);
        longint period = period_of(clock);
        longint first  = first_of(clock);
        if (t <= first) return first;
        return first + ((t - first + period - 1) / period) * period;
    endfunction

    // First rising edge strictly after t, and the nth of them
    function automatic longint edge_after(input int clock, input longint t, input int n = 1);
        return edge_from(clock, t + 1) + longint'(n - 1) * period_of(clock);
    endfunction

    // ------------------------------------------------------------------------
    // Clock and reset structure of the top level
    // ------------------------------------------------------------------------

    logic rst_n      = 1'b1;
    logic trst_n     = 1'b1;
    logic ring_rst_n = 1'b1;
    logic test_mode  = 1'b0;
    logic tms, tdi, tdo;

    logic tck_clock;
    logic ring_clock;
    logic core_rst_n;
    logic tck_reset_n;
    logic ring_reset_n;

    test_clock_mux u_tck_clock_mux (
        .func_clk  (tck),
        .test_clk  (clk),
        .test_mode (test_mode),
        .clk_out   (tck_clock)
    );

    test_clock_mux u_ring_clock_mux (
        .func_clk  (ring_clk),
        .test_clk  (clk),
        .test_mode (test_mode),
        .clk_out   (ring_clock)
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

    // ------------------------------------------------------------------------
    // Ring node, idle
    // ------------------------------------------------------------------------

    logic [8:0]  ring_out;
    logic        bus_req, bus_write;
    logic [15:0] bus_addr;
    logic [31:0] bus_wdata;

    ring_node u_ring_node (
        .ring_clk   (ring_clock),
        .ring_rst_n (ring_reset_n),
        .scan_en    (1'b0),
        .ring_in    (9'h000),
        .ring_out   (ring_out),
        .clk        (clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .bus_req    (bus_req),
        .bus_write  (bus_write),
        .bus_addr   (bus_addr),
        .bus_wdata  (bus_wdata),
        .bus_ack    (1'b0),
        .bus_ok     (1'b0),
        .bus_rdata  (32'h0)
    );

    // ------------------------------------------------------------------------
    // TAP, MBIST controller and macros
    // ------------------------------------------------------------------------

    logic        mbist_start;
    logic        busy, end_pulse, hold, done, pass, refused;
    logic        train_reload;
    logic        mbist_allowed;
    logic [9:0]  fail;
    logic [12:0] cycles;
    logic        bist_en_a, bist_en_b, bist_men, bist_wen, bist_ren;
    logic [7:0]  bist_addr;
    logic [31:0] bist_din;
    logic [15:0] dout_1p [5];
    logic [31:0] dout_a  [5];
    logic [31:0] dout_b  [5];

    tap_controller u_tap (
        .tck           (tck_clock),
        .trst_n        (tck_reset_n),
        .scan_en       (1'b0),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .clk           (clk),
        .rst_n         (core_rst_n),
        .mbist_start   (mbist_start),
        .mbist_busy    (busy),
        .mbist_done    (done),
        .mbist_pass    (pass),
        .mbist_refused (refused),
        .train_reload  (train_reload),
        .mbist_fail    (fail),
        .mbist_cycles  (cycles)
    );

    // The sequencer holds mbist_allowed high while it is idle with
    // CONTROL.enable clear and no ring access open. Only the ring term can
    // move here.
    assign mbist_allowed = ~bus_req;

    mbist_controller u_mbist (
        .clk           (clk),
        .rst_n         (core_rst_n),
        .scan_en       (1'b0),
        .mbist_start   (mbist_start),
        .mbist_allowed (mbist_allowed),
        .mbist_busy    (busy),
        .mbist_end     (end_pulse),
        .func_hold     (hold),
        .bist_en_a     (bist_en_a),
        .bist_en_b     (bist_en_b),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din),
        .hist0_dout    (dout_1p[0]),
        .hist1_dout    (dout_1p[1]),
        .hist2_dout    (dout_1p[2]),
        .hist3_dout    (dout_1p[3]),
        .tapm0_a_dout  (dout_a[0]),
        .tapm0_b_dout  (dout_b[0]),
        .tapm1_a_dout  (dout_a[1]),
        .tapm1_b_dout  (dout_b[1]),
        .tapm2_a_dout  (dout_a[2]),
        .tapm2_b_dout  (dout_b[2]),
        .tapm3_a_dout  (dout_a[3]),
        .tapm3_b_dout  (dout_b[3]),
        .train_dout    (dout_1p[4]),
        .soft_a_dout   (dout_a[4]),
        .soft_b_dout   (dout_b[4]),
        .mbist_done    (done),
        .mbist_pass    (pass),
        .mbist_refused (refused),
        .mbist_fail    (fail),
        .mbist_cycles  (cycles)
    );

    // The register file sets train_reload in reset and at the end of a run.
    // Nothing here writes the training references, so it stays set.
    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) train_reload <= 1'b1;
        else if (end_pulse) train_reload <= 1'b1;
    end

    genvar g;
    generate
        for (g = 0; g < 5; g++) begin : g_macro
            sram_1p_256x16 u_1p (
                .clk       (clk),
                .func_hold (hold),
                .men       (1'b0),
                .wen       (1'b0),
                .ren       (1'b0),
                .addr      (8'h0),
                .din       (16'h0),
                .dout      (dout_1p[g]),
                .bist_en   (bist_en_a),
                .bist_men  (bist_men),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr),
                .bist_din  (bist_din[15:0])
            );

            sram_2p_256x32 #(.WRITE_PORT(g == 4 ? "A" : "B")) u_2p (
                .clk         (clk),
                .func_hold   (hold),
                .a_men       (1'b0),
                .a_wen       (1'b0),
                .a_ren       (1'b0),
                .a_addr      (8'h0),
                .a_din       (32'h0),
                .a_dout      (dout_a[g]),
                .b_men       (1'b0),
                .b_wen       (1'b0),
                .b_ren       (1'b0),
                .b_addr      (8'h0),
                .b_din       (32'h0),
                .b_dout      (dout_b[g]),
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
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Pin-level TAP driver
    // ------------------------------------------------------------------------

    `include "tap_driver.svh"

    // Every tck_cycle lasts one period, so the rising edges stay on the grid
    // from TCK_FIRST on. The edge arithmetic below depends on that.
    always @(posedge tck) begin
        if ((now_ps() - TCK_FIRST) % TCK_PERIOD != 0) begin
            errors++;
            $display("FAIL tck edge off its grid at %0t", $time);
        end
    end

    // ------------------------------------------------------------------------
    // Monitors
    // ------------------------------------------------------------------------

    logic   watching = 1'b0;
    int     accepted = 0;
    int     starts   = 0;
    longint accept_at;
    int     toggles  = 0;
    longint toggle_at;

    always @(posedge busy) begin
        if (watching) begin
            accepted++;
            accept_at = now_ps();
        end
    end

    always @(negedge clk) begin
        if (watching && mbist_start === 1'b1) starts++;
    end

    logic toggle_level;

    always @(u_tap.status_flag) begin
        toggles++;
        toggle_at    = now_ps();
        toggle_level = u_tap.status_flag;
    end

    always @(tdo) begin
        if (watching && $isunknown(tdo)) begin
            errors++;
            $display("FAIL tdo unknown at %0t", $time);
        end
    end

    // A ring reset with no frame must leave the ring idle and start no
    // access.
    always @(posedge ring_clk) begin
        if (watching && ring_out !== 9'h000) begin
            errors++;
            $display("FAIL ring_out 0x%03h with no frame at %0t", ring_out, $time);
        end
    end

    always @(posedge clk) begin
        if (watching && bus_req !== 1'b0) begin
            errors++;
            $display("FAIL bus_req with no frame at %0t", $time);
        end
    end

    // ------------------------------------------------------------------------
    // Status model
    // ------------------------------------------------------------------------

    // The word that MBIST_STATUS must show for each clk cycle, from the
    // reset rules, the run length of 5,127 cycles and the refusal rule.
    // Acceptances and start pulses are taken from the controller's ports.
    logic [31:0] word_now     = CLEARED;
    logic        run_active   = 1'b0;
    longint      run_from;
    longint      refuse_from  = 0;
    int          core_release = 0;

    localparam int HISTORY = 4096;
    longint      history_at   [HISTORY];
    logic [31:0] history_word [HISTORY];
    int          history_head = 0;

    function automatic logic [31:0] done_word(input logic refused_bit);
        return {3'b0, 13'(RUN_CYCLES), 1'b0, 10'h0, 1'b1, refused_bit, 1'b1, 1'b1, 1'b0};
    endfunction

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) core_release <= 0;
        else if (core_release < 2) core_release <= core_release + 1;
    end

    always @(negedge clk) begin
        longint edge_at;
        longint n;
        edge_at = now_ps() - CLK_PERIOD / 2;
        if (watching) begin
            if (!rst_n || core_release < 2) begin
                word_now    = CLEARED;
                run_active  = 1'b0;
                refuse_from = 0;
            end else if (run_active) begin
                n = (edge_at - run_from) / CLK_PERIOD;
                if (n == 0) begin
                    word_now[0] = 1'b1;
                end else if (n < RUN_CYCLES) begin
                    if (n == 1) refuse_from = 0;
                    word_now = {3'b0, 13'(n), 1'b0, 10'h0, 1'b1, 1'b0, 1'b0, 1'b0, 1'b1};
                end else begin
                    word_now   = done_word(1'b0);
                    run_active = 1'b0;
                end
            end
            if (refuse_from != 0 && edge_at >= refuse_from) word_now[3] = 1'b1;

            // A start pulse seen now is taken on the next edge, as a run if
            // the controller is idle and as a refusal otherwise. Verilator
            // can show busy on the edge that raises the pulse, because the
            // controller's gated clock sees the new mbist_start there, so a
            // run from this edge is the pulse's own.
            if (mbist_start === 1'b1 && run_active && run_from < edge_at) refuse_from = edge_at + CLK_PERIOD;

            history_at[history_head]   = edge_at;
            history_word[history_head] = word_now;
            history_head = (history_head + 1) % HISTORY;
        end
    end

    always @(posedge busy) begin
        if (watching) begin
            run_active = 1'b1;
            run_from   = now_ps();
        end
    end

    // ------------------------------------------------------------------------
    // Read and request rule
    // ------------------------------------------------------------------------

    // A capture or request counts only if rst_n and trst_n have both been
    // high for 10 tck cycles before its edge. episode_at is the first reset
    // to fall after that held, so the word copied before the reset is the
    // one the core held up to then.
    longint core_up_at = 0;
    longint tap_up_at  = 0;
    longint episode_at = 0;

    function automatic logic rule_met(input longint at);
        longint last_up = core_up_at > tap_up_at ? core_up_at : tap_up_at;
        return rst_n === 1'b1 && trst_n === 1'b1 && at - last_up >= RULE_TIME;
    endfunction

    always @(posedge rst_n)  core_up_at = now_ps();
    always @(posedge trst_n) tap_up_at  = now_ps();

    always @(negedge rst_n) begin
        if (trst_n === 1'b1 && now_ps() - (core_up_at > tap_up_at ? core_up_at : tap_up_at) >= RULE_TIME)
            episode_at = now_ps();
    end

    always @(negedge trst_n) begin
        if (rst_n === 1'b1 && now_ps() - (core_up_at > tap_up_at ? core_up_at : tap_up_at) >= RULE_TIME)
            episode_at = now_ps();
    end

    // The rule at a future edge, sampled when the edge comes. Scans do not
    // overlap, so one flag for captures and one for requests will do.
    logic capture_inside;
    logic rise_inside;

    task automatic sample_rule(input logic at_rise, input longint at);
        fork
            begin
                automatic longint edge_at = at;
                automatic logic   rise    = at_rise;
                wait_to(edge_at);
                if (rise) rise_inside = rule_met(edge_at);
                else      capture_inside = rule_met(edge_at);
            end
        join_none
    endtask

    function automatic logic held_between(input logic [31:0] word, input longint from, input longint to,
                                          input logic [31:0] mask = 32'hFFFF_FFFF);
        for (int i = 0; i < HISTORY; i++) begin
            if (history_at[i] <= to && history_at[i] + 2 * CLK_PERIOD > from
                && (history_word[i] & mask) === (word & mask)) return 1'b1;
        end
        return 1'b0;
    endfunction

    // Inside the rule, a read captured at C must show a word that the core
    // held at some time from C - 429 ns to C. train_reload is checked on its
    // own, so that a stale word and a wrong train_reload are told apart.
    // Outside it, the read may also show the word copied before the reset,
    // the cleared status or 0.
    task automatic check_read(input string what, input logic [31:0] word, input longint capture,
                              input logic in_rule);
        logic        found       = held_between(word, capture - COPY_BOUND, capture);
        logic        found_other = held_between(word, capture - COPY_BOUND, capture, ~32'h10);
        logic [31:0] latest      = 32'hx;
        longint      latest_at   = 0;

        for (int i = 0; i < HISTORY; i++) begin
            if (history_at[i] <= capture && history_at[i] > latest_at) begin
                latest_at = history_at[i];
                latest    = history_word[i];
            end
        end

        if (!in_rule) begin
            checks++;
            outside++;
            if (word === 32'h0) begin
                outside_zero++;
                $display("%s at %0t: read 0 outside the rule", what, $time);
            end
            if ($isunknown(word) || !(found || word === CLEARED || word === 32'h0
                                      || held_between(word, episode_at - COPY_BOUND, episode_at))) begin
                errors++;
                $display("FAIL %s at %0t: read 0x%08h outside the rule, core held 0x%08h at the capture",
                         what, $time, word, latest);
            end
            return;
        end

        checks += 2;
        if (!found_other || $isunknown(word)) begin
            errors++;
            $display("FAIL %s at %0t: read 0x%08h, core held 0x%08h at the capture",
                     what, $time, word, latest);
        end else if (!found) begin
            errors++;
            $display("FAIL %s at %0t: train_reload read 0x%08h, core held 0x%08h at the capture",
                     what, $time, word, latest);
        end
    endtask

    // Runs started by a request, within low to high when the request is
    // inside the rule and zero or one outside it
    task automatic check_runs(input string what, input int runs, input logic in_rule, input int low, input int high);
        if (!in_rule) begin
            low  = 0;
            high = 1;
            outside++;
            early_requests++;
            early_runs += runs;
        end
        checks++;
        if (runs < low || runs > high) begin
            errors++;
            $display("FAIL %s: %0d runs accepted, expected %0d to %0d%s",
                     what, runs, low, high, in_rule ? "" : " outside the rule");
        end
    endtask

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    logic resets_busy = 1'b0;

    // Asserts the resets of the mask together at the given time, each for
    // its minimum length, and returns once every domain has left reset, two
    // edges of its clock after its pin rises.
    task automatic apply_resets(input logic [2:0] mask, input longint at);
        longint leave = 0;
        wait_to(at);
        fork
            if (mask[CORE]) begin rst_n = 1'b0;      #(real'(RST_LENGTH) / 1000.0);  rst_n = 1'b1;      end
            if (mask[TAP])  begin trst_n = 1'b0;     #(real'(TRST_LENGTH) / 1000.0); trst_n = 1'b1;     end
            if (mask[RING]) begin ring_rst_n = 1'b0; #(real'(RING_LENGTH) / 1000.0); ring_rst_n = 1'b1; end
        join
        if (mask[CORE]) leave = edge_after(ON_CLK, at + RST_LENGTH, 2);
        if (mask[TAP] && edge_after(ON_TCK, at + TRST_LENGTH, 2) > leave) leave = edge_after(ON_TCK, at + TRST_LENGTH, 2);
        if (mask[RING] && edge_after(ON_RING, at + RING_LENGTH, 2) > leave) leave = edge_after(ON_RING, at + RING_LENGTH, 2);
        wait_to(leave + 1);
        resets_busy = 1'b0;
    endtask

    task automatic start_resets(input logic [2:0] mask, input longint at);
        resets_busy = 1'b1;
        fork
            begin
                automatic logic [2:0] resets = mask;
                automatic longint     from   = at;
                apply_resets(resets, from);
            end
        join_none
    endtask

    task automatic idle_until_resets_end();
        while (resets_busy) tck_idle(1);
    endtask

    // Core resets at the minimum length once a tck period, from the given
    // time until stopped.
    logic train_on = 1'b0;

    task automatic core_reset_train(input longint at);
        wait_to(at);
        while (train_on) begin
            rst_n = 1'b0;
            #(real'(RST_LENGTH) / 1000.0);
            rst_n = 1'b1;
            #(real'(TCK_PERIOD - RST_LENGTH) / 1000.0);
        end
        wait_to(edge_after(ON_CLK, now_ps(), 2) + 1);
        resets_busy = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Steps shared by every offset
    // ------------------------------------------------------------------------

    logic ir_status = 1'b0;

    task automatic read_status_at(output logic [31:0] word, output longint capture,
                                  input logic load = 1'b1);
        longint from;
        if (load) load_ir(4'b1001);
        ir_status = 1'b1;
        from      = now_ps();
        capture   = from + 2 * TCK_PERIOD + (TCK_FIRST % TCK_PERIOD);
        sample_rule(1'b0, capture);
        scan(1'b0, 32, 32'h0, word);
    endtask

    // Loads MBIST_CTRL and leaves the TAP in Run-Test/Idle, so that the
    // request's Update-DR follows at a known edge.
    task automatic request(output longint rise);
        logic [31:0] captured;
        load_ir(4'b1000);
        ir_status = 1'b0;
        rise = now_ps() + 5 * TCK_PERIOD + (TCK_FIRST % TCK_PERIOD);
        sample_rule(1'b1, rise);
        scan(1'b0, 1, 32'h1, captured);
        check("MBIST_CTRL captures 0", captured, 32'h0);
    endtask

    task automatic wait_run_end();
        while (run_active) tck_idle(1);
        tck_idle(12);
    endtask

    // After the resets: IDCODE if the TAP was reset, a status read, then a
    // request that must start a run or be refused, and the run's final word.
    task automatic after_resets(input logic [2:0] mask, input string row);
        logic [31:0] word;
        longint      capture;
        longint      rise;
        int          accepted_before;
        int          starts_before;
        logic        expect_refusal;

        // With MBIST_STATUS still selected, the first read starts in the
        // first tck cycle after the resets and captures two cycles later.
        if (mask[TAP]) begin
            ir_status = 1'b0;
            tck_idle(1);
            scan(1'b0, 32, 32'h0, word);
            check({row, ": IDCODE after trst_n"}, word, IDCODE);
        end else if (ir_status) begin
            read_status_at(word, capture, 1'b0);
            check_read({row, ": first status read after the resets"}, word, capture, capture_inside);
        end

        read_status_at(word, capture);
        check_read({row, ": status after the resets"}, word, capture, capture_inside);

        accepted_before = accepted;
        starts_before   = starts;
        expect_refusal  = run_active;
        request(rise);
        tck_idle(3);
        if (rise_inside) begin
            check({row, ": next request gives one start"}, starts - starts_before, 1);
            check({row, ": next request accepted"}, accepted - accepted_before, expect_refusal ? 0 : 1);
        end else begin
            check_runs({row, ": next request"}, accepted - accepted_before, 1'b0, 0, 1);
        end

        wait_run_end();
        read_status_at(word, capture);
        check_read({row, ": status after the next run"}, word, capture, capture_inside);
        check({row, ": link idle"}, {u_tap.start_req, u_tap.start_ack, u_tap.start_seen}, 3'b000);
    endtask

    // ------------------------------------------------------------------------
    // Offsets
    // ------------------------------------------------------------------------

    function automatic string mask_name(input logic [2:0] mask);
        string name = "";
        if (mask[CORE]) name = "rst_n";
        if (mask[TAP])  name = name == "" ? "trst_n" : {name, "+trst_n"};
        if (mask[RING]) name = name == "" ? "ring_rst_n" : {name, "+ring_rst_n"};
        return name;
    endfunction

    function automatic string clock_name(input int clock);
        return clock == ON_CLK ? "clk" : clock == ON_RING ? "ring_clk" : "tck";
    endfunction

    // Offset k asserts just after edge k of the offset clock, edge 0 being
    // its first edge at or after the transfer's first event.
    function automatic longint assert_time(input int clock, input longint from, input int k);
        return edge_from(clock, from) + longint'(k) * period_of(clock) + JUST_AFTER;
    endfunction

    function automatic int last_offset(input int clock, input longint from, input longint end_at);
        return int'((end_at - edge_from(clock, from)) / period_of(clock)) + 1;
    endfunction

    // Predicts the status toggles from an observed one: the copy takes the
    // third tck edge after a toggle and the next toggle the third clk edge
    // after the copy, the acknowledge being back one edge earlier. Verilator
    // can move a gated-clock register by one clk edge against this, so the
    // checks of the prediction and of the done edge allow one edge.
    function automatic longint copy_after(input longint toggle);
        return edge_after(ON_TCK, toggle, 3);
    endfunction

    function automatic longint next_toggle(input longint toggle);
        return edge_after(ON_CLK, copy_after(toggle), 3);
    endfunction

    // A toggle at least the given time ahead, to the given level of
    // status_flag unless that is X
    task automatic toggle_ahead(input longint lead, output longint toggle, input logic level = 1'bx);
        int   seen = toggles;
        logic flag;
        while (toggles == seen) tck_idle(1);
        toggle = toggle_at;
        flag   = toggle_level;
        while (toggle < now_ps() + lead || (level !== 1'bx && flag !== level)) begin
            toggle = next_toggle(toggle);
            flag   = ~flag;
        end
    endtask

    // MBIST start. The request rises on the edge leaving Update-DR and the
    // link is idle once the acknowledge has fallen, five tck edges later.
    // The clk side takes the request on the first clk edge after the rise
    // and the controller accepts it on the fourth, or one edge later at a
    // synchronizer's worst, so a core reset just after that edge may find
    // either. A trst_n loses the request unless the core took it, which
    // again is open for one clk edge.
    task automatic start_offset(input logic [2:0] mask, input int clock, input int k,
                                input string row, output int last);
        longint rise, at, first_clk;
        int     accepted_before = accepted;
        int     low, high;
        logic [31:0] captured;

        load_ir(4'b1000);
        ir_status = 1'b0;
        rise      = now_ps() + 5 * TCK_PERIOD + (TCK_FIRST % TCK_PERIOD);
        at        = assert_time(clock, rise, k);
        last      = last_offset(clock, rise, rise + 5 * TCK_PERIOD);
        first_clk = edge_after(ON_CLK, rise);
        start_resets(mask, at);
        sample_rule(1'b1, rise);
        scan(1'b0, 1, 32'h1, captured);
        idle_until_resets_end();

        low = 1;
        high = 1;
        if (mask[TAP]) begin
            if (at < first_clk) high = 0;
            if (at < first_clk + CLK_PERIOD) low = 0;
        end
        if (mask[CORE]) begin
            if (at < first_clk + 3 * CLK_PERIOD) high = 0;
            if (at < first_clk + 4 * CLK_PERIOD) low = 0;
        end
        check_runs(row, accepted - accepted_before, rise_inside, low, high);
        after_resets(mask, row);
    endtask

    // Status snapshot. From a toggle of status_flag to the acknowledge's
    // return in the clk domain.
    task automatic status_offset(input logic [2:0] mask, input int clock, input int k,
                                 input string row, output int last);
        longint toggle, at, back;
        int     accepted_before = accepted;

        toggle_ahead(2 * RING_PERIOD, toggle);
        back = edge_after(ON_CLK, copy_after(toggle), 2);
        at   = assert_time(clock, toggle, k);
        last = last_offset(clock, toggle, back);
        start_resets(mask, at);
        if (at > toggle + CLK_PERIOD) begin
            fork
                begin
                    automatic longint expected = toggle;
                    automatic string  label    = row;
                    wait_to(expected + CLK_PERIOD + 1);
                    check({label, ": toggle where predicted"},
                          toggle_at >= expected - CLK_PERIOD && toggle_at <= expected + CLK_PERIOD, 1'b1);
                end
            join_none
        end
        idle_until_resets_end();
        check({row, ": no run without a request"}, accepted - accepted_before, 0);
        after_resets(mask, row);
    endtask

    // Done flag. From the clk edge that sets done to the tck edge that
    // copies the first snapshot taken after it.
    task automatic done_offset(input logic [2:0] mask, input int clock, input int k,
                               input string row, output int last);
        longint rise, finish, toggle, copy, at;
        int     accepted_before;

        request(rise);
        load_ir(4'b1001);
        ir_status = 1'b1;
        finish = accept_at + longint'(RUN_CYCLES) * CLK_PERIOD;
        while (now_ps() < finish - 600000) tck_idle(1);

        toggle_ahead(4 * CLK_PERIOD, toggle);
        if (toggle > finish) begin
            errors++;
            $display("FAIL %s: no toggle seen ahead of done", row);
        end
        while (toggle <= finish) toggle = next_toggle(toggle);
        copy = copy_after(toggle);
        at   = assert_time(clock, finish, k);
        last = last_offset(clock, finish, copy);
        accepted_before = accepted;
        start_resets(mask, at);
        if (at > finish + CLK_PERIOD) begin
            fork
                begin
                    automatic longint expected = finish;
                    automatic string  label    = row;
                    wait_to(expected - CLK_PERIOD - CLK_PERIOD / 2);
                    check({label, ": done low before cycle 5,127"}, done, 1'b0);
                    wait_to(expected + CLK_PERIOD + 1);
                    check({label, ": done after 5,127 cycles"}, done, 1'b1);
                end
            join_none
        end
        idle_until_resets_end();
        check({row, ": no run without a request"}, accepted - accepted_before, 0);
        after_resets(mask, row);
    endtask

    // ------------------------------------------------------------------------
    // Rows
    // ------------------------------------------------------------------------

    task automatic sweep(input int crossing, input logic [2:0] mask, input int clock);
        string name = crossing == START ? "start" : crossing == STATUS ? "status" : "done";
        string row  = $sformatf("%s %s", name, mask_name(mask));
        int    checks_before  = checks;
        int    outside_before = outside;
        int    errors_before  = errors;
        int    driven = 0;
        int    last;
        int    last_max = -1;
        int    k = -1;

        while (k <= last_max || k == -1) begin
            case (crossing)
                START:   start_offset(mask, clock, k, $sformatf("%s offset %0d", row, k), last);
                STATUS:  status_offset(mask, clock, k, $sformatf("%s offset %0d", row, k), last);
                default: done_offset(mask, clock, k, $sformatf("%s offset %0d", row, k), last);
            endcase
            if (last > last_max) last_max = last;
            driven++;
            k++;
        end
        $display("COUNT %-24s offsets -1 to %0d %-8s driven %3d  outcomes %5d  outside %4d  failed %0d",
                 row, last_max, clock_name(clock), driven, checks - checks_before,
                 outside - outside_before, errors - errors_before);
    endtask

    // A status read while the core is reset at its minimum length once a
    // tck period. With a trst_n, the pin falls just after tck edge k of a
    // status transfer whose toggle takes status_flag to level, and the core
    // resets start phase eighths of a period after trst_n falls, from one
    // period before it to two periods after the TAP leaves reset. Without
    // one, they start at that phase from the next cycle.
    task automatic train_offset(input logic with_trst, input logic level, input int k,
                                input int phase, input string row, output int last);
        longint toggle, at, back, capture, train_at;
        logic [31:0] word;

        toggle_ahead(2 * RING_PERIOD, toggle, level);
        back = edge_after(ON_CLK, copy_after(toggle), 2);
        last = last_offset(ON_TCK, toggle, back);
        at   = with_trst ? assert_time(ON_TCK, toggle, k) : now_ps();
        train_at = at + (with_trst ? 0 : TCK_PERIOD) + longint'(phase) * (TCK_PERIOD / 8) + JUST_AFTER;

        train_on = 1'b1;
        if (with_trst) start_resets(3'b010, at);
        fork
            begin
                automatic longint from = train_at;
                core_reset_train(from);
            end
        join_none
        if (with_trst) begin
            while (now_ps() < at + TRST_LENGTH + 2 * TCK_PERIOD) tck_idle(1);
            tck_idle(1);
        end
        read_status_at(word, capture);
        check_read({row, ": status read under core resets"}, word, capture, capture_inside);

        train_on = 1'b0;
        resets_busy = 1'b1;
        idle_until_resets_end();

        // First capture the rule allows after the last release
        while (now_ps() + 2 * TCK_PERIOD + (TCK_FIRST % TCK_PERIOD) < core_up_at + RULE_TIME) tck_idle(1);
        read_status_at(word, capture, 1'b0);
        check({row, ": capture 10 tck cycles after the resets"}, capture_inside, 1'b1);
        check_read({row, ": status 10 tck cycles after the resets"}, word, capture, capture_inside);
        after_resets(3'b000, row);
    endtask

    task automatic train_rows();
        int    checks_before  = checks;
        int    outside_before = outside;
        int    errors_before  = errors;
        int    driven = 0;
        int    last;
        int    last_max = -1;
        string row = "status read, core resets";

        for (int phase = 0; phase < 8; phase++) begin
            train_offset(1'b0, 1'bx, 0, phase, $sformatf("%s phase %0d", row, phase), last);
            driven++;
        end
        $display("COUNT %-24s phases 0 to 7     1/8 tck  driven %3d  outcomes %5d  outside %4d  failed %0d",
                 row, driven, checks - checks_before, outside - outside_before, errors - errors_before);

        checks_before  = checks;
        outside_before = outside;
        errors_before  = errors;
        driven = 0;
        row = "trst_n, core resets";
        for (int level = 0; level < 2; level++) begin
            for (int k = -1; k <= last_max || k == -1; k++) begin
                for (int phase = -8; phase < 32; phase++) begin
                    train_offset(1'b1, level[0], k, phase,
                                 $sformatf("%s offset %0d level %0d phase %0d", row, k, level, phase), last);
                    if (last > last_max) last_max = last;
                    driven++;
                end
            end
        end
        $display("COUNT %-24s offsets -1 to %0d tck      driven %3d  outcomes %5d  outside %4d  failed %0d",
                 row, last_max, driven, checks - checks_before, outside - outside_before,
                 errors - errors_before);
    endtask

    // ------------------------------------------------------------------------
    // Requests after a release
    // ------------------------------------------------------------------------

    // Scan without checks, for sequences that a reset can cut
    task automatic raw_scan(input logic ir_scan, input int length, input logic [31:0] data_in);
        logic unused;
        tck_cycle(1'b1, 1'b0, unused);
        if (ir_scan) tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
        for (int i = 0; i < length; i++) tck_cycle(i == length - 1, data_in[i], unused);
        tck_cycle(1'b1, 1'b0, unused);
        tck_cycle(1'b0, 1'b0, unused);
    endtask

    // The reset of the mask rises just after edge k of its clock before the
    // request's rise, edge 0 being the last one at or before the rise. The
    // instruction scan takes 10 cycles, so the rise comes 15.5 cycles after
    // the sequence starts and a release up to 12 cycles ahead of it needs
    // the pin to fall during the sequence.
    task automatic release_offset(input logic [2:0] mask, input int k, input string row);
        int          clock = mask[CORE] ? ON_CLK : ON_TCK;
        longint      rise, last_edge, release_at;
        int          accepted_before = accepted;
        int          starts_before   = starts;
        logic [31:0] word;
        longint      capture;

        rise       = now_ps() + 15 * TCK_PERIOD + (TCK_FIRST % TCK_PERIOD);
        last_edge  = edge_from(clock, rise - period_of(clock) + 1);
        release_at = last_edge - longint'(k) * period_of(clock) + JUST_AFTER;
        start_resets(mask, release_at - (mask[CORE] ? RST_LENGTH : TRST_LENGTH));
        sample_rule(1'b1, rise);

        // A trst_n inside the sequence leaves the TAP anywhere and IDCODE
        // selected, so the sequence is driven blind and the TAP brought back
        // through Test-Logic-Reset.
        raw_scan(1'b1, 4, 32'h8);
        raw_scan(1'b0, 1, 32'h1);
        idle_until_resets_end();
        if (mask[TAP]) repeat (5) tck_cycle(1'b1, 1'b0, word[0]);

        ir_status = 1'b0;
        tck_idle(3);
        wait_run_end();
        check({row, ": at most one start"}, starts - starts_before <= 1, 1'b1);

        // Any trst_n here falls inside the scans and clears the instruction,
        // so there is no request at all, whatever the rule says.
        if (mask[TAP]) check({row, ": no run after a reset inside the scans"}, accepted - accepted_before, 0);
        else           check_runs({row, ": request after the release"}, accepted - accepted_before,
                                  rise_inside, 1, 1);
        if (!mask[TAP] && accepted == accepted_before)
            $display("%s: request %0d ps after the release started no run", row, rise - release_at);
        after_resets(mask & 3'b010, row);
    endtask

    // A request at the earliest the TAP allows after trst_n: j idle cycles
    // in Run-Test/Idle, then the instruction and data scans.
    task automatic tap_first_request(input int j, input string row);
        longint rise;
        int     accepted_before;

        start_resets(3'b010, now_ps() + JUST_AFTER);
        idle_until_resets_end();
        tck_idle(1 + j);
        accepted_before = accepted;
        request(rise);
        tck_idle(3);
        check_runs({row, ": first request after trst_n"}, accepted - accepted_before, rise_inside, 1, 1);
        check({row, ": request inside the rule"}, rise_inside, 1'b1);
        wait_run_end();
        after_resets(3'b000, row);
    endtask

    task automatic release_rows();
        int    checks_before  = checks;
        int    outside_before = outside;
        int    errors_before  = errors;
        int    driven = 0;
        int    last   = int'(12 * TCK_PERIOD / CLK_PERIOD);
        string row    = "release rst_n, request";
        int    requests_before = early_requests;
        int    runs_before     = early_runs;

        for (int k = 0; k <= last; k++) begin
            release_offset(3'b001, k, $sformatf("%s offset %0d", row, k));
            driven++;
        end
        $display("COUNT %-24s offsets 0 to %0d clk      driven %3d  outcomes %5d  outside %4d  failed %0d",
                 row, last, driven, checks - checks_before, outside - outside_before,
                 errors - errors_before);
        $display("%s: %0d requests outside the rule started %0d runs", row,
                 early_requests - requests_before, early_runs - runs_before);

        checks_before  = checks;
        outside_before = outside;
        errors_before  = errors;
        driven = 0;
        row    = "release trst_n, request";
        for (int k = 0; k <= 12; k++) begin
            release_offset(3'b010, k, $sformatf("%s offset %0d", row, k));
            driven++;
        end
        $display("COUNT %-24s offsets 0 to 12 tck      driven %3d  outcomes %5d  outside %4d  failed %0d",
                 row, driven, checks - checks_before, outside - outside_before, errors - errors_before);

        checks_before  = checks;
        outside_before = outside;
        errors_before  = errors;
        driven = 0;
        row    = "trst_n, first request";
        for (int j = 0; j <= 12; j++) begin
            tap_first_request(j, $sformatf("%s idle %0d", row, j));
            driven++;
        end
        $display("COUNT %-24s idle 0 to 12 tck         driven %3d  outcomes %5d  outside %4d  failed %0d",
                 row, driven, checks - checks_before, outside - outside_before, errors - errors_before);
    endtask

    // ------------------------------------------------------------------------
    // Test mode
    // ------------------------------------------------------------------------

    // With test_mode set every pin drives its reset directly and the TAP and
    // ring node run on clk. MBIST serves only in function mode, so only
    // unknowns are checked here.
    localparam longint TEST_SPAN = 300_000_000;

    logic in_test  = 1'b0;
    int   samples  = 0;
    int   unknowns = 0;
    int   pulsers  = 0;

    always @(negedge clk) begin
        if (in_test) begin
            samples++;
            if ($isunknown({tdo, mbist_start, u_tap.start_req, u_tap.start_req_clk, u_tap.start_seen,
                            u_tap.start_ack, u_tap.status_flag, u_tap.status_flag_tck, u_tap.status_seen,
                            u_tap.status_ack, bist_en_a, bist_en_b, bist_men, bist_wen, bist_ren,
                            ring_out})) begin
                unknowns++;
                if (unknowns <= 5) $display("FAIL unknown in test mode at %0t", $time);
            end
        end
    end

    // Pulses of the minimum length at random gaps of 0.2 to 4 us. Pin edges
    // stay on multiples of 4 ps, off the clk and ring_clk edges.
    task automatic random_pulses(input int which, input longint stop_at);
        longint length = which == CORE ? RST_LENGTH : which == TAP ? TRST_LENGTH : RING_LENGTH;
        int     count  = 0;
        while (1) begin
            #(real'(4 * longint'($urandom_range(50_000, 1_000_000))) / 1000.0);
            if (now_ps() + length >= stop_at) break;
            case (which)
                CORE:    rst_n = 1'b0;
                TAP:     trst_n = 1'b0;
                default: ring_rst_n = 1'b0;
            endcase
            #(real'(length) / 1000.0);
            case (which)
                CORE:    rst_n = 1'b1;
                TAP:     trst_n = 1'b1;
                default: ring_rst_n = 1'b1;
            endcase
            count++;
        end
        $display("test mode: %s pulsed %0d times",
                 which == CORE ? "rst_n" : which == TAP ? "trst_n" : "ring_rst_n", count);
        pulsers--;
    endtask

    task automatic test_mode_row();
        string  row           = "test mode";
        int     checks_before = checks;
        int     errors_before = errors;
        longint stop_at;
        longint at;

        test_mode = 1'b1;
        tck_idle(2);
        in_test = 1'b1;
        stop_at   = now_ps() + TEST_SPAN;
        pulsers = 3;
        fork
            random_pulses(CORE, stop_at);
            random_pulses(TAP, stop_at);
            random_pulses(RING, stop_at);
        join_none

        // Requests and status reads, cut at random by the resets
        while (now_ps() < stop_at) begin
            raw_scan(1'b1, 4, 32'h8);
            raw_scan(1'b0, 1, 32'h1);
            tck_idle($urandom_range(0, 8));
            raw_scan(1'b1, 4, 32'h9);
            raw_scan(1'b0, 32, $urandom);
        end
        while (pulsers != 0) tck_idle(1);
        checks++;
        if (unknowns != 0) errors++;
        $display("test mode: %0d clk samples, %0d with an unknown", samples, unknowns);

        // Back to function mode through the reset sequence
        at = now_ps() + JUST_AFTER;
        start_resets(3'b111, at);
        fork
            begin
                wait_to(at + 4000);
                test_mode = 1'b0;
                in_test   = 1'b0;
            end
        join_none
        idle_until_resets_end();
        after_resets(3'b111, row);
        $display("COUNT %-24s %0d us random          driven %3d  outcomes %5d  outside %4d  failed %0d",
                 row, TEST_SPAN / 1_000_000, 1, checks - checks_before, 0, errors - errors_before);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        logic [31:0] word;
        longint      capture;
        longint      clk_ps;
        longint      ring_ps;

        void'($value$plusargs("seed=%d", seed));
        void'($urandom(seed));
        clk_ps     = longint'($urandom_range(0, 7039));
        ring_ps    = longint'($urandom_range(0, 39999));
        clk_first  = 20001 + clk_ps - clk_ps % 2;
        ring_first = 20002 + ring_ps - ring_ps % 4;
        $display("seed %0d: clk first rises at %0d ps, ring_clk at %0d ps, tck at %0d ps",
                 seed, clk_first, ring_first, TCK_FIRST);

        fork
            begin
                #(real'(clk_first) / 1000.0);
                forever begin
                    clk = 1'b1;
                    #3.52;
                    clk = 1'b0;
                    #3.52;
                end
            end
            begin
                #(real'(ring_first) / 1000.0);
                forever begin
                    ring_clk = 1'b1;
                    #20;
                    ring_clk = 1'b0;
                    #20;
                end
            end
        join_none

        // Power-up: the three resets at their minimum lengths clear a random
        // or unknown start
        tms = 1'b1;
        tdi = 1'b0;
        #100;
        start_resets(3'b111, TCK_FIRST - TCK_PERIOD / 2 + JUST_AFTER);
        idle_until_resets_end();
        watching = 1'b1;
        after_resets(3'b010, "power-up");

        sweep(START,  3'b001, ON_CLK);
        sweep(START,  3'b010, ON_TCK);
        sweep(START,  3'b100, ON_RING);
        sweep(START,  3'b011, ON_CLK);
        sweep(START,  3'b101, ON_CLK);
        sweep(START,  3'b110, ON_RING);

        sweep(STATUS, 3'b001, ON_CLK);
        sweep(STATUS, 3'b010, ON_TCK);
        sweep(STATUS, 3'b100, ON_RING);
        sweep(STATUS, 3'b011, ON_CLK);
        sweep(STATUS, 3'b101, ON_CLK);
        sweep(STATUS, 3'b110, ON_RING);

        sweep(DONE,   3'b001, ON_CLK);
        sweep(DONE,   3'b010, ON_TCK);
        sweep(DONE,   3'b100, ON_RING);
        sweep(DONE,   3'b011, ON_CLK);
        sweep(DONE,   3'b101, ON_CLK);
        sweep(DONE,   3'b110, ON_RING);

        train_rows();
        release_rows();
        test_mode_row();

        tck_idle(2);
        $display("COUNT total checks %0d, outside the rule %0d (read 0: %0d), failed %0d",
                 checks, outside, outside_zero, errors);
        if (errors != 0) $fatal(1, "tap_cross_tb: %0d checks failed", errors);
        $display("tap_cross_tb: PASS");
        $finish;
    end

    initial begin
        #100ms;
        $fatal(1, "tap_cross_tb: watchdog");
    end

endmodule
