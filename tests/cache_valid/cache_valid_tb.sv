// ============================================================================
// cache_valid_tb.sv      Ring answers at write-back ends and MBIST edges
// ============================================================================

`timescale 1ns/1ps

module cache_valid_tb;

    localparam int  LANES     = `GANGA_EQ_LANES;
    localparam int  PERIOD    = (128 + LANES - 1) / LANES + 4;
    localparam real CORE_HALF = 3.52;
    localparam real RING_HALF = 20.0;

    // The write-back ends about G = T + 58 cycles after the last beat
    // (specification Section 5.3). A launch of the ring clock reaches the
    // register file's write pulse about LEAD cycles later: byte 6 comes 240 ns
    // after byte 0, then two synchronizer flops, the edge detect and the
    // register file's own register.
    localparam int GUARD = PERIOD + 58;
    localparam int LEAD  = 40;

    // The run request crosses two synchronizer flops and an edge detect, and
    // the confirm cycle follows, so mbist_busy rises RUN_LEAD cycles after
    // the cycle of the Update-DR edge. A u_train write reaches the macro one
    // cycle after the register file's request pulse.
    localparam int RUN_LEAD   = 4;
    localparam int TRAIN_PATH = 1;

    // Sweeps against the run's last cycle and against its start
    localparam int END_FIRST  = -10;
    localparam int END_LAST   = 6;
    localparam int START_SPAN = 6;

    localparam logic [15:0] ADDRESS_CONTROL     = 16'h0001;
    localparam logic [15:0] ADDRESS_BURST       = 16'h0002;
    localparam logic [15:0] ADDRESS_LOOP        = 16'h0003;
    localparam logic [15:0] ADDRESS_DESKEW      = 16'h0004;
    localparam logic [15:0] ADDRESS_STATUS      = 16'h0005;
    localparam logic [15:0] ADDRESS_CACHE_VALID = 16'h0006;
    localparam logic [15:0] ADDRESS_TRAIN       = 16'h8000;

    localparam logic [3:0] IR_MBIST_CTRL   = 4'b1000;
    localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    bit   ring_hold = 1'b0;
    bit   ring_stopped = 1'b0;
    real  ring_phase = RING_HALF;

    initial begin
        #1.7;
        forever begin
            clk = 1'b1;
            #(CORE_HALF);
            clk = 1'b0;
            #(CORE_HALF);
        end
    end

    // A hold stops the ring clock low after a falling edge, and the launch
    // raises it ring_phase later, so the low half is only ever stretched.
    initial begin
        #5.0;
        forever begin
            ring_clk = 1'b1;
            #(RING_HALF);
            ring_clk = 1'b0;
            if (ring_hold) begin
                ring_stopped = 1'b1;
                wait (!ring_hold);
                ring_stopped = 1'b0;
                #(ring_phase);
            end else begin
                #(RING_HALF);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        rst_n = 1'b0;
    logic        ring_rst_n = 1'b0;
    logic        trst_n = 1'b0;
    logic        smp_valid = 1'b0;
    logic [63:0] smp_data = '0;
    logic        bst_start = 1'b0;
    logic [3:0]  bst_id = '0;
    logic        sym_valid;
    logic        sym_ready = 1'b1;
    logic [31:0] sym_data;
    logic [8:0]  ring_in = '0;
    logic [8:0]  ring_out;
    logic        tck = 1'b0;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        tdo;
    logic        test_mode = 1'b0;
    logic        scan_en = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    ganga_eq dut (.*);

    // ------------------------------------------------------------------------
    // Failures
    // ------------------------------------------------------------------------

    int     errors = 0;
    longint cycle = 0;

    always @(posedge clk) cycle <= cycle + 1;

    task automatic fail(string message);
        errors++;
        $display("cache_valid_tb: FAIL %s (clk cycle %0d)", message, cycle);
    endtask

    // A string argument keeps Verilator from padding the shorter literal
    function automatic string either(bit select, string chosen, string other);
        return select ? chosen : other;
    endfunction

    task automatic check(string what, logic [31:0] seen, logic [31:0] expected);
        if (seen !== expected)
            fail($sformatf("TAP %s, %08h for %08h", what, seen, expected));
    endtask

    // ------------------------------------------------------------------------
    // Coverage probes
    // ------------------------------------------------------------------------

    // Read for the counts alone, never for a verdict
    longint write_cycle = -1;
    longint idle_cycle = -1;
    longint end_cycle = -1;
    longint rise_cycle = -1;
    logic   busy_before = 1'b0;
    logic   mbist_before = 1'b0;

    always @(posedge clk) begin
        if (dut.u_regfile.cache_valid_write)
            write_cycle <= cycle;
        if (busy_before && !dut.u_seq_control.seq_busy)
            idle_cycle <= cycle;
        busy_before <= dut.u_seq_control.seq_busy;

        if (dut.u_mbist.mbist_end)
            end_cycle <= cycle;
        if (!mbist_before && dut.u_mbist.mbist_busy)
            rise_cycle <= cycle;
        mbist_before <= dut.u_mbist.mbist_busy;
    end

    // ------------------------------------------------------------------------
    // Training macro
    // ------------------------------------------------------------------------

    // The March test overwrites every word of u_train, so the ports cannot
    // show whether a write sent at a run's start was performed. That sweep
    // takes its verdict from the macro's functional pins instead.
    bit          watch = 1'b0;
    logic [7:0]  watch_address;
    logic [15:0] watch_data;
    int          macro_writes = 0;
    longint      macro_cycle = -1;

    always @(posedge clk) begin
        if (watch && dut.u_train.u_macro.A_MEN && dut.u_train.u_macro.A_WEN && !dut.u_train.u_macro.A_BIST_EN
                && dut.u_train.u_macro.A_ADDR == watch_address && dut.u_train.u_macro.A_DIN == watch_data) begin
            macro_writes <= macro_writes + 1;
            macro_cycle  <= cycle;
        end
    end

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    // Byte 0 waits on ring_in with the clock held, and the clock restarts
    // at the falling clk edge of cycle launch plus a random fraction of a
    // cycle, so frames land at every phase against clk. The phase steps
    // avoid the clk edges, which would make the sampling a race.
    task automatic ring_frame(bit write, logic [15:0] address, logic [31:0] data, longint launch,
                              output bit done, output logic [31:0] value);
        logic [55:0] frame;
        int          wait_cycles;

        frame = {1'b0, write, 6'd0, address, data};
        ring_hold = 1'b1;
        wait (ring_stopped);
        ring_in = {1'b1, frame[55:48]};
        repeat (4) @(negedge clk);
        if (launch > 0 && cycle > launch)
            fail($sformatf("frame for %04h launched at clk cycle %0d, aimed at %0d", address, cycle, launch));
        while (cycle < launch)
            @(negedge clk);
        ring_phase = (real'($urandom_range(99)) + 0.5) * 0.0704;
        ring_hold  = 1'b0;

        for (int i = 1; i < 7; i++) begin
            @(negedge ring_clk);
            ring_in = {1'b0, frame[55 - 8 * i -: 8]};
        end
        @(negedge ring_clk);
        ring_in = '0;

        // Answer
        wait_cycles = 0;
        while (!ring_out[8] && wait_cycles < 40) begin
            @(negedge ring_clk);
            wait_cycles++;
        end
        done  = ring_out[8] && ring_out[7:6] == 2'b10;
        value = '0;
        if (!ring_out[8])
            fail($sformatf("no answer to the frame for %04h", address));
        for (int i = 1; i < 7; i++) begin
            @(negedge ring_clk);
            if (i >= 3)
                value = {value[23:0], ring_out[7:0]};
        end
        repeat (4) @(negedge ring_clk);
    endtask

    task automatic ring_write(logic [15:0] address, logic [31:0] data);
        bit          done;
        logic [31:0] value;
        ring_frame(1'b1, address, data, 0, done, value);
        if (!done)
            fail($sformatf("write of %08h to %04h not done", data, address));
    endtask

    task automatic ring_read(logic [15:0] address, output logic [31:0] value);
        bit done;
        ring_frame(1'b0, address, 32'd0, 0, done, value);
        if (!done)
            fail($sformatf("read of %04h not done", address));
    endtask

    // ------------------------------------------------------------------------
    // Burst
    // ------------------------------------------------------------------------

    // Beats every T/2 cycles, alternating the gaps where T is odd. The task
    // starts and ends at a falling clk edge.
    longint last_beat;

    task automatic send_burst(int remote, int beats);
        int gap;
        for (int beat = 0; beat < beats; beat++) begin
            bst_start = beat == 0;
            bst_id    = 4'(remote);
            smp_valid = 1'b1;
            smp_data  = {$urandom, $urandom};
            last_beat = cycle;
            @(negedge clk);
            bst_start = 1'b0;
            smp_valid = 1'b0;
            gap = ((beat + 1) * PERIOD + 1) / 2 - (beat * PERIOD + 1) / 2;
            if (beat + 1 < beats)
                repeat (gap - 1) @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // TAP
    // ------------------------------------------------------------------------

    `include "tap_driver.svh"

    longint tck_rise_cycle = -1;
    longint request_cycle = -1;

    always @(posedge tck)
        tck_rise_cycle = cycle;

    // The scan starts at the falling clk edge of cycle at, so its Update-DR
    // edge lands at the same point of a clk cycle in every run. MBIST_CTRL
    // must be loaded first.
    task automatic request_run(longint at);
        logic [31:0] unused;
        @(negedge clk);
        while (cycle < at)
            @(negedge clk);
        if (at > 0 && cycle != at)
            fail($sformatf("run request at clk cycle %0d, aimed at %0d", cycle, at));
        scan(1'b0, 1, 32'h1, unused);
        request_cycle = tck_rise_cycle;
    endtask

    // Two-bit scans of MBIST_STATUS until done is set and busy clear, then
    // the whole word
    task automatic wait_run(output logic [31:0] word);
        logic [31:0] poll;
        int          polls;
        load_ir(IR_MBIST_STATUS);
        polls = 0;
        do begin
            scan(1'b0, 2, 32'h0, poll);
            polls++;
        end while (poll[1:0] != 2'b10 && polls < 200);
        scan(1'b0, 32, 32'h0, word);
        if (word[1:0] != 2'b10)
            fail($sformatf("MBIST_STATUS %08h, the run did not finish", word));
    endtask

    // ------------------------------------------------------------------------
    // Write-back sweep
    // ------------------------------------------------------------------------

    task automatic sweep_writeback(int span, int repeats);
        int frames;
        int done_count;
        int not_done_count;
        int idle_hits;
        int failures;

        frames         = 0;
        done_count     = 0;
        not_done_count = 0;
        idle_hits      = 0;
        failures       = errors;
        $display("cache_valid_tb: write-back, offsets %0d to %0d, %0d frames each", GUARD - span, GUARD + span,
                 repeats);

        for (int offset = GUARD - span; offset <= GUARD + span; offset++) begin
            for (int trial = 0; trial < repeats; trial++) begin
                int          remote;
                int          length;
                int          deskew [4];
                int          deskew_max;
                bit          done;
                logic [31:0] value;
                logic [31:0] status;
                longint      launch;

                remote     = $urandom_range(11);
                length     = $urandom_range(12, 10);
                deskew_max = 0;
                foreach (deskew[branch]) begin
                    deskew[branch] = $urandom_range(3);
                    if (deskew[branch] > deskew_max)
                        deskew_max = deskew[branch];
                end

                // Configuration
                ring_write(ADDRESS_BURST, {20'd0, 12'(length)});
                ring_write(ADDRESS_DESKEW, {8'(deskew[3]), 8'(deskew[2]), 8'(deskew[1]), 8'(deskew[0])});
                ring_write(ADDRESS_CONTROL, {20'd0, 4'd8, 4'd1, 4'b0101});

                // Burst, disabled while it runs
                @(negedge clk);
                fork
                    send_burst(remote, 2 * length + deskew_max);
                    begin
                        repeat (4) @(negedge clk);
                        ring_write(ADDRESS_CONTROL, {20'd0, 4'd8, 4'd1, 4'b0000});
                    end
                join

                // Swept write
                launch = last_beat + 64'(offset) - 64'(LEAD);
                ring_frame(1'b1, ADDRESS_CACHE_VALID, 32'd0, launch, done, value);
                if (write_cycle == idle_cycle)
                    idle_hits++;

                // Idle, then the flags
                for (int poll = 0; poll < 20; poll++) begin
                    ring_read(ADDRESS_STATUS, status);
                    if (!status[9])
                        break;
                end
                if (status[9])
                    fail($sformatf("frame %0d: sequencer still busy", frames));
                ring_read(ADDRESS_CACHE_VALID, value);

                if (done)
                    done_count++;
                else
                    not_done_count++;
                if (done ? value != 32'd0 : value != 32'd1 << remote)
                    fail($sformatf("frame %0d offset %0d: answered %s, CACHE_VALID read %03h, remote %0d",
                                   frames, offset, either(done, "done", "not done"), value, remote));

                ring_write(ADDRESS_CACHE_VALID, 32'd0);
                frames++;
            end
        end

        $display("cache_valid_tb: write-back, %0d frames, %0d done, %0d not done, %0d in the first idle cycle, %0d failures",
                 frames, done_count, not_done_count, idle_hits, errors - failures);
        if (idle_hits == 0)
            fail("no write reached the register file in the first idle cycle");
        if (done_count == 0 || not_done_count == 0)
            fail("the write-back sweep did not see both answers");
    endtask

    // ------------------------------------------------------------------------
    // MBIST sweeps
    // ------------------------------------------------------------------------

    // Measured on a first run without a swept write
    int run_cycles;
    int request_delay;

    task automatic measure_run();
        logic [31:0] word;
        longint      at;

        load_ir(IR_MBIST_CTRL);
        @(negedge clk);
        at = cycle + 2;
        request_run(at);
        request_delay = int'(request_cycle - at);
        wait_run(word);
        run_cycles = int'(word[28:16]);
        $display("cache_valid_tb: MBIST run of %0d cycles, Update-DR %0d cycles after the request scan starts",
                 run_cycles, request_delay);
        $display("cache_valid_tb: last cycle of a run %0d cycles after Update-DR", RUN_LEAD + run_cycles - 1);
    endtask

    // CACHE_VALID write around the run's last cycle. The flags are cleared
    // as the run ends, so a write answered done must read back afterwards.
    task automatic sweep_end(int runs);
        int frames;
        int done_count;
        int not_done_count;
        int end_hits;
        int failures;

        frames         = 0;
        done_count     = 0;
        not_done_count = 0;
        end_hits       = 0;
        failures       = errors;
        $display("cache_valid_tb: MBIST end, offsets %0d to %0d, %0d frames each", END_FIRST, END_LAST, runs);

        for (int offset = END_FIRST; offset <= END_LAST; offset++) begin
            for (int trial = 0; trial < runs; trial++) begin
                logic [11:0] written;
                bit          done;
                logic [31:0] value;
                logic [31:0] status;
                logic [31:0] word;
                longint      last;

                written = 12'($urandom_range(12'hFFF, 1));

                // Request, then the write
                load_ir(IR_MBIST_CTRL);
                request_run(0);
                last = request_cycle + RUN_LEAD + run_cycles - 1;
                ring_frame(1'b1, ADDRESS_CACHE_VALID, {20'd0, written}, last + offset - LEAD, done, value);

                // Run done, then the flags
                wait_run(word);
                ring_read(ADDRESS_STATUS, status);
                if (status[10])
                    fail($sformatf("frame %0d: STATUS.mbist set after the run", frames));
                ring_read(ADDRESS_CACHE_VALID, value);
                if (write_cycle == end_cycle)
                    end_hits++;

                if (done)
                    done_count++;
                else
                    not_done_count++;
                if (done ? value != {20'd0, written} : value != 32'd0)
                    fail($sformatf("MBIST end, frame %0d offset %0d: answered %s, CACHE_VALID read %03h, %03h written",
                                   frames, offset, either(done, "done", "not done"), value, written));

                ring_write(ADDRESS_CACHE_VALID, 32'd0);
                frames++;
            end
        end

        $display("cache_valid_tb: MBIST end, %0d frames, %0d done, %0d not done, %0d in the cycle after the run, %0d failures",
                 frames, done_count, not_done_count, end_hits, errors - failures);
        if (end_hits == 0)
            fail("no write reached the register file in the cycle after a run");
        if (done_count == 0 || not_done_count == 0)
            fail("the MBIST end sweep did not see both answers");
    endtask

    // u_train write around the run's start, aimed so that the macro would
    // take it offset cycles after mbist_busy rises
    task automatic sweep_start(int runs);
        int frames;
        int done_count;
        int not_done_count;
        int start_hits;
        int failures;

        frames         = 0;
        done_count     = 0;
        not_done_count = 0;
        start_hits     = 0;
        failures       = errors;
        $display("cache_valid_tb: MBIST start, offsets %0d to %0d, %0d frames each", -START_SPAN, START_SPAN, runs);

        for (int offset = -START_SPAN; offset <= START_SPAN; offset++) begin
            for (int trial = 0; trial < runs; trial++) begin
                logic [7:0]  address;
                logic [15:0] first;
                logic [15:0] second;
                bit          done;
                bit          written;
                logic [31:0] value;
                logic [31:0] word;
                longint      at;
                longint      start;
                int          writes;

                address = 8'($urandom_range(255));
                first   = 16'($urandom);
                second  = first ^ 16'($urandom_range(16'hFFFF, 1));
                ring_write(ADDRESS_TRAIN | 16'(address), {16'd0, first});

                // Request and write together
                load_ir(IR_MBIST_CTRL);
                @(negedge clk);
                at    = cycle + 40;
                start = at + request_delay + RUN_LEAD;

                watch_address = address;
                watch_data    = second;
                writes        = macro_writes;
                watch         = 1'b1;
                fork
                    ring_frame(1'b1, ADDRESS_TRAIN | 16'(address), {16'd0, second},
                               start + offset - LEAD - TRAIN_PATH, done, value);
                    request_run(at);
                join
                watch = 1'b0;

                wait_run(word);
                written = macro_writes != writes;
                if (written && (macro_cycle == rise_cycle - 1 || macro_cycle == rise_cycle))
                    start_hits++;

                if (done)
                    done_count++;
                else
                    not_done_count++;
                if (done != written)
                    fail($sformatf("MBIST start, frame %0d offset %0d: answered %s, u_train word %02h %s",
                                   frames, offset, either(done, "done", "not done"), address,
                                   either(written, "written", "not written")));
                frames++;
            end
        end

        $display("cache_valid_tb: MBIST start, %0d frames, %0d done, %0d not done, %0d at the start, %0d failures",
                 frames, done_count, not_done_count, start_hits, errors - failures);
        if (start_hits == 0)
            fail("no write reached u_train in the cycle before the run or its first cycle");
        if (done_count == 0 || not_done_count == 0)
            fail("the MBIST start sweep did not see both answers");
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int     seed;
        int     span;
        int     repeats;
        int     runs;
        string  sweep;
        bit     with_writeback;
        bit     with_end;
        bit     with_start;
        longint budget;
        logic   tdo_seen;

        seed    = 1;
        span    = 12;
        repeats = 8;
        runs    = 4;
        sweep   = "all";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("span=%d", span));
        void'($value$plusargs("repeats=%d", repeats));
        void'($value$plusargs("runs=%d", runs));
        void'($value$plusargs("sweep=%s", sweep));
        void'($urandom(seed));
        with_writeback = sweep == "all" || sweep == "writeback";
        with_end       = sweep == "all" || sweep == "end";
        with_start     = sweep == "all" || sweep == "start";
        $display("cache_valid_tb: %0d lanes, T %0d, seed %0d, sweep %s", LANES, PERIOD, seed, sweep);
        if (!with_writeback && !with_end && !with_start)
            $fatal(1, "cache_valid_tb: FAIL, no sweep named %s", sweep);

        // A write-back frame takes under 3000 cycles, a run frame under 9000
        budget = 5000;
        if (with_writeback)
            budget += longint'(2 * span + 1) * repeats * 3000;
        if (with_end || with_start)
            budget += 9000;
        if (with_end)
            budget += longint'(END_LAST - END_FIRST + 1) * runs * 9000;
        if (with_start)
            budget += longint'(2 * START_SPAN + 1) * runs * 9000;
        fork
            begin
                repeat (budget) @(posedge clk);
                fail("watchdog");
                $fatal(1, "cache_valid_tb: FAIL, watchdog");
            end
        join_none

        // Reset, with tck running so that the TAP's reset synchronizer
        // takes trst_n
        repeat (4) tck_cycle(1'b1, 1'b0, tdo_seen);
        repeat (8) @(negedge clk);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        trst_n     = 1'b1;
        repeat (16) @(negedge ring_clk);
        ring_write(ADDRESS_LOOP, {11'd0, 5'd31, 2'd0, 6'd40, 3'd0, 5'd5});
        tck_idle(5);

        if (with_writeback)
            sweep_writeback(span, repeats);

        // Disabled, idle and every flag clear ahead of the runs
        if (with_end || with_start) begin
            ring_write(ADDRESS_CONTROL, 32'd0);
            ring_write(ADDRESS_CACHE_VALID, 32'd0);
            measure_run();
        end
        if (with_end)
            sweep_end(runs);
        if (with_start)
            sweep_start(runs);

        // Results
        if (errors != 0)
            $fatal(1, "cache_valid_tb: FAIL, %0d checks failed", errors);
        $display("cache_valid_tb: PASS");
        $finish;
    end

endmodule
