// ============================================================================
// sym_fifo.sv            Soft-symbol queue on u_soft and valid/ready port
// ============================================================================

module sym_fifo (
    input  logic        clk,
    input  logic        rst_n,
    // Test mode, read by the assertions alone
    input  logic        test_mode,
    input  logic        scan_en,
    input  logic        word_valid,
    input  logic [30:0] word,
    input  logic        word_last,
    output logic        sym_valid,
    input  logic        sym_ready,
    output logic [31:0] sym_data,
    input  logic        clear,
    output logic        empty,
    output logic        overflow,
    output logic        queued,
    output logic        soft_a_men,
    output logic        soft_a_wen,
    output logic [7:0]  soft_a_addr,
    output logic [31:0] soft_a_din,
    output logic        soft_b_men,
    output logic        soft_b_ren,
    output logic [7:0]  soft_b_addr,
    input  logic [31:0] soft_b_dout,
    input  logic        mbist_busy
);

    // Words read out of u_soft and not yet moved at the port: the output
    // slots and the reads in flight.
    localparam int SLOTS = 5;

    logic [8:0] stored;
    logic [2:0] outstanding;
    logic       pop;
    logic       read_issue;

    // ------------------------------------------------------------------------
    // Drop rule
    // ------------------------------------------------------------------------

    // A word is counted as held from the cycle after it is accepted until
    // it moves at the port. A word and a move in the same cycle see the count
    // before the move.
    logic [8:0] held;
    logic       full;
    logic       last_place;
    logic       accept;
    logic       drop;
    logic       gap_pending;

    assign held       = stored + {6'b0, outstanding};
    assign full       = held[8];
    assign last_place = held == 9'd255;
    assign accept     = word_valid & ~clear & ~mbist_busy & ~full & (~last_place | word_last);
    assign drop       = word_valid & ~accept;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gap_pending <= 1'b0;
            overflow    <= 1'b0;
            queued      <= 1'b0;
            soft_a_men  <= 1'b0;
        end else begin
            gap_pending <= drop | (gap_pending & ~accept & ~clear);
            overflow    <= drop;
            queued      <= accept;
            soft_a_men  <= accept;
        end
    end

    // ------------------------------------------------------------------------
    // Write port
    // ------------------------------------------------------------------------

    logic [7:0] write_pointer;

    logic clk_write;

    clock_gate u_gate_write (
        .clk     (clk),
        .enable  (accept),
        .scan_en (scan_en),
        .gclk    (clk_write)
    );

    always_ff @(posedge clk_write or negedge rst_n) begin
        if (!rst_n) begin
            soft_a_addr <= '0;
            soft_a_din  <= '0;
        end else begin
            soft_a_addr <= write_pointer;
            soft_a_din  <= {gap_pending, word};
        end
    end

    assign soft_a_wen = soft_a_men;

    // ------------------------------------------------------------------------
    // Read port
    // ------------------------------------------------------------------------

    // The decision uses registers only, so sym_ready, which arrives late in
    // the cycle, reaches nothing but the slots and the counters. Five slots
    // cover the four cycles from a read decision to its word in slot 0.
    logic [7:0] read_pointer;

    assign read_issue = ~clear & ~mbist_busy & (stored != 9'd0) & (outstanding < 3'(SLOTS));

    logic clk_read;

    clock_gate u_gate_read (
        .clk     (clk),
        .enable  (read_issue),
        .scan_en (scan_en),
        .gclk    (clk_read)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            soft_b_men <= 1'b0;
        end else begin
            soft_b_men <= read_issue;
        end
    end

    always_ff @(posedge clk_read or negedge rst_n) begin
        if (!rst_n) begin
            soft_b_addr <= '0;
        end else begin
            soft_b_addr <= read_pointer;
        end
    end

    assign soft_b_ren = soft_b_men;

    // ------------------------------------------------------------------------
    // Pointers
    // ------------------------------------------------------------------------

    // Packed, so that synthesis keeps both pointers as registers behind
    // their own gates.
    logic [0:1][7:0] pointer;
    logic [0:1]      advance;

    assign advance       = {accept, read_issue};
    assign write_pointer = pointer[0];
    assign read_pointer  = pointer[1];

    for (genvar p = 0; p < 2; p++) begin : g_pointer
        logic clk_pointer;

        clock_gate u_gate_pointer (
            .clk     (clk),
            .enable  (clear | advance[p]),
            .scan_en (scan_en),
            .gclk    (clk_pointer)
        );

        always_ff @(posedge clk_pointer or negedge rst_n) begin
            if (!rst_n) begin
                pointer[p] <= '0;
            end else begin
                pointer[p] <= clear ? 8'd0 : pointer[p] + 8'd1;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Counters
    // ------------------------------------------------------------------------

    // clear drops the words in u_soft, which MBIST has overwritten. Words in
    // the slots stay, because a valid word must not be withdrawn.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stored      <= '0;
            outstanding <= '0;
        end else begin
            if (clear) begin
                stored <= '0;
            end else begin
                stored <= stored + {8'b0, accept} - {8'b0, read_issue};
            end
            outstanding <= outstanding + {2'b0, read_issue} - {2'b0, pop};
        end
    end

    assign empty = (stored == 9'd0) & (outstanding == 3'd0);

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------

    // soft_b_dout holds the word of a read in cycle t during cycle t+2.
    logic [1:0] returning;
    logic       arrive;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            returning <= '0;
        end else begin
            returning <= {returning[0], soft_b_men};
        end
    end

    assign arrive = returning[1];

    // ------------------------------------------------------------------------
    // Output slots
    // ------------------------------------------------------------------------

    // Slot 0 drives the port. A move shifts the slots down, and an arriving
    // word fills the first free slot after the shift. Every slot gate takes
    // pop, and so sym_ready, in its enable. These are the block's latest
    // gate enables, and the slots alone can return to hold multiplexers if
    // the layout misses them.
    logic [SLOTS-1:0]       slot_valid;
    logic [SLOTS-1:0][31:0] slot_data;

    assign pop       = slot_valid[0] & sym_ready;
    assign sym_valid = slot_valid[0];
    assign sym_data  = slot_data[0];

    for (genvar i = 0; i < SLOTS; i++) begin : g_slot
        logic        above_valid;
        logic [31:0] above_data;
        logic        below_valid;
        logic        fill_after_move;
        logic        fill_in_place;

        if (i == SLOTS - 1) begin : g_top
            assign above_valid = 1'b0;
            assign above_data  = '0;
        end else begin : g_inner
            assign above_valid = slot_valid[i+1];
            assign above_data  = slot_data[i+1];
        end

        if (i == 0) begin : g_bottom
            assign below_valid = 1'b1;
        end else begin : g_upper
            assign below_valid = slot_valid[i-1];
        end

        assign fill_after_move = arrive & slot_valid[i] & ~above_valid;
        assign fill_in_place   = arrive & ~slot_valid[i] & below_valid;

        logic clk_slot;

        clock_gate u_gate_slot (
            .clk     (clk),
            .enable  (pop | fill_in_place),
            .scan_en (scan_en),
            .gclk    (clk_slot)
        );

        always_ff @(posedge clk_slot or negedge rst_n) begin
            if (!rst_n) begin
                slot_valid[i] <= 1'b0;
                slot_data[i]  <= '0;
            end else if (pop) begin
                slot_valid[i] <= above_valid | fill_after_move;
                slot_data[i]  <= fill_after_move ? soft_b_dout : above_data;
            end else begin
                slot_valid[i] <= 1'b1;
                slot_data[i]  <= soft_b_dout;
            end
        end
    end

    // ------------------------------------------------------------------------
    // Assertions
    // ------------------------------------------------------------------------

    a_slot_room : assert property (@(posedge clk) disable iff (!rst_n || test_mode) arrive |-> ~slot_valid[SLOTS-1] | pop);

endmodule
