// ============================================================================
// mbist_tap_tb.sv        MBIST run started and read through the TAP
// ============================================================================

`timescale 1ns/1ps

module mbist_tap_tb;

    logic clk = 1'b0;
    always #3.52 clk = ~clk;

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
    // TAP, controller and macros
    // ------------------------------------------------------------------------

    logic        mbist_start;
    logic        busy, end_pulse, hold, done, pass, refused;
    logic        train_reload;
    logic [9:0]  fail;
    logic [12:0] cycles;
    logic        bist_en_a, bist_en_b, bist_men, bist_wen, bist_ren;
    logic [7:0]  bist_addr;
    logic [31:0] bist_din;
    logic [15:0] dout_1p [5];
    logic [31:0] dout_a  [5];
    logic [31:0] dout_b  [5];

    tap_controller u_tap (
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

    mbist_controller u_mbist (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .mbist_start   (mbist_start),
        .mbist_allowed (1'b1),
        .mbist_busy    (busy),
        .mbist_end     (end_pulse),
        .func_hold     (hold),
        .bist_en_a     (bist_en_a),
        .bist_en_b     (bist_en_b),
        .bist_men      (bist_men),
        .bist_wen      (bist_wen),
        .bist_ren      (bist_ren),
        .bist_addr     (bist_addr),
        .bist_din      (bist_din),
        .hist0_dout    (dout_1p[0]),
        .hist1_dout    (dout_1p[1]),
        .hist2_dout    (dout_1p[2]),
        .hist3_dout    (dout_1p[3]),
        .tapm0_a_dout  (dout_a[0]),
        .tapm0_b_dout  (dout_b[0]),
        .tapm1_a_dout  (dout_a[1]),
        .tapm1_b_dout  (dout_b[1]),
        .tapm2_a_dout  (dout_a[2]),
        .tapm2_b_dout  (dout_b[2]),
        .tapm3_a_dout  (dout_a[3]),
        .tapm3_b_dout  (dout_b[3]),
        .train_dout    (dout_1p[4]),
        .soft_a_dout   (dout_a[4]),
        .soft_b_dout   (dout_b[4]),
        .mbist_done    (done),
        .mbist_pass    (pass),
        .mbist_refused (refused),
        .mbist_fail    (fail),
        .mbist_cycles  (cycles)
    );

    // The register file sets train_reload in reset and at the end of every
    // run.
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) train_reload <= 1'b1;
        else if (end_pulse) train_reload <= 1'b1;
    end

    // hist0-3 and train are the single-port macros, tapm0-3 and soft the
    // two-port ones. Functional enables stay low.
    genvar g;
    generate
        for (g = 0; g < 5; g++) begin : g_macro
            sram_1p_256x16 u_1p (
                .clk       (clk),
                .func_hold (hold),
                .men       (1'b0),
                .wen       (1'b0),
                .ren       (1'b0),
                .addr      (8'h0),
                .din       (16'h0),
                .dout      (dout_1p[g]),
                .bist_en   (bist_en_a),
                .bist_men  (bist_men),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr),
                .bist_din  (bist_din[15:0])
            );

            sram_2p_256x32 #(.WRITE_PORT(g == 4 ? "A" : "B")) u_2p (
                .clk         (clk),
                .func_hold   (hold),
                .a_men       (1'b0),
                .a_wen       (1'b0),
                .a_ren       (1'b0),
                .a_addr      (8'h0),
                .a_din       (32'h0),
                .a_dout      (dout_a[g]),
                .b_men       (1'b0),
                .b_wen       (1'b0),
                .b_ren       (1'b0),
                .b_addr      (8'h0),
                .b_din       (32'h0),
                .b_dout      (dout_b[g]),
                .a_bist_en   (bist_en_a),
                .a_bist_men  (bist_men),
                .a_bist_wen  (bist_wen),
                .a_bist_ren  (bist_ren),
                .a_bist_addr (bist_addr),
                .a_bist_din  (bist_din),
                .b_bist_en   (bist_en_b),
                .b_bist_men  (bist_men),
                .b_bist_wen  (bist_wen),
                .b_bist_ren  (bist_ren),
                .b_bist_addr (bist_addr),
                .b_bist_din  (bist_din)
            );
        end
    endgenerate

    // Stuck-at-0 cell in tapm1, rewritten on every falling edge
    logic stuck_tapm1 = 1'b0;
    always @(negedge clk) begin
        if (stuck_tapm1) g_macro[1].u_2p.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[130][17] = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Pin-level TAP driver
    // ------------------------------------------------------------------------

    `include "tap_driver.svh"

    // Requests a run and polls busy and done with two-bit scans of
    // MBIST_STATUS, then reads the whole word. The run length in tck is
    // counted from the Update-DR of the request to the first capture that
    // shows done.
    task automatic tap_run(output logic [31:0] word, output int run_tck);
        logic [31:0] poll;
        int          start_tck;
        int          polls;
        load_ir(4'b1000);
        scan(1'b0, 1, 32'h1, word);
        start_tck = update_tck;
        load_ir(4'b1001);
        polls = 0;
        do begin
            scan(1'b0, 2, 32'h0, poll);
            polls++;
            if (polls == 1) check("busy on the first poll", poll[1:0], 2'b01);
        end while (!poll[1] && polls < 400);
        run_tck = capture_tck - start_tck;
        scan(1'b0, 32, 32'h0, word);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    logic [31:0] word;
    int          run_tck;

    initial begin
        trst_n = 1'b0;
        rst_n  = 1'b0;
        tms    = 1'b1;
        tdi    = 1'b0;
        #120;
        trst_n = 1'b1;
        rst_n  = 1'b1;
        tck_idle(2);

        tap_run(word, run_tck);
        $display("FIGURE mbist_cycles %0d", word[28:16]);
        $display("FIGURE mbist_tck %0d", run_tck);
        check("passing run through the TAP", word, {3'b0, 13'd5127, 1'b0, 10'h000, 5'b10110});
        check("run length in tck", run_tck >= 722 && run_tck <= 740, 1'b1);

        stuck_tapm1 = 1'b1;
        tap_run(word, run_tck);
        check("tapm1 fault through the TAP", word, {3'b0, 13'd5127, 1'b0, 10'h020, 5'b10010});

        tck_idle(2);
        if (errors != 0) $fatal(1, "mbist_tap_tb: %0d checks failed", errors);
        $display("mbist_tap_tb: PASS");
        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "mbist_tap_tb: watchdog");
    end

endmodule
