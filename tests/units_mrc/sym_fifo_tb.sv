// ============================================================================
// sym_fifo_tb.sv         Soft-symbol queue against a word-level model
// ============================================================================

`timescale 1ns/1ps

module sym_fifo_tb;

    localparam int DEPTH    = 256;
    localparam int SLOTS    = 5;
    localparam int WATCHDOG = 60000;

    // ------------------------------------------------------------------------
    // Clock, reset and design
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

    always #3.52 clk = ~clk;

    logic        word_valid;
    logic [30:0] word;
    logic        word_last;
    logic        sym_valid;
    logic        sym_ready;
    logic [31:0] sym_data;
    logic        clear;
    logic        empty;
    logic        overflow;
    logic        queued;
    logic        soft_a_men;
    logic        soft_a_wen;
    logic [7:0]  soft_a_addr;
    logic [31:0] soft_a_din;
    logic        soft_b_men;
    logic        soft_b_ren;
    logic [7:0]  soft_b_addr;
    logic [31:0] soft_b_dout;
    logic        mbist_busy;
    logic [31:0] unused_a_dout;

    sym_fifo dut (.*);

    sram_2p_256x32 #(.WRITE_PORT("A")) u_soft (
        .clk         (clk),
        .func_hold   (1'b0),
        .a_men       (soft_a_men),
        .a_wen       (soft_a_wen),
        .a_ren       (1'b0),
        .a_addr      (soft_a_addr),
        .a_din       (soft_a_din),
        .a_dout      (unused_a_dout),
        .b_men       (soft_b_men),
        .b_wen       (1'b0),
        .b_ren       (soft_b_ren),
        .b_addr      (soft_b_addr),
        .b_din       (32'h0),
        .b_dout      (soft_b_dout),
        .a_bist_en   (1'b0),
        .a_bist_men  (1'b0),
        .a_bist_wen  (1'b0),
        .a_bist_ren  (1'b0),
        .a_bist_addr (8'h00),
        .a_bist_din  (32'h0),
        .b_bist_en   (1'b0),
        .b_bist_men  (1'b0),
        .b_bist_wen  (1'b0),
        .b_bist_ren  (1'b0),
        .b_bist_addr (8'h00),
        .b_bist_din  (32'h0)
    );

    // ------------------------------------------------------------------------
    // Model
    // ------------------------------------------------------------------------

    logic [31:0] model [$];
    logic        model_gap;
    logic        dropped_last;
    logic        accepted_last;
    logic        stalled_last;
    logic [31:0] stalled_data;
    int          errors;
    int          moved;
    int          drops;
    int          gaps_seen;
    int          cycle;

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("sym_fifo_tb: error at %0t: %s", $time, message);
        end
    endtask

    // Checks the outputs of the current cycle, then applies this cycle's
    // inputs to the model as the design will at the next edge.
    task automatic step(input logic push, input logic [30:0] value, input logic last, input logic ready);
        int held;

        if (sym_valid && model.size() == 0) begin
            fail("sym_valid with nothing queued");
        end
        if (sym_valid && model.size() != 0 && sym_data !== model[0]) begin
            fail($sformatf("sym_data %h, expected %h", sym_data, model[0]));
        end
        if (stalled_last && (!sym_valid || sym_data !== stalled_data)) begin
            fail("word changed or withdrawn while stalled");
        end
        if (empty !== (model.size() == 0)) begin
            fail($sformatf("empty %b with %0d words held", empty, model.size()));
        end
        if (overflow !== dropped_last || queued !== accepted_last) begin
            fail($sformatf("overflow %b queued %b, expected %b %b", overflow, queued, dropped_last, accepted_last));
        end
        if (mbist_busy && (soft_a_men || soft_b_men) && cycle > 1) begin
            fail("u_soft accessed during MBIST");
        end

        word_valid = push;
        word       = value;
        word_last  = last;
        sym_ready  = ready;

        stalled_last = sym_valid && !ready;
        stalled_data = sym_data;

        held = model.size();
        if (sym_valid && ready) begin
            void'(model.pop_front());
            moved++;
        end
        dropped_last  = 1'b0;
        accepted_last = 1'b0;
        if (push) begin
            if (clear || mbist_busy || held >= DEPTH || (held == DEPTH - 1 && !last)) begin
                dropped_last = 1'b1;
                model_gap    = 1'b1;
                drops++;
            end else begin
                accepted_last = 1'b1;
                model.push_back({model_gap, value});
                gaps_seen += model_gap;
                model_gap  = 1'b0;
            end
        end else if (clear) begin
            model_gap = 1'b0;
        end

        @(negedge clk);
        cycle++;
    endtask

    function automatic logic [30:0] random_word();
        return 31'($urandom);
    endfunction

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    initial begin
        int run;
        int kept;

        errors        = 0;
        moved         = 0;
        drops         = 0;
        gaps_seen     = 0;
        cycle         = 0;
        model_gap     = 1'b0;
        dropped_last  = 1'b0;
        accepted_last = 1'b0;
        stalled_last  = 1'b0;
        rst_n         = 1'b0;
        word_valid    = 1'b0;
        word          = '0;
        word_last     = 1'b0;
        sym_ready     = 1'b0;
        clear         = 1'b0;
        mbist_busy    = 1'b0;

        // Reset
        repeat (4) @(negedge clk);
        if (sym_valid !== 1'b0 || empty !== 1'b1 || overflow !== 1'b0 || queued !== 1'b0) begin
            fail("outputs not at rest during reset");
        end
        rst_n = 1'b1;
        repeat (20) step(1'b0, '0, 1'b0, 1'b1);
        if (sym_valid !== 1'b0) begin
            fail("sym_valid before any word");
        end

        // Latency of a word into an empty queue
        step(1'b1, random_word(), 1'b1, 1'b1);
        run = 1;
        while (!sym_valid && run < 20) begin
            step(1'b0, '0, 1'b0, 1'b1);
            run++;
        end
        if (run != 5) begin
            fail($sformatf("first word valid %0d cycles after word_valid, expected 5", run));
        end
        step(1'b0, '0, 1'b0, 1'b1);

        // A few words through an open port
        for (int k = 0; k < 10; k++) begin
            step(1'b1, random_word(), k == 9, 1'b1);
        end
        repeat (10) step(1'b0, '0, 1'b0, 1'b1);

        // Fill to the drop rule with the port stalled
        for (int k = 0; k < DEPTH - 1; k++) begin
            step(1'b1, random_word(), 1'b0, 1'b0);
        end
        if (model.size() != DEPTH - 1) begin
            fail($sformatf("model holds %0d before the rule", model.size()));
        end
        step(1'b1, random_word(), 1'b0, 1'b0);
        step(1'b1, random_word(), 1'b1, 1'b0);
        step(1'b1, random_word(), 1'b1, 1'b0);
        step(1'b1, random_word(), 1'b0, 1'b0);
        step(1'b0, '0, 1'b0, 1'b0);
        if (drops != 3 || model.size() != DEPTH) begin
            fail($sformatf("%0d drops and %0d words after the rule", drops, model.size()));
        end

        // Drain at one word per cycle
        run = 0;
        kept = 0;
        while (model.size() != 0 && run < 2 * DEPTH) begin
            if (sym_valid) begin
                kept++;
            end
            step(1'b0, '0, 1'b0, 1'b1);
            run++;
        end
        if (kept != DEPTH || run != DEPTH) begin
            fail($sformatf("%0d words in %0d cycles while draining %0d", kept, run, DEPTH));
        end

        // The last word after the first drop and the next word after the
        // other two carry gap
        step(1'b1, random_word(), 1'b1, 1'b1);
        repeat (8) step(1'b0, '0, 1'b0, 1'b1);
        if (gaps_seen != 2) begin
            fail($sformatf("%0d gap words after the drops", gaps_seen));
        end

        // Random traffic with stalls long enough to reach the rule
        for (int k = 0; k < 12000; k++) begin
            logic ready;
            if ((k / 1500) % 2 == 1) begin
                ready = ($urandom % 16) == 0;
            end else begin
                ready = ($urandom % 3) != 0;
            end
            step(($urandom % 3) == 0, random_word(), ($urandom % 4) == 0, ready);
        end
        while (model.size() != 0 && cycle < WATCHDOG) begin
            step(1'b0, '0, 1'b0, ($urandom % 2) == 0);
        end

        // MBIST end clears u_soft, and the words already in the slots stay
        for (int k = 0; k < 100; k++) begin
            step(1'b1, random_word(), 1'b0, 1'b0);
        end
        repeat (6) step(1'b0, '0, 1'b0, 1'b0);
        mbist_busy = 1'b1;
        step(1'b0, '0, 1'b0, 1'b0);
        step(1'b1, random_word(), 1'b1, 1'b0);
        repeat (40) step(1'b0, '0, 1'b0, 1'b0);
        mbist_busy = 1'b0;
        clear      = 1'b1;
        kept       = dut.outstanding;
        while (model.size() > kept) begin
            void'(model.pop_back());
        end
        step(1'b0, '0, 1'b0, 1'b0);
        clear = 1'b0;
        if (kept != SLOTS) begin
            fail($sformatf("%0d words kept by clear", kept));
        end
        repeat (20) step(1'b0, '0, 1'b0, 1'b1);
        if (model.size() != 0 || sym_valid || !empty) begin
            fail("queue not empty after clear and drain");
        end
        for (int k = 0; k < 30; k++) begin
            step(1'b1, random_word(), k == 29, ($urandom % 2) == 0);
        end
        repeat (60) step(1'b0, '0, 1'b0, 1'b1);

        // Reset with words held
        for (int k = 0; k < 40; k++) begin
            step(1'b1, random_word(), 1'b0, 1'b0);
        end
        @(posedge clk);
        #1 rst_n = 1'b0;
        #1;
        if (sym_valid !== 1'b0) begin
            fail("sym_valid during reset");
        end
        @(negedge clk);
        @(negedge clk);
        rst_n = 1'b1;
        model.delete();
        model_gap     = 1'b0;
        dropped_last  = 1'b0;
        accepted_last = 1'b0;
        stalled_last  = 1'b0;
        repeat (20) step(1'b0, '0, 1'b0, 1'b1);
        for (int k = 0; k < 20; k++) begin
            step(1'b1, random_word(), 1'b0, 1'b1);
        end
        repeat (20) step(1'b0, '0, 1'b0, 1'b1);

        // Result
        $display("sym_fifo_tb: %0d words moved, %0d dropped, %0d with gap", moved, drops, gaps_seen);
        if (moved < 1000 || drops < 10) begin
            fail("traffic too light to exercise the queue");
        end
        if (errors == 0) begin
            $display("sym_fifo_tb: PASS");
        end else begin
            $error("sym_fifo_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
