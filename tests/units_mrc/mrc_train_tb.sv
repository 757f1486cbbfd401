// ============================================================================
// mrc_train_tb.sv        Training references against the words written
// ============================================================================

`timescale 1ns/1ps

module mrc_train_tb;

    localparam int WORDS       = 256;
    localparam int HINT_GAP    = 20;
    localparam int READ_DELAY  = 4;
    localparam int RING_LIMIT  = 4;
    localparam int SHORT_LEN   = 7;

    // ------------------------------------------------------------------------
    // Clock, reset and design
    // ------------------------------------------------------------------------

    logic clk     = 1'b0;
    logic rst_n   = 1'b0;
    logic scan_en = 1'b0;

    always #3.52 clk = ~clk;

    logic        mbist_busy;
    logic [8:0]  cfg_train_len;
    logic        period_start;
    logic [11:0] period_index;
    logic        reference_select;
    logic [15:0] reference;
    logic        train_men;
    logic        train_wen;
    logic        train_ren;
    logic [7:0]  train_addr;
    logic [15:0] train_din;
    logic [15:0] train_dout;
    logic        train_ring_req;
    logic        train_ring_write;
    logic [7:0]  train_ring_addr;
    logic [15:0] train_ring_wdata;
    logic        train_ring_ack;
    logic        train_ring_ok;
    logic [15:0] train_ring_rdata;

    mrc_train dut (.*);

    sram_1p_256x16 u_train (
        .clk       (clk),
        .func_hold (1'b0),
        .men       (train_men),
        .wen       (train_wen),
        .ren       (train_ren),
        .addr      (train_addr),
        .din       (train_din),
        .dout      (train_dout),
        .bist_en   (1'b0),
        .bist_men  (1'b0),
        .bist_wen  (1'b0),
        .bist_ren  (1'b0),
        .bist_addr (8'h00),
        .bist_din  (16'h0000)
    );

    int    errors = 0;
    string first_error = "";

    task automatic fail(input string message);
        errors++;
        if (errors == 1) begin
            first_error = message;
        end
        if (errors <= 20) begin
            $display("mrc_train_tb: error at %0t: %s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Table words
    // ------------------------------------------------------------------------

    // The upper half of a multiplicative hash sets every bit at both parities
    // of the address, which a simple count would not.
    function automatic logic [15:0] table_word(input int addr);
        logic [31:0] hash;
        hash = 32'(addr) * 32'h9E37_79B1;
        return hash[31:16];
    endfunction

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    // mbist_busy rises busy_after cycles after the request and stays high
    // until the answer; a negative value leaves it low.
    task automatic ring_access(input logic write, input logic [7:0] addr, input logic [15:0] wdata,
                               output logic [15:0] rdata, input int busy_after = -1,
                               input logic expect_ok = 1'b1);
        int waited;
        train_ring_req   = 1'b1;
        train_ring_write = write;
        train_ring_addr  = addr;
        train_ring_wdata = wdata;
        mbist_busy       = busy_after == 0;
        @(negedge clk);
        train_ring_req = 1'b0;
        waited = 1;
        while (!train_ring_ack && waited <= RING_LIMIT) begin
            if (waited == busy_after) begin
                mbist_busy = 1'b1;
            end
            @(negedge clk);
            waited++;
        end
        if (!train_ring_ack) begin
            fail($sformatf("ring access to word %0d not answered within %0d cycles", addr, RING_LIMIT));
        end
        if (train_ring_ok !== expect_ok) begin
            fail($sformatf("ring access to word %0d answered with train_ring_ok %b, expected %b",
                           addr, train_ring_ok, expect_ok));
        end
        rdata = train_ring_rdata;
        mbist_busy = 1'b0;
        @(negedge clk);
    endtask

    // ------------------------------------------------------------------------
    // Reference checks
    // ------------------------------------------------------------------------

    logic [15:0] expected_even;
    logic [15:0] expected_odd;
    logic [15:0] ones_even;
    logic [15:0] ones_odd;
    logic [15:0] zeros_even;
    logic [15:0] zeros_odd;

    function automatic string difference(input logic [15:0] value, input logic [15:0] expected);
        return $sformatf("%h, expected %h, bits %h lost and %h set", value, expected,
                         expected & ~value, value & ~expected);
    endfunction

    // reference_select only steers the output, so both registers can be read
    // within one cycle.
    task automatic check_references(input string when);
        reference_select = 1'b0;
        #0.5;
        if (reference !== expected_even) begin
            fail($sformatf("even reference %s is %s", when, difference(reference, expected_even)));
        end
        ones_even  |= reference;
        zeros_even |= ~reference;
        reference_select = 1'b1;
        #0.5;
        if (reference !== expected_odd) begin
            fail($sformatf("odd reference %s is %s", when, difference(reference, expected_odd)));
        end
        ones_odd  |= reference;
        zeros_odd |= ~reference;
    endtask

    // The hint is high for one cycle, and the word is in its register from the
    // fourth cycle after it. Before that the register keeps the word of the
    // last hint of the same parity.
    task automatic hint(input int index);
        logic read;
        read         = index < int'(cfg_train_len);
        period_start = 1'b1;
        period_index = 12'(index);
        @(negedge clk);
        period_start = 1'b0;
        for (int cycle = 1; cycle < HINT_GAP; cycle++) begin
            if (cycle == READ_DELAY && read) begin
                if (index % 2 == 1) begin
                    expected_odd = table_word(index % WORDS);
                end else begin
                    expected_even = table_word(index % WORDS);
                end
            end
            check_references($sformatf("in cycle h+%0d of the hint of word %0d", cycle, index));
            if (!read && train_men) begin
                fail($sformatf("u_train read for word %0d at train_len %0d", index, cfg_train_len));
            end
            @(negedge clk);
        end
    endtask

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    initial begin
        logic [15:0] rdata;

        mbist_busy       = 1'b0;
        cfg_train_len    = 9'd0;
        period_start     = 1'b0;
        period_index     = 12'd0;
        reference_select = 1'b0;
        train_ring_req   = 1'b0;
        train_ring_write = 1'b0;
        train_ring_addr  = 8'h00;
        train_ring_wdata = 16'h0000;
        expected_even    = 16'h0000;
        expected_odd     = 16'h0000;
        ones_even        = 16'h0000;
        ones_odd         = 16'h0000;
        zeros_even       = 16'h0000;
        zeros_odd        = 16'h0000;

        // Reset
        repeat (4) @(negedge clk);
        if (train_men !== 1'b0 || train_ring_ack !== 1'b0) begin
            fail("port not at rest during reset");
        end
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        check_references("after reset");

        // Table over the ring
        for (int addr = 0; addr < WORDS; addr++) begin
            ring_access(1'b1, 8'(addr), table_word(addr), rdata);
        end
        for (int addr = 0; addr < WORDS; addr++) begin
            ring_access(1'b0, 8'(addr), 16'h0000, rdata);
            if (rdata !== table_word(addr)) begin
                fail($sformatf("ring read of word %0d gave %s", addr, difference(rdata, table_word(addr))));
            end
        end
        check_references("after the ring accesses");

        // MBIST rising with the request, and one cycle after it
        ring_access(1'b1, 8'd3, ~table_word(3), rdata, 0, 1'b0);
        ring_access(1'b0, 8'd3, 16'h0000, rdata);
        if (rdata !== table_word(3)) begin
            fail($sformatf("write held off by MBIST changed word 3 to %h", rdata));
        end
        ring_access(1'b1, 8'd3, ~table_word(3), rdata, 1, 1'b1);
        ring_access(1'b0, 8'd3, 16'h0000, rdata, 1, 1'b1);
        if (rdata !== ~table_word(3)) begin
            fail($sformatf("write ahead of MBIST left word 3 at %h", rdata));
        end
        ring_access(1'b1, 8'd3, table_word(3), rdata);

        // A request that waits behind a reference read, with MBIST rising in
        // its waiting cycle
        cfg_train_len    = 9'(WORDS);
        period_index     = 12'd5;
        period_start     = 1'b1;
        train_ring_req   = 1'b1;
        train_ring_write = 1'b1;
        train_ring_addr  = 8'd4;
        train_ring_wdata = ~table_word(4);
        @(negedge clk);
        period_start   = 1'b0;
        train_ring_req = 1'b0;
        mbist_busy     = 1'b1;
        repeat (RING_LIMIT) begin
            if (!train_ring_ack) @(negedge clk);
        end
        if (train_ring_ack !== 1'b1 || train_ring_ok !== 1'b0) begin
            fail($sformatf("request held off by a reference read and then MBIST answered ack %b ok %b",
                           train_ring_ack, train_ring_ok));
        end
        mbist_busy    = 1'b0;
        cfg_train_len = 9'd0;
        expected_odd  = table_word(5);
        repeat (4) @(negedge clk);
        ring_access(1'b0, 8'd4, 16'h0000, rdata);
        if (rdata !== table_word(4)) begin
            fail($sformatf("write held off by MBIST changed word 4 to %h", rdata));
        end

        // Every word as a reference
        cfg_train_len = 9'(WORDS);
        for (int index = 0; index < WORDS; index++) begin
            hint(index);
        end

        // Hints past train_len read nothing
        cfg_train_len = 9'(SHORT_LEN);
        for (int index = 0; index < 2 * SHORT_LEN + 2; index++) begin
            hint(index);
        end

        // Every bit of both references seen at 0 and at 1
        if (ones_even !== 16'hFFFF || zeros_even !== 16'hFFFF || ones_odd !== 16'hFFFF
            || zeros_odd !== 16'hFFFF) begin
            fail($sformatf("references not toggled: even ones %h zeros %h, odd ones %h zeros %h",
                           ones_even, zeros_even, ones_odd, zeros_odd));
        end

        // Result
        $display("mrc_train_tb: %0d words written and read, %0d hints", WORDS, WORDS + 2 * SHORT_LEN + 2);
        if (errors == 0) begin
            $display("mrc_train_tb: PASS");
        end else begin
            $error("mrc_train_tb: FAIL, %0d errors, first: %s", errors, first_error);
        end
        $finish;
    end

endmodule
