// ============================================================================
// infra_tb.sv            Unit testbench of clock, reset and sync cells
// ============================================================================

`timescale 1ns/1ps

module infra_tb;

    logic clk = 1'b0;
    always #5 clk = ~clk;

    int errors = 0;

    task automatic check(input string what, input logic seen, input logic expected);
        if (seen !== expected) begin
            errors++;
            $display("FAIL %s at %0t: %b, expected %b", what, $time, seen, expected);
        end
    endtask

    // ------------------------------------------------------------------------
    // Devices
    // ------------------------------------------------------------------------

    logic enable, scan_en, gclk;
    logic rst_n, d, q_low, q_high;
    logic rst_n_in, test_mode, rst_n_out;
    logic test_clk, clk_out;

    clock_gate u_gate (
        .clk     (clk),
        .enable  (enable),
        .scan_en (scan_en),
        .gclk    (gclk)
    );

    sync_2ff u_sync_low (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (d),
        .q     (q_low)
    );

    sync_2ff #(.RESET_VALUE(1'b1)) u_sync_high (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (d),
        .q     (q_high)
    );

    reset_sync u_reset (
        .clk       (clk),
        .rst_n_in  (rst_n_in),
        .test_mode (test_mode),
        .rst_n_out (rst_n_out)
    );

    test_clock_mux u_mux (
        .func_clk  (clk),
        .test_clk  (test_clk),
        .test_mode (test_mode),
        .clk_out   (clk_out)
    );

    int gated_edges = 0;
    always @(posedge gclk) gated_edges++;

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        enable    = 1'b0;
        scan_en   = 1'b0;
        rst_n     = 1'b0;
        d         = 1'b0;
        rst_n_in  = 1'b0;
        test_mode = 1'b0;
        test_clk  = 1'b0;

        // Clock gate: no edge while disabled
        repeat (3) @(posedge clk);
        #1;
        check("gclk low when disabled", gclk, 1'b0);
        check("no gated edge when disabled", gated_edges == 0, 1'b1);

        // Enable taken at the next rising edge, three pulses pass
        enable = 1'b1;
        repeat (3) @(posedge clk);
        #1;
        enable = 1'b0;
        check("gclk follows clk when enabled", gclk, 1'b1);
        @(negedge clk);
        check("gclk low after the enabled pulse", gclk, 1'b0);
        repeat (3) @(posedge clk);
        check("three gated edges", gated_edges == 3, 1'b1);

        // An enable pulse while clk is high must not pass
        @(posedge clk);
        #1;
        enable = 1'b1;
        #2;
        enable = 1'b0;
        repeat (2) @(posedge clk);
        check("enable glitch in high phase blocked", gated_edges == 3, 1'b1);

        // Scan enable opens the gate
        scan_en = 1'b1;
        repeat (2) @(posedge clk);
        #1;
        scan_en = 1'b0;
        repeat (2) @(posedge clk);
        check("scan_en opens the gate", gated_edges == 5, 1'b1);

        // Synchronizers: reset values, then two edges of delay
        check("sync reset value 0", q_low, 1'b0);
        check("sync reset value 1", q_high, 1'b1);
        @(posedge clk);
        #1;
        rst_n = 1'b1;
        @(posedge clk);
        #1;
        check("sync 1 keeps its reset value one edge after release", q_high, 1'b1);
        @(posedge clk);
        #1;
        check("sync 1 shows d after two edges", q_high, 1'b0);
        d = 1'b1;
        @(posedge clk);
        #1;
        check("sync after one edge", q_low, 1'b0);
        @(posedge clk);
        #1;
        check("sync after two edges", q_low, 1'b1);
        rst_n = 1'b0;
        #1;
        check("sync asynchronous reset", q_low, 1'b0);
        rst_n = 1'b1;

        // Reset synchronizer: asynchronous assert, release after two edges
        check("reset held", rst_n_out, 1'b0);
        @(posedge clk);
        #1;
        rst_n_in = 1'b1;
        @(posedge clk);
        #1;
        check("reset after one edge", rst_n_out, 1'b0);
        @(posedge clk);
        #1;
        check("reset released after two edges", rst_n_out, 1'b1);
        #2;
        rst_n_in = 1'b0;
        #1;
        check("reset asserted without a clock edge", rst_n_out, 1'b0);

        // Test mode: the pin drives the reset, the test clock is selected
        test_mode = 1'b1;
        rst_n_in  = 1'b1;
        #1;
        check("test mode passes the reset pin", rst_n_out, 1'b1);
        rst_n_in = 1'b0;
        #1;
        check("test mode passes reset assertion", rst_n_out, 1'b0);
        test_clk = 1'b1;
        @(negedge clk);
        #1;
        check("test clock selected, high", clk_out, 1'b1);
        test_clk = 1'b0;
        #1;
        check("test clock selected, low", clk_out, 1'b0);
        test_mode = 1'b0;
        @(posedge clk);
        #1;
        check("functional clock selected", clk_out, 1'b1);
        @(negedge clk);
        #1;
        check("functional clock follows", clk_out, 1'b0);

        if (errors != 0) $fatal(1, "infra_tb: %0d checks failed", errors);
        $display("infra_tb: PASS");
        $finish;
    end

    initial begin
        #10us;
        $fatal(1, "infra_tb: watchdog");
    end

endmodule
