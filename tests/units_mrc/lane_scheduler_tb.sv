// ============================================================================
// lane_scheduler_tb.sv   Symbol periods against the expected schedule
// ============================================================================

`timescale 1ns/1ps

module lane_scheduler_tb;

    localparam int LANES          = 4;
    localparam int PRODUCT_CYCLES = (128 + LANES - 1) / LANES;
    localparam int PERIOD         = PRODUCT_CYCLES + 4;
    localparam int BURSTS         = 12;
    localparam int MAX_LEN        = 6;
    localparam int WAIT_LIMIT     = 4 * PERIOD;

    // ------------------------------------------------------------------------
    // Clock, reset and design
    // ------------------------------------------------------------------------

    logic clk     = 1'b0;
    logic rst_n   = 1'b0;
    logic scan_en = 1'b0;

    always #3.52 clk = ~clk;

    logic        burst_start;
    logic        run;
    logic [11:0] burst_len;
    logic [4:0]  dmax;
    logic [19:0] deskew;
    logic [13:0] in_count;
    logic        in_closed;
    logic [13:0] written;
    logic        err_valid;
    logic [11:0] err_index;
    logic        period_start;
    logic [11:0] period_index;
    logic        head_read;
    logic [4:0]  head_offset;
    logic [2:0]  head_kind;
    logic [55:0] read_point;
    logic        issue_valid;
    logic [6:0]  issue_base;
    logic [11:0] z_index;
    logic        z_first;
    logic        z_last;
    logic        e_copy;
    logic        e_copy_zero;
    logic        e_copy_parity;
    logic        busy;
    logic        done;
    logic [12:0] symbols;

    lane_scheduler #(.LANES(LANES)) dut (.*);

    int errors = 0;

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) begin
            $display("lane_scheduler_tb: error at %0t: %s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Expected schedule
    // ------------------------------------------------------------------------

    // Samples for symbol n are written at negedge ready_cycle[n]. The first
    // period follows a two-cycle prime, and every later one opens at the end
    // of the previous period or one cycle after its samples, whichever is
    // later.
    int cycle_count = 0;
    int primes;
    int periods;
    int last_start;
    int ready_cycle [MAX_LEN];

    always @(posedge clk) begin
        cycle_count++;
    end

    always @(negedge clk) begin
        if (rst_n && head_read && head_kind == 3'd3) begin
            if (primes != 0 || periods != 0) begin
                fail($sformatf("prime after %0d primes and %0d periods of the burst", primes, periods));
            end
            primes++;
        end

        if (rst_n && period_start) begin
            int expected;
            if (periods >= MAX_LEN) begin
                fail("more periods than symbols written");
            end else begin
                expected = (periods == 0) ? ready_cycle[0] + 3
                         : (last_start + PERIOD > ready_cycle[periods] + 1) ? last_start + PERIOD
                         : ready_cycle[periods] + 1;
                if (primes != 1) begin
                    fail($sformatf("period %0d after %0d primes", periods, primes));
                end
                if (period_index !== 12'(periods)) begin
                    fail($sformatf("period index %0d, expected %0d", period_index, periods));
                end
                if (cycle_count != expected) begin
                    fail($sformatf("period %0d opened in cycle %0d, expected %0d",
                                   periods, cycle_count, expected));
                end
                if (symbols !== 13'(periods + 1)) begin
                    fail($sformatf("symbols %0d in period %0d", symbols, periods));
                end
            end
            last_start = cycle_count;
            periods++;
        end
    end

    // ------------------------------------------------------------------------
    // Error results
    // ------------------------------------------------------------------------

    // Each period reports its error index four cycles before it ends, which
    // is early enough for the period after next.
    always @(negedge clk) begin
        if (rst_n && period_start) begin
            fork
                begin
                    logic [11:0] index;
                    index = period_index;
                    repeat (PERIOD - 4) @(negedge clk);
                    err_valid = 1'b1;
                    err_index = index;
                    @(negedge clk);
                    err_valid = 1'b0;
                end
            join_none
        end
    end

    // ------------------------------------------------------------------------
    // Bursts
    // ------------------------------------------------------------------------

    // The gaps after each period start give back-to-back periods (20, 35)
    // and idle stretches of one to four cycles before the next period.
    int gaps [6] = '{20, 35, 36, 37, 38, 39};

    task automatic write_samples(input int symbol);
        written             = 14'(2 * symbol + 2);
        ready_cycle[symbol] = cycle_count;
    endtask

    task automatic wait_period(input int index);
        int waited = 0;
        do begin
            @(negedge clk);
            waited++;
        end while (!(period_start && period_index == 12'(index)) && waited < WAIT_LIMIT);
        if (waited >= WAIT_LIMIT) begin
            fail($sformatf("period %0d never opened", index));
        end
    endtask

    initial begin
        burst_start = 1'b0;
        run         = 1'b1;
        burst_len   = 12'd1;
        dmax        = 5'd0;
        deskew      = 20'd0;
        in_count    = 14'h3FFF;
        in_closed   = 1'b0;
        written     = 14'd0;
        err_valid   = 1'b0;
        err_index   = 12'd0;
        primes      = 0;
        periods     = 0;
        last_start  = 0;
        repeat (4) @(negedge clk);
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        if (busy !== 1'b0 || period_start !== 1'b0 || symbols !== 13'd0) begin
            fail("scheduler not at rest after reset");
        end

        for (int burst = 0; burst < BURSTS; burst++) begin
            int length;
            int waited;
            length = (burst % 4 == 3) ? 1 : MAX_LEN;

            // Start, then a wait of one to four cycles for the first samples
            burst_len   = 12'(length);
            written     = 14'd0;
            burst_start = 1'b1;
            @(negedge clk);
            burst_start = 1'b0;
            primes      = 0;
            periods     = 0;
            repeat (burst % 4) @(negedge clk);
            write_samples(0);

            for (int symbol = 1; symbol < length; symbol++) begin
                wait_period(symbol - 1);
                repeat (gaps[(burst + symbol) % 6]) @(negedge clk);
                write_samples(symbol);
            end

            // End of burst
            waited = 0;
            while (done !== 1'b1 && waited < WAIT_LIMIT) begin
                @(negedge clk);
                waited++;
            end
            if (done !== 1'b1) begin
                fail($sformatf("burst %0d never done", burst));
            end
            if (periods != length || primes != 1 || symbols !== 13'(length)) begin
                fail($sformatf("burst %0d ended with %0d periods, %0d primes, %0d symbols for %0d",
                               burst, periods, primes, symbols, length));
            end
            repeat (burst % 3) @(negedge clk);
        end

        $display("lane_scheduler_tb: %0d bursts", BURSTS);
        if (errors == 0) begin
            $display("lane_scheduler_tb: PASS");
        end else begin
            $error("lane_scheduler_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
