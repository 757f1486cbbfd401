// ============================================================================
// cache_valid_tb.sv      CACHE_VALID writes around a burst's write-back end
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

    localparam logic [15:0] ADDRESS_CONTROL     = 16'h0001;
    localparam logic [15:0] ADDRESS_BURST       = 16'h0002;
    localparam logic [15:0] ADDRESS_LOOP        = 16'h0003;
    localparam logic [15:0] ADDRESS_DESKEW      = 16'h0004;
    localparam logic [15:0] ADDRESS_STATUS      = 16'h0005;
    localparam logic [15:0] ADDRESS_CACHE_VALID = 16'h0006;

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

    // ------------------------------------------------------------------------
    // Coverage probes
    // ------------------------------------------------------------------------

    // Read for the counts alone, never for a verdict
    longint write_cycle = -1;
    longint idle_cycle = -1;
    logic   busy_before = 1'b0;

    always @(posedge clk) begin
        if (dut.u_regfile.cache_valid_write)
            write_cycle <= cycle;
        if (busy_before && !dut.u_seq_control.seq_busy)
            idle_cycle <= cycle;
        busy_before <= dut.u_seq_control.seq_busy;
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
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int seed;
        int span;
        int repeats;
        int frames;
        int done_count;
        int not_done_count;
        int idle_hits;

        seed    = 1;
        span    = 12;
        repeats = 8;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("span=%d", span));
        void'($value$plusargs("repeats=%d", repeats));
        void'($urandom(seed));
        $display("cache_valid_tb: %0d lanes, T %0d, seed %0d, offsets %0d to %0d, %0d frames each",
                 LANES, PERIOD, seed, GUARD - span, GUARD + span, repeats);

        fork
            begin
                repeat ((2 * span + 1) * repeats * 3000 + 5000) @(posedge clk);
                fail("watchdog");
                $fatal(1, "cache_valid_tb: FAIL, watchdog");
            end
        join_none

        // Reset
        repeat (8) @(negedge clk);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        trst_n     = 1'b1;
        repeat (16) @(negedge ring_clk);
        ring_write(ADDRESS_LOOP, {11'd0, 5'd31, 2'd0, 6'd40, 3'd0, 5'd5});

        frames         = 0;
        done_count     = 0;
        not_done_count = 0;
        idle_hits      = 0;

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
                                   frames, offset, done ? "done" : "not done", value, remote));

                ring_write(ADDRESS_CACHE_VALID, 32'd0);
                frames++;
            end
        end

        // Results
        $display("cache_valid_tb: %0d frames, %0d done, %0d not done, %0d in the first idle cycle, %0d failures",
                 frames, done_count, not_done_count, idle_hits, errors);
        if (idle_hits == 0)
            fail("no write reached the register file in the first idle cycle");
        if (done_count == 0 || not_done_count == 0)
            fail("the sweep did not see both answers");
        if (errors != 0)
            $fatal(1, "cache_valid_tb: FAIL, %0d checks failed", errors);
        $display("cache_valid_tb: PASS");
        $finish;
    end

endmodule
