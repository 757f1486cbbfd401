// ============================================================================
// ring_regfile_tb.sv     Register file fields, status and memory space
// ============================================================================

`timescale 1ns/1ps

module ring_regfile_tb;

    localparam int ACK_LIMIT = 8;

    // ------------------------------------------------------------------------
    // Clock, reset and design
    // ------------------------------------------------------------------------

    logic clk = 1'b0;
    logic rst_n = 1'b1;
    wire  reset_pin_n = rst_n;
    logic test_mode = 1'b0;
    logic scan_en = 1'b0;

    always #3.52 clk = ~clk;

    logic        bus_req;
    logic        bus_write;
    logic [15:0] bus_addr;
    logic [31:0] bus_wdata;
    logic        bus_ack;
    logic        bus_ok;
    logic [31:0] bus_rdata;
    logic        cfg_enable;
    logic        cfg_qam16;
    logic [3:0]  cfg_mu;
    logic [3:0]  cfg_muc;
    logic [11:0] cfg_burst_len;
    logic [8:0]  cfg_train_len;
    logic [4:0]  cfg_gain_phase;
    logic [5:0]  cfg_gain_freq;
    logic [4:0]  cfg_gain_drift;
    logic [19:0] cfg_deskew;
    logic        train_reload;
    logic        ev_input_overrun;
    logic        ev_strobe_in_load;
    logic        ev_strobe_in_run;
    logic        ev_strobe_in_writeback;
    logic        ev_invalid_id;
    logic        ev_strobe_replaced;
    logic        ev_fifo_overflow;
    logic        ev_strobe_refused;
    logic        ev_symbol_queued;
    logic        seq_busy;
    logic        mbist_busy;
    logic        mbist_end;
    logic [11:0] cache_valid;
    logic        cache_valid_write;
    logic [11:0] cache_valid_wdata;
    logic        cache_valid_ok;
    logic        train_ring_req;
    logic        train_ring_write;
    logic [7:0]  train_ring_addr;
    logic [15:0] train_ring_wdata;
    logic        train_ring_ack;
    logic        train_ring_ok;
    logic [15:0] train_ring_rdata;
    logic        tap_ring_req;
    logic        tap_ring_write;
    logic [1:0]  tap_ring_branch;
    logic [7:0]  tap_ring_word;
    logic [31:0] tap_ring_wdata;
    logic        tap_ring_ack;
    logic        tap_ring_ok;
    logic [31:0] tap_ring_rdata;

    ring_regfile dut (.*);

    int errors;
    int train_requests;
    int tap_requests;
    int cache_writes;

    task automatic fail(input string message);
        errors++;
        if (errors <= 30) begin
            $display("ring_regfile_tb: error at %0t: %s", $time, message);
        end
    endtask

    // ------------------------------------------------------------------------
    // Responders for u_train, the tap memories and CACHE_VALID
    // ------------------------------------------------------------------------

    logic [15:0] train_memory [256];
    logic [31:0] tap_memory [4][256];
    logic        sequencer_idle;
    int          train_delay;
    int          tap_delay;

    always @(posedge clk) begin
        if (train_ring_req) begin
            train_requests++;
            fork
                begin
                    logic        write;
                    logic [7:0]  addr;
                    logic [15:0] wdata;
                    logic        reached;
                    write   = train_ring_write;
                    addr    = train_ring_addr;
                    wdata   = train_ring_wdata;
                    reached = !mbist_busy;
                    repeat (train_delay - 1) @(posedge clk);
                    #1;
                    if (write && reached) begin
                        train_memory[addr] = wdata;
                    end
                    train_ring_ack   = 1'b1;
                    train_ring_ok    = reached;
                    train_ring_rdata = write ? 16'hDEAD : train_memory[addr];
                    @(posedge clk);
                    #1;
                    train_ring_ack   = 1'b0;
                    train_ring_ok    = 1'b0;
                    train_ring_rdata = 16'h5A5A;
                end
            join_none
        end
    end

    always @(posedge clk) begin
        if (tap_ring_req) begin
            tap_requests++;
            fork
                begin
                    logic        write;
                    logic [1:0]  branch;
                    logic [7:0]  index;
                    logic [31:0] wdata;
                    write  = tap_ring_write;
                    branch = tap_ring_branch;
                    index  = tap_ring_word;
                    wdata  = tap_ring_wdata;
                    repeat (tap_delay - 1) @(posedge clk);
                    #1;
                    if (write && sequencer_idle) begin
                        tap_memory[branch][index] = wdata;
                    end
                    tap_ring_ack   = 1'b1;
                    tap_ring_ok    = sequencer_idle;
                    tap_ring_rdata = sequencer_idle ? tap_memory[branch][index] : 32'hBAD0_BAD0;
                    @(posedge clk);
                    #1;
                    tap_ring_ack   = 1'b0;
                    tap_ring_ok    = 1'b0;
                    tap_ring_rdata = 32'h1234_5678;
                end
            join_none
        end
    end

    assign cache_valid_ok = sequencer_idle & ~mbist_busy;

    always @(posedge clk) begin
        if (cache_valid_write) begin
            cache_writes++;
            if (cache_valid_ok) begin
                cache_valid <= cache_valid_wdata;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Request fields against the access that started them
    // ------------------------------------------------------------------------

    logic        start_write;
    logic [15:0] start_addr;
    logic [31:0] start_wdata;
    logic [1:0]  start_branch;

    always @(posedge clk) begin
        if (bus_req) begin
            start_write  = bus_write;
            start_addr   = bus_addr;
            start_wdata  = bus_wdata;
            start_branch = bus_addr[13:12] - 2'd1;
        end
    end

    always @(negedge clk) begin
        if (train_ring_req && {train_ring_write, train_ring_addr, train_ring_wdata}
                              !== {start_write, start_addr[7:0], start_wdata[15:0]}) begin
            fail($sformatf("u_train request %b %h %h for %b %h %h", train_ring_write, train_ring_addr,
                           train_ring_wdata, start_write, start_addr, start_wdata[15:0]));
        end
        if (tap_ring_req && {tap_ring_write, tap_ring_branch, tap_ring_word, tap_ring_wdata}
                            !== {start_write, start_branch, start_addr[7:0], start_wdata}) begin
            fail($sformatf("tap request %b %0d %h %h for %b %h %h", tap_ring_write, tap_ring_branch,
                           tap_ring_word, tap_ring_wdata, start_write, start_addr, start_wdata));
        end
    end

    // ------------------------------------------------------------------------
    // Bus access
    // ------------------------------------------------------------------------

    logic waiting;
    logic bus_moving = 1'b0;
    int   latency;

    always @(negedge clk) begin
        if (rst_n && bus_ack && !waiting) begin
            fail("bus_ack without a request");
        end
    end

    task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                          output logic ok, output logic [31:0] rdata);
        int waited;
        if (bus_moving) begin
            bus_write = ~write;
            bus_addr  = addr ^ 16'h0055;
            bus_wdata = ~wdata;
            @(negedge clk);
        end
        bus_req   = 1'b1;
        bus_write = write;
        bus_addr  = addr;
        bus_wdata = wdata;
        waiting   = 1'b1;
        @(negedge clk);
        bus_req   = 1'b0;
        bus_write = bus_moving ? ~write : 1'bx;
        bus_addr  = bus_moving ? addr ^ 16'h00FF : 16'hxxxx;
        bus_wdata = bus_moving ? ~wdata : 32'hxxxx_xxxx;
        waited    = 1;
        while (!bus_ack && waited <= ACK_LIMIT) begin
            @(negedge clk);
            waited++;
        end
        if (!bus_ack) begin
            fail($sformatf("access to %h not answered within %0d cycles", addr, ACK_LIMIT));
        end
        ok      = bus_ok;
        rdata   = bus_rdata;
        latency = waited;
        @(negedge clk);
        waiting = 1'b0;
    endtask

    task automatic expect_latency(input int expected, input string what);
        if (latency != expected) begin
            fail($sformatf("%s answered after %0d cycles, expected %0d", what, latency, expected));
        end
    endtask

    task automatic expect_read(input logic [15:0] addr, input logic expect_ok, input logic [31:0] expected);
        logic        ok;
        logic [31:0] rdata;
        access(1'b0, addr, 32'h0, ok, rdata);
        if (ok !== expect_ok || rdata !== expected) begin
            fail($sformatf("read %h gave ok %b data %h, expected %b %h", addr, ok, rdata, expect_ok, expected));
        end
    endtask

    task automatic expect_write(input logic [15:0] addr, input logic [31:0] wdata, input logic expect_ok);
        logic        ok;
        logic [31:0] rdata;
        access(1'b1, addr, wdata, ok, rdata);
        if (ok !== expect_ok) begin
            fail($sformatf("write %h gave ok %b, expected %b", addr, ok, expect_ok));
        end
    endtask

    task automatic pulse_events(input logic [8:0] which);
        {ev_symbol_queued, ev_strobe_refused, ev_fifo_overflow, ev_strobe_replaced, ev_invalid_id,
         ev_strobe_in_writeback, ev_strobe_in_run, ev_strobe_in_load, ev_input_overrun} = which;
        @(negedge clk);
        {ev_symbol_queued, ev_strobe_refused, ev_fifo_overflow, ev_strobe_replaced, ev_invalid_id,
         ev_strobe_in_writeback, ev_strobe_in_run, ev_strobe_in_load, ev_input_overrun} = '0;
    endtask

    // ------------------------------------------------------------------------
    // Expected register values
    // ------------------------------------------------------------------------

    function automatic logic [31:0] control_of(input logic [31:0] value);
        return value & 32'h0000_0FF3;
    endfunction

    function automatic logic [31:0] burst_of(input logic [31:0] value);
        logic [31:0] kept;
        kept = value & 32'h01FF_0FFF;
        if (kept[11:0] == 12'd0) begin
            kept[11:0] = 12'd1;
        end
        return kept;
    endfunction

    function automatic logic [31:0] outputs_control();
        return {20'd0, cfg_muc, cfg_mu, 2'b00, cfg_qam16, cfg_enable};
    endfunction

    function automatic logic [31:0] outputs_burst();
        return {7'd0, cfg_train_len, 4'd0, cfg_burst_len};
    endfunction

    function automatic logic [31:0] outputs_loop();
        return {11'd0, cfg_gain_drift, 2'd0, cfg_gain_freq, 3'd0, cfg_gain_phase};
    endfunction

    function automatic logic [31:0] outputs_deskew();
        return {3'd0, cfg_deskew[19:15], 3'd0, cfg_deskew[14:10], 3'd0, cfg_deskew[9:5], 3'd0, cfg_deskew[4:0]};
    endfunction

    // ------------------------------------------------------------------------
    // Tests
    // ------------------------------------------------------------------------

    initial begin
        logic        ok;
        logic [31:0] rdata;
        logic [31:0] value;
        logic [7:0]  flags;
        int          symbols;
        int          requests_before;
        logic [15:0] write_before;

        errors         = 0;
        train_requests = 0;
        tap_requests   = 0;
        cache_writes   = 0;
        waiting        = 1'b0;
        rst_n          = 1'b0;
        bus_req        = 1'b0;
        bus_write      = 1'b0;
        bus_addr       = '0;
        bus_wdata      = '0;
        {ev_symbol_queued, ev_strobe_refused, ev_fifo_overflow, ev_strobe_replaced, ev_invalid_id,
         ev_strobe_in_writeback, ev_strobe_in_run, ev_strobe_in_load, ev_input_overrun} = '0;
        seq_busy         = 1'b0;
        mbist_busy       = 1'b0;
        mbist_end        = 1'b0;
        cache_valid      = 12'hA5C;
        sequencer_idle   = 1'b1;
        train_delay      = 4;
        tap_delay        = 4;
        train_ring_ack   = 1'b0;
        train_ring_ok    = 1'b0;
        train_ring_rdata = '0;
        tap_ring_ack     = 1'b0;
        tap_ring_ok      = 1'b0;
        tap_ring_rdata   = '0;
        for (int k = 0; k < 256; k++) begin
            train_memory[k] = 16'($urandom);
            for (int b = 0; b < 4; b++) begin
                tap_memory[b][k] = $urandom;
            end
        end

        // Reset values
        repeat (4) @(negedge clk);
        if (bus_ack !== 1'b0 || train_ring_req !== 1'b0 || tap_ring_req !== 1'b0 || cache_valid_write !== 1'b0
            || train_reload !== 1'b1 || outputs_control() !== 32'd0 || outputs_burst() !== 32'd1
            || outputs_loop() !== 32'd0 || outputs_deskew() !== 32'd0) begin
            fail("outputs not at their reset values");
        end
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        expect_read(16'h0000, 1'b1, 32'h4745_0001);
        expect_read(16'h0001, 1'b1, 32'h0000_0000);
        expect_read(16'h0002, 1'b1, 32'h0000_0001);
        expect_read(16'h0003, 1'b1, 32'h0000_0000);
        expect_read(16'h0004, 1'b1, 32'h0000_0000);
        expect_read(16'h0005, 1'b1, 32'h0000_0100);
        expect_read(16'h0006, 1'b1, 32'h0000_0A5C);
        expect_read(16'h0007, 1'b1, 32'h0000_0000);
        expect_latency(1, "register read");

        // Read-write fields, with random values and both extremes
        for (int k = 0; k < 40; k++) begin
            value = (k == 0) ? 32'hFFFF_FFFF : (k == 1) ? 32'h0000_0000 : $urandom;
            expect_write(16'h0001, value & ~32'h4, 1'b1);
            expect_read(16'h0001, 1'b1, control_of(value & ~32'h4));
            if (outputs_control() !== control_of(value & ~32'h4)) begin
                fail("CONTROL fields differ from their outputs");
            end
            expect_write(16'h0002, value, 1'b1);
            expect_read(16'h0002, 1'b1, burst_of(value));
            if (outputs_burst() !== burst_of(value)) begin
                fail("BURST fields differ from their outputs");
            end
            expect_write(16'h0003, ~value, 1'b1);
            expect_read(16'h0003, 1'b1, ~value & 32'h001F_3F1F);
            if (outputs_loop() !== (~value & 32'h001F_3F1F)) begin
                fail("LOOP fields differ from their outputs");
            end
            expect_write(16'h0004, value ^ 32'h5555_5555, 1'b1);
            expect_read(16'h0004, 1'b1, (value ^ 32'h5555_5555) & 32'h1F1F_1F1F);
            if (outputs_deskew() !== ((value ^ 32'h5555_5555) & 32'h1F1F_1F1F)) begin
                fail("DESKEW fields differ from their outputs");
            end
        end
        expect_write(16'h0002, 32'h0100_0000, 1'b1);
        expect_read(16'h0002, 1'b1, 32'h0100_0001);
        if (cfg_burst_len !== 12'd1 || cfg_train_len !== 9'd256) begin
            fail("burst_len 0 or train_len 256 not taken");
        end

        // Read-only registers ignore writes
        expect_write(16'h0000, 32'h0, 1'b1);
        expect_read(16'h0000, 1'b1, 32'h4745_0001);
        expect_write(16'h0007, 32'hFFFF_FFFF, 1'b1);
        expect_read(16'h0007, 1'b1, 32'h0000_0000);

        // train_reload
        expect_write(16'h0001, 32'h0000_0000, 1'b1);
        if (train_reload !== 1'b1) begin
            fail("train_reload cleared by a write without train_loaded");
        end
        expect_write(16'h0005, 32'hFFFF_FFFF, 1'b1);
        if (train_reload !== 1'b1) begin
            fail("train_reload cleared through STATUS");
        end
        expect_write(16'h0001, 32'h0000_0004, 1'b1);
        if (train_reload !== 1'b0) begin
            fail("train_loaded did not clear train_reload");
        end
        expect_read(16'h0001, 1'b1, 32'h0000_0000);
        expect_read(16'h0005, 1'b1, 32'h0000_0000);
        mbist_end = 1'b1;
        @(negedge clk);
        mbist_end = 1'b0;
        expect_read(16'h0005, 1'b1, 32'h0000_0100);
        bus_req   = 1'b1;
        bus_write = 1'b1;
        bus_addr  = 16'h0001;
        bus_wdata = 32'h0000_0004;
        mbist_end = 1'b1;
        waiting   = 1'b1;
        @(negedge clk);
        bus_req   = 1'b0;
        mbist_end = 1'b0;
        @(negedge clk);
        waiting   = 1'b0;
        if (train_reload !== 1'b1) begin
            fail("mbist_end lost against a train_loaded write in the same cycle");
        end
        expect_write(16'h0001, 32'h0000_0004, 1'b1);

        // Sticky flags, each alone
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
            pulse_events(9'(1 << bit_index));
            expect_read(16'h0005, 1'b1, 32'(1 << bit_index));
            expect_write(16'h0005, ~32'(1 << bit_index), 1'b1);
            expect_read(16'h0005, 1'b1, 32'(1 << bit_index));
            expect_write(16'h0005, 32'(1 << bit_index), 1'b1);
            expect_read(16'h0005, 1'b1, 32'h0);
        end

        // Random sets and clears, with an event in the clearing cycle
        flags = '0;
        for (int k = 0; k < 30; k++) begin
            logic [7:0] set;
            logic [7:0] cleared;
            logic [7:0] same_cycle;
            set        = 8'($urandom);
            cleared    = 8'($urandom);
            same_cycle = 8'($urandom);
            pulse_events({1'b0, set});
            flags = flags | set;
            bus_req   = 1'b1;
            bus_write = 1'b1;
            bus_addr  = 16'h0005;
            bus_wdata = {24'hFFFFFF, cleared};
            waiting   = 1'b1;
            {ev_strobe_refused, ev_fifo_overflow, ev_strobe_replaced, ev_invalid_id,
             ev_strobe_in_writeback, ev_strobe_in_run, ev_strobe_in_load, ev_input_overrun} = same_cycle;
            @(negedge clk);
            bus_req = 1'b0;
            {ev_strobe_refused, ev_fifo_overflow, ev_strobe_replaced, ev_invalid_id,
             ev_strobe_in_writeback, ev_strobe_in_run, ev_strobe_in_load, ev_input_overrun} = '0;
            @(negedge clk);
            waiting = 1'b0;
            flags = (flags & ~cleared) | same_cycle;
            expect_read(16'h0005, 1'b1, {24'd0, flags});
        end
        expect_write(16'h0005, 32'h0000_00FF, 1'b1);

        // Live status bits
        seq_busy = 1'b1;
        expect_read(16'h0005, 1'b1, 32'h0000_0200);
        seq_busy = 1'b0;

        // Registers stay open while MBIST runs, memories are not done
        pulse_events(9'h001);
        value      = outputs_loop();
        mbist_busy = 1'b1;
        expect_read(16'h0005, 1'b1, 32'h0000_0401);
        expect_read(16'h0000, 1'b1, 32'h4745_0001);
        expect_read(16'h8000, 1'b0, 32'h0);
        expect_write(16'h8001, 32'h0000_1234, 1'b0);
        expect_latency(1, "memory write during MBIST");
        expect_write(16'h9010, 32'h0000_1234, 1'b0);
        expect_write(16'h0006, 32'h0000_0FFF, 1'b0);
        expect_write(16'h0003, 32'h0000_0000, 1'b1);
        expect_read(16'h0003, 1'b1, 32'h0000_0000);
        expect_write(16'h0003, value, 1'b1);
        mbist_busy = 1'b0;
        expect_read(16'h0005, 1'b1, 32'h0000_0001);
        expect_read(16'h0003, 1'b1, value);
        expect_write(16'h0005, 32'h0000_0001, 1'b1);

        // Symbol counter, and its wrap
        symbols = 0;
        for (int k = 0; k < 200; k++) begin
            if (($urandom % 2) != 0) begin
                pulse_events(9'h100);
                symbols++;
            end else begin
                @(negedge clk);
            end
        end
        expect_read(16'h0007, 1'b1, 32'(symbols));
        force dut.symbols = 32'hFFFF_FFFE;
        @(negedge clk);
        release dut.symbols;
        pulse_events(9'h100);
        expect_read(16'h0007, 1'b1, 32'hFFFF_FFFF);
        pulse_events(9'h100);
        expect_read(16'h0007, 1'b1, 32'h0000_0000);

        // CACHE_VALID through the sequencer
        expect_write(16'h0006, 32'hFFFF_F123, 1'b1);
        expect_latency(2, "CACHE_VALID write");
        expect_read(16'h0006, 1'b1, 32'h0000_0123);
        sequencer_idle = 1'b0;
        expect_write(16'h0006, 32'h0000_0456, 1'b0);
        expect_read(16'h0006, 1'b1, 32'h0000_0123);
        sequencer_idle = 1'b1;
        mbist_busy     = 1'b1;
        expect_write(16'h0006, 32'h0000_0789, 1'b0);
        mbist_busy = 1'b0;
        expect_read(16'h0006, 1'b1, 32'h0000_0123);
        // Registers stay open in MBIST, so all four CACHE_VALID writes reach
        // the sequencer, which refuses the two made while MBIST runs.
        if (cache_writes != 4) begin
            fail($sformatf("%0d cache_valid_write pulses for 4 writes", cache_writes));
        end

        // Unmapped addresses
        requests_before = train_requests + tap_requests;
        for (int k = 0; k < 14; k++) begin
            logic [15:0] addr;
            addr = (k == 0) ? 16'h0008 : (k == 1) ? 16'h0010 : (k == 2) ? 16'h7FFF : (k == 3) ? 16'h8100
                 : (k == 4) ? 16'h8FFF : (k == 5) ? 16'h9100 : (k == 6) ? 16'h9FFF : (k == 7) ? 16'hC100
                 : (k == 8) ? 16'hD000 : (k == 9) ? 16'hE0FF : (k == 10) ? 16'hFFFF : (k == 11) ? 16'h1000
                 : (k == 12) ? 16'hA800 : 16'h0F07;
            expect_read(addr, 1'b0, 32'h0);
            expect_write(addr, 32'hFFFF_FFFF, 1'b0);
            expect_latency(1, "unmapped write");
        end
        if (train_requests + tap_requests != requests_before) begin
            fail("an unmapped address reached a memory port");
        end
        expect_read(16'h0001, 1'b1, 32'h0000_0000);
        expect_read(16'h0007, 1'b1, 32'h0000_0000);

        // Memory requests with the bus moving on
        // The bus rests on another word of the same memory before and after
        // each start, so that request fields taken in any cycle but the
        // start differ from the access.
        bus_moving  = 1'b1;
        train_delay = 3;
        tap_delay   = 2;
        for (int k = 0; k < 16; k++) begin
            logic [7:0]  index;
            logic [15:0] addr;
            logic [31:0] data;
            index = 8'($urandom);
            data  = $urandom;
            if (k % 2 == 0) begin
                addr = {8'h80, index};
                data = {16'h0, data[15:0]};
            end else begin
                addr = {4'(9 + k % 8 / 2), 4'h0, index};
            end
            expect_write(addr, data, 1'b1);
            expect_read(addr, 1'b1, data);
        end
        bus_moving = 1'b0;

        // u_train over the combiner port, at both answer delays
        for (int k = 0; k < 60; k++) begin
            logic [7:0]  addr;
            logic [15:0] data;
            addr        = (k == 0) ? 8'h00 : (k == 1) ? 8'hFF : 8'($urandom);
            data        = 16'($urandom);
            train_delay = 3 + (k % 2);
            expect_write({8'h80, addr}, {16'hFFFF, data}, 1'b1);
            if (train_memory[addr] !== data) begin
                fail($sformatf("u_train word %0d not written", addr));
            end
            expect_read({8'h80, addr}, 1'b1, {16'd0, data});
            expect_latency(train_delay + 2, "u_train read");
        end

        // u_train while MBIST runs
        requests_before = train_requests;
        mbist_busy = 1'b1;
        expect_read(16'h8010, 1'b0, 32'h0);
        expect_write(16'h8010, 32'h0000_1111, 1'b0);
        mbist_busy = 1'b0;
        if (train_requests != requests_before) begin
            fail("a memory access reached the combiner during MBIST");
        end

        // MBIST starting after the request reached the macro
        train_delay = 4;
        bus_req   = 1'b1;
        bus_write = 1'b0;
        bus_addr  = 16'h8011;
        waiting   = 1'b1;
        @(negedge clk);
        bus_req    = 1'b0;
        @(negedge clk);
        mbist_busy = 1'b1;
        @(negedge clk);
        mbist_busy = 1'b0;
        repeat (3) @(negedge clk);
        if (bus_ack !== 1'b1 || bus_ok !== 1'b1 || bus_rdata !== {16'd0, train_memory[8'h11]}) begin
            fail("read that reached the macro ahead of an MBIST start not answered done with its word");
        end
        @(negedge clk);
        waiting = 1'b0;

        // MBIST starting in the request's own cycle
        write_before = train_memory[8'h12];
        bus_req   = 1'b1;
        bus_write = 1'b1;
        bus_addr  = 16'h8012;
        bus_wdata = {16'd0, ~write_before};
        waiting   = 1'b1;
        @(negedge clk);
        bus_req    = 1'b0;
        mbist_busy = 1'b1;
        @(negedge clk);
        mbist_busy = 1'b0;
        repeat (4) @(negedge clk);
        if (bus_ack !== 1'b1 || bus_ok !== 1'b0 || bus_rdata !== 32'h0) begin
            fail("write held off by an MBIST start not answered not done");
        end
        if (train_memory[8'h12] !== write_before) begin
            fail("write answered not done reached u_train");
        end
        @(negedge clk);
        waiting = 1'b0;

        // Tap memories through the sequencer
        for (int k = 0; k < 80; k++) begin
            logic [1:0]  branch;
            logic [7:0]  index;
            logic [31:0] data;
            logic [15:0] addr;
            branch    = 2'(k % 4);
            index     = (k < 4) ? 8'hFF : 8'($urandom);
            data      = $urandom;
            addr      = {4'(9 + branch), 4'h0, index};
            tap_delay = 1 + (k % 4);
            sequencer_idle = (k % 5) != 4;
            if (sequencer_idle) begin
                expect_write(addr, data, 1'b1);
                if (tap_memory[branch][index] !== data) begin
                    fail($sformatf("tap word %0d of branch %0d not written", index, branch));
                end
                expect_read(addr, 1'b1, data);
                expect_latency(tap_delay + 2, "tap memory read");
            end else begin
                expect_write(addr, data, 1'b0);
                expect_read(addr, 1'b0, 32'h0);
            end
        end
        sequencer_idle = 1'b1;
        requests_before = tap_requests;
        mbist_busy = 1'b1;
        expect_read(16'hB020, 1'b0, 32'h0);
        mbist_busy = 1'b0;
        if (tap_requests != requests_before) begin
            fail("a tap access reached the sequencer during MBIST");
        end

        // Reset in the middle of a memory access
        train_delay = 4;
        bus_req   = 1'b1;
        bus_write = 1'b0;
        bus_addr  = 16'h8001;
        @(negedge clk);
        bus_req = 1'b0;
        rst_n   = 1'b0;
        repeat (6) @(negedge clk);
        if (bus_ack !== 1'b0 || train_reload !== 1'b1 || outputs_loop() !== 32'd0) begin
            fail("reset did not return the outputs to rest");
        end
        rst_n = 1'b1;
        @(negedge clk);
        expect_read(16'h0000, 1'b1, 32'h4745_0001);
        expect_read(16'h0005, 1'b1, 32'h0000_0100);

        // Result
        $display("ring_regfile_tb: %0d u_train and %0d tap accesses", train_requests, tap_requests);
        if (errors == 0) begin
            $display("ring_regfile_tb: PASS");
        end else begin
            $error("ring_regfile_tb: FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
