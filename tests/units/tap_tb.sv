// ============================================================================
// tap_tb.sv              Unit testbench of the TAP controller
// ============================================================================

`timescale 1ns/1ps

module tap_tb;

    localparam logic [31:0] IDCODE = 32'h1A5E_0001;

    logic clk     = 1'b0;
    logic clk_run = 1'b1;
    always #3.52 clk = clk_run & ~clk;

    logic tck = 1'b0;
    logic trst_n, tms, tdi, tdo;
    logic rst_n;
    int   errors = 0;

    task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
        if (seen !== expected) begin
            errors++;
            $display("FAIL %s at %0t: 0x%08h, expected 0x%08h", what, $time, seen, expected);
        end
    endtask

    // ------------------------------------------------------------------------
    // Device and clk-domain responder
    // ------------------------------------------------------------------------

    logic        mbist_start;
    logic        busy, done, pass, refused, train_reload;
    logic [9:0]  fail;
    logic [12:0] cycles;

    tap_controller u_dut (
        .tck           (tck),
        .trst_n        (trst_n),
        .scan_en       (1'b0),
        .tms           (tms),
        .tdi           (tdi),
        .tdo           (tdo),
        .clk           (clk),
        .rst_n         (rst_n),
        .mbist_start   (mbist_start),
        .mbist_busy    (busy),
        .mbist_done    (done),
        .mbist_pass    (pass),
        .mbist_refused (refused),
        .train_reload  (train_reload),
        .mbist_fail    (fail),
        .mbist_cycles  (cycles)
    );

    // Stands in for the MBIST controller: a start runs for run_length
    // cycles, counting them, and ends with the programmed fail bits.
    int         start_pulses = 0;
    int         start_width  = 0;
    int         run_length   = 400;
    logic [9:0] run_fail     = 10'h0;
    int         run_count;

    always @(posedge clk) begin
        if (mbist_start) start_pulses++;
        start_width = mbist_start ? start_width + 1 : 0;
        if (start_width > 1) begin
            errors++;
            $display("FAIL mbist_start longer than one cycle at %0t", $time);
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy    <= 1'b0;
            done    <= 1'b0;
            pass    <= 1'b0;
            refused <= 1'b0;
            fail    <= 10'h0;
            cycles  <= 13'd0;
        end else if (mbist_start & ~busy) begin
            busy      <= 1'b1;
            done      <= 1'b0;
            pass      <= 1'b0;
            fail      <= 10'h0;
            cycles    <= 13'd0;
            run_count = 0;
        end else if (busy) begin
            run_count++;
            cycles <= 13'(run_count);
            if (run_count == run_length) begin
                busy <= 1'b0;
                done <= 1'b1;
                pass <= run_fail == 10'h0;
                fail <= run_fail;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Pin-level TAP driver
    // ------------------------------------------------------------------------

    `include "tap_driver.svh"

    function automatic logic [31:0] status_word();
        return {3'b0, cycles, 1'b0, fail, train_reload, refused, pass, done, busy};
    endfunction

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [31:0] word;
    logic [31:0] poll;
    logic        bit_out;
    int          polls;
    logic [3:0]  other_codes [4] = '{4'b0000, 4'b0001, 4'b0101, 4'b1100};

    initial begin
        trst_n       = 1'b0;
        rst_n        = 1'b0;
        tms          = 1'b1;
        tdi          = 1'b0;
        train_reload = 1'b1;
        #120;
        trst_n = 1'b1;
        rst_n  = 1'b1;
        tck_idle(2);

        // IDCODE selected after trst_n, with a pause in the middle
        scan(1'b0, 32, 32'h0, word);
        check("IDCODE after trst_n", word, IDCODE);
        scan(1'b0, 32, 32'hFFFF_FFFF, word, 13);
        check("IDCODE with a pause", word, IDCODE);

        // BYPASS delays tdi by one bit and captures 0
        load_ir(4'b1111);
        scan(1'b0, 16, 32'h0000_B5A3, word);
        check("BYPASS", word, {16'h0, 16'hB5A3 << 1});

        // Codes that Table 7 does not list, EXTEST and SAMPLE select bypass
        foreach (other_codes[k]) begin
            load_ir(other_codes[k]);
            scan(1'b0, 8, 32'h0000_00C9, word);
            check("bypass for other codes", word, {24'h0, 8'hC9 << 1});
        end

        // Five tms ones reach Test-Logic-Reset and select IDCODE again
        load_ir(4'b1111);
        repeat (5) tck_cycle(1'b1, 1'b0, bit_out);
        check("tdo high in Test-Logic-Reset", bit_out, 1'b1);
        tck_idle(1);
        scan(1'b0, 32, 32'h0, word);
        check("IDCODE after tms reset", word, IDCODE);

        // MBIST_CTRL with 0 requests nothing
        load_ir(4'b1000);
        scan(1'b0, 1, 32'h0, word);
        check("MBIST_CTRL captures 0", word, 32'h0);
        tck_idle(10);
        check("no start for a 0", start_pulses, 0);

        // Status before any run
        read_status(word);
        check("status before a run", word, status_word());

        // MBIST_CTRL with 1 gives one start pulse in the clk domain
        run_fail = 10'h204;
        load_ir(4'b1000);
        scan(1'b0, 1, 32'h1, word);
        tck_idle(6);
        check("one start pulse", start_pulses, 1);

        // Poll MBIST_STATUS until done
        polls = 0;
        do begin
            tck_idle(4);
            read_status(poll);
            polls++;
            if (polls == 1) check("busy while running", poll[1:0], 2'b01);
        end while (!poll[1] && polls < 100);
        check("status after the run", poll, status_word());
        check("done, failed, cycles", {poll[28:16], poll[14:0]},
              {13'd400, 10'h204, 1'b1, 1'b0, 1'b0, 1'b1, 1'b0});

        // Core reset leaves the TAP alone, and the status follows the core
        // once rst_n has been high for 10 tck cycles
        read_status(word);
        load_ir(4'b1001);
        rst_n        = 1'b0;
        train_reload = 1'b1;
        tck_idle(2);
        rst_n = 1'b1;
        tck_idle(10);
        scan(1'b0, 32, 32'h0, word);
        check("status after core reset, IR kept", word, 32'h10);
        train_reload = 1'b0;

        // A start requested while the core is in reset is dropped
        rst_n = 1'b0;
        load_ir(4'b1000);
        scan(1'b0, 1, 32'h1, word);
        tck_idle(6);
        rst_n = 1'b1;
        tck_idle(10);
        check("no start during core reset", start_pulses, 1);

        // A second run passes
        run_fail = 10'h000;
        scan(1'b0, 1, 32'h1, word);
        tck_idle(6);
        check("second start pulse", start_pulses, 2);
        tck_idle(80);
        read_status(word);
        check("second run passes", {word[28:16], word[2:0]}, {13'd400, 3'b110});

        // trst_n resets only the TAP
        trst_n = 1'b0;
        #60;
        trst_n = 1'b1;
        tck_idle(1);
        check("core status kept over trst_n", {done, pass}, 2'b11);
        scan(1'b0, 32, 32'h0, word);
        check("IDCODE after second trst_n", word, IDCODE);
        read_status(word);
        check("status read after trst_n", word, status_word());

        // Snapshot taken across trst_n
        // The TAP has already copied the snapshot held when trst_n falls, so
        // the core must take a new one, with train_reload low, before the
        // next copy. The core clock stops for the read, so that a later
        // snapshot cannot hide a stale copy.
        clk_run = 1'b0;
        rst_n   = 1'b0;
        tck_idle(4);
        rst_n        = 1'b1;
        train_reload = 1'b1;
        clk_run      = 1'b1;
        #70;
        clk_run = 1'b0;
        tck_idle(4);
        clk_run = 1'b1;
        #70;
        train_reload = 1'b0;
        trst_n       = 1'b0;
        #70;
        clk_run = 1'b0;
        trst_n  = 1'b1;
        tck_idle(1);
        read_status(word);
        check("status taken after trst_n", word, status_word());
        clk_run = 1'b1;

        tck_idle(2);
        if (errors != 0) $fatal(1, "tap_tb: %0d checks failed", errors);
        $display("tap_tb: PASS");
        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "tap_tb: watchdog");
    end

endmodule
