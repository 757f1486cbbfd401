// ============================================================================
// seq_cache.sv           Cache load, write-back and ring access to taps
// ============================================================================

module seq_cache (
    input  logic         clk,
    input  logic         rst_n,
    // Test mode, read by the assertions alone
    input  logic        test_mode,
    input  logic         scan_en,

    // Control
    input  logic [3:0]   remote,
    input  logic         cold,
    input  logic         load_start,
    input  logic         cancel,
    output logic         load_loop,
    output logic         load_done,
    input  logic         writeback_start,
    output logic         writeback_done,

    // Ring access
    input  logic         ring_allowed,
    input  logic         tap_ring_req,
    input  logic         tap_ring_write,
    input  logic [1:0]   tap_ring_branch,
    input  logic [7:0]   tap_ring_word,
    input  logic [31:0]  tap_ring_wdata,
    output logic         tap_ring_ack,
    output logic         tap_ring_ok,
    output logic [31:0]  tap_ring_rdata,
    output logic         ring_busy,
    output logic         ring_clear,
    output logic [3:0]   ring_clear_remote,

    // Tap memories
    output logic [3:0]   tap_read,
    output logic [7:0]   tap_read_addr,
    output logic [3:0]   tap_write,
    output logic [7:0]   tap_write_addr,
    output logic [127:0] tap_write_data,
    input  logic [127:0] tap_dout,

    // Loop state
    output logic         nco_load,
    output logic [95:0]  load_theta,
    output logic [159:0] load_freq,
    output logic [95:0]  load_drift,
    input  logic [95:0]  theta,
    input  logic [159:0] freq,
    input  logic [95:0]  drift,
    output logic         weight_load,
    output logic [47:0]  weight_load_value,
    input  logic [47:0]  weight
);

    localparam logic [1:0] MODE_NONE      = 2'd0;
    localparam logic [1:0] MODE_WARM      = 2'd1;
    localparam logic [1:0] MODE_COLD      = 2'd2;
    localparam logic [1:0] MODE_WRITEBACK = 2'd3;

    logic [1:0] mode;
    logic [4:0] step;

    // ------------------------------------------------------------------------
    // Step counter
    // ------------------------------------------------------------------------

    // A sequence issues its first access in the cycle of its start, so the
    // loop state of a warm load reaches the NCOs six cycles after the strobe.
    logic [1:0] active_mode;
    logic [4:0] active_step;
    logic       last_step;

    always_comb begin
        if (load_start) begin
            active_mode = cold ? MODE_COLD : MODE_WARM;
            active_step = 5'd0;
        end else if (writeback_start) begin
            active_mode = MODE_WRITEBACK;
            active_step = 5'd0;
        end else if (cancel) begin
            active_mode = MODE_NONE;
            active_step = 5'd0;
        end else begin
            active_mode = mode;
            active_step = step;
        end
    end

    assign last_step = (active_mode == MODE_COLD && active_step == 5'd16)
                    || (active_mode != MODE_COLD && active_step == 5'd23);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mode <= MODE_NONE;
            step <= 5'd0;
        end else if (active_mode == MODE_NONE || last_step) begin
            mode <= MODE_NONE;
            step <= 5'd0;
        end else begin
            mode <= active_mode;
            step <= active_step + 5'd1;
        end
    end

    assign load_done      = (active_mode == MODE_WARM || active_mode == MODE_COLD) && last_step;
    assign writeback_done = active_mode == MODE_WRITEBACK && last_step;

    // ------------------------------------------------------------------------
    // Word addresses
    // ------------------------------------------------------------------------

    logic [7:0] loop_base;
    logic [3:0] cache_row;

    assign loop_base = 8'd208 + {2'd0, remote, 2'd0};
    assign cache_row = remote + 4'd1;

    // ------------------------------------------------------------------------
    // Loop state words read at a warm load
    // ------------------------------------------------------------------------

    // Packed, so that synthesis keeps both words as registers behind their
    // own clock gates.
    logic [0:1][0:3][31:0] loop_word;

    logic clk_loop [0:1];

    clock_gate u_gate_loop_0 (
        .clk     (clk),
        .enable  (active_mode == MODE_WARM && active_step == 5'd3),
        .scan_en (scan_en),
        .gclk    (clk_loop[0])
    );

    clock_gate u_gate_loop_1 (
        .clk     (clk),
        .enable  (active_mode == MODE_WARM && active_step == 5'd4),
        .scan_en (scan_en),
        .gclk    (clk_loop[1])
    );

    always_ff @(posedge clk_loop[0]) begin
        for (int b = 0; b < 4; b++) begin
            loop_word[0][b] <= tap_dout[32*b +: 32];
        end
    end

    always_ff @(posedge clk_loop[1]) begin
        for (int b = 0; b < 4; b++) begin
            loop_word[1][b] <= tap_dout[32*b +: 32];
        end
    end

    logic loaded;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            loaded <= 1'b0;
        end else if (active_mode == MODE_NONE || active_mode == MODE_WRITEBACK || load_start) begin
            loaded <= 1'b0;
        end else if (nco_load) begin
            loaded <= 1'b1;
        end
    end

    // Theta and the weight are taken from the capture registers in the cycle
    // after their reads arrive, the other words from loop_word.
    assign nco_load    = (active_mode == MODE_WARM && active_step == 5'd5) || (active_mode == MODE_COLD && active_step == 5'd0);
    assign weight_load = (active_mode == MODE_WARM && active_step == 5'd6) || (active_mode == MODE_COLD && active_step == 5'd0);
    assign load_loop   = loaded;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_loop
            logic cold_mode;

            assign cold_mode = active_mode == MODE_COLD;

            assign load_freq[40*b +: 40]          = cold_mode ? 40'd0 : {loop_word[0][b], loop_word[1][b][31:24]};
            assign load_drift[24*b +: 24]         = cold_mode ? 24'd0 : loop_word[1][b][23:0];
            assign load_theta[24*b +: 24]         = cold_mode ? 24'd0 : tap_dout[32*b +: 24];
            assign weight_load_value[12*b +: 12]  = cold_mode ? 12'd512 : tap_dout[32*b +: 12];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Tap word conversion
    // ------------------------------------------------------------------------

    function automatic logic [11:0] round_cache(input logic signed [15:0] tap);
        logic signed [16:0] rounded;
        logic signed [12:0] shifted;
        rounded = 17'(tap) + 17'sd8;
        shifted = 13'(rounded >>> 4);
        if (shifted > 13'sd2047) begin
            round_cache = 12'h7FF;
        end else if (shifted < -13'sd2048) begin
            round_cache = 12'h800;
        end else begin
            round_cache = shifted[11:0];
        end
    endfunction

    logic [127:0] warm_taps;
    logic [127:0] cached_taps;
    logic [127:0] loop_words;
    logic [1:0]   loop_index;

    assign loop_index = 2'(active_step - 5'd19);

    generate
        for (b = 0; b < 4; b = b + 1) begin : g_convert
            logic [31:0] word;

            assign word = tap_dout[32*b +: 32];

            assign warm_taps[32*b +: 32]   = {word[23:12], 4'd0, word[11:0], 4'd0};
            assign cached_taps[32*b +: 32] = {8'd0, round_cache(word[31:16]), round_cache(word[15:0])};

            always_comb begin
                case (loop_index)
                    2'd0:    loop_words[32*b +: 32] = freq[40*b + 8 +: 32];
                    2'd1:    loop_words[32*b +: 32] = {freq[40*b +: 8], drift[24*b +: 24]};
                    2'd2:    loop_words[32*b +: 32] = {8'd0, theta[24*b +: 24]};
                    default: loop_words[32*b +: 32] = {20'd0, weight[12*b +: 12]};
                endcase
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Ring access
    // ------------------------------------------------------------------------

    logic       ring_read;
    logic       ring_write;
    logic [2:0] ring_pipe;
    logic [1:0] ring_branch;

    assign ring_read  = tap_ring_req && ring_allowed && !tap_ring_write;
    assign ring_write = tap_ring_req && ring_allowed && tap_ring_write;
    assign ring_busy  = tap_ring_req || ring_pipe != 3'd0;

    // A ring write into a cached tap or loop-state word takes the remote's
    // valid flag away, because the entry then mixes two writers.
    assign ring_clear        = ring_write && tap_ring_word >= 8'd16;
    assign ring_clear_remote = (tap_ring_word >= 8'd208) ? 4'(tap_ring_word[7:2] - 6'd52)
                                                         : tap_ring_word[7:4] - 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_pipe    <= 3'd0;
            ring_branch  <= 2'd0;
            tap_ring_ack <= 1'b0;
            tap_ring_ok  <= 1'b0;
        end else begin
            ring_pipe <= {ring_pipe[1:0], ring_read};
            if (ring_read) begin
                ring_branch <= tap_ring_branch;
            end
            tap_ring_ack <= (tap_ring_req && !ring_read) || ring_pipe[2];
            tap_ring_ok  <= ring_write || ring_pipe[2];
        end
    end

    always_ff @(posedge clk) begin
        tap_ring_rdata <= ring_pipe[2] ? tap_dout[32*ring_branch +: 32] : 32'd0;
    end

    // ------------------------------------------------------------------------
    // Port requests
    // ------------------------------------------------------------------------

    always_comb begin
        tap_read       = 4'b0000;
        tap_read_addr  = 8'd0;
        tap_write      = 4'b0000;
        tap_write_addr = 8'd0;
        tap_write_data = 128'd0;

        case (active_mode)
            MODE_WARM: begin
                if (active_step < 5'd4) begin
                    tap_read      = 4'b1111;
                    tap_read_addr = loop_base + {6'd0, active_step[1:0]};
                end else if (active_step < 5'd20) begin
                    tap_read      = 4'b1111;
                    tap_read_addr = {cache_row, 4'(active_step - 5'd4)};
                end
                if (active_step >= 5'd7 && active_step < 5'd23) begin
                    tap_write      = 4'b1111;
                    tap_write_addr = {4'd0, 4'(active_step - 5'd7)};
                    tap_write_data = warm_taps;
                end
            end
            MODE_COLD: begin
                if (active_step < 5'd16) begin
                    tap_write      = 4'b1111;
                    tap_write_addr = {4'd0, active_step[3:0]};
                    tap_write_data = (active_step == 5'd8) ? {4{16'd2048, 16'd0}} : 128'd0;
                end
            end
            MODE_WRITEBACK: begin
                if (active_step < 5'd16) begin
                    tap_read      = 4'b1111;
                    tap_read_addr = {4'd0, active_step[3:0]};
                end
                if (active_step >= 5'd3 && active_step < 5'd19) begin
                    tap_write      = 4'b1111;
                    tap_write_addr = {cache_row, 4'(active_step - 5'd3)};
                    tap_write_data = cached_taps;
                end else if (active_step >= 5'd19 && active_step < 5'd23) begin
                    tap_write      = 4'b1111;
                    tap_write_addr = loop_base + {6'd0, loop_index};
                    tap_write_data = loop_words;
                end
            end
            default: begin
                if (ring_read) begin
                    tap_read[tap_ring_branch] = 1'b1;
                    tap_read_addr             = tap_ring_word;
                end
                // The word is placed by a compare per branch, not by an
                // indexed part-select, because Verilator simulates the
                // Verilog that Yosys writes for that select wrongly.
                if (ring_write) begin
                    tap_write[tap_ring_branch] = 1'b1;
                    tap_write_addr             = tap_ring_word;
                    for (int b = 0; b < 4; b++) begin
                        if (tap_ring_branch == 2'(b)) begin
                            tap_write_data[32*b +: 32] = tap_ring_wdata;
                        end
                    end
                end
            end
        endcase
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    // An accepted ring access must reach the ports, so no sequence may run
    // in its cycle.
    a_ring_port : assert property (@(posedge clk) disable iff (!rst_n || test_mode)
        ring_read || ring_write |-> active_mode == MODE_NONE);

endmodule
