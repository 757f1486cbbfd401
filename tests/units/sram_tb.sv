// ============================================================================
// sram_tb.sv             Unit testbench of the SRAM wrappers
// ============================================================================

`timescale 1ns/1ps

module sram_tb;

    logic clk = 1'b0;
    always #3.52 clk = ~clk;

    int          errors = 0;
    logic [31:0] prior;

    task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
        if (seen !== expected) begin
            errors++;
            $display("FAIL %s: 0x%08h, expected 0x%08h", what, seen, expected);
        end
    endtask

    // ------------------------------------------------------------------------
    // Single-port wrapper
    // ------------------------------------------------------------------------

    logic        hold;
    logic        men, wen, ren;
    logic [7:0]  addr;
    logic [15:0] din;
    logic [15:0] dout;
    logic        bist_en, bist_men, bist_wen, bist_ren;
    logic [7:0]  bist_addr;
    logic [15:0] bist_din;

    sram_1p_256x16 u_hist (
        .clk       (clk),
        .func_hold (hold),
        .men       (men),
        .wen       (wen),
        .ren       (ren),
        .addr      (addr),
        .din       (din),
        .dout      (dout),
        .bist_en   (bist_en),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din)
    );

    // ------------------------------------------------------------------------
    // Two-port wrappers, tap memory and soft-symbol queue
    // ------------------------------------------------------------------------

    logic        a_men, a_wen, a_ren, b_men, b_wen, b_ren;
    logic [7:0]  a_addr, b_addr;
    logic [31:0] a_din, b_din;
    logic        a_bist_en, a_bist_men, a_bist_wen, a_bist_ren;
    logic        b_bist_en, b_bist_men, b_bist_wen, b_bist_ren;
    logic [7:0]  a_bist_addr, b_bist_addr;
    logic [31:0] a_bist_din, b_bist_din;
    logic [31:0] tapm_a_dout, tapm_b_dout, soft_a_dout, soft_b_dout;

    sram_2p_256x32 #(.WRITE_PORT("B")) u_tapm (
        .clk         (clk),
        .func_hold   (hold),
        .a_men       (a_men),
        .a_wen       (a_wen),
        .a_ren       (a_ren),
        .a_addr      (a_addr),
        .a_din       (a_din),
        .a_dout      (tapm_a_dout),
        .b_men       (b_men),
        .b_wen       (b_wen),
        .b_ren       (b_ren),
        .b_addr      (b_addr),
        .b_din       (b_din),
        .b_dout      (tapm_b_dout),
        .a_bist_en   (a_bist_en),
        .a_bist_men  (a_bist_men),
        .a_bist_wen  (a_bist_wen),
        .a_bist_ren  (a_bist_ren),
        .a_bist_addr (a_bist_addr),
        .a_bist_din  (a_bist_din),
        .b_bist_en   (b_bist_en),
        .b_bist_men  (b_bist_men),
        .b_bist_wen  (b_bist_wen),
        .b_bist_ren  (b_bist_ren),
        .b_bist_addr (b_bist_addr),
        .b_bist_din  (b_bist_din)
    );

    sram_2p_256x32 #(.WRITE_PORT("A")) u_soft (
        .clk         (clk),
        .func_hold   (hold),
        .a_men       (a_men),
        .a_wen       (a_wen),
        .a_ren       (a_ren),
        .a_addr      (a_addr),
        .a_din       (a_din),
        .a_dout      (soft_a_dout),
        .b_men       (b_men),
        .b_wen       (b_wen),
        .b_ren       (b_ren),
        .b_addr      (b_addr),
        .b_din       (b_din),
        .b_dout      (soft_b_dout),
        .a_bist_en   (a_bist_en),
        .a_bist_men  (a_bist_men),
        .a_bist_wen  (a_bist_wen),
        .a_bist_ren  (a_bist_ren),
        .a_bist_addr (a_bist_addr),
        .a_bist_din  (a_bist_din),
        .b_bist_en   (b_bist_en),
        .b_bist_men  (b_bist_men),
        .b_bist_wen  (b_bist_wen),
        .b_bist_ren  (b_bist_ren),
        .b_bist_addr (b_bist_addr),
        .b_bist_din  (b_bist_din)
    );

    // ------------------------------------------------------------------------
    // Cycle helpers
    // ------------------------------------------------------------------------

    // Inputs change 1 ns after a rising edge, so a cycle's inputs are taken
    // at the edge that ends it.
    task automatic next_cycle();
        @(posedge clk);
        #1;
        men        = 1'b0;
        wen        = 1'b0;
        ren        = 1'b0;
        a_men      = 1'b0;
        a_wen      = 1'b0;
        a_ren      = 1'b0;
        b_men      = 1'b0;
        b_wen      = 1'b0;
        b_ren      = 1'b0;
        bist_men   = 1'b0;
        bist_wen   = 1'b0;
        bist_ren   = 1'b0;
        a_bist_men = 1'b0;
        a_bist_wen = 1'b0;
        a_bist_ren = 1'b0;
        b_bist_men = 1'b0;
        b_bist_wen = 1'b0;
        b_bist_ren = 1'b0;
    endtask

    task automatic idle(input int cycles);
        repeat (cycles) next_cycle();
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        hold        = 1'b0;
        addr        = '0;
        din         = '0;
        a_addr      = '0;
        b_addr      = '0;
        a_din       = '0;
        b_din       = '0;
        bist_en     = 1'b0;
        a_bist_en   = 1'b0;
        b_bist_en   = 1'b0;
        bist_addr   = '0;
        bist_din    = '0;
        a_bist_addr = '0;
        b_bist_addr = '0;
        a_bist_din  = '0;
        b_bist_din  = '0;
        next_cycle();

        // Single port: writes, then a read that lands two cycles later
        men = 1; wen = 1; addr = 8'd5; din = 16'hA5A5;
        next_cycle();
        men = 1; wen = 1; addr = 8'd6; din = 16'h1234;
        next_cycle();
        men = 1; ren = 1; addr = 8'd5;
        idle(2);
        check("1p read data at t+2", {16'h0, dout}, 32'h0000_A5A5);

        // Held through idle and write cycles
        men = 1; wen = 1; addr = 8'd7; din = 16'hFFFF;
        next_cycle();
        check("1p hold over a write", {16'h0, dout}, 32'h0000_A5A5);
        idle(3);
        check("1p hold over idle", {16'h0, dout}, 32'h0000_A5A5);
        men = 1; ren = 1; addr = 8'd6;
        next_cycle();
        check("1p old data at t+1", {16'h0, dout}, 32'h0000_A5A5);
        next_cycle();
        check("1p second read at t+2", {16'h0, dout}, 32'h0000_1234);

        // func_hold blocks functional writes and reads
        hold = 1;
        men = 1; wen = 1; addr = 8'd5; din = 16'h0000;
        next_cycle();
        men = 1; ren = 1; addr = 8'd7;
        idle(2);
        check("1p no read under func_hold", {16'h0, dout}, 32'h0000_1234);
        hold = 0;
        men = 1; ren = 1; addr = 8'd5;
        idle(2);
        check("1p write under func_hold was blocked", {16'h0, dout}, 32'h0000_A5A5);

        // BIST port, with quiet cycles around the enable change
        bist_en = 1;
        next_cycle();
        bist_men = 1; bist_wen = 1; bist_addr = 8'd9; bist_din = 16'h0F0F;
        men = 1; wen = 1; addr = 8'd9; din = 16'h5555;
        next_cycle();
        bist_men = 1; bist_ren = 1; bist_addr = 8'd9;
        idle(2);
        check("1p BIST read", {16'h0, dout}, 32'h0000_0F0F);
        bist_men = 1; bist_ren = 1; bist_addr = 8'd7;
        idle(2);
        check("1p BIST reads functional data", {16'h0, dout}, 32'h0000_FFFF);
        next_cycle();
        bist_en = 0;
        next_cycle();
        men = 1; ren = 1; addr = 8'd9;
        idle(2);
        check("1p functional read of BIST data", {16'h0, dout}, 32'h0000_0F0F);

        // Tap memory: B writes, A reads, A write and B read are tied off
        b_men = 1; b_wen = 1; b_addr = 8'd20; b_din = 32'hDEAD_BEEF;
        a_men = 1; a_wen = 1; a_addr = 8'd21; a_din = 32'h1111_1111;
        next_cycle();
        b_men = 1; b_wen = 1; b_addr = 8'd21; b_din = 32'h2222_2222;
        a_men = 1; a_ren = 1; a_addr = 8'd20;
        next_cycle();
        a_men = 1; a_ren = 1; a_addr = 8'd21;
        next_cycle();
        check("tapm port A read", tapm_a_dout, 32'hDEAD_BEEF);
        b_men = 1; b_ren = 1; b_addr = 8'd20;
        prior = tapm_b_dout;
        next_cycle();
        check("tapm port A read after B write", tapm_a_dout, 32'h2222_2222);
        next_cycle();
        check("tapm port B read is tied off", tapm_b_dout, prior);

        // Soft-symbol queue: A writes, B reads, B write and A read are tied off
        a_men = 1; a_wen = 1; a_addr = 8'd3; a_din = 32'hCAFE_0003;
        b_men = 1; b_wen = 1; b_addr = 8'd4; b_din = 32'h9999_9999;
        next_cycle();
        a_men = 1; a_wen = 1; a_addr = 8'd4; a_din = 32'hCAFE_0004;
        b_men = 1; b_ren = 1; b_addr = 8'd3;
        next_cycle();
        b_men = 1; b_ren = 1; b_addr = 8'd4;
        a_men = 1; a_ren = 1; a_addr = 8'd3;
        prior = soft_a_dout;
        next_cycle();
        check("soft port B read", soft_b_dout, 32'hCAFE_0003);
        next_cycle();
        check("soft port B read after A write", soft_b_dout, 32'hCAFE_0004);
        check("soft port A read is tied off", soft_a_dout, prior);

        // Two-port BIST: write on A, read on both ports
        a_bist_en = 1;
        b_bist_en = 1;
        next_cycle();
        a_bist_men = 1; a_bist_wen = 1; a_bist_addr = 8'd40; a_bist_din = 32'h0BAD_F00D;
        next_cycle();
        b_bist_men = 1; b_bist_ren = 1; b_bist_addr = 8'd40;
        a_bist_men = 1; a_bist_ren = 1; a_bist_addr = 8'd40;
        idle(2);
        check("tapm BIST read on B", tapm_b_dout, 32'h0BAD_F00D);
        check("tapm BIST read on A", tapm_a_dout, 32'h0BAD_F00D);
        check("soft BIST read on A", soft_a_dout, 32'h0BAD_F00D);
        check("soft BIST read on B", soft_b_dout, 32'h0BAD_F00D);
        b_bist_men = 1; b_bist_wen = 1; b_bist_addr = 8'd41; b_bist_din = 32'h600D_CAFE;
        next_cycle();
        a_bist_men = 1; a_bist_ren = 1; a_bist_addr = 8'd41;
        idle(2);
        check("tapm BIST write on B, read on A", tapm_a_dout, 32'h600D_CAFE);
        next_cycle();
        a_bist_en = 0;
        b_bist_en = 0;
        next_cycle();
        a_men = 1; a_ren = 1; a_addr = 8'd41;
        idle(2);
        check("tapm functional read of BIST data", tapm_a_dout, 32'h600D_CAFE);

        idle(2);
        if (errors != 0) $fatal(1, "sram_tb: %0d checks failed", errors);
        $display("sram_tb: PASS");
        $finish;
    end

    initial begin
        #100us;
        $fatal(1, "sram_tb: watchdog");
    end

endmodule
