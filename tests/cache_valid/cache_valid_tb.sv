// ============================================================================
// cache_valid_tb.sv      Ring answers at write-back ends and MBIST edges,
//                        and the valid flag of a quiet run's save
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

    // A register read takes its value in the cycle before a write's pulse.
    localparam int READ_LEAD = LEAD - 1;

    // A run whose open input has had no beat for QUIET_AFTER cycles is quiet
    // and is then saved ("Ganga-EQ specification", Section 5.3). The
    // interface's guard G_I = T + 45 + P0 + T/2 ("Ganga-EQ interface",
    // Table 2a) is the time from a burst's last beat after which a strobe
    // finds the burst that it ends written back.
    localparam int QUIET_AFTER = 32;
    localparam int LOAD_P0     = LANES == 8 ? 27 : 33;
    localparam int GUARD_I     = PERIOD + 45 + LOAD_P0 + PERIOD / 2;

    // The save's write-back takes WRITEBACK cycles from its start to the
    // cycle that sets the flag ("Ganga-EQ specification", Table 6, the
    // write-back less the strobe's pin register). A save can start once
    // the run is quiet, so a warm remote's flag stays set for QUIET_AFTER
    // cycles after the last beat and a cold remote's stays clear for
    // QUIET_AFTER + WRITEBACK. The windows end 2 cycles short of these, the
    // tolerance of a read's aim.
    localparam int WRITEBACK      = 27;
    localparam int SAVE_KEPT_WARM = QUIET_AFTER - 2;
    localparam int SAVE_KEPT_COLD = QUIET_AFTER + WRITEBACK - 2;

    // Swept read of the save sweep, in steps from SAVE_FIRST cycles after
    // the last beat, then SAVE_EDGE frames at each window's last cycles
    localparam int SAVE_STEP  = 8;
    localparam int SAVE_FIRST = -64;
    localparam int SAVE_EDGE  = 8;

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
    localparam logic [31:0] CONTROL_ON          = {20'd0, 4'd8, 4'd1, 4'b0101};
    localparam logic [31:0] CONTROL_OFF         = {20'd0, 4'd8, 4'd1, 4'b0000};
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

    // Where a CACHE_VALID read took its value, and where a save ended, for
    // the bench's own aim check and the log
    longint read_cycle = -1;
    longint save_end_cycle = -1;

    always @(posedge clk) begin
        if (dut.u_regfile.start && !dut.u_regfile.bus_write
                && dut.u_regfile.bus_addr == ADDRESS_CACHE_VALID)
            read_cycle <= cycle;
        if (dut.u_seq_control.state == 3'd4 && dut.u_seq_control.writeback_done)
            save_end_cycle <= cycle;
    end

    // First soft-symbol word after a strobe
    longint strobe_cycle = -1;
    longint symbol_cycle = -1;
    bit     symbol_armed = 1'b0;

    always @(posedge clk) begin
        if (symbol_armed && sym_valid && sym_ready && symbol_cycle < 0)
            symbol_cycle <= cycle;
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

    // A burst of 10 to 12 symbols with a deskew of 0 to 3 on each branch
    task automatic configure_burst(output int length, output int deskew_max);
        int deskew [4];
        length     = $urandom_range(12, 10);
        deskew_max = 0;
        foreach (deskew[branch]) begin
            deskew[branch] = $urandom_range(3);
            if (deskew[branch] > deskew_max)
                deskew_max = deskew[branch];
        end
        ring_write(ADDRESS_BURST, {20'd0, 12'(length)});
        ring_write(ADDRESS_DESKEW, {8'(deskew[3]), 8'(deskew[2]), 8'(deskew[1]), 8'(deskew[0])});
    endtask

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
            if (beat == 0)
                strobe_cycle = cycle;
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
                int          deskew_max;
                bit          done;
                logic [31:0] value;
                logic [31:0] status;
                longint      launch;

                remote = $urandom_range(11);

                // Configuration
                configure_burst(length, deskew_max);
                ring_write(ADDRESS_CONTROL, CONTROL_ON);

                // Burst, disabled while it runs
                @(negedge clk);
                fork
                    send_burst(remote, 2 * length + deskew_max);
                    begin
                        repeat (4) @(negedge clk);
                        ring_write(ADDRESS_CONTROL, CONTROL_OFF);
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
    // Save sweep
    // ------------------------------------------------------------------------

    // Polls STATUS until the sequencer is idle
    task automatic wait_idle(string what);
        logic [31:0] status;
        for (int poll = 0; poll < 40; poll++) begin
            ring_read(ADDRESS_STATUS, status);
            if (!status[9])
                return;
        end
        fail($sformatf("%s: sequencer still busy", what));
    endtask

    // Disabled and idle, the valid flags written, every STATUS flag clear,
    // then enabled
    task automatic set_flags(string what, logic [31:0] flags);
        logic [31:0] value;
        ring_write(ADDRESS_CONTROL, CONTROL_OFF);
        wait_idle(what);
        ring_write(ADDRESS_CACHE_VALID, flags);
        ring_write(ADDRESS_STATUS, 32'h0FF);
        ring_read(ADDRESS_CACHE_VALID, value);
        if (value != flags)
            fail($sformatf("%s: CACHE_VALID read %03h after %03h was written", what, value, flags));
        ring_write(ADDRESS_CONTROL, CONTROL_ON);
    endtask

    // A full burst whose first soft-symbol word is timed from its strobe
    task automatic timed_burst(int remote, int beats, output int latency);
        symbol_cycle = -1;
        symbol_armed = 1'b1;
        send_burst(remote, beats);
        while (symbol_cycle < 0 && cycle < strobe_cycle + 20000)
            @(negedge clk);
        symbol_armed = 1'b0;
        latency = symbol_cycle < 0 ? -1 : int'(symbol_cycle - strobe_cycle);
    endtask

    // A burst cut short leaves its input open. Once the run is quiet and
    // its last loop update applied, its state is written back as at the end
    // of a burst ("Ganga-EQ specification", Section 5.3), which clears the
    // remote's valid flag as it starts and sets it as it ends, and the
    // strobe of the next burst finds the run saved and starts its load at
    // once. The cut burst's remote is cold in even trials and warm in odd
    // ones. Each trial reads CACHE_VALID once at an offset swept from the
    // cut burst's last beat: a read up to SAVE_KEPT_WARM or SAVE_KEPT_COLD
    // cycles after it, while the beats come or before a save can have
    // changed the flag, must find the flags as they were at the strobe, and
    // one from G_I on must find the remote's flag alone. A second read from
    // G_I on must find it too. Frames of 1 to 3 beats then read at each of
    // the last SAVE_EDGE cycles of the two windows, where the shortest saves
    // come closest to them. The next burst's first soft-symbol word must
    // come as many cycles after its strobe as it does from an idle
    // sequencer with the same cold load, and its strobe must set
    // STATUS.strobe_in_run alone.
    task automatic sweep_save(int repeats);
        int frames;
        int set_count;
        int kept_count;
        int mid_set;
        int save_first;
        int save_last;
        int aim_worst;
        int failures;
        int sweep_frames;

        frames      = 0;
        set_count   = 0;
        kept_count = 0;
        mid_set     = 0;
        save_first  = 1 << 30;
        save_last   = -1;
        aim_worst   = 0;
        failures    = errors;
        $display("cache_valid_tb: save, G_I %0d cycles, reads at %0d to %0d cycles after the last beat, %0d frames each, then %0d at each window's end",
                 GUARD_I, SAVE_FIRST, GUARD_I + SAVE_STEP, repeats, SAVE_EDGE);

        sweep_frames = ((GUARD_I + SAVE_STEP - SAVE_FIRST) / SAVE_STEP + 1) * repeats;
        for (int index = 0; index < sweep_frames + 2 * SAVE_EDGE; index++) begin
                int          offset;
                bit          warm_trial;
                bit          short_burst;
                int          remote;
                int          next;
                int          length;
                int          deskew_max;
                int          beats;
                int          idle_latency;
                int          saved_latency;
                int          late;
                int          miss;
                logic [31:0] warm;
                bit          done;
                logic [31:0] value;
                logic [31:0] status;
                longint      start;
                longint      cut;
                longint      save_end;

                remote = $urandom_range(11);
                next   = (remote + $urandom_range(11, 1)) % 12;
                configure_burst(length, deskew_max);
                if (index < sweep_frames) begin
                    offset      = SAVE_FIRST + index / repeats * SAVE_STEP;
                    warm_trial  = index % repeats % 2 == 1;
                    short_burst = 1'b0;
                end else begin
                    warm_trial  = index - sweep_frames >= SAVE_EDGE;
                    offset      = (warm_trial ? SAVE_KEPT_WARM : SAVE_KEPT_COLD) - (index - sweep_frames) % SAVE_EDGE;
                    short_burst = 1'b1;
                end
                beats = short_burst ? $urandom_range(3, 1) : $urandom_range(2 * length + deskew_max - 1, 1);
                warm  = warm_trial ? 32'd1 << remote : 32'd0;

                // The next burst from an idle sequencer, cold
                set_flags($sformatf("save frame %0d", frames), 32'd0);
                @(negedge clk);
                timed_burst(next, 2 * length + deskew_max, idle_latency);
                if (idle_latency < 0)
                    fail($sformatf("save frame %0d: no soft-symbol word of remote %0d from idle", frames, next));
                wait_idle($sformatf("save frame %0d, idle burst", frames));
                ring_read(ADDRESS_STATUS, status);
                if (status[7:0] != 8'h00)
                    fail($sformatf("save frame %0d: STATUS %03h after a burst from idle", frames, status));

                // The cut burst and the swept read. The read is launched
                // ahead of the last beat where the offset is short, so the
                // burst starts once the frame waits.
                set_flags($sformatf("save frame %0d", frames), warm);
                @(negedge clk);
                save_end_cycle = -1;
                start = cycle + 64'(READ_LEAD) + 24 - 64'(SAVE_FIRST);
                cut   = start + 64'(((beats - 1) * PERIOD + 1) / 2);
                fork
                    begin
                        while (cycle < start)
                            @(negedge clk);
                        send_burst(remote, beats);
                        if (last_beat != cut)
                            fail($sformatf("save frame %0d: last beat at clk cycle %0d, aimed at %0d", frames,
                                           last_beat, cut));
                    end
                    ring_frame(1'b0, ADDRESS_CACHE_VALID, 32'd0, cut + 64'(offset) - 64'(READ_LEAD), done, value);
                join
                if (!done)
                    fail($sformatf("save frame %0d: read of CACHE_VALID not done", frames));
                miss = int'(read_cycle - cut) - offset;
                if (miss < 0)
                    miss = -miss;
                if (miss > 2)
                    fail($sformatf("save frame %0d: CACHE_VALID read %0d cycles after the last beat, aimed at %0d",
                                   frames, read_cycle - cut, offset));
                if (miss > aim_worst)
                    aim_worst = miss;
                if (offset <= (warm != 0 ? SAVE_KEPT_WARM : SAVE_KEPT_COLD)) begin
                    kept_count++;
                    if (value != warm)
                        fail($sformatf("save frame %0d: CACHE_VALID read %03h %0d cycles after the last beat of remote %0d, %03h at its strobe, before a save can change it",
                                       frames, value, offset, remote, warm));
                end else if (offset >= GUARD_I) begin
                    set_count++;
                    if (value != 32'd1 << remote)
                        fail($sformatf("save frame %0d: CACHE_VALID read %03h %0d cycles after the last beat of remote %0d, not saved",
                                       frames, value, offset, remote));
                end else if (value == 32'd1 << remote) begin
                    mid_set++;
                end

                // A second read from G_I on
                late = offset + 160 > GUARD_I + 4 ? offset + 160 : GUARD_I + 4;
                ring_frame(1'b0, ADDRESS_CACHE_VALID, 32'd0, cut + 64'(late) - 64'(READ_LEAD), done, value);
                set_count++;
                if (!done || value != 32'd1 << remote)
                    fail($sformatf("save frame %0d: CACHE_VALID read %03h %0d cycles after the last beat of remote %0d, not saved",
                                   frames, value, late, remote));
                save_end = save_end_cycle;
                if (save_end >= 0) begin
                    if (int'(save_end - cut) < save_first)
                        save_first = int'(save_end - cut);
                    if (int'(save_end - cut) > save_last)
                        save_last = int'(save_end - cut);
                end

                // The next burst, as from idle
                @(negedge clk);
                timed_burst(next, 2 * length + deskew_max, saved_latency);
                if (saved_latency != idle_latency)
                    fail($sformatf("save frame %0d: first word of remote %0d %0d cycles after its strobe, %0d from idle, %0d beats of remote %0d before",
                                   frames, next, saved_latency, idle_latency, beats, remote));
                wait_idle($sformatf("save frame %0d, next burst", frames));
                ring_read(ADDRESS_STATUS, status);
                if (status[7:0] != 8'h04)
                    fail($sformatf("save frame %0d: STATUS %03h after the strobe that ended the saved run", frames, status));
                ring_read(ADDRESS_CACHE_VALID, value);
                if (value != (32'd1 << remote | 32'd1 << next))
                    fail($sformatf("save frame %0d: CACHE_VALID read %03h after remotes %0d and %0d", frames, value,
                                   remote, next));
                frames++;

                // A frame that failed can leave the sequencer busy, and
                // every later frame would fail behind it.
                if (errors != failures)
                    break;
        end

        $display("cache_valid_tb: save, %0d frames, %0d reads before a save can change the flag, %0d from G_I, %0d set between, %s, reads within %0d cycles of their aim, %0d failures",
                 frames, kept_count, set_count, mid_set,
                 either(save_last < 0, "no save seen",
                        $sformatf("saves ended %0d to %0d cycles after the last beat", save_first, save_last)),
                 aim_worst, errors - failures);
        if (kept_count == 0 || set_count == 0)
            fail("the save sweep did not read on both sides of the save");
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
        bit     with_save;
        int     save_repeats;
        longint budget;
        logic   tdo_seen;

        seed    = 1;
        span    = 12;
        repeats = 8;
        runs    = 4;
        save_repeats = 2;
        sweep   = "all";
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("span=%d", span));
        void'($value$plusargs("repeats=%d", repeats));
        void'($value$plusargs("runs=%d", runs));
        void'($value$plusargs("save_repeats=%d", save_repeats));
        void'($value$plusargs("sweep=%s", sweep));
        void'($urandom(seed));
        with_writeback = sweep == "all" || sweep == "writeback";
        with_end       = sweep == "all" || sweep == "end";
        with_start     = sweep == "all" || sweep == "start";
        with_save      = sweep == "all" || sweep == "save";
        $display("cache_valid_tb: %0d lanes, T %0d, seed %0d, sweep %s", LANES, PERIOD, seed, sweep);
        if (!with_writeback && !with_end && !with_start && !with_save)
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
        if (with_save)
            budget += (longint'((GUARD_I - SAVE_FIRST) / SAVE_STEP + 2) * save_repeats + 2 * SAVE_EDGE) * 12000;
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
        if (with_save)
            sweep_save(save_repeats);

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
