// ============================================================================
// smoke_tb.sv            Datapath smoke test of training bursts
// ============================================================================

`timescale 1ns/1ps

module smoke_tb #(
    parameter int LANES = 4
);

    localparam int    PERIOD      = (128 + LANES - 1) / LANES + 4;
    localparam int    SYMBOLS     = 48;
    localparam int    REMOTE      = 3;
    localparam int    AMPLITUDE   = 48;
    localparam real   OFFSET      = 0.20;
    localparam int    MU          = 1;
    localparam int    GAIN_PHASE  = 5;
    localparam int    DESKEW [4]  = '{0, 3, 6, 9};
    localparam int    DMAX        = 9;
    localparam int    WATCHDOG    = 40000;
    localparam int    SHORT       = 4;
    localparam int    SHORT_FIRST = 19;
    localparam int    SHORT_LAST  = 25;

    // ========================================================================
    // Clocks and pins
    // ========================================================================

    logic        clk = 1'b0;
    logic        ring_clk = 1'b0;
    logic        tck = 1'b0;
    logic        rst_n;
    logic        ring_rst_n;
    logic        trst_n;
    logic        smp_valid;
    logic [63:0] smp_data;
    logic        bst_start;
    logic [3:0]  bst_id;
    logic        sym_valid;
    logic        sym_ready;
    logic [31:0] sym_data;
    logic [8:0]  ring_in;
    logic [8:0]  ring_out;
    logic        tms;
    logic        tdi;
    logic        tdo;
    logic [7:0]  scan_out;

    always #3.52 clk = ~clk;
    always #20.0 ring_clk = ~ring_clk;
    always #25.0 tck = ~tck;

    ganga_eq #(
        .LANES (LANES)
    ) dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .smp_valid  (smp_valid),
        .smp_data   (smp_data),
        .bst_start  (bst_start),
        .bst_id     (bst_id),
        .sym_valid  (sym_valid),
        .sym_ready  (sym_ready),
        .sym_data   (sym_data),
        .ring_clk   (ring_clk),
        .ring_rst_n (ring_rst_n),
        .ring_in    (ring_in),
        .ring_out   (ring_out),
        .tck        (tck),
        .tms        (tms),
        .tdi        (tdi),
        .tdo        (tdo),
        .trst_n     (trst_n),
        .test_mode  (1'b0),
        .scan_en    (1'b0),
        .scan_in    (8'h00),
        .scan_out   (scan_out)
    );

    int errors = 0;
    int fault  = 0;
    int cycle  = 0;
    int words  = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    task automatic fail(input string what);
        errors++;
        $display("SMOKE FAIL at cycle %0d: %s", cycle, what);
    endtask

    // ========================================================================
    // Fault injection
    // ========================================================================

    // Each fault breaks one checked rule, so every check can be seen to fail.
    initial begin
        void'($value$plusargs("fault=%d", fault));
        case (fault)
            1: begin
                @(posedge dut.u_lanes.period_start);
                @(posedge clk);
                force dut.u_lanes.g_branch[1].u_branch.e_operand_i = 12'h055;
            end
            2: begin
                wait (dut.u_lanes.issue_valid);
                force dut.u_lanes.seq_tap_own = 1'b1;
                @(posedge clk);
                release dut.u_lanes.seq_tap_own;
            end
            3: begin
                wait (dut.u_mbist.bist_en_a);
                force dut.u_hist2.men_open = 1'b1;
                @(posedge clk);
                @(posedge clk);
                release dut.u_hist2.men_open;
            end
            4: begin
                wait (dut.u_lanes.issue_valid);
                force dut.u_lanes.g_branch[0].u_hist_port.wen = 1'b1;
                force dut.u_lanes.g_branch[0].u_hist_port.ren = 1'b1;
                @(posedge clk);
                release dut.u_lanes.g_branch[0].u_hist_port.wen;
                release dut.u_lanes.g_branch[0].u_hist_port.ren;
            end
            5: begin
                wait (dut.u_lanes.period_start);
                force dut.u_lanes.g_branch[0].u_tap_port.lane_write_data = 32'h0;
            end
            6: begin
                wait (words == 10);
                force dut.u_lanes.u_scheduler.can_start = 1'b0;
                repeat (30) @(posedge clk);
                release dut.u_lanes.u_scheduler.can_start;
            end
            7: begin
                wait (words == SYMBOLS);
                force dut.u_seq_control.next_pending = dut.u_seq_control.pending_valid;
            end
            default: begin
            end
        endcase
    end

    // ========================================================================
    // Memory port rules
    // ========================================================================

    // One access per port and cycle, no lane access while the sequencer owns
    // the tap ports, and no sample lost in a history write buffer.
    always @(posedge clk) begin
        if (dut.core_rst_n) begin
            for (int b = 0; b < 4; b++) begin
                if (dut.hist_wen[b] && dut.hist_ren[b]) begin
                    fail($sformatf("history %0d read and write in one cycle", b));
                end
            end
            for (int b = 0; b < 4; b++) begin
                if (dut.u_lanes.seq_tap_own && (dut.u_lanes.issue_branch[b] || dut.u_lanes.lane_tap_write[b])) begin
                    fail($sformatf("lane access to tap memory %0d while the sequencer owns it", b));
                end
                if (!dut.u_lanes.seq_tap_own && (dut.seq_tap_read[b] || dut.seq_tap_write[b])) begin
                    fail($sformatf("sequencer access to tap memory %0d during a run", b));
                end
            end
        end
    end

    generate
        for (genvar b = 0; b < 4; b++) begin : g_buffer_check
            always @(posedge clk) begin
                if (dut.core_rst_n && dut.u_lanes.g_branch[b].u_hist_port.sample_valid
                    && dut.u_lanes.g_branch[b].u_hist_port.fill == 2'd2
                    && !dut.u_lanes.g_branch[b].u_hist_port.write_now) begin
                    fail($sformatf("history write buffer %0d overflow", b));
                end
            end
        end
    endgenerate

    // ========================================================================
    // Error operand
    // ========================================================================

    generate
        for (genvar b = 0; b < 4; b++) begin : g_operand_check
            logic [23:0] previous;

            always @(posedge clk) begin
                previous <= {dut.u_lanes.g_branch[b].u_branch.e_operand_i,
                             dut.u_lanes.g_branch[b].u_branch.e_operand_q};
                if (dut.core_rst_n && cycle > 2
                    && previous != {dut.u_lanes.g_branch[b].u_branch.e_operand_i,
                                    dut.u_lanes.g_branch[b].u_branch.e_operand_q}
                    && !$past(dut.u_lanes.e_copy)) begin
                    fail($sformatf("error operand of branch %0d changed outside a period start", b));
                end
            end
        end
    endgenerate

    // ========================================================================
    // Memory enables around BIST enable changes
    // ========================================================================

    logic [9:0] macro_men;
    logic [1:0] bist_enable;
    logic [1:0] bist_enable_seen;
    logic [9:0] macro_men_seen;
    int         bist_edges = 0;

    assign macro_men = {dut.u_soft.a_men_open | dut.u_soft.b_men_open,
                        dut.u_train.men_open,
                        dut.u_tapm3.a_men_open | dut.u_tapm3.b_men_open,
                        dut.u_tapm2.a_men_open | dut.u_tapm2.b_men_open,
                        dut.u_tapm1.a_men_open | dut.u_tapm1.b_men_open,
                        dut.u_tapm0.a_men_open | dut.u_tapm0.b_men_open,
                        dut.u_hist3.men_open,
                        dut.u_hist2.men_open,
                        dut.u_hist1.men_open,
                        dut.u_hist0.men_open};
    assign bist_enable = {dut.bist_en_b, dut.bist_en_a};

    always @(posedge clk) begin
        bist_enable_seen <= bist_enable;
        macro_men_seen   <= macro_men | {10{dut.bist_men}};
        if (dut.core_rst_n && cycle > 2 && bist_enable != bist_enable_seen) begin
            bist_edges += $countones(bist_enable ^ bist_enable_seen);
            if (macro_men_seen != 10'd0 || macro_men != 10'd0 || dut.bist_men) begin
                fail("memory enable high beside a BIST enable change");
            end
        end
    end

    // ========================================================================
    // Ring access
    // ========================================================================

    task automatic ring_access(input logic write, input logic [15:0] addr,
                               input logic [31:0] data, output logic done);
        logic [7:0] frame [7];
        logic [7:0] reply [7];
        int         count;
        frame[0] = {1'b0, write, 6'd0};
        frame[1] = addr[15:8];
        frame[2] = addr[7:0];
        frame[3] = data[31:24];
        frame[4] = data[23:16];
        frame[5] = data[15:8];
        frame[6] = data[7:0];
        for (int i = 0; i < 7; i++) begin
            @(posedge ring_clk);
            ring_in <= {i == 0, frame[i]};
        end
        @(posedge ring_clk);
        ring_in <= 9'h000;
        count = 0;
        while (!ring_out[8] && count < 40) begin
            @(posedge ring_clk);
            count++;
        end
        for (int i = 0; i < 7; i++) begin
            reply[i] = ring_out[7:0];
            @(posedge ring_clk);
        end
        done = reply[0][7:6] == 2'b10;
        repeat (10) @(posedge ring_clk);
    endtask

    task automatic ring_write(input logic [15:0] addr, input logic [31:0] data);
        logic done;
        ring_access(1'b1, addr, data, done);
        if (!done) begin
            fail($sformatf("ring write to 0x%04h not done", addr));
        end
    endtask

    // ========================================================================
    // TAP
    // ========================================================================

    task automatic tap_step(input logic mode, input logic data);
        @(negedge tck);
        tms = mode;
        tdi = data;
        @(posedge tck);
    endtask

    task automatic tap_ir(input logic [3:0] code);
        tap_step(1'b1, 1'b0);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        for (int i = 0; i < 4; i++) begin
            tap_step(i == 3, code[i]);
        end
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
    endtask

    task automatic tap_dr_bit(input logic value);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b0, 1'b0);
        tap_step(1'b1, value);
        tap_step(1'b1, 1'b0);
        tap_step(1'b0, 1'b0);
    endtask

    // ========================================================================
    // Stimulus
    // ========================================================================

    // Symbol n sits on the odd sample 2n - 7 + d_b of branch b, where the cold
    // centre tap reads it. The input is turned by OFFSET radians and scaled
    // below the reference, so the phase loop and the taps both have work.
    logic [1:0] symbol_bits [SYMBOLS + 8];

    function automatic logic [15:0] sample_word(input int index, input int branch);
        int  n;
        real i_value;
        real q_value;
        int  i_int;
        int  q_int;
        n = index + 7 - DESKEW[branch];
        if (n < 0 || n % 2 != 0 || n / 2 >= SYMBOLS + 8) begin
            return 16'h0000;
        end
        i_value = symbol_bits[n / 2][1] ? -1.0 : 1.0;
        q_value = symbol_bits[n / 2][0] ? -1.0 : 1.0;
        i_int   = $rtoi(AMPLITUDE * (i_value * $cos(OFFSET) - q_value * $sin(OFFSET)));
        q_int   = $rtoi(AMPLITUDE * (i_value * $sin(OFFSET) + q_value * $cos(OFFSET)));
        return {i_int[7:0], q_int[7:0]};
    endfunction

    int last_word = 0;

    task automatic send_burst(input logic [3:0] remote, input int symbols);
        @(posedge clk);
        bst_start <= 1'b1;
        bst_id    <= remote;
        for (int j = 0; j < 2 * symbols + DMAX; j++) begin
            int wait_cycles;
            wait_cycles = ((j + 1) * PERIOD + 1) / 2 - (j * PERIOD + 1) / 2;
            smp_valid <= 1'b1;
            for (int b = 0; b < 4; b++) begin
                smp_data[16*b +: 16] <= sample_word(j, b);
            end
            @(posedge clk);
            bst_start <= 1'b0;
            smp_valid <= 1'b0;
            repeat (wait_cycles - 1) @(posedge clk);
        end
    endtask

    int dump = 0;

    initial begin
        void'($value$plusargs("dump=%d", dump));
    end

    always @(posedge clk) begin
        if (dump != 0 && dut.smp_valid_q && dut.u_seq_input.push) begin
            $display("BEAT %016h", dut.smp_data_q);
        end
        if (dump != 0 && sym_valid && sym_ready) begin
            $display("WORD %08h", sym_data);
        end
    end

    always @(posedge clk) begin
        if (sym_valid && sym_ready && words < SYMBOLS) begin
            if (words >= 2 && cycle - last_word != PERIOD) begin
                fail($sformatf("soft symbol %0d came %0d cycles after the last, not %0d",
                               words, cycle - last_word, PERIOD));
            end
            if (sym_data[27:24] != 4'(REMOTE) || sym_data[28] != (words == 0)
                || sym_data[29] != (words == SYMBOLS - 1) || !sym_data[30]) begin
                fail($sformatf("soft symbol %0d flags 0x%02h", words, sym_data[31:24]));
            end
            last_word <= cycle;
        end
        if (sym_valid && sym_ready) begin
            words <= words + 1;
        end
    end

    // Short bursts after the first, each word checked against the remote
    // of its burst
    int         short_words = 0;
    logic [3:0] short_remotes [$];
    logic       overrun_seen = 1'b0;

    always @(posedge clk) begin
        if (sym_valid && sym_ready && words >= SYMBOLS) begin
            if (short_remotes.size() == 0 || sym_data[27:24] != short_remotes[0]
                || sym_data[28] != (short_words % SHORT == 0)
                || sym_data[29] != (short_words % SHORT == SHORT - 1) || !sym_data[30]) begin
                fail($sformatf("short burst word %0d flags 0x%02h", short_words, sym_data[31:24]));
            end
            if (short_words % SHORT == SHORT - 1 && short_remotes.size() != 0) begin
                void'(short_remotes.pop_front());
            end
            short_words <= short_words + 1;
        end
        if (dut.ev_input_overrun) begin
            overrun_seen <= 1'b1;
        end
    end

    // ========================================================================
    // Error monitor
    // ========================================================================

    int err_count = 0;
    int err_early = 0;
    int err_late  = 0;
    int phase_early = 0;
    int phase_late  = 0;

    function automatic int magnitude(input logic [11:0] value);
        return value[11] ? -$signed(value) : $signed(value);
    endfunction

    always @(posedge clk) begin
        if (dut.err_valid) begin
            for (int b = 0; b < 4; b++) begin
                int e;
                int p;
                e = magnitude(dut.err_i[12*b +: 12]) + magnitude(dut.err_q[12*b +: 12]);
                p = magnitude(dut.phase_err[12*b +: 12]);
                if (err_count < 8) begin
                    err_early   += e;
                    phase_early += p;
                end else if (err_count >= SYMBOLS - 8) begin
                    err_late   += e;
                    phase_late += p;
                end
            end
            err_count <= err_count + 1;
        end
    end

    // ========================================================================
    // Guard and loop timing
    // ========================================================================

    int last_beat     = 0;
    int last_start    = 0;
    int last_product  = 0;
    int last_z        = 0;
    int last_error    = 0;
    int last_update   = 0;
    int writeback_go  = 0;
    int writeback_end = 0;
    int idle_again    = 0;
    int loop_worst    = 0;
    int product_cycle = 0;

    always @(posedge clk) begin
        if (dut.smp_valid_q && dut.u_seq_input.push) begin
            last_beat <= cycle - 1;
        end
        if (dut.period_start && dut.period_index == 12'(SYMBOLS - 1)) begin
            last_start <= cycle;
        end
        if (dut.u_lanes.f_prod_valid[3] && dut.u_lanes.f_prod_tap[3] == 4'd15) begin
            last_product  <= cycle;
            product_cycle <= cycle;
        end
        if (dut.z_valid) begin
            last_z <= cycle;
        end
        if (dut.err_valid) begin
            last_error <= cycle;
            if (cycle + 1 - product_cycle > loop_worst) begin
                loop_worst <= cycle + 1 - product_cycle;
            end
        end
        if (dut.u_derot.phase_pop) begin
            last_update <= cycle;
        end
        if (dut.writeback_start) begin
            writeback_go <= cycle;
        end
        if (dut.writeback_done) begin
            writeback_end <= cycle;
        end
        if (dut.u_seq_control.state == 2'd0 && $past(dut.u_seq_control.state) == 2'd3) begin
            idle_again <= cycle;
        end
    end

    // ========================================================================
    // Sequence
    // ========================================================================

    initial begin
        rst_n      = 1'b0;
        ring_rst_n = 1'b0;
        trst_n     = 1'b0;
        smp_valid  = 1'b0;
        smp_data   = 64'd0;
        bst_start  = 1'b0;
        bst_id     = 4'd0;
        sym_ready  = 1'b1;
        ring_in    = 9'h000;
        tms        = 1'b1;
        tdi        = 1'b0;
        for (int n = 0; n < SYMBOLS + 8; n++) begin
            symbol_bits[n] = 2'($urandom_range(3));
        end
        repeat (8) @(posedge ring_clk);
        rst_n      = 1'b1;
        ring_rst_n = 1'b1;
        trst_n     = 1'b1;
        repeat (8) @(posedge ring_clk);

        // Registers and training references
        ring_write(16'h0002, {7'd0, 9'(SYMBOLS), 4'd0, 12'(SYMBOLS)});
        ring_write(16'h0003, {11'd0, 5'd31, 2'd0, 6'd40, 3'd0, 5'(GAIN_PHASE)});
        ring_write(16'h0004, {3'd0, 5'(DESKEW[3]), 3'd0, 5'(DESKEW[2]), 3'd0, 5'(DESKEW[1]), 3'd0, 5'(DESKEW[0])});
        for (int n = 0; n < SYMBOLS; n++) begin
            logic [15:0] reference;
            reference = {symbol_bits[n][1] ? 8'hC0 : 8'h40, symbol_bits[n][0] ? 8'hC0 : 8'h40};
            if (dump != 0) begin
                $display("REF %0d %04h", n, reference);
            end
            ring_write(16'h8000 + 16'(n), {16'd0, reference});
        end
        ring_write(16'h0001, {20'd0, 4'd8, 4'(MU), 4'b0101});

        // Burst at the full input rate
        send_burst(4'(REMOTE), SYMBOLS);

        wait (words == SYMBOLS || cycle > WATCHDOG);
        wait (!dut.seq_busy || cycle > WATCHDOG);
        repeat (4) @(posedge clk);

        if (dump != 0) begin
            for (int w = 0; w < 256; w++) begin
                $display("MEM %0d %08h %08h %08h %08h", w,
                         dut.u_tapm0.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w],
                         dut.u_tapm1.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w],
                         dut.u_tapm2.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w],
                         dut.u_tapm3.u_macro.i_SRAM_2P_behavioral_bm_bist.mem_arr[w]);
            end
        end

        // Results of the burst
        if (words != SYMBOLS) begin
            fail($sformatf("%0d soft symbols, expected %0d", words, SYMBOLS));
        end
        if (err_count != SYMBOLS) begin
            fail($sformatf("%0d error words, expected %0d", err_count, SYMBOLS));
        end
        if (!(err_late * 2 < err_early)) begin
            fail($sformatf("branch errors did not shrink: %0d then %0d", err_early, err_late));
        end
        if (!(phase_late * 2 < phase_early)) begin
            fail($sformatf("phase errors did not shrink: %0d then %0d", phase_early, phase_late));
        end
        if (!dut.cache_valid[REMOTE]) begin
            fail("valid flag of the remote not set by the write-back");
        end
        $display("SMOKE symbols %0d, branch error %0d to %0d, phase error %0d to %0d",
                 words, err_early, err_late, phase_early, phase_late);
        $display("SMOKE loop %0d cycles from the last product to the staged error", loop_worst);
        $display("SMOKE guard beat %0d, start +%0d, product +%0d, z +%0d, error +%0d, update +%0d, write-back +%0d to +%0d, idle +%0d",
                 last_beat, last_start - last_beat, last_product - last_beat, last_z - last_beat,
                 last_error - last_beat, last_update - last_beat, writeback_go - last_beat,
                 writeback_end - last_beat, idle_again - last_beat);
        if (loop_worst > 10) begin
            fail($sformatf("decision loop of %0d cycles", loop_worst));
        end

        // Short bursts, each strobed so that the sequencer sees the strobe
        // 19 to 25 cycles after the write-back of the one before it starts.
        // That covers the last five write-back steps and the first two idle
        // cycles.
        ring_write(16'h0002, {7'd0, 9'(SHORT), 4'd0, 12'(SHORT)});
        short_remotes.push_back(4'd7);
        send_burst(4'd7, SHORT);
        for (int offset = SHORT_FIRST; offset <= SHORT_LAST; offset++) begin
            logic [3:0] remote;
            remote = (offset % 2 == 0) ? 4'(REMOTE) : 4'd7;
            @(posedge clk iff (dut.writeback_start || cycle > WATCHDOG));
            repeat (offset - 2) @(posedge clk);
            short_remotes.push_back(remote);
            send_burst(remote, SHORT);
        end
        wait (short_words == SHORT * (SHORT_LAST - SHORT_FIRST + 2) || cycle > WATCHDOG);
        wait (!dut.seq_busy || cycle > WATCHDOG);
        repeat (4) @(posedge clk);
        if (short_words != SHORT * (SHORT_LAST - SHORT_FIRST + 2)) begin
            fail($sformatf("%0d words from the short bursts, expected %0d",
                           short_words, SHORT * (SHORT_LAST - SHORT_FIRST + 2)));
        end
        if (overrun_seen) begin
            fail("raw-beat queue overrun in the short bursts");
        end

        // MBIST with the block disabled
        ring_write(16'h0001, 32'd0);
        tap_step(1'b0, 1'b0);
        tap_ir(4'b1000);
        tap_dr_bit(1'b1);
        wait (dut.mbist_busy || cycle > WATCHDOG);
        wait (!dut.mbist_busy || cycle > WATCHDOG);
        repeat (4) @(posedge clk);
        if (bist_edges != 4) begin
            fail($sformatf("%0d BIST enable changes, expected 4", bist_edges));
        end
        if (!dut.mbist_pass) begin
            fail("MBIST did not pass");
        end
        if (dut.cache_valid != 12'd0) begin
            fail("valid flags not cleared at the end of MBIST");
        end

        if (cycle > WATCHDOG) begin
            fail("watchdog");
        end
        $display("SMOKE cycles %0d", cycle);
        if (errors == 0) begin
            $display("SMOKE PASS");
        end else begin
            $display("SMOKE FAIL, %0d errors", errors);
        end
        $finish;
    end

endmodule
