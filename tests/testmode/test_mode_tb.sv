// ============================================================================
// test_mode_tb.sv        Functional burst, then scan shift and capture
// ============================================================================

`timescale 1ns/1ps

module test_mode_tb;

    localparam int  LANES        = `GANGA_EQ_LANES;
    localparam int  PERIOD       = (128 + LANES - 1) / LANES + 4;
    localparam int  SYMBOLS      = 16;
    localparam int  REMOTE       = 5;
    localparam int  PHASE_CYCLES = 300;
    localparam real SHIFT_HALF   = 20.0;
    localparam real CORE_HALF    = 3.52;
    localparam int  WATCHDOG     = 20000;

    // ------------------------------------------------------------------------
    // Clocks
    // ------------------------------------------------------------------------

    real  clk_half = CORE_HALF;
    logic clk = 1'b0;
    logic ring_clk = 1'b0;
    logic tck = 1'b0;
    bit   slow_clocks_run = 1'b0;

    // The half period is read once a half, so a change takes effect at the
    // next edge and never cuts a pulse short.
    initial begin
        #1.7;
        forever begin
            clk = 1'b1;
            #(clk_half);
            clk = 1'b0;
            #(clk_half);
        end
    end

    always #20.0 ring_clk = slow_clocks_run ? ~ring_clk : 1'b0;
    always #25.0 tck = slow_clocks_run ? ~tck : 1'b0;

    // ------------------------------------------------------------------------
    // Design
    // ------------------------------------------------------------------------

    logic        rst_n = 1'b1;
    logic        ring_rst_n = 1'b1;
    logic        trst_n = 1'b1;
    logic        smp_valid = 1'b0;
    logic [63:0] smp_data = '0;
    logic        bst_start = 1'b0;
    logic [3:0]  bst_id = '0;
    logic        sym_valid;
    logic        sym_ready = 1'b1;
    logic [31:0] sym_data;
    logic [8:0]  ring_in = '0;
    logic [8:0]  ring_out;
    logic        tms = 1'b1;
    logic        tdi = 1'b0;
    logic        tdo;
    logic        test_mode = 1'b1;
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
        $error("test_mode_tb: FAIL %s (clk cycle %0d)", message, cycle);
    endtask

    // ------------------------------------------------------------------------
    // Register ring
    // ------------------------------------------------------------------------

    task automatic ring_write(logic [15:0] address, logic [31:0] data);
        logic [55:0] frame;
        logic [7:0]  reply;
        int          wait_cycles;
        frame = {2'b01, 6'd0, address, data};
        for (int i = 0; i < 7; i++) begin
            @(negedge ring_clk);
            ring_in = {i == 0, frame[55 - 8 * i -: 8]};
        end
        @(negedge ring_clk);
        ring_in = '0;
        wait_cycles = 0;
        while (!ring_out[8] && wait_cycles < 40) begin
            @(posedge ring_clk);
            wait_cycles++;
        end
        reply = ring_out[7:0];
        if (!ring_out[8] || reply[7:6] != 2'b10)
            fail($sformatf("ring write of %08h to %04h not done", data, address));
        repeat (16) @(posedge ring_clk);
    endtask

    // ------------------------------------------------------------------------
    // Functional burst
    // ------------------------------------------------------------------------

    // The burst is longer than the run, so the lanes and the combiner are
    // still busy when test mode begins.
    int words = 0;
    bit beats_on = 1'b0;

    always @(posedge clk) begin
        if (!test_mode && sym_valid && sym_ready) begin
            if (sym_data[27:24] != 4'(REMOTE) || sym_data[28] != (words == 0) || sym_data[29])
                fail($sformatf("soft symbol %0d is %08h, flags wrong for remote %0d", words, sym_data, REMOTE));
            words <= words + 1;
        end
    end

    // A beat every half symbol period. The process ends at the first falling
    // edge that finds beats_on low, so it never drives a test-mode cycle.
    task automatic send_beats();
        int gap;
        for (int beat = 0; ; beat++) begin
            gap = ((beat + 1) * PERIOD + 1) / 2 - (beat * PERIOD + 1) / 2;
            @(negedge clk);
            if (!beats_on)
                return;
            bst_start = beat == 0;
            bst_id    = 4'(REMOTE);
            smp_valid = 1'b1;
            smp_data  = {$urandom, $urandom};
            @(negedge clk);
            if (!beats_on)
                return;
            bst_start = 1'b0;
            smp_valid = 1'b0;
            repeat (gap - 2) @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Test-mode monitors
    // ------------------------------------------------------------------------

    // The RTL ties scan_out low, because the chains are stitched in the
    // layout, so the shift is seen at the clock gates instead. Every gate is
    // open in shift, and the gated clocks of the combiner and the lanes must
    // pulse in every cycle of a phase but its first.
    bit     scanning = 1'b0;
    bit     shifting = 1'b0;
    bit     after_burst = 1'b0;
    int     shift_cycles = 0;
    int     held_pulses = 0;
    int     product_pulses = 0;
    longint test_cycles = 0;
    longint stage_cycles = 0;
    longint stage_changes = 0;
    logic [127:0] z_before;

    always @(posedge clk) if (shifting) shift_cycles++;
    always @(posedge dut.u_combiner.clk_held) if (shifting) held_pulses++;
    always @(posedge dut.u_lanes.u_gate_product.gclk) if (shifting) product_pulses++;

    always @(posedge clk) begin
        if (scanning) begin
            test_cycles++;
            if (dut.core_rst_n !== 1'b1 || dut.ring_reset_n !== 1'b1 || dut.tck_reset_n !== 1'b1)
                fail("an internal reset is low in test mode with every reset pin high");
        end
        if (scanning && after_burst && |dut.u_combiner.stage[5:1]) begin
            stage_cycles++;
            if ({dut.u_combiner.z_i, dut.u_combiner.z_q} !== z_before)
                stage_changes++;
        end
        z_before <= {dut.u_combiner.z_i, dut.u_combiner.z_q};
    end

    // ------------------------------------------------------------------------
    // Shift and capture
    // ------------------------------------------------------------------------

    // Shift phases at 40 ns alternate with capture phases at the core
    // period, with random scan, sample and valid inputs. The call starts and
    // ends at a falling clk edge.
    task automatic scan_phases(int count);
        scanning = 1'b1;
        for (int phase = 0; phase < count; phase++) begin
            scan_en  = phase % 2 == 0;
            clk_half = scan_en ? SHIFT_HALF : CORE_HALF;
            shift_cycles   = 0;
            held_pulses    = 0;
            product_pulses = 0;
            for (int step = 0; step < PHASE_CYCLES; step++) begin
                scan_in   = 8'($urandom);
                smp_valid = 1'($urandom);
                smp_data  = {$urandom, $urandom};
                @(negedge clk);
                shifting = scan_en;
            end
            shifting = 1'b0;
            if (scan_en && (held_pulses != shift_cycles || product_pulses != shift_cycles))
                fail($sformatf("shift phase %0d: gated clocks pulsed %0d and %0d times in %0d cycles",
                               phase, held_pulses, product_pulses, shift_cycles));
        end
        scan_en   = 1'b0;
        clk_half  = CORE_HALF;
        smp_valid = 1'b0;
        scanning  = 1'b0;
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        int seed;
        int first_phases;
        int phases;

        seed         = 1;
        first_phases = 4;
        phases       = 40;
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("first_phases=%d", first_phases));
        void'($value$plusargs("phases=%d", phases));
        void'($urandom(seed));
        $display("test_mode_tb: %0d lanes, seed %0d, %0d phases from the start and %0d after the burst",
                 LANES, seed, first_phases, phases);

        fork
            begin
                repeat (WATCHDOG + (first_phases + phases) * PHASE_CYCLES) @(posedge clk);
                fail("watchdog");
                $finish;
            end
        join_none

        // The random start stands for a scan load of any data, so the block
        // first shifts and captures from it with the slow clocks low.
        @(negedge clk);
        scan_phases(first_phases);

        // An internal reset that starts low clears no flop on a gated clock
        // in simulation, so the pins fall while test mode passes them to
        // every asynchronous clear.
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        trst_n     = 1'b0;
        repeat (4) @(negedge clk);
        test_mode       = 1'b0;
        slow_clocks_run = 1'b1;

        // Registers
        repeat (8) @(posedge ring_clk);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        trst_n     = 1'b1;
        repeat (8) @(posedge ring_clk);
        ring_write(16'h0002, {7'd0, 9'd0, 4'd0, 12'd4095});
        ring_write(16'h0003, {11'd0, 5'd31, 2'd0, 6'd40, 3'd0, 5'd5});
        ring_write(16'h0004, 32'd0);
        ring_write(16'h0001, {20'd0, 4'd8, 4'd1, 4'b0101});

        // Burst
        beats_on = 1'b1;
        fork
            send_beats();
        join_none
        while (words < SYMBOLS && cycle < WATCHDOG)
            @(negedge clk);
        if (words < SYMBOLS)
            fail($sformatf("%0d soft symbols from the burst, expected %0d", words, SYMBOLS));
        $display("test_mode_tb: %0d soft symbols of the burst by clk cycle %0d", words, cycle);

        // Test mode begins as the combiner takes a symbol, so that the first
        // shift finds it busy.
        slow_clocks_run = 1'b0;
        wait (!ring_clk && !tck);
        @(posedge clk iff dut.u_combiner.stage[1]);
        @(negedge clk);
        beats_on    = 1'b0;
        test_mode   = 1'b1;
        after_burst = 1'b1;
        $display("test_mode_tb: test mode from %0t with the combiner busy", $time);
        scan_phases(phases);

        // Results
        $display("test_mode_tb: %0d test-mode cycles, combiner busy in %0d after the burst, z changed in %0d of them",
                 test_cycles, stage_cycles, stage_changes);
        if (stage_changes == 0)
            fail("z never changed under a busy combiner in test mode");
        if (errors == 0)
            $display("test_mode_tb: bench checks passed");
        else
            $fatal(1, "test_mode_tb: %0d bench checks failed", errors);
        $finish;
    end

endmodule
