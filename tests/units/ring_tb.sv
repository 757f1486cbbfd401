// ============================================================================
// ring_tb.sv             Unit testbench of the ring node
// ============================================================================

`timescale 1ns/1ps

module ring_tb;

    localparam int LATENCY = 12;

    localparam logic [1:0] OP_READ     = 2'b00;
    localparam logic [1:0] OP_WRITE    = 2'b01;
    localparam logic [1:0] OP_DONE     = 2'b10;
    localparam logic [1:0] OP_NOT_DONE = 2'b11;

    logic ring_clk = 1'b0;
    logic clk      = 1'b0;
    always #20 ring_clk = ~ring_clk;
    initial begin
        #1.37;
        forever #3.52 clk = ~clk;
    end

    logic ring_rst_n;
    logic rst_n;
    int   errors = 0;

    task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
        if (seen !== expected) begin
            errors++;
            $display("FAIL %s at %0t: 0x%0h, expected 0x%0h", what, $time, seen, expected);
        end
    endtask

    // ------------------------------------------------------------------------
    // Device
    // ------------------------------------------------------------------------

    logic [8:0]  ring_in;
    logic [8:0]  ring_out;
    logic        bus_req;
    logic        bus_write;
    logic [15:0] bus_addr;
    logic [31:0] bus_wdata;
    logic        bus_ack;
    logic        bus_ok;
    logic [31:0] bus_rdata;

    ring_node u_dut (
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .bus_req    (bus_req),
        .bus_write  (bus_write),
        .bus_addr   (bus_addr),
        .bus_wdata  (bus_wdata),
        .bus_ack    (bus_ack),
        .bus_ok     (bus_ok),
        .bus_rdata  (bus_rdata)
    );

    // ------------------------------------------------------------------------
    // Register file responder, clk domain
    // ------------------------------------------------------------------------

    // Answers after answer_delay cycles (1 to 8). Addresses from 0xF000 are
    // unmapped and answered with ok low and junk data. Writes are performed
    // in the answer cycle, and nothing is answered while rst_n is low.
    logic [31:0] regs [256];
    int          answer_delay = 8;
    int          requests     = 0;
    int          writes_done  = 0;
    int          countdown;
    logic        serving;
    logic        taken_write;
    logic [15:0] taken_addr;
    logic [31:0] taken_wdata;

    initial begin
        for (int i = 0; i < 256; i++) regs[i] = {8'h5A, 8'(i), 16'hC0DE};
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            serving   <= 1'b0;
            bus_ack   <= 1'b0;
            bus_ok    <= 1'b0;
            bus_rdata <= 32'hx;
        end else begin
            bus_ack <= 1'b0;
            if (bus_req) begin
                if (serving) begin
                    errors++;
                    $display("FAIL bus_req while serving at %0t", $time);
                end
                requests++;
                serving     <= 1'b1;
                countdown    = answer_delay - 1;
                taken_write  = bus_write;
                taken_addr   = bus_addr;
                taken_wdata  = bus_wdata;
            end else if (serving) begin
                if (bus_write !== taken_write || bus_addr !== taken_addr || bus_wdata !== taken_wdata) begin
                    errors++;
                    $display("FAIL bus request changed before the answer at %0t", $time);
                end
                countdown--;
            end
            if ((bus_req || serving) && countdown == 0) begin
                serving <= 1'b0;
                bus_ack <= 1'b1;
                bus_ok  <= taken_addr < 16'hF000;
                if (taken_addr >= 16'hF000) begin
                    bus_rdata <= 32'hBADD_A7A0;
                end else if (taken_write) begin
                    regs[taken_addr[7:0]] = taken_wdata;
                    writes_done++;
                    bus_rdata <= 32'hx;
                end else begin
                    bus_rdata <= regs[taken_addr[7:0]];
                end
                countdown = -1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Ring driver and monitor
    // ------------------------------------------------------------------------

    // Every ring cycle the driver sends the next queued symbol, or an idle
    // byte, and files the symbol expected on ring_out twelve cycles later.
    logic [8:0] tx_queue [$];
    logic [8:0] expect_queue [$];
    logic [8:0] expected_out [8192];
    int         sent   = 0;
    int         seen   = 0;
    logic       armed  = 1'b0;

    always @(posedge ring_clk) begin
        logic [8:0] symbol;
        logic [8:0] expected;
        // The value sampled at this edge is the one of the cycle that it
        // ends, so symbol n, sent in cycle n, is compared at edge n + 13.
        if (armed) begin
            if (seen > LATENCY) begin
                if (ring_out !== expected_out[seen - LATENCY - 1]) begin
                    errors++;
                    $display("FAIL ring_out of symbol %0d at %0t: %03h, expected %03h",
                             seen - LATENCY - 1, $time, ring_out, expected_out[seen - LATENCY - 1]);
                end
            end
            seen++;
        end
        #1;
        if (tx_queue.size() != 0) begin
            symbol   = tx_queue.pop_front();
            expected = expect_queue.pop_front();
        end else begin
            symbol   = {1'b0, 8'($urandom)};
            expected = symbol;
        end
        ring_in = symbol;
        if (armed) begin
            expected_out[sent] = expected;
            sent++;
        end
    end

    task automatic send_idle(input int count);
        for (int i = 0; i < count; i++) begin
            logic [8:0] symbol;
            symbol = {1'b0, 8'($urandom)};
            tx_queue.push_back(symbol);
            expect_queue.push_back(symbol);
        end
    endtask

    // Queues one frame and the frame expected back. Set expected_op to the
    // outcome at this node, or leave it 2'bxx for a frame that passes.
    task automatic send_frame(input logic [1:0] op, input logic [5:0] hop,
                              input logic [15:0] addr, input logic [31:0] data,
                              input logic [1:0] expected_op, input logic [31:0] expected_data);
        logic [7:0] bytes_in  [7];
        logic [7:0] bytes_out [7];
        bytes_in = '{{op, hop}, addr[15:8], addr[7:0], data[31:24], data[23:16], data[15:8], data[7:0]};
        bytes_out = bytes_in;
        if (!op[1] && hop != 0) begin
            bytes_out[0] = {op, hop - 6'd1};
        end else if (!op[1]) begin
            bytes_out[0] = {expected_op, 6'd0};
            if (op == OP_READ) begin
                bytes_out[3] = expected_data[31:24];
                bytes_out[4] = expected_data[23:16];
                bytes_out[5] = expected_data[15:8];
                bytes_out[6] = expected_data[7:0];
            end
        end
        for (int i = 0; i < 7; i++) begin
            tx_queue.push_back({i == 0, bytes_in[i]});
            expect_queue.push_back({i == 0, bytes_out[i]});
        end
    endtask

    task automatic drain();
        while (tx_queue.size() != 0) @(posedge ring_clk);
        repeat (LATENCY + 2) @(posedge ring_clk);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    int requests_before;
    int writes_before;

    initial begin
        ring_rst_n = 1'b0;
        rst_n      = 1'b0;
        ring_in    = 9'h0;
        repeat (4) @(posedge ring_clk);
        check("ring_out idle in reset", ring_out, 9'h0);
        #3;
        ring_rst_n = 1'b1;
        rst_n      = 1'b1;
        armed      = 1'b1;

        // Idle bytes and frames for other nodes
        send_idle(20);
        send_frame(OP_READ, 6'd3, 16'h1234, 32'h0102_0304, 2'bxx, 32'h0);
        send_frame(OP_WRITE, 6'd63, 16'h8001, 32'hFFFF_0000, 2'bxx, 32'h0);
        send_frame(OP_DONE, 6'd0, 16'h0005, 32'h1111_2222, 2'bxx, 32'h0);
        send_frame(OP_NOT_DONE, 6'd9, 16'h0006, 32'h3333_4444, 2'bxx, 32'h0);
        send_frame(OP_WRITE, 6'd1, 16'h0007, 32'h5555_6666, 2'bxx, 32'h0);
        send_idle(5);
        drain();
        check("no request for other nodes", requests, 0);

        // Write then read back at the slowest answer
        answer_delay = 8;
        send_frame(OP_WRITE, 6'd0, 16'h0042, 32'hCAFE_F00D, OP_DONE, 32'h0);
        send_idle(9);
        send_frame(OP_READ, 6'd0, 16'h0042, 32'h0000_0000, OP_DONE, 32'hCAFE_F00D);
        send_idle(9);
        send_frame(OP_READ, 6'd0, 16'h0010, 32'hFFFF_FFFF, OP_DONE, 32'h5A10_C0DE);
        drain();
        check("two reads and a write", requests, 3);
        check("write performed once", writes_done, 1);
        check("written word", regs[8'h42], 32'hCAFE_F00D);

        // Every answer delay from 1 to 8, frames for other nodes in between
        for (int d = 1; d <= 8; d++) begin
            answer_delay = d;
            send_frame(OP_WRITE, 6'd0, 16'(d), 32'(d * 32'h0101_0101), OP_DONE, 32'h0);
            send_frame(OP_READ, 6'd2, 16'h0000, 32'h0, 2'bxx, 32'h0);
            send_idle(2);
            send_frame(OP_READ, 6'd0, 16'(d), 32'h0, OP_DONE, 32'(d * 32'h0101_0101));
            send_frame(OP_DONE, 6'd0, 16'h0000, 32'h0, 2'bxx, 32'h0);
            send_idle(2);
        end
        drain();
        check("writes at every delay", writes_done, 9);

        // Unmapped address: not done, and a read returns zero data
        answer_delay = 3;
        send_frame(OP_READ, 6'd0, 16'hF123, 32'hAAAA_AAAA, OP_NOT_DONE, 32'h0);
        send_idle(9);
        send_frame(OP_WRITE, 6'd0, 16'hF124, 32'h1234_5678, OP_NOT_DONE, 32'h0);
        send_idle(9);
        drain();
        check("unmapped write not performed", writes_done, 9);

        // Spacing: 15 cycles is refused without a request, 16 is done
        requests_before = requests;
        send_frame(OP_WRITE, 6'd0, 16'h0050, 32'h0000_0050, OP_DONE, 32'h0);
        send_idle(8);
        send_frame(OP_WRITE, 6'd0, 16'h0051, 32'h0000_0051, OP_NOT_DONE, 32'h0);
        send_idle(9);
        send_frame(OP_WRITE, 6'd0, 16'h0052, 32'h0000_0052, OP_DONE, 32'h0);
        drain();
        check("refused frame makes no request", requests - requests_before, 2);
        check("refused write not performed", regs[8'h51], {8'h5A, 8'h51, 16'hC0DE});
        check("spaced write performed", regs[8'h52], 32'h0000_0052);

        // Core in reset: not done by the deadline, and nothing performed
        requests_before = requests;
        writes_before   = writes_done;
        rst_n = 1'b0;
        send_frame(OP_WRITE, 6'd0, 16'h0060, 32'h0000_0060, OP_NOT_DONE, 32'h0);
        send_idle(9);
        send_frame(OP_READ, 6'd0, 16'h0042, 32'h0, OP_NOT_DONE, 32'h0);
        send_frame(OP_READ, 6'd4, 16'h0042, 32'h0, 2'bxx, 32'h0);
        send_idle(9);
        drain();
        rst_n = 1'b1;
        repeat (4) @(posedge ring_clk);
        check("no request in core reset", requests - requests_before, 0);
        check("no write in core reset", writes_done - writes_before, 0);
        send_frame(OP_READ, 6'd0, 16'h0042, 32'h0, OP_DONE, 32'hCAFE_F00D);
        drain();

        // Core reset between request and answer: not done, never performed
        answer_delay  = 8;
        writes_before = writes_done;
        send_frame(OP_WRITE, 6'd0, 16'h0061, 32'h0000_0061, OP_NOT_DONE, 32'h0);
        @(posedge bus_req);
        repeat (3) @(posedge clk);
        rst_n = 1'b0;
        repeat (6) @(posedge clk);
        rst_n = 1'b1;
        send_idle(9);
        send_frame(OP_WRITE, 6'd0, 16'h0062, 32'h0000_0062, OP_DONE, 32'h0);
        drain();
        check("interrupted write not performed", regs[8'h61], {8'h5A, 8'h61, 16'hC0DE});
        check("write after the interrupt performed", writes_done - writes_before, 1);

        // Core reset once the answer is held: it still comes back done. The
        // node takes bus_ack on the edge after it rises and marks it held on
        // the next.
        answer_delay  = 1;
        writes_before = writes_done;
        send_frame(OP_WRITE, 6'd0, 16'h0063, 32'h0000_0063, OP_DONE, 32'h0);
        @(posedge bus_ack);
        repeat (2) @(posedge clk);
        #1;
        rst_n = 1'b0;
        repeat (20) @(posedge clk);
        rst_n = 1'b1;
        drain();
        check("answered write performed once", writes_done - writes_before, 1);

        // Ring reset: ring_out idle, then frames work again
        drain();
        armed = 1'b0;
        @(posedge ring_clk);
        #2;
        ring_rst_n = 1'b0;
        #1;
        check("ring reset clears ring_out", ring_out, 9'h0);
        repeat (4) @(posedge ring_clk);
        #3;
        ring_rst_n = 1'b1;
        sent  = 0;
        seen  = 0;
        armed = 1'b1;
        answer_delay = 5;
        send_frame(OP_READ, 6'd0, 16'h0063, 32'h0, OP_DONE, 32'h0000_0063);
        send_frame(OP_WRITE, 6'd5, 16'h0063, 32'h0, 2'bxx, 32'h0);
        drain();

        $display("ring_tb: %0d requests, %0d writes, %0d symbols after the ring reset",
                 requests, writes_done, seen - LATENCY - 1);
        if (errors != 0) $fatal(1, "ring_tb: %0d checks failed", errors);
        $display("ring_tb: PASS");
        $finish;
    end

    initial begin
        #1ms;
        $fatal(1, "ring_tb: watchdog");
    end

endmodule
