// ============================================================================
// mrc_combiner_tb.sv     Combiner against expected values of the specification
// ============================================================================

`timescale 1ns/1ps

module mrc_combiner_tb;

    localparam int LATENCY      = 7;
    localparam int WORD_DELAY   = 3;
    localparam int RING_LIMIT   = 4;
    localparam int MAX_SYMBOLS  = 1024;
    localparam int MAX_RING     = 1024;
    localparam int WATCHDOG     = 100000;

    // ------------------------------------------------------------------------
    // Clock, reset and design
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n;
    wire  reset_pin_n = rst_n;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

    always #3.52 clk = ~clk;

    logic        cfg_qam16;
    logic [3:0]  cfg_muc;
    logic [8:0]  cfg_train_len;
    logic [3:0]  cfg_remote;
    logic        period_start;
    logic [11:0] period_index;
    logic        z_valid;
    logic [63:0] z_i;
    logic [63:0] z_q;
    logic [11:0] z_index;
    logic        z_first;
    logic        z_last;
    logic        err_valid;
    logic [11:0] err_index;
    logic [47:0] err_i;
    logic [47:0] err_q;
    logic [47:0] phase_err;
    logic        weight_load;
    logic [47:0] weight_load_value;
    logic [47:0] weight;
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
    logic        mbist_busy;
    logic        word_valid;
    logic [30:0] word;
    logic        word_last;
    logic        empty;

    mrc_combiner dut (.*);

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

    // ------------------------------------------------------------------------
    // Vectors
    // ------------------------------------------------------------------------

    logic [511:0] symbols [MAX_SYMBOLS];
    logic [31:0]  ring_events [MAX_RING];
    logic [15:0]  table_words [256];
    int           symbol_count;
    int           ring_count;
    int           errors;
    int           err_checks;
    int           word_checks;
    int           ring_checks;

    function automatic logic [63:0] field(input int index, input int offset, input int width);
        return 64'((symbols[index] >> offset) & ((512'd1 << width) - 512'd1));
    endfunction

    function automatic logic [63:0] rec_z_i(input int k);         return field(k, 0, 64);    endfunction
    function automatic logic [63:0] rec_z_q(input int k);         return field(k, 64, 64);   endfunction
    function automatic logic [47:0] rec_load_value(input int k);  return 48'(field(k, 128, 48)); endfunction
    function automatic logic [47:0] rec_err_i(input int k);       return 48'(field(k, 176, 48)); endfunction
    function automatic logic [47:0] rec_err_q(input int k);       return 48'(field(k, 224, 48)); endfunction
    function automatic logic [47:0] rec_phase(input int k);       return 48'(field(k, 272, 48)); endfunction
    function automatic logic [47:0] rec_weight(input int k);      return 48'(field(k, 320, 48)); endfunction
    function automatic logic [30:0] rec_word(input int k);        return 31'(field(k, 368, 31)); endfunction
    function automatic logic [11:0] rec_index(input int k);       return 12'(field(k, 399, 12)); endfunction
    function automatic logic        rec_new_burst(input int k);   return field(k, 411, 1) != 0;  endfunction
    function automatic logic        rec_qam16(input int k);       return field(k, 412, 1) != 0;  endfunction
    function automatic logic [3:0]  rec_muc(input int k);         return 4'(field(k, 413, 4));   endfunction
    function automatic logic [8:0]  rec_train_len(input int k);   return 9'(field(k, 417, 9));   endfunction
    function automatic logic [3:0]  rec_remote(input int k);      return 4'(field(k, 426, 4));   endfunction
    function automatic logic        rec_first(input int k);       return field(k, 430, 1) != 0;  endfunction
    function automatic logic        rec_last(input int k);        return field(k, 431, 1) != 0;  endfunction
    function automatic int          rec_hint_time(input int k);   return int'(field(k, 432, 20)); endfunction
    function automatic int          rec_z_time(input int k);      return int'(field(k, 452, 20)); endfunction
    function automatic int          rec_load_time(input int k);   return int'(field(k, 472, 20)); endfunction

    task automatic fail(input string message);
        errors++;
        if (errors <= 20) begin
            $display("mrc_combiner_tb: error at %0t: %s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    // A hint in the request cycle makes the reference read take the port.
    task automatic ring_access(input logic write, input logic [7:0] addr, input logic [15:0] wdata,
                               input logic hint, output logic [15:0] rdata);
        int waited;
        period_start     = hint;
        train_ring_req   = 1'b1;
        train_ring_write = write;
        train_ring_addr  = addr;
        train_ring_wdata = wdata;
        @(negedge clk);
        train_ring_req = 1'b0;
        period_start   = 1'b0;
        waited = 1;
        while (!train_ring_ack && waited <= RING_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        if (!train_ring_ack) begin
            fail($sformatf("ring access to %0d not answered within %0d cycles", addr, RING_LIMIT));
        end
        if (train_ring_ok !== !mbist_busy) begin
            fail($sformatf("ring access to %0d answered with train_ring_ok %b, mbist_busy %b", addr,
                           train_ring_ok, mbist_busy));
        end
        rdata = train_ring_rdata;
        @(negedge clk);
        if (train_ring_ack) begin
            fail("ring ack longer than one cycle");
        end
    endtask

    // ------------------------------------------------------------------------
    // Checks in every cycle of the symbol stream
    // ------------------------------------------------------------------------

    int   cycle;
    int   in_flight;
    logic stream_on;

    always @(negedge clk) begin
        if (stream_on && rst_n) begin
            logic want_err;
            logic want_word;
            logic want_busy;
            want_err  = (in_flight >= 0) && (cycle == rec_z_time(in_flight) + LATENCY);
            want_word = (in_flight >= 0) && (cycle == rec_z_time(in_flight) + WORD_DELAY);
            want_busy = (in_flight >= 0) && (cycle >= rec_z_time(in_flight)) && (cycle <= rec_z_time(in_flight) + LATENCY);

            if (err_valid !== want_err) begin
                fail($sformatf("err_valid %b, expected %b in cycle %0d", err_valid, want_err, cycle));
            end
            if (want_err) begin
                err_checks++;
                if (err_index !== rec_index(in_flight)) begin
                    fail($sformatf("symbol %0d: err_index %0d", in_flight, err_index));
                end
                if (err_i !== rec_err_i(in_flight) || err_q !== rec_err_q(in_flight)) begin
                    fail($sformatf("symbol %0d: e_b %h %h, expected %h %h", in_flight, err_i, err_q,
                                   rec_err_i(in_flight), rec_err_q(in_flight)));
                end
                if (phase_err !== rec_phase(in_flight)) begin
                    fail($sformatf("symbol %0d: phi %h, expected %h", in_flight, phase_err, rec_phase(in_flight)));
                end
                if (weight !== rec_weight(in_flight)) begin
                    fail($sformatf("symbol %0d: c(n+1) %h, expected %h", in_flight, weight, rec_weight(in_flight)));
                end
            end

            if (word_valid !== want_word) begin
                fail($sformatf("word_valid %b, expected %b in cycle %0d", word_valid, want_word, cycle));
            end
            if (want_word) begin
                word_checks++;
            end
            if (want_word && (word !== rec_word(in_flight) || word_last !== rec_last(in_flight))) begin
                fail($sformatf("symbol %0d: word %h, expected %h", in_flight, word, rec_word(in_flight)));
            end

            if (empty !== !want_busy) begin
                fail($sformatf("empty %b in cycle %0d", empty, cycle));
            end
        end
    end

    // Training reads follow the hint and nothing else touches the port.
    always @(negedge clk) begin
        if (rst_n && mbist_busy && train_men) begin
            fail("u_train accessed while mbist_busy");
        end
    end

    // ------------------------------------------------------------------------
    // Stimulus
    // ------------------------------------------------------------------------

    initial begin
        logic [15:0] rdata;
        int next_load;
        int next_hint;
        int next_z;
        int next_ring;
        int ring_waiting;
        logic [7:0] ring_addr_sent;

        errors            = 0;
        err_checks        = 0;
        word_checks       = 0;
        ring_checks       = 0;
        stream_on         = 1'b0;
        in_flight         = -1;
        cycle             = 0;
        rst_n             = 1'b0;
        cfg_qam16         = 1'b0;
        cfg_muc           = '0;
        cfg_train_len     = '0;
        cfg_remote        = '0;
        period_start      = 1'b0;
        period_index      = '0;
        z_valid           = 1'b0;
        z_i               = '0;
        z_q               = '0;
        z_index           = '0;
        z_first           = 1'b0;
        z_last            = 1'b0;
        weight_load       = 1'b0;
        weight_load_value = '0;
        train_ring_req    = 1'b0;
        train_ring_write  = 1'b0;
        train_ring_addr   = '0;
        train_ring_wdata  = '0;
        mbist_busy        = 1'b0;

        begin
            string folder;
            if (!$value$plusargs("vectors=%s", folder)) begin
                folder = "build/mrc/vectors";
            end
            for (int k = 0; k < MAX_SYMBOLS; k++) begin
                symbols[k] = '1;
            end
            for (int k = 0; k < MAX_RING; k++) begin
                ring_events[k] = '1;
            end
            $readmemh({folder, "/symbols.hex"}, symbols);
            $readmemh({folder, "/ring.hex"}, ring_events);
            $readmemh({folder, "/train.hex"}, table_words);
        end
        symbol_count = 0;
        while (symbol_count < MAX_SYMBOLS && symbols[symbol_count] !== '1) begin
            symbol_count++;
        end
        ring_count = 0;
        while (ring_count < MAX_RING && ring_events[ring_count] !== '1) begin
            ring_count++;
        end
        if (symbol_count == 0) begin
            fail("no symbol vectors");
        end

        // Reset
        repeat (4) @(negedge clk);
        if (err_valid !== 1'b0 || word_valid !== 1'b0 || empty !== 1'b1 || train_men !== 1'b0
            || train_ring_ack !== 1'b0) begin
            fail("outputs not at rest during reset");
        end
        rst_n = 1'b1;
        repeat (2) @(negedge clk);

        // Training table over the ring, with hints on some writes
        cfg_train_len = 9'd1;
        period_index  = 12'd0;
        for (int addr = 0; addr < 256; addr++) begin
            ring_access(1'b1, 8'(addr), table_words[addr], (addr % 5) == 0, rdata);
            repeat (addr % 3) @(negedge clk);
        end
        for (int addr = 0; addr < 256; addr++) begin
            ring_access(1'b0, 8'(addr), 16'h0000, (addr % 7) == 0, rdata);
            if (rdata !== table_words[addr]) begin
                fail($sformatf("ring read of word %0d gave %h, expected %h", addr, rdata, table_words[addr]));
            end
        end
        cfg_train_len = 9'd0;
        repeat (10) @(negedge clk);

        // Symbol stream
        next_load    = 0;
        next_hint    = 0;
        next_z       = 0;
        next_ring    = 0;
        ring_waiting = -1;
        stream_on    = 1'b1;
        while ((next_z < symbol_count || cycle <= rec_z_time(symbol_count - 1) + LATENCY + 4) && cycle < WATCHDOG) begin
            period_start   = 1'b0;
            z_valid        = 1'b0;
            weight_load    = 1'b0;
            train_ring_req = 1'b0;

            while (next_load < symbol_count && !rec_new_burst(next_load)) begin
                next_load++;
            end
            if (next_load < symbol_count && cycle == rec_load_time(next_load)) begin
                cfg_qam16         = rec_qam16(next_load);
                cfg_muc           = rec_muc(next_load);
                cfg_train_len     = rec_train_len(next_load);
                cfg_remote        = rec_remote(next_load);
                weight_load       = 1'b1;
                weight_load_value = rec_load_value(next_load);
                next_load++;
            end

            if (next_hint < symbol_count && cycle == rec_hint_time(next_hint)) begin
                period_start = 1'b1;
                period_index = rec_index(next_hint);
                next_hint++;
            end

            if (next_z < symbol_count && cycle == rec_z_time(next_z)) begin
                z_valid   = 1'b1;
                z_i       = rec_z_i(next_z);
                z_q       = rec_z_q(next_z);
                z_index   = rec_index(next_z);
                z_first   = rec_first(next_z);
                z_last    = rec_last(next_z);
                in_flight = next_z;
                next_z++;
            end

            if (ring_waiting >= 0) begin
                if (train_ring_ack) begin
                    ring_checks++;
                    if (train_ring_rdata !== table_words[ring_addr_sent]) begin
                        fail($sformatf("ring read of word %0d in the stream gave %h", ring_addr_sent, train_ring_rdata));
                    end
                    ring_waiting = -1;
                end else if (cycle - ring_waiting >= RING_LIMIT) begin
                    fail($sformatf("ring read at cycle %0d not answered within %0d cycles", ring_waiting, RING_LIMIT));
                    ring_waiting = -1;
                end
            end else if (train_ring_ack) begin
                fail("ring ack without a request");
            end
            if (next_ring < ring_count && cycle == int'(ring_events[next_ring][19:0])) begin
                train_ring_req   = 1'b1;
                train_ring_write = 1'b0;
                train_ring_addr  = ring_events[next_ring][27:20];
                ring_addr_sent   = ring_events[next_ring][27:20];
                ring_waiting     = cycle;
                next_ring++;
            end

            @(negedge clk);
            cycle++;
        end
        stream_on = 1'b0;
        period_start   = 1'b0;
        z_valid        = 1'b0;
        weight_load    = 1'b0;
        train_ring_req = 1'b0;
        if (cycle >= WATCHDOG) begin
            fail("watchdog: symbol stream did not finish");
        end

        // MBIST: no memory access, ring still answered
        mbist_busy = 1'b1;
        repeat (2) @(negedge clk);
        cfg_train_len = 9'd256;
        period_index  = 12'd7;
        ring_access(1'b1, 8'd7, ~table_words[7], 1'b1, rdata);
        repeat (4) @(negedge clk);
        mbist_busy = 1'b0;
        repeat (2) @(negedge clk);
        ring_access(1'b0, 8'd7, 16'h0000, 1'b0, rdata);
        if (rdata !== table_words[7]) begin
            fail($sformatf("a ring write during MBIST changed word 7 to %h", rdata));
        end

        // Result
        $display("mrc_combiner_tb: %0d symbols, %0d errors and %0d words checked, %0d of %0d ring reads answered",
                 symbol_count, err_checks, word_checks, ring_checks, ring_count);
        if (err_checks != symbol_count || word_checks != symbol_count || ring_checks != ring_count) begin
            fail("not every symbol or ring read was checked");
        end
        if (errors == 0) begin
            $display("mrc_combiner_tb: PASS");
        end else begin
            $error("mrc_combiner_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
