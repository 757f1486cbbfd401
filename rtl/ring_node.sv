// ============================================================================
// ring_node.sv           Register ring node and its crossing into clk
// ============================================================================

module ring_node (
    input  logic        ring_clk,
    input  logic        ring_rst_n,
    input  logic [8:0]  ring_in,
    output logic [8:0]  ring_out,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    output logic        bus_req,
    output logic        bus_write,
    output logic [15:0] bus_addr,
    output logic [31:0] bus_wdata,
    input  logic        bus_ack,
    input  logic        bus_ok,
    input  logic [31:0] bus_rdata
);

    localparam int         LATENCY     = 12;
    localparam logic [4:0] SPACING     = 5'd16;
    localparam logic [1:0] OP_DONE     = 2'b10;
    localparam logic [1:0] OP_NOT_DONE = 2'b11;

    // ------------------------------------------------------------------------
    // Frame parser
    // ------------------------------------------------------------------------

    logic       marker;
    logic [1:0] in_op;
    logic [5:0] in_hop;
    logic       access;
    logic       for_node;
    logic [2:0] byte_count;
    logic       in_frame;
    logic       spacing_ok;
    logic       link_idle;
    logic [4:0] gap;
    logic       frame_node;
    logic       frame_write;
    logic       frame_open;
    logic       frame_end;

    assign marker     = ring_in[8];
    assign in_op      = ring_in[7:6];
    assign in_hop     = ring_in[5:0];
    assign access     = ~in_op[1];
    assign for_node   = marker & access & (in_hop == 6'd0);
    assign in_frame   = ~marker & (byte_count != 3'd0);
    assign spacing_ok = gap == SPACING;
    assign frame_end  = in_frame & (byte_count == 3'd6) & frame_node;

    // frame_node marks a frame for this node, frame_open one that was
    // accepted at its first byte and whose address and data are loaded.
    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            byte_count  <= 3'd0;
            gap         <= SPACING;
            frame_node  <= 1'b0;
            frame_write <= 1'b0;
            frame_open  <= 1'b0;
        end else begin
            if (marker) begin
                byte_count <= 3'd1;
            end else if (in_frame) begin
                byte_count <= (byte_count == 3'd6) ? 3'd0 : byte_count + 3'd1;
            end

            if (for_node) begin
                gap <= 5'd1;
            end else if (!spacing_ok) begin
                gap <= gap + 5'd1;
            end

            if (marker) begin
                frame_node  <= for_node;
                frame_write <= in_op[0];
                frame_open  <= for_node & spacing_ok & link_idle;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Address and data bytes
    // ------------------------------------------------------------------------

    // Bytes 1 and 2 carry the address, bytes 3 to 6 the data, high byte
    // first. The last byte's gate opens at a count of 6 or 7. No frame
    // reaches 7.
    //
    // The request word (bus_write, bus_addr, bus_wdata) takes no ring reset,
    // so an access handed to the core keeps the word of its frame. It loads
    // only through gates that frame_open opens, and a ring reset closes them,
    // so a marker that arrives during the reset cannot change it either.
    logic       load_byte;
    logic [5:0] take_byte;
    logic [5:0] clk_byte;

    assign load_byte = in_frame & frame_open;

    for (genvar n = 0; n < 6; n++) begin : g_byte
        if (n == 5) begin : g_last
            assign take_byte[n] = load_byte & (byte_count >= 3'd6);
        end else begin : g_inner
            assign take_byte[n] = load_byte & (byte_count == 3'(n + 1));
        end

        clock_gate u_gate_byte (
            .clk     (ring_clk),
            .enable  (take_byte[n]),
            .scan_en (scan_en),
            .gclk    (clk_byte[n])
        );
    end

    always_ff @(posedge clk_byte[0]) begin
        bus_write <= frame_write;
    end

    for (genvar n = 0; n < 2; n++) begin : g_addr
        always_ff @(posedge clk_byte[n]) begin
            bus_addr[15 - 8*n -: 8] <= ring_in[7:0];
        end
    end

    for (genvar n = 0; n < 4; n++) begin : g_data
        always_ff @(posedge clk_byte[n + 2]) begin
            bus_wdata[31 - 8*n -: 8] <= ring_in[7:0];
        end
    end

    // ------------------------------------------------------------------------
    // Request and response deadline
    // ------------------------------------------------------------------------

    // The request goes out with byte 6 and the answer is taken five edges
    // later, as byte 0 moves into the last stage. An answer that has not
    // arrived by then is given as not done and the request is withdrawn.
    logic        req;
    logic        ack_ring;
    logic [LATENCY-8:0] exec_pipe;
    logic        exec_open;
    logic        exec_read;
    logic        exec_now;
    logic        answered;
    logic        hold_ok;
    logic [31:0] hold_rdata;

    assign link_idle = ~req & ~ack_ring;
    assign exec_now  = exec_pipe[LATENCY-8];
    assign answered  = exec_now & exec_open & ack_ring;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            req       <= 1'b0;
            exec_pipe <= '0;
            exec_open <= 1'b0;
            exec_read <= 1'b0;
        end else begin
            exec_pipe <= {exec_pipe[LATENCY-9:0], frame_end};

            if (frame_end) begin
                exec_open <= frame_open;
                exec_read <= ~frame_write;
            end

            if (frame_end & frame_open) begin
                req <= 1'b1;
            end else if (exec_now) begin
                req <= 1'b0;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Forward path
    // ------------------------------------------------------------------------

    // A read or write for another node has its hop count decreased on entry.
    // At the deadline byte 0 and, for a read, bytes 3 to 6 are replaced as
    // they move into the last stage and stages 8 to 5.
    logic [8:0]  pipe [LATENCY];
    logic [8:0]  entry;
    logic [1:0]  answer_op;
    logic [31:0] answer_data;

    assign entry       = (marker & access & (in_hop != 6'd0)) ? {ring_in[8:6], in_hop - 6'd1} : ring_in;
    assign answer_op   = (answered & hold_ok) ? OP_DONE : OP_NOT_DONE;
    assign answer_data = answered ? hold_rdata : 32'h0;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            for (int i = 0; i < LATENCY; i++) begin
                pipe[i] <= 9'h0;
            end
        end else begin
            pipe[0] <= entry;
            for (int i = 1; i < LATENCY; i++) begin
                pipe[i] <= pipe[i-1];
            end

            if (exec_now) begin
                pipe[LATENCY-1] <= {1'b1, answer_op, 6'd0};
                if (exec_read) begin
                    pipe[LATENCY-4] <= {1'b0, answer_data[31:24]};
                    pipe[LATENCY-5] <= {1'b0, answer_data[23:16]};
                    pipe[LATENCY-6] <= {1'b0, answer_data[15:8]};
                    pipe[LATENCY-7] <= {1'b0, answer_data[7:0]};
                end
            end
        end
    end

    assign ring_out = pipe[LATENCY-1];

    // ------------------------------------------------------------------------
    // Crossing into clk
    // ------------------------------------------------------------------------

    // The clk side of the handshake takes no core reset, so a core reset
    // neither loses an answer on its way back nor replays a request. The ring
    // reset clears the synchronizer and ack_flag through the link reset, but
    // not req_level and req_seen, from which bus_req is taken. It can only
    // make req_level fall, a cycle before bus_req and req_seen take it, so no
    // order or timing of its clears raises a second request. An access is
    // handed to the core on the edge at which req_level rises.
    logic link_rst_n;
    logic req_clk;
    logic req_level;
    logic req_seen;
    logic pending;
    logic take_answer;
    logic answer_taken;
    logic ack_flag;

    reset_sync u_link_reset (
        .clk       (clk),
        .rst_n_in  (ring_rst_n),
        .test_mode (test_mode),
        .rst_n_out (link_rst_n)
    );

    sync_2ff u_req_sync (
        .clk   (clk),
        .rst_n (link_rst_n),
        .d     (req),
        .q     (req_clk)
    );

    always_ff @(posedge clk) begin
        req_level <= req_clk;
        req_seen  <= req_level;
    end

    // answer_taken is set with the held answer and cleared by the core
    // reset, so ack_flag rises only for an answer that was held whole.
    always_ff @(posedge clk or negedge link_rst_n) begin
        if (!link_rst_n) begin
            ack_flag <= 1'b0;
        end else begin
            ack_flag <= req_clk & (ack_flag | answer_taken);
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            bus_req      <= 1'b0;
            pending      <= 1'b0;
            answer_taken <= 1'b0;
        end else begin
            bus_req      <= req_level & ~req_seen;
            pending      <= (bus_req | pending) & ~bus_ack;
            answer_taken <= take_answer;
        end
    end

    assign take_answer = bus_ack & (pending | bus_req);

    logic clk_answer;

    clock_gate u_gate_answer (
        .clk     (clk),
        .enable  (take_answer),
        .scan_en (scan_en),
        .gclk    (clk_answer)
    );

    always_ff @(posedge clk_answer) begin
        hold_ok    <= bus_ok;
        hold_rdata <= bus_ok ? bus_rdata : 32'h0;
    end

    sync_2ff u_ack_sync (
        .clk   (ring_clk),
        .rst_n (ring_rst_n),
        .d     (ack_flag),
        .q     (ack_ring)
    );

endmodule
