// ============================================================================
// ring_cross_tb.sv       Resets in each cycle of the ring crossings
// ============================================================================

`timescale 1ps/1ps

module ring_cross_tb;

    // ========================================================================
    // Timing
    // ========================================================================

    localparam longint RING_PS     = 40000;
    localparam longint CLK_PS      = 7040;
    localparam longint TCK_PS      = 50000;
    localparam longint RST_PS      = 4 * CLK_PS;
    localparam longint RING_RST_PS = 4 * RING_PS;
    localparam longint TRST_PS     = 2 * TCK_PS;
    localparam longint RING_FIRST  = 20000;

    // Ring edges fall on multiples of 40 ps, clk edges 20 ps and tck edges
    // 30 ps past them, and resets move 105 ps after an edge. No reset edge
    // can then meet a clock edge, which would be a race in the simulator.
    localparam longint AFTER_PS    = 105;

    // A synchronizer input that changes this close to an edge may be taken
    // at that edge or the next one.
    localparam longint APERTURE_PS = 100;

    localparam int LATENCY = 12;
    localparam int SPACING = 16;
    localparam int SLOTS   = 4096;

    localparam logic [1:0] OP_DONE     = 2'b10;
    localparam logic [1:0] OP_NOT_DONE = 2'b11;

    // Reset sets and crossings
    localparam int RESET_CORE = 1;
    localparam int RESET_RING = 2;
    localparam int RESET_TAP  = 4;

    localparam int CROSS_REQUEST  = 0;
    localparam int CROSS_ANSWER   = 1;
    localparam int CROSS_TRANSFER = 2;
    localparam int CROSS_SKEW     = 3;

    // Points of each clk cycle in the transfer sweep: after the rising
    // edge, after the falling edge and three random ones
    localparam int POINTS = 5;

    // Trials of each clk cycle in the skew sweep: after the rising and the
    // falling edge, each with two late groups, landing just before or just
    // after the next clk edge
    localparam int SKEW_TRIALS = 8;

    // Late groups of the skew sweep. The ring reset clears req_clk or
    // req_seen late. The core reset clears the handshake late (pending and
    // bus_req in the node, bus_ack and bus_ok in the register file) or the
    // read data.
    localparam int LATE_REQ_CLK   = 0;
    localparam int LATE_REQ_SEEN  = 1;
    localparam int LATE_HANDSHAKE = 2;
    localparam int LATE_DATA      = 3;

    // Outcomes of a trial
    localparam int OUT_ACCESS      = 0;
    localparam int OUT_REQUEST     = 1;
    localparam int OUT_ANSWER      = 2;
    localparam int OUT_FORWARD     = 3;
    localparam int OUT_NEXT_ACCESS = 4;
    localparam int OUT_NEXT_ANSWER = 5;

    // ========================================================================
    // Random numbers
    // ========================================================================

    // A generator of its own, so one seed gives the same trials in both
    // simulators.
    int unsigned random_state = 32'h1;

    function automatic int unsigned random32();
        random_state ^= random_state << 13;
        random_state ^= random_state >> 17;
        random_state ^= random_state << 5;
        return random_state;
    endfunction

    function automatic int unsigned pick(input int unsigned range);
        return random32() % range;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================

    logic   ring_clk    = 1'b0;
    logic   clk         = 1'b0;
    logic   tck         = 1'b0;
    logic   started     = 1'b0;
    longint clk_start   = 20;
    longint tck_start   = 30;
    longint clk_stretch = 0;
    longint tck_stretch = 0;
    longint clk_last    = 0;
    longint tck_last    = 0;

    function automatic longint now_ps();
        return longint'($time);
    endfunction

    task automatic delay_ps(input longint amount);
        if (amount > 0) #(amount);
    endtask

    task automatic wait_until(input longint when);
        delay_ps(when - now_ps());
    endtask

    initial begin
        #(RING_PS / 2);
        forever begin
            ring_clk = 1'b1;
            #(RING_PS / 2);
            ring_clk = 1'b0;
            #(RING_PS / 2);
        end
    end

    // clk and tck are held low a while between trials, which moves their
    // phase against ring_clk in steps of 40 ps.
    initial begin
        wait (started);
        wait_until(clk_start);
        forever begin
            clk      = 1'b1;
            clk_last = now_ps();
            delay_ps(CLK_PS / 2);
            clk = 1'b0;
            delay_ps(CLK_PS / 2 + clk_stretch);
            clk_stretch = 0;
        end
    end

    initial begin
        wait (started);
        wait_until(tck_start);
        forever begin
            tck      = 1'b1;
            tck_last = now_ps();
            delay_ps(TCK_PS / 2);
            tck = 1'b0;
            delay_ps(TCK_PS / 2 + tck_stretch);
            tck_stretch = 0;
        end
    end

    function automatic longint ring_time(input int edge_number);
        return RING_FIRST + longint'(edge_number - 1) * RING_PS;
    endfunction

    // First edge at or after a time, from a known edge and the period
    function automatic longint edge_from(input longint known, input longint period, input longint when);
        longint steps;
        steps = (when - known + period - 1) / period;
        return known + steps * period;
    endfunction

    // ========================================================================
    // Device: the ring path of the block
    // ========================================================================

    // The pins pass through the block's reset synchronizers as in the top
    // level, so the minimum lengths are those of the pins.
    logic rst_n      = 1'b0;
    logic ring_rst_n = 1'b0;
    logic trst_n     = 1'b0;
    logic core_rst_n;
    logic ring_reset_n;
    logic tck_reset_n;

    reset_sync u_core_reset (
        .clk       (clk),
        .rst_n_in  (rst_n),
        .test_mode (1'b0),
        .rst_n_out (core_rst_n)
    );

    reset_sync u_ring_reset (
        .clk       (ring_clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (1'b0),
        .rst_n_out (ring_reset_n)
    );

    reset_sync u_tck_reset (
        .clk       (tck),
        .rst_n_in  (trst_n),
        .test_mode (1'b0),
        .rst_n_out (tck_reset_n)
    );

    logic [8:0]  ring_in   = 9'h0;
    logic [8:0]  ring_out;
    logic        bus_req;
    logic        bus_write;
    logic [15:0] bus_addr;
    logic [31:0] bus_wdata;
    logic        bus_ack   = 1'b0;
    logic        bus_ok    = 1'b0;
    logic [31:0] bus_rdata = 32'h0;

    ring_node u_dut (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_reset_n),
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

    // trst_n reaches nothing else of the block. Its one path towards the
    // ring would be a start of MBIST, which refuses memory accesses.
    logic tms = 1'b1;
    logic tdi = 1'b0;
    logic tdo;
    logic mbist_start;

    tap_controller u_tap (
        .tck           (tck),
        .trst_n        (tck_reset_n),
        .scan_en       (1'b0),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .clk           (clk),
        .rst_n         (core_rst_n),
        .mbist_start   (mbist_start),
        .mbist_busy    (1'b0),
        .mbist_done    (1'b0),
        .mbist_pass    (1'b0),
        .mbist_refused (1'b0),
        .train_reload  (1'b0),
        .mbist_fail    (10'h0),
        .mbist_cycles  (13'h0)
    );

    // ========================================================================
    // Checks and counts
    // ========================================================================

    int errors        = 0;
    bit armed         = 1'b0;
    int checked       = 0;
    int access_faults = 0;

    // The first failures of every row are printed, and 40 in all besides.
    int row_prints = 0;

    task automatic fail(input string what);
        errors++;
        row_prints++;
        if (errors <= 40 || row_prints <= 4) $display("FAIL %s at %0t", what, $time);
    endtask

    // A fault seen at the register file also fails the access outcome of
    // the frame that is open at the time.
    task automatic access_fail(input string what);
        access_faults++;
        fail(what);
    endtask

    // ========================================================================
    // Register file model, clk domain
    // ========================================================================

    // Takes the request on the edge after bus_req, performs it on one of the
    // edges up to the answer and raises bus_ack answer_delay cycles after
    // bus_req. A core reset drops it, as the register file does.
    logic [31:0] memory [256];
    int          answer_delay   = 1;
    int          perform_step   = 0;
    bit          serving        = 1'b0;
    int          step           = 0;
    logic        taken_write    = 1'b0;
    logic [15:0] taken_addr     = 16'h0;
    logic [31:0] taken_wdata    = 32'h0;
    logic [31:0] read_word      = 32'h0;
    logic        expected_write = 1'b0;
    logic [15:0] expected_addr  = 16'h0;
    logic [31:0] expected_wdata = 32'h0;
    bit          ring_reset_seen = 1'b0;
    int          requests       = 0;
    int          performed      = 0;
    int          word_cleared   = 0;
    logic [31:0] performed_rdata = 32'h0;

    initial begin
        for (int i = 0; i < 256; i++) memory[i] = {8'hA5, 8'(i), 16'h3C0F};
    end

    always @(negedge ring_reset_n) ring_reset_seen = 1'b1;

    // From a random start the node's outputs mean nothing until the first
    // core reset has reached the register file's side.
    bit core_reset_seen = 1'b0;

    always @(posedge clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_reset_seen = 1'b1;
            serving    = 1'b0;
            bus_ack   <= 1'b0;
            bus_ok    <= 1'b0;
            bus_rdata <= 32'h0;
        end else if (core_reset_seen) begin
            bus_ack <= 1'b0;

            if (armed && $isunknown(bus_req)) access_fail("bus_req unknown");

            if (bus_req === 1'b1) begin
                requests++;
                if (serving) access_fail("bus_req while an access is open");
                if ($isunknown({bus_write, bus_addr, bus_wdata})) access_fail("bus word unknown at bus_req");
                if (bus_write !== expected_write || bus_addr !== expected_addr || bus_wdata !== expected_wdata) begin
                    access_fail($sformatf("bus word %0b %04h %08h, frame %0b %04h %08h", bus_write, bus_addr,
                                          bus_wdata, expected_write, expected_addr, expected_wdata));
                end
                serving         = 1'b1;
                step            = 0;
                taken_write     = bus_write;
                taken_addr      = bus_addr;
                taken_wdata     = bus_wdata;
                ring_reset_seen = 1'b0;
            end else if (serving) begin
                if (bus_write !== taken_write || bus_addr !== taken_addr || bus_wdata !== taken_wdata) begin
                    if (ring_reset_seen) begin
                        word_cleared++;
                    end else begin
                        access_fail("bus word changed before the answer");
                    end
                end
            end

            if (serving) begin
                if (step == perform_step) begin
                    performed++;
                    if (taken_write) begin
                        memory[taken_addr[7:0]] = taken_wdata;
                        read_word = 32'h0;
                    end else begin
                        read_word = memory[taken_addr[7:0]];
                    end
                    performed_rdata = read_word;
                end
                if (step == answer_delay - 1) begin
                    bus_ack   <= 1'b1;
                    bus_ok    <= 1'b1;
                    bus_rdata <= read_word;
                    serving    = 1'b0;
                end
                step++;
            end
        end
    end

    // A start from the TAP would stop the ring's memory accesses.
    always @(posedge clk) begin
        if (armed && mbist_start !== 1'b0) access_fail("mbist_start from a TAP reset");
    end

    // ========================================================================
    // Ring driver and monitor
    // ========================================================================

    // taken[n] is the symbol that edge n takes, sampled[n] is ring_out just
    // before edge n, which the next node takes.
    int         ring_count = 0;
    logic [8:0] taken   [SLOTS];
    logic [8:0] sampled [SLOTS];
    logic [8:0] tx_queue [$];

    always @(posedge ring_clk) begin
        logic [8:0] symbol;
        ring_count++;
        sampled[ring_count % SLOTS] = ring_out;
        #1000;
        if (tx_queue.size() != 0) begin
            symbol = tx_queue.pop_front();
        end else begin
            symbol = {1'b0, 8'(random32())};
        end
        ring_in = symbol;
        taken[(ring_count + 1) % SLOTS] = symbol;
    end

    // Returns 2 ns after edge number, once the driver has sent its symbol
    task automatic ring_edge(input int number);
        wait (ring_count >= number);
        #2000;
    endtask

    task automatic push_frame(input logic write, input logic [15:0] addr, input logic [31:0] data);
        logic [7:0] frame_bytes [7];
        frame_bytes = '{{1'b0, write, 6'd0}, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
        for (int i = 0; i < 7; i++) tx_queue.push_back({i == 0, frame_bytes[i]});
    endtask

    // ========================================================================
    // TAP set-up
    // ========================================================================

    // Test-Logic-Reset, Run-Test/Idle and an IR scan of 1111 leave the TAP
    // in Run-Test/Idle with BYPASS, so that a trst_n shows.
    task automatic tap_load_bypass();
        logic [15:0] tms_bits;
        logic [15:0] tdi_bits;
        tms_bits = 16'b1111_1011_0000_0110;
        tdi_bits = 16'b0000_0000_0011_1100;
        for (int i = 15; i >= 0; i--) begin
            @(negedge tck);
            tms = tms_bits[i];
            tdi = tdi_bits[i];
        end
        @(posedge tck);
        #1000;
        if (u_tap.ir !== 4'b1111 || u_tap.state !== 4'd1) begin
            fail($sformatf("TAP set-up: IR %b, state %0d", u_tap.ir, u_tap.state));
        end
    endtask

    // ========================================================================
    // Trial
    // ========================================================================

    // Frame under test
    int          r0;
    int          trial_delay;
    logic        frame_write;
    logic [15:0] frame_addr;
    logic [31:0] frame_wdata;
    int          next_r0;
    logic        next_write;
    logic [15:0] next_addr;
    logic [31:0] next_wdata;

    // Resets of the trial, pin times in ps
    bit     has_core;
    bit     has_ring;
    bit     has_tap;
    longint core_assert;
    longint core_end;
    longint ring_assert;
    int     ring_end_edge;
    bit     ring_late;

    // C0 is the first clk edge after R6
    longint clk_c0;
    int     shifts [$];

    // Late clear of the skew sweep: its group, when it lands and whether
    // the reset cleared any flop of the group
    int     skew_group;
    longint skew_land;
    bit     skewed;
    int     skews_applied = 0;

    // Observed
    int          trial_requests;
    int          trial_performed;
    int          trial_faults;
    logic [31:0] trial_rdata;
    int          next_requests;
    int          next_performed;
    int          next_faults;
    logic [31:0] next_rdata;

    int window_first  = 0;
    int ambiguous     = 0;
    int late_outcomes = 0;

    // Row counts, offsets counted from the first edge of the transfer
    int    lead;
    int    row_offsets;
    int    row_outcomes;
    int    row_last;
    int    row_failed;
    string row_classes;

    function automatic longint clk_edge(input int number, input int shift);
        return clk_c0 + longint'(number + shift) * CLK_PS;
    endfunction

    function automatic bit core_in_reset(input longint when);
        return has_core && core_assert < when && when <= core_end;
    endfunction

    // Outcome at the core for one synchronizer shift: performed (0, 1 or
    // either, as 2) and whether the answer taken on R11 is done. The access
    // is handed over on C2, bus_req is set on C3, the core takes it on C4,
    // the node takes the answer on C(4 + delay) and marks it held on
    // C(5 + delay). A core reset between C3 and C4 clears bus_req before the
    // core takes it, and one before C(5 + delay) leaves the answer not done.
    // A ring reset after C2 leaves the access to the core, which performs
    // it with the word held since the frame.
    function automatic int core_stage(input longint assert_at, input int shift);
        longint request_edge;
        longint take_edge;
        longint answer_edge;
        request_edge = clk_edge(3, shift);
        take_edge    = clk_edge(4, shift);
        answer_edge  = clk_edge(5 + trial_delay, shift);
        if (core_in_reset(request_edge) || (has_core && assert_at > request_edge && assert_at < take_edge)) return 0;
        if (has_core && assert_at > request_edge && assert_at < answer_edge) return 2;
        return 1;
    endfunction

    function automatic void core_outcome(input int shift, output int perform, output bit done);
        longint handover_edge;
        int     by_core;
        int     by_ring;
        int     perform_core;

        handover_edge = clk_edge(2, shift);
        by_core       = core_stage(core_assert, shift);
        perform_core  = by_core;

        // A late clear of the handshake acts as a reset that came later.
        if (skewed && has_core && skew_group == LATE_HANDSHAKE && core_stage(skew_land, shift) != by_core) begin
            perform_core = 2;
        end

        if (has_ring && ring_assert < handover_edge) begin
            by_ring = 0;
            if (skewed && skew_land > handover_edge) by_ring = 2;
        end else begin
            by_ring = 1;
        end

        if (perform_core == 0 || by_ring == 0) begin
            perform = 0;
        end else if (by_ring == 2) begin
            perform = 2;
        end else begin
            perform = perform_core;
        end
        done = by_core == 1 && by_ring == 1;
    endfunction

    // A symbol is lost when a ring reset falls between the edge that takes
    // it and the edge that passes it on.
    function automatic int slot_lost(input int slot);
        int source;
        source = slot - LATENCY;
        if (!has_ring || ring_assert >= ring_time(slot)) return 0;
        if (source <= ring_end_edge) return 1;
        if (ring_late && source == ring_end_edge + 1) return 2;
        return 0;
    endfunction

    function automatic logic [8:0] frame_symbol(input int index, input logic [8:0] symbol,
                                                input logic write, input bit done,
                                                input logic [31:0] rdata);
        logic [31:0] data;
        data = done ? rdata : 32'h0;
        case (index)
            0:       return {1'b1, done ? OP_DONE : OP_NOT_DONE, 6'd0};
            3:       return write ? symbol : {1'b0, data[31:24]};
            4:       return write ? symbol : {1'b0, data[23:16]};
            5:       return write ? symbol : {1'b0, data[15:8]};
            6:       return write ? symbol : {1'b0, data[7:0]};
            default: return symbol;
        endcase
    endfunction

    // Failed outcomes of one expectation, with the first one described
    function automatic logic [5:0] compare(input int shift, output string first);
        int          perform;
        bit          done;
        logic [5:0]  failed;
        logic [8:0]  expected;
        logic [8:0]  seen;
        int          lost;

        core_outcome(shift, perform, done);
        failed = '0;
        first  = "";

        if ((perform == 0 && trial_performed != 0) || (perform == 1 && trial_performed != 1) ||
            trial_performed > 1) begin
            failed[OUT_ACCESS] = 1'b1;
            first = $sformatf("performed %0d times, expected %0d (2 for either)", trial_performed, perform);
        end
        if (trial_faults != 0) begin
            failed[OUT_ACCESS] = 1'b1;
            if (first == "") first = $sformatf("register file checks failed: %0d", trial_faults);
        end
        if (trial_requests > 1) begin
            failed[OUT_REQUEST] = 1'b1;
            if (first == "") first = $sformatf("%0d bus requests for one frame", trial_requests);
        end
        if (next_performed != 1 || next_requests != 1 || next_faults != 0) begin
            failed[OUT_NEXT_ACCESS] = 1'b1;
            if (first == "") first = $sformatf("next frame performed %0d times, register file checks failed: %0d",
                                               next_performed, next_faults);
        end

        for (int slot = window_first; slot <= next_r0 + 6 + LATENCY; slot++) begin
            int source;
            int outcome;
            source   = slot - LATENCY;
            seen     = sampled[slot % SLOTS];
            expected = taken[source % SLOTS];
            lost     = slot_lost(slot);
            outcome  = OUT_FORWARD;
            if (source >= r0 && source <= r0 + 6) begin
                expected = frame_symbol(source - r0, expected, frame_write, done, trial_rdata);
                outcome  = OUT_ANSWER;
            end else if (source >= next_r0 && source <= next_r0 + 6) begin
                expected = frame_symbol(source - next_r0, expected, next_write, 1'b1, next_rdata);
                outcome  = OUT_NEXT_ANSWER;
            end
            if (lost != 0) begin
                if ($isunknown(seen) || seen[8] !== 1'b0 || (lost == 2 && seen !== 9'h0 && seen !== expected)) begin
                    failed[outcome] = 1'b1;
                    if (first == "") first = $sformatf("ring_out %03h at R%0d, idle expected", seen, slot - r0);
                end
            end else if (seen !== expected) begin
                failed[outcome] = 1'b1;
                if (first == "") first = $sformatf("ring_out %03h at R%0d, expected %03h", seen, slot - r0, expected);
            end
        end
        return failed;
    endfunction

    // Outcome letter of the nominal expectation, for the row's map
    function automatic string outcome_class();
        int perform;
        bit done;
        int lost_first;
        int lost_last;
        core_outcome(0, perform, done);
        lost_first = slot_lost(r0 + LATENCY);
        lost_last  = slot_lost(r0 + 6 + LATENCY);
        if (lost_first != 0) return perform == 0 ? "L" : (perform == 1 ? "P" : "Q");
        if (lost_last != 0) return done ? "C" : "c";
        if (done) return "D";
        return perform == 0 ? "N" : "M";
    endfunction

    // A reset reaches its flops at slightly different times. Here the clears
    // of one group land late, at land_at, while the rest clear at once. Each
    // flop of the group that the reset cleared is held at its old value until
    // then. The skew stays under one clk period, so no other flop can tell
    // this from a flop that takes its D input on the edge in between.
    task automatic late_clear(input int group, input longint assert_at, input longint land_at);
        logic        old_req_clk;
        logic        old_req_seen;
        logic        old_pending;
        logic        old_bus_req;
        logic        old_ack;
        logic        old_ok;
        logic [31:0] old_rdata;
        bit          held_req_clk;
        bit          held_req_seen;
        bit          held_pending;
        bit          held_bus_req;
        bit          held_ack;
        bit          held_ok;
        bit          held_rdata;

        wait_until(assert_at - 1);
        old_req_clk  = u_dut.req_clk;
        old_req_seen = u_dut.req_seen;
        old_pending  = u_dut.pending;
        old_bus_req  = u_dut.bus_req;
        old_ack      = bus_ack;
        old_ok       = bus_ok;
        old_rdata    = bus_rdata;
        wait_until(assert_at + 1);

        held_req_clk  = group == LATE_REQ_CLK && old_req_clk === 1'b1 && u_dut.req_clk === 1'b0;
        held_req_seen = group == LATE_REQ_SEEN && old_req_seen === 1'b1 && u_dut.req_seen === 1'b0;
        held_pending  = group == LATE_HANDSHAKE && old_pending === 1'b1 && u_dut.pending === 1'b0;
        held_bus_req  = group == LATE_HANDSHAKE && old_bus_req === 1'b1 && u_dut.bus_req === 1'b0;
        held_ack      = group == LATE_HANDSHAKE && old_ack === 1'b1 && bus_ack === 1'b0;
        held_ok       = group == LATE_HANDSHAKE && old_ok === 1'b1 && bus_ok === 1'b0;
        held_rdata    = group == LATE_DATA && old_rdata !== 32'h0 && bus_rdata === 32'h0;

        if (held_req_clk) force u_dut.req_clk = 1'b1;
        if (held_req_seen) force u_dut.req_seen = 1'b1;
        if (held_pending) force u_dut.pending = 1'b1;
        if (held_bus_req) force u_dut.bus_req = 1'b1;
        if (held_ack) force bus_ack = 1'b1;
        if (held_ok) force bus_ok = 1'b1;
        if (held_rdata) force bus_rdata = old_rdata;
        if (held_req_clk || held_req_seen || held_pending || held_bus_req || held_ack || held_ok || held_rdata) begin
            skewed = 1'b1;
            skews_applied++;
        end

        // A forced variable keeps the forced value after its release, so the
        // clear is forced first.
        wait_until(land_at);
        if (held_req_clk) begin
            force u_dut.req_clk = 1'b0;
            release u_dut.req_clk;
        end
        if (held_req_seen) begin
            force u_dut.req_seen = 1'b0;
            release u_dut.req_seen;
        end
        if (held_pending) begin
            force u_dut.pending = 1'b0;
            release u_dut.pending;
        end
        if (held_bus_req) begin
            force u_dut.bus_req = 1'b0;
            release u_dut.bus_req;
        end
        if (held_ack) begin
            force bus_ack = 1'b0;
            release bus_ack;
        end
        if (held_ok) begin
            force bus_ok = 1'b0;
            release bus_ok;
        end
        if (held_rdata) begin
            force bus_rdata = 32'h0;
            release bus_rdata;
        end
    endtask

    task automatic pulse(input int which, input longint assert_at, input longint length);
        wait_until(assert_at);
        case (which)
            RESET_CORE: rst_n      = 1'b0;
            RESET_RING: ring_rst_n = 1'b0;
            default:    trst_n     = 1'b0;
        endcase
        if (which == RESET_TAP) begin
            delay_ps(1000);
            checked++;
            row_outcomes++;
            if (u_tap.state !== 4'd0 || u_tap.ir !== 4'b0010) begin
                row_failed++;
                fail($sformatf("TAP not in Test-Logic-Reset with IDCODE: state %0d, IR %b", u_tap.state, u_tap.ir));
            end
        end
        wait_until(assert_at + length);
        case (which)
            RESET_CORE: rst_n      = 1'b1;
            RESET_RING: ring_rst_n = 1'b1;
            default:    trst_n     = 1'b1;
        endcase
    endtask

    // One reset or pair at one offset. exists is cleared when this clock
    // phase gives the transfer fewer edges than index.
    task automatic run_trial(input int crossing, input int resets, input int delay, input int index,
                             output bit exists);
        longint offsets [$];
        longint period;
        longint known;
        longint window_start;
        longint window_end;
        longint edge_time;
        longint assert_at;
        longint longest;
        int     first_edge;
        logic [5:0] failed;
        logic [5:0] nominal_failed;
        string  first;
        string  nominal;
        string  place;
        bit     passed;
        logic [31:0] answer_word;

        // Phase and idle gap
        clk_stretch = 40 * longint'(pick(176));
        tck_stretch = 40 * longint'(pick(1250));
        ring_edge(ring_count + 3 + int'(pick(22)));
        if (resets & RESET_TAP) tap_load_bypass();
        wait (clk_stretch == 0 && tck_stretch == 0);
        @(posedge clk);
        @(posedge tck);
        #2000;

        // Frame
        frame_write  = pick(2) == 1;
        frame_addr   = 16'(random32());
        frame_wdata  = random32();
        trial_delay  = delay;
        answer_delay = delay;
        perform_step = int'(pick(delay));

        ring_edge(ring_count + 1);
        r0     = ring_count + 2;
        clk_c0 = edge_from(clk_last, CLK_PS, ring_time(r0 + 6));

        shifts = '{0};
        if (clk_c0 - ring_time(r0 + 6) < APERTURE_PS) shifts.push_back(1);
        if (ring_time(r0 + 6) - (clk_c0 - CLK_PS) < APERTURE_PS) shifts.push_back(-1);

        // Offsets in edges of the faster clock of the set
        if (resets & RESET_CORE) begin
            period = CLK_PS;
            known  = clk_last;
        end else if (resets & RESET_RING) begin
            period = RING_PS;
            known  = RING_FIRST;
        end else begin
            period = TCK_PS;
            known  = tck_last;
        end

        // The sweep starts early enough that the releases also fall on
        // every edge from the one before the transfer.
        longest = 0;
        if (resets & RESET_CORE) longest = RST_PS;
        if ((resets & RESET_TAP) && TRST_PS > longest) longest = TRST_PS;
        if ((resets & RESET_RING) && RING_RST_PS > longest) longest = RING_RST_PS;
        lead = int'((longest + period - 1) / period);

        window_start = (crossing == CROSS_REQUEST) ? ring_time(r0 + 6) : clk_edge(4 + trial_delay, 0);
        window_end   = ring_time(r0 + 13);
        offsets = {};
        if (crossing == CROSS_TRANSFER) begin
            // Every clk cycle from the one in which req rises to the one
            // after the link is idle. The random points stay on the 40 ps
            // grid, so they never meet a clock edge either.
            lead = 1;
            for (edge_time = clk_c0 - CLK_PS; ; edge_time += CLK_PS) begin
                offsets.push_back(edge_time);
                offsets.push_back(edge_time + CLK_PS / 2);
                for (int i = 2; i < POINTS; i++) begin
                    offsets.push_back(edge_time + 40 * longint'(pick(32'((CLK_PS - 2 * AFTER_PS) / 40 + 1))));
                end
                if (edge_time > window_end) break;
            end
        end else if (crossing == CROSS_SKEW) begin
            // Every clk cycle from the one before C0 to the link's idle, or
            // for the core reset to the edge after the answer is marked
            // held, each trial at the point that its index gives
            lead = 1;
            if (resets & RESET_CORE) window_end = clk_edge(6 + trial_delay, 0);
            for (edge_time = clk_c0 - CLK_PS; edge_time <= window_end + CLK_PS; edge_time += CLK_PS) begin
                for (int i = 0; i < SKEW_TRIALS; i++) begin
                    offsets.push_back(edge_time + (i / 4) * (CLK_PS / 2));
                end
            end
        end else begin
            edge_time = edge_from(known, period, window_start);
            for (int i = lead + 1; i >= 1; i--) offsets.push_back(edge_time - i * period);
            while (edge_time <= window_end) begin
                offsets.push_back(edge_time);
                edge_time += period;
            end
            offsets.push_back(edge_time);
        end

        exists = index < offsets.size();
        if (!exists) return;

        assert_at = offsets[index] + AFTER_PS;
        skewed    = 1'b0;
        if (crossing == CROSS_SKEW) begin
            skew_group = (resets & RESET_CORE) ? LATE_HANDSHAKE : LATE_REQ_CLK;
            skew_group += (index / 2) % 2;
            skew_land  = edge_from(clk_c0 - 64 * CLK_PS, CLK_PS, assert_at);
            skew_land += (index % 2 == 0) ? -AFTER_PS : AFTER_PS;
        end
        has_core  = (resets & RESET_CORE) != 0;
        has_ring  = (resets & RESET_RING) != 0;
        has_tap   = (resets & RESET_TAP) != 0;
        if (shifts.size() > 1) ambiguous++;

        // Reset windows as the specification gives them. A reset acts at
        // once and lets go two edges of its own clock after the pin rises.
        core_assert = assert_at;
        core_end    = edge_from(clk_last, CLK_PS, assert_at + RST_PS) + CLK_PS;
        ring_assert = assert_at;
        first_edge  = (edge_from(RING_FIRST, RING_PS, assert_at + RING_RST_PS) - RING_FIRST) / RING_PS + 1;
        ring_end_edge = first_edge + 1;
        ring_late   = ring_time(first_edge) - (assert_at + RING_RST_PS) < APERTURE_PS;

        // Next frame at the first cycle that the spacing and the reset allow
        next_r0 = r0 + SPACING;
        if (has_ring && ring_end_edge + 1 + int'(ring_late) > next_r0) begin
            next_r0 = ring_end_edge + 1 + int'(ring_late);
        end
        if (has_core && core_end >= clk_edge(3, 0) + (next_r0 - r0) * RING_PS) begin
            fail("core reset still on at the next frame");
        end

        expected_write = frame_write;
        expected_addr  = frame_addr;
        expected_wdata = frame_wdata;
        trial_requests  = requests;
        trial_performed = performed;
        trial_faults    = access_faults;
        push_frame(frame_write, frame_addr, frame_wdata);

        fork
            if (has_core) pulse(RESET_CORE, assert_at, RST_PS);
            if (has_ring) pulse(RESET_RING, assert_at, RING_RST_PS);
            if (has_tap) pulse(RESET_TAP, assert_at, TRST_PS);
            if (crossing == CROSS_SKEW) late_clear(skew_group, assert_at, skew_land);
        join_none

        // Next frame, its answer delay drawn anew
        ring_edge(next_r0 - 2);
        trial_requests  = requests - trial_requests;
        trial_performed = performed - trial_performed;
        trial_faults    = access_faults - trial_faults;
        trial_rdata     = performed_rdata;
        if (trial_performed == 0) trial_rdata = 32'h0;

        next_write     = pick(2) == 1;
        next_addr      = 16'(random32());
        next_wdata     = random32();
        answer_delay   = 1 + int'(pick(8));
        perform_step   = int'(pick(answer_delay));
        expected_write = next_write;
        expected_addr  = next_addr;
        expected_wdata = next_wdata;
        next_requests  = requests;
        next_performed = performed;
        next_faults    = access_faults;
        if (ring_count + 2 != next_r0) fail("next frame late");
        push_frame(next_write, next_addr, next_wdata);

        ring_edge(next_r0 + 6 + LATENCY);
        next_requests  = requests - next_requests;
        next_performed = performed - next_performed;
        next_faults    = access_faults - next_faults;
        next_rdata     = performed_rdata;

        // Whatever the timing, a read answered done carries the word that
        // the core read.
        answer_word = {sampled[(r0 + LATENCY + 3) % SLOTS][7:0], sampled[(r0 + LATENCY + 4) % SLOTS][7:0],
                       sampled[(r0 + LATENCY + 5) % SLOTS][7:0], sampled[(r0 + LATENCY + 6) % SLOTS][7:0]};
        if (!has_ring && !frame_write && sampled[(r0 + LATENCY) % SLOTS] === {1'b1, OP_DONE, 6'd0} &&
            (trial_performed != 1 || answer_word !== trial_rdata)) begin
            row_failed++;
            fail($sformatf("%s %s delay %0d: done answer with read data %08h, the core read %08h %0d times",
                           crossing_name(crossing), reset_name(resets), delay, answer_word, trial_rdata,
                           trial_performed));
        end

        // Every synchronizer shift that the phase allows is an accepted
        // outcome.
        passed         = 1'b0;
        nominal        = "";
        nominal_failed = '0;
        foreach (shifts[i]) begin
            failed = compare(shifts[i], first);
            if (i == 0) begin
                nominal        = first;
                nominal_failed = failed;
            end
            if (failed == '0 && !passed && i != 0) late_outcomes++;
            if (failed == '0) passed = 1'b1;
        end

        row_offsets++;
        row_outcomes += 6;
        checked      += 6;
        if (index > row_last) row_last = index;
        row_classes = {row_classes, outcome_class()};
        if (!passed) begin
            row_failed += $countones(nominal_failed);
            if (crossing == CROSS_SKEW) begin
                place = $sformatf("cycle %0d (C%0d + %0d ps, %0d ps after R6), %s cleared %0d ps later",
                                  index / SKEW_TRIALS - lead, index / SKEW_TRIALS - lead,
                                  assert_at - clk_edge(index / SKEW_TRIALS - lead, 0), assert_at - ring_time(r0 + 6),
                                  group_name(skew_group), skew_land - assert_at);
            end else if (crossing == CROSS_TRANSFER) begin
                place = $sformatf("cycle %0d point %0d (C%0d + %0d ps, %0d ps after R6)",
                                  index / POINTS - lead, index % POINTS, index / POINTS - lead,
                                  assert_at - clk_edge(index / POINTS - lead, 0), assert_at - ring_time(r0 + 6));
            end else begin
                place = $sformatf("offset %0d (%0d ps after R6)", index - lead - 1, assert_at - ring_time(r0 + 6));
            end
            fail($sformatf("%s %s %s, delay %0d: %s", crossing_name(crossing), reset_name(resets),
                           place, delay, nominal));
        end
        window_first = next_r0 + 6 + LATENCY + 1;
    endtask

    function automatic string reset_name(input int resets);
        case (resets)
            RESET_CORE:              return "rst_n";
            RESET_RING:              return "ring_rst_n";
            RESET_TAP:               return "trst_n";
            RESET_CORE | RESET_RING: return "rst_n+ring_rst_n";
            RESET_CORE | RESET_TAP:  return "rst_n+trst_n";
            default:                 return "ring_rst_n+trst_n";
        endcase
    endfunction

    function automatic string crossing_name(input int crossing);
        if (crossing == CROSS_REQUEST) return "request";
        if (crossing == CROSS_ANSWER) return "answer";
        if (crossing == CROSS_SKEW) return "skew";
        return "transfer";
    endfunction

    function automatic string group_name(input int group);
        case (group)
            LATE_REQ_CLK:   return "req_clk";
            LATE_REQ_SEEN:  return "req_seen";
            LATE_HANDSHAKE: return "pending, bus_req, bus_ack and bus_ok";
            default:        return "bus_rdata";
        endcase
    endfunction

    function automatic string unit_name(input int resets);
        if (resets & RESET_CORE) return "clk";
        if (resets & RESET_RING) return "ring_clk";
        return "tck";
    endfunction

    task automatic sweep(input int crossing, input int resets);
        string label;
        bit    exists;
        int    index;
        int    tries;

        row_offsets  = 0;
        row_outcomes = 0;
        row_last     = 0;
        row_failed   = 0;
        row_prints   = 0;
        label = {crossing_name(crossing), " ", reset_name(resets)};

        // A phase can give the transfer one edge fewer, so the last offset
        // is tried with a few phases before the delay is done.
        for (int delay = 1; delay <= 8; delay++) begin
            row_classes = "";
            index       = 0;
            tries       = 0;
            while (tries < 8) begin
                run_trial(crossing, resets, delay, index, exists);
                if (exists) begin
                    index++;
                    tries = 0;
                end else begin
                    tries++;
                end
            end
            $display("ring_cross_tb: map %s delay %0d: %s", label, delay, row_classes);
        end

        if (crossing == CROSS_SKEW) begin
            $display("ring_cross_tb: count %s: cycles %0d to %0d of clk in %0d trials each, %0d offsets driven, %0d outcomes checked, %0d failed",
                     label, -lead, row_last / SKEW_TRIALS - lead, SKEW_TRIALS, row_offsets, row_outcomes, row_failed);
        end else if (crossing == CROSS_TRANSFER) begin
            $display("ring_cross_tb: count %s: cycles %0d to %0d of clk at %0d points, %0d offsets driven, %0d outcomes checked, %0d failed",
                     label, -lead, row_last / POINTS - lead, POINTS, row_offsets, row_outcomes, row_failed);
        end else begin
            $display("ring_cross_tb: count %s: offsets %0d to %0d in %s edges, %0d offsets driven, %0d outcomes checked, %0d failed",
                     label, -lead - 1, row_last - lead - 1, unit_name(resets), row_offsets, row_outcomes, row_failed);
        end
    endtask

    // ========================================================================
    // Sequence
    // ========================================================================

    int seed       = 1;
    int passes     = 1;
    int reset_sets [6];

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("passes=%d", passes)) passes = 1;
        random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1;
        void'(random32());

        // Random phases of clk and tck against ring_clk
        clk_start = 20 + 40 * longint'(pick(176));
        tck_start = 30 + 40 * longint'(pick(1250));
        $display("ring_cross_tb: seed %0d, clk first edge at %0d ps, tck at %0d ps", seed, clk_start, tck_start);
        started = 1'b1;

        // All three resets from the start state at their minimum lengths
        wait_until(clk_start + 4 * CLK_PS + AFTER_PS);
        rst_n = 1'b1;
        wait_until(RING_FIRST + 4 * RING_PS + AFTER_PS);
        ring_rst_n = 1'b1;
        wait_until(tck_start + 2 * TCK_PS + AFTER_PS);
        trst_n = 1'b1;
        ring_edge(ring_count + 20);
        if ($isunknown(ring_out) || $isunknown(bus_req) || bus_req !== 1'b0) begin
            fail("ring_out or bus_req unknown after the first reset");
        end
        armed        = 1'b1;
        window_first = ring_count + 1;

        reset_sets = '{RESET_CORE, RESET_RING, RESET_TAP, RESET_CORE | RESET_RING,
                       RESET_CORE | RESET_TAP, RESET_RING | RESET_TAP};
        for (int pass = 0; pass < passes; pass++) begin
            for (int crossing = CROSS_REQUEST; crossing <= CROSS_ANSWER; crossing++) begin
                foreach (reset_sets[i]) sweep(crossing, reset_sets[i]);
            end

            // ring_rst_n inside every clk cycle of the transfer, bus_req
            // cycle included
            sweep(CROSS_TRANSFER, RESET_RING);
            sweep(CROSS_TRANSFER, RESET_RING | RESET_TAP);

            // Each reset with one group of its clears landing late, just
            // before or just after the next clk edge
            sweep(CROSS_SKEW, RESET_RING);
            sweep(CROSS_SKEW, RESET_CORE);
        end

        $display("ring_cross_tb: %0d outcomes checked, %0d trials with an ambiguous synchronizer edge, %0d of them passed only on the other edge",
                 checked, ambiguous, late_outcomes);
        $display("ring_cross_tb: %0d bus words cleared by a ring reset between bus_req and bus_ack", word_cleared);
        $display("ring_cross_tb: %0d trials with a late clear", skews_applied);
        if (errors != 0) $fatal(1, "ring_cross_tb: %0d checks failed", errors);
        $display("ring_cross_tb: PASS");
        $finish;
    end

    initial begin
        #(64'd40_000_000_000);
        $fatal(1, "ring_cross_tb: watchdog");
    end

endmodule
