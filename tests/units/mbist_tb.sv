// ============================================================================
// mbist_tb.sv            Unit testbench of the MBIST controller
// ============================================================================

`timescale 1ns/1ps

module mbist_tb;

    localparam int RUN_CYCLES = 5127;

    logic clk = 1'b0;
    always #3.52 clk = ~clk;

    logic rst_n;
    int   errors = 0;

    task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
        if (seen !== expected) begin
            errors++;
            $display("FAIL %s at %0t: 0x%0h, expected 0x%0h", what, $time, seen, expected);
        end
    endtask

    // ------------------------------------------------------------------------
    // Controller
    // ------------------------------------------------------------------------

    logic        start;
    logic        allowed;
    logic        busy;
    logic        end_pulse;
    logic        hold;
    logic        bist_en_a;
    logic        bist_en_b;
    logic        bist_men;
    logic        bist_wen;
    logic        bist_ren;
    logic [7:0]  bist_addr;
    logic [31:0] bist_din;
    logic        done;
    logic        pass;
    logic        refused;
    logic [9:0]  fail;
    logic [12:0] cycles;

    logic [15:0] hist_dout [4];
    logic [15:0] train_dout;
    logic [31:0] tapm_a_dout [4];
    logic [31:0] tapm_b_dout [4];
    logic [31:0] soft_a_dout;
    logic [31:0] soft_b_dout;

    mbist_controller u_dut (
        .clk           (clk),
        .rst_n         (rst_n),
        .scan_en       (1'b0),
        .mbist_start   (start),
        .mbist_allowed (allowed),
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
        .hist0_dout    (hist_dout[0]),
        .hist1_dout    (hist_dout[1]),
        .hist2_dout    (hist_dout[2]),
        .hist3_dout    (hist_dout[3]),
        .tapm0_a_dout  (tapm_a_dout[0]),
        .tapm0_b_dout  (tapm_b_dout[0]),
        .tapm1_a_dout  (tapm_a_dout[1]),
        .tapm1_b_dout  (tapm_b_dout[1]),
        .tapm2_a_dout  (tapm_a_dout[2]),
        .tapm2_b_dout  (tapm_b_dout[2]),
        .tapm3_a_dout  (tapm_a_dout[3]),
        .tapm3_b_dout  (tapm_b_dout[3]),
        .train_dout    (train_dout),
        .soft_a_dout   (soft_a_dout),
        .soft_b_dout   (soft_b_dout),
        .mbist_done    (done),
        .mbist_pass    (pass),
        .mbist_refused (refused),
        .mbist_fail    (fail),
        .mbist_cycles  (cycles)
    );

    // ------------------------------------------------------------------------
    // Macros with functional traffic
    // ------------------------------------------------------------------------

    // While a run is busy every functional port sees random reads and
    // writes, which func_hold must keep away from the macros.
    logic        traffic;
    logic        f_men, f_wen, f_ren;
    logic        f_access;
    logic [7:0]  f_addr;
    logic [31:0] f_din;

    assign f_men = traffic & busy & f_access;

    always @(posedge clk) begin
        f_access <= $urandom_range(3) != 0;
        f_wen  <= $urandom_range(1);
        f_ren  <= $urandom_range(1);
        f_addr <= 8'($urandom);
        f_din  <= $urandom;
    end

    genvar g;
    generate
        for (g = 0; g < 4; g++) begin : g_branch
            sram_1p_256x16 u_hist (
                .clk       (clk),
                .func_hold (hold),
                .men       (f_men),
                .wen       (f_wen),
                .ren       (f_ren),
                .addr      (f_addr),
                .din       (f_din[15:0]),
                .dout      (hist_dout[g]),
                .bist_en   (bist_en_a),
                .bist_men  (bist_men),
                .bist_wen  (bist_wen),
                .bist_ren  (bist_ren),
                .bist_addr (bist_addr),
                .bist_din  (bist_din[15:0])
            );

            sram_2p_256x32 #(.WRITE_PORT("B")) u_tapm (
                .clk         (clk),
                .func_hold   (hold),
                .a_men       (f_men),
                .a_wen       (f_wen),
                .a_ren       (f_ren),
                .a_addr      (f_addr),
                .a_din       (f_din),
                .a_dout      (tapm_a_dout[g]),
                .b_men       (f_men),
                .b_wen       (f_wen),
                .b_ren       (f_ren),
                .b_addr      (~f_addr),
                .b_din       (~f_din),
                .b_dout      (tapm_b_dout[g]),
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

    sram_1p_256x16 u_train (
        .clk       (clk),
        .func_hold (hold),
        .men       (f_men),
        .wen       (f_wen),
        .ren       (f_ren),
        .addr      (f_addr),
        .din       (f_din[15:0]),
        .dout      (train_dout),
        .bist_en   (bist_en_a),
        .bist_men  (bist_men),
        .bist_wen  (bist_wen),
        .bist_ren  (bist_ren),
        .bist_addr (bist_addr),
        .bist_din  (bist_din[15:0])
    );

    sram_2p_256x32 #(.WRITE_PORT("A")) u_soft (
        .clk         (clk),
        .func_hold   (hold),
        .a_men       (f_men),
        .a_wen       (f_wen),
        .a_ren       (f_ren),
        .a_addr      (f_addr),
        .a_din       (f_din),
        .a_dout      (soft_a_dout),
        .b_men       (f_men),
        .b_wen       (f_wen),
        .b_ren       (f_ren),
        .b_addr      (~f_addr),
        .b_din       (~f_din),
        .b_dout      (soft_b_dout),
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

    // ------------------------------------------------------------------------
    // Enable rule at the macro pins
    // ------------------------------------------------------------------------

    // Ports 0 to 9 are the A ports of hist0-3, tapm0-3, train and soft, and
    // ports 10 to 14 the B ports of tapm0-3 and soft.
    logic [14:0] pin_bist_en;
    logic [14:0] pin_quiet;
    logic [14:0] pin_bist_op;
    logic [14:0] pin_bist_write;

    assign pin_bist_en = {
        u_soft.u_macro.B_BIST_EN, g_branch[3].u_tapm.u_macro.B_BIST_EN,
        g_branch[2].u_tapm.u_macro.B_BIST_EN, g_branch[1].u_tapm.u_macro.B_BIST_EN,
        g_branch[0].u_tapm.u_macro.B_BIST_EN,
        u_soft.u_macro.A_BIST_EN, u_train.u_macro.A_BIST_EN,
        g_branch[3].u_tapm.u_macro.A_BIST_EN, g_branch[2].u_tapm.u_macro.A_BIST_EN,
        g_branch[1].u_tapm.u_macro.A_BIST_EN, g_branch[0].u_tapm.u_macro.A_BIST_EN,
        g_branch[3].u_hist.u_macro.A_BIST_EN, g_branch[2].u_hist.u_macro.A_BIST_EN,
        g_branch[1].u_hist.u_macro.A_BIST_EN, g_branch[0].u_hist.u_macro.A_BIST_EN
    };

    assign pin_quiet = ~{
        u_soft.u_macro.B_MEN | u_soft.u_macro.B_BIST_MEN,
        g_branch[3].u_tapm.u_macro.B_MEN | g_branch[3].u_tapm.u_macro.B_BIST_MEN,
        g_branch[2].u_tapm.u_macro.B_MEN | g_branch[2].u_tapm.u_macro.B_BIST_MEN,
        g_branch[1].u_tapm.u_macro.B_MEN | g_branch[1].u_tapm.u_macro.B_BIST_MEN,
        g_branch[0].u_tapm.u_macro.B_MEN | g_branch[0].u_tapm.u_macro.B_BIST_MEN,
        u_soft.u_macro.A_MEN | u_soft.u_macro.A_BIST_MEN,
        u_train.u_macro.A_MEN | u_train.u_macro.A_BIST_MEN,
        g_branch[3].u_tapm.u_macro.A_MEN | g_branch[3].u_tapm.u_macro.A_BIST_MEN,
        g_branch[2].u_tapm.u_macro.A_MEN | g_branch[2].u_tapm.u_macro.A_BIST_MEN,
        g_branch[1].u_tapm.u_macro.A_MEN | g_branch[1].u_tapm.u_macro.A_BIST_MEN,
        g_branch[0].u_tapm.u_macro.A_MEN | g_branch[0].u_tapm.u_macro.A_BIST_MEN,
        g_branch[3].u_hist.u_macro.A_MEN | g_branch[3].u_hist.u_macro.A_BIST_MEN,
        g_branch[2].u_hist.u_macro.A_MEN | g_branch[2].u_hist.u_macro.A_BIST_MEN,
        g_branch[1].u_hist.u_macro.A_MEN | g_branch[1].u_hist.u_macro.A_BIST_MEN,
        g_branch[0].u_hist.u_macro.A_MEN | g_branch[0].u_hist.u_macro.A_BIST_MEN
    };

    assign pin_bist_op = pin_bist_en & {
        u_soft.u_macro.B_BIST_MEN, g_branch[3].u_tapm.u_macro.B_BIST_MEN,
        g_branch[2].u_tapm.u_macro.B_BIST_MEN, g_branch[1].u_tapm.u_macro.B_BIST_MEN,
        g_branch[0].u_tapm.u_macro.B_BIST_MEN,
        u_soft.u_macro.A_BIST_MEN, u_train.u_macro.A_BIST_MEN,
        g_branch[3].u_tapm.u_macro.A_BIST_MEN, g_branch[2].u_tapm.u_macro.A_BIST_MEN,
        g_branch[1].u_tapm.u_macro.A_BIST_MEN, g_branch[0].u_tapm.u_macro.A_BIST_MEN,
        g_branch[3].u_hist.u_macro.A_BIST_MEN, g_branch[2].u_hist.u_macro.A_BIST_MEN,
        g_branch[1].u_hist.u_macro.A_BIST_MEN, g_branch[0].u_hist.u_macro.A_BIST_MEN
    };

    assign pin_bist_write = pin_bist_op & {
        u_soft.u_macro.B_BIST_WEN, g_branch[3].u_tapm.u_macro.B_BIST_WEN,
        g_branch[2].u_tapm.u_macro.B_BIST_WEN, g_branch[1].u_tapm.u_macro.B_BIST_WEN,
        g_branch[0].u_tapm.u_macro.B_BIST_WEN,
        u_soft.u_macro.A_BIST_WEN, u_train.u_macro.A_BIST_WEN,
        g_branch[3].u_tapm.u_macro.A_BIST_WEN, g_branch[2].u_tapm.u_macro.A_BIST_WEN,
        g_branch[1].u_tapm.u_macro.A_BIST_WEN, g_branch[0].u_tapm.u_macro.A_BIST_WEN,
        g_branch[3].u_hist.u_macro.A_BIST_WEN, g_branch[2].u_hist.u_macro.A_BIST_WEN,
        g_branch[1].u_hist.u_macro.A_BIST_WEN, g_branch[0].u_hist.u_macro.A_BIST_WEN
    };

    logic [14:0] prior_bist_en = '0;
    logic [14:0] prior_quiet   = '1;
    logic        rule_armed    = 1'b0;
    int          en_changes    = 0;
    int          bist_writes [15];
    int          bist_reads  [15];

    always @(posedge clk) begin
        if (rule_armed) begin
            for (int p = 0; p < 15; p++) begin
                if (pin_bist_en[p] !== prior_bist_en[p]) begin
                    en_changes++;
                    if (!(prior_quiet[p] && pin_quiet[p])) begin
                        errors++;
                        $display("FAIL enable rule on port %0d at %0t", p, $time);
                    end
                end
                if (pin_bist_op[p]) begin
                    if (pin_bist_write[p]) bist_writes[p]++;
                    else bist_reads[p]++;
                end
            end
        end
        prior_bist_en <= pin_bist_en;
        prior_quiet   <= pin_quiet;
    end

    // ------------------------------------------------------------------------
    // March reference
    // ------------------------------------------------------------------------

    // The expected operations of one phase, in order, as write flag, data
    // and address. Port A of hist0 and port B of tapm0 are compared with it.
    typedef struct packed {
        logic       write;
        logic       data;
        logic [7:0] address;
    } march_op_t;

    march_op_t march [2560];
    int        march_a = 0;
    int        march_b = 0;

    initial begin
        int n;
        n = 0;
        for (int a = 0; a < 256; a++) march[n++] = '{1'b1, 1'b0, 8'(a)};
        for (int a = 0; a < 256; a++) begin
            march[n++] = '{1'b0, 1'b0, 8'(a)};
            march[n++] = '{1'b1, 1'b1, 8'(a)};
        end
        for (int a = 0; a < 256; a++) begin
            march[n++] = '{1'b0, 1'b1, 8'(a)};
            march[n++] = '{1'b1, 1'b0, 8'(a)};
        end
        for (int a = 255; a >= 0; a--) begin
            march[n++] = '{1'b0, 1'b0, 8'(a)};
            march[n++] = '{1'b1, 1'b1, 8'(a)};
        end
        for (int a = 255; a >= 0; a--) begin
            march[n++] = '{1'b0, 1'b1, 8'(a)};
            march[n++] = '{1'b1, 1'b0, 8'(a)};
        end
        for (int a = 0; a < 256; a++) march[n++] = '{1'b0, 1'b0, 8'(a)};
    end

    always @(posedge clk) begin
        if (rule_armed && pin_bist_op[0]) begin
            if (march_a < 2560) begin
                march_op_t op;
                op = march[march_a];
                if (g_branch[0].u_hist.u_macro.A_BIST_WEN !== op.write ||
                    g_branch[0].u_hist.u_macro.A_BIST_ADDR !== op.address ||
                    (op.write && g_branch[0].u_hist.u_macro.A_BIST_DIN !== {16{op.data}})) begin
                    errors++;
                    $display("FAIL March op %0d on port A: wen %b addr %0d din %h", march_a,
                             g_branch[0].u_hist.u_macro.A_BIST_WEN,
                             g_branch[0].u_hist.u_macro.A_BIST_ADDR,
                             g_branch[0].u_hist.u_macro.A_BIST_DIN);
                end
            end
            march_a++;
        end
        if (rule_armed && pin_bist_op[10]) begin
            if (march_b < 2560) begin
                march_op_t op;
                op = march[march_b];
                if (g_branch[0].u_tapm.u_macro.B_BIST_WEN !== op.write ||
                    g_branch[0].u_tapm.u_macro.B_BIST_ADDR !== op.address ||
                    (op.write && g_branch[0].u_tapm.u_macro.B_BIST_DIN !== {32{op.data}})) begin
                    errors++;
                    $display("FAIL March op %0d on port B", march_b);
                end
            end
            march_b++;
        end
    end

    // ------------------------------------------------------------------------
    // Faults
    // ------------------------------------------------------------------------

    // Stuck cells are rewritten on every falling edge, so every read at a
    // rising edge sees the stuck value.
    logic stuck_hist2;
    logic stuck_train;

    always @(negedge clk) begin
        if (stuck_hist2) g_branch[2].u_hist.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[77][3] = 1'b1;
        if (stuck_train) u_train.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[200][15] = 1'b0;
    end

    // ------------------------------------------------------------------------
    // Run helpers
    // ------------------------------------------------------------------------

    int         busy_cycles;
    int         end_pulses;
    int         readback;
    always @(posedge clk) begin
        if (busy) busy_cycles++;
        if (end_pulse) end_pulses++;
    end

    task automatic pulse_start();
        @(posedge clk);
        #1;
        start = 1'b1;
        @(posedge clk);
        #1;
        start = 1'b0;
    endtask

    task automatic clear_counts();
        busy_cycles = 0;
        end_pulses  = 0;
        en_changes  = 0;
        march_a     = 0;
        march_b     = 0;
        for (int p = 0; p < 15; p++) begin
            bist_writes[p] = 0;
            bist_reads[p]  = 0;
        end
    endtask

    task automatic run_to_done(input string name, input logic [9:0] expected_fail);
        clear_counts();
        pulse_start();
        check({name, ": busy after start"}, busy, 1'b1);
        while (busy) @(posedge clk);
        #1;
        $display("%s: done %b pass %b fail %03h cycles %0d", name, done, pass, fail, cycles);
        check({name, ": done"}, done, 1'b1);
        check({name, ": pass"}, pass, expected_fail == 10'h0);
        check({name, ": fail bits"}, fail, expected_fail);
        check({name, ": refused"}, refused, 1'b0);
        check({name, ": cycles register"}, cycles, RUN_CYCLES);
        check({name, ": busy cycles"}, busy_cycles, RUN_CYCLES);
        check({name, ": end pulses"}, end_pulses, 1);
        check({name, ": BIST_EN changes"}, en_changes, 30);
        check({name, ": March ops on port A"}, march_a, 2560);
        check({name, ": March ops on port B"}, march_b, 2560);
        for (int p = 0; p < 15; p++) begin
            check({name, ": BIST writes"}, bist_writes[p], 1280);
            check({name, ": BIST reads"}, bist_reads[p], 1280);
        end
        check({name, ": func_hold released"}, hold, 1'b0);
    endtask

    // ------------------------------------------------------------------------
    // Sequence
    // ------------------------------------------------------------------------

    initial begin
        rst_n       = 1'b0;
        start       = 1'b0;
        allowed     = 1'b0;
        traffic     = 1'b0;
        stuck_hist2 = 1'b0;
        stuck_train = 1'b0;
        repeat (4) @(posedge clk);
        #1;
        rst_n      = 1'b1;
        traffic    = 1'b1;
        rule_armed = 1'b1;
        repeat (4) @(posedge clk);
        check("idle after reset", {done, refused, busy, hold}, 4'b0000);

        // Refused while the datapath is busy
        pulse_start();
        repeat (2) @(posedge clk);
        #1;
        check("refused when not allowed", refused, 1'b1);
        check("no run when not allowed", {busy, hold, bist_en_a}, 3'b000);

        // Refused when a strobe lands in the start cycle
        allowed = 1'b1;
        @(posedge clk);
        #1;
        start = 1'b1;
        @(posedge clk);
        #1;
        start   = 1'b0;
        allowed = 1'b0;
        check("busy in the confirm cycle", busy, 1'b1);
        @(posedge clk);
        #1;
        check("confirm refuses", {refused, busy, hold, bist_en_a}, 4'b1000);
        allowed = 1'b1;

        // Passing run with traffic on every functional port
        run_to_done("pass run", 10'h000);
        $display("FIGURE mbist_cycles %0d", cycles);

        // March C- ends with zeros in every word
        traffic = 1'b0;
        @(posedge clk);
        #1;
        force f_men = 1'b1;
        force f_wen = 1'b0;
        force f_ren = 1'b1;
        for (readback = 0; readback < 256; readback += 51) begin
            force f_addr = 8'(readback);
            repeat (3) @(posedge clk);
            #1;
            check("hist3 word after run", hist_dout[3], 16'h0);
            check("tapm2 word after run", tapm_a_dout[2], 32'h0);
            check("soft word after run", soft_b_dout, 32'h0);
        end
        release f_men;
        release f_wen;
        release f_ren;
        release f_addr;
        traffic = 1'b1;

        // Stuck-at-1 cell in hist2
        stuck_hist2 = 1'b1;
        run_to_done("hist2 stuck-at-1", 10'h004);
        stuck_hist2 = 1'b0;

        // Stuck-at-0 cell in train
        stuck_train = 1'b1;
        run_to_done("train stuck-at-0", 10'h100);
        stuck_train = 1'b0;

        // Port B read path of tapm3 stuck at 1, seen only in the B phase
        force g_branch[3].u_tapm.b_macro_dout[5] = 1'b1;
        fork
            run_to_done("tapm3 port B stuck-at-1", 10'h080);
            begin
                @(posedge bist_en_b);
                #1;
                check("tapm3 port A phase clean", fail[7], 1'b0);
            end
        join
        release g_branch[3].u_tapm.b_macro_dout[5];

        // A start during a run is refused and the run goes on
        clear_counts();
        pulse_start();
        repeat (100) @(posedge clk);
        pulse_start();
        @(posedge clk);
        #1;
        check("start during run refused", refused, 1'b1);
        check("run continues", busy, 1'b1);
        while (busy) @(posedge clk);
        #1;
        check("run after a refused start passes", {done, pass, fail}, {2'b11, 10'h0});
        check("refused stays set", refused, 1'b1);

        // Core reset stops a run
        clear_counts();
        pulse_start();
        repeat (1000) @(posedge clk);
        #1;
        rule_armed = 1'b0;
        rst_n      = 1'b0;
        #1;
        check("reset stops the run", {busy, hold, bist_en_a, bist_en_b, bist_men}, 5'b00000);
        check("reset clears status", {done, refused, fail}, 12'h000);
        repeat (4) @(posedge clk);
        #1;
        rst_n = 1'b1;
        check("no end pulse after a reset", end_pulses, 0);
        repeat (2) @(posedge clk);
        rule_armed = 1'b1;
        run_to_done("run after reset", 10'h000);

        repeat (4) @(posedge clk);
        if (errors != 0) $fatal(1, "mbist_tb: %0d checks failed", errors);
        $display("mbist_tb: PASS");
        $finish;
    end

    initial begin
        #2ms;
        $fatal(1, "mbist_tb: watchdog");
    end

endmodule
