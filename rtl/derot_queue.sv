// ============================================================================
// derot_queue.sv         Raw-beat queue of four tagged beats
// ============================================================================

module derot_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        push,
    input  logic [63:0] push_beat,
    input  logic [3:0]  push_tag,
    input  logic        pop,
    output logic        head_valid,
    output logic [63:0] head_beat,
    output logic [3:0]  head_tag,
    output logic        overrun
);

    // Packed, so that synthesis keeps each entry as registers behind its
    // own clock gate.
    logic [0:3][63:0] beat;
    logic [0:3][3:0]  tag;
    logic [1:0]  read_ptr;
    logic [1:0]  write_ptr;
    logic [2:0]  count;
    logic        accept;
    logic        remove;

    // A beat that finds four entries is dropped, even in the cycle of a pop.
    assign accept  = push && count != 3'd4;
    assign remove  = pop && count != 3'd0;
    assign overrun = push && count == 3'd4;

    genvar e;
    generate
        for (e = 0; e < 4; e = e + 1) begin : g_entry
            logic clk_entry;

            clock_gate u_gate_entry (
                .clk     (clk),
                .enable  (accept && write_ptr == 2'(e)),
                .scan_en (scan_en),
                .gclk    (clk_entry)
            );

            always_ff @(posedge clk_entry) begin
                beat[e] <= push_beat;
                tag[e]  <= push_tag;
            end
        end
    endgenerate

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr  <= 2'd0;
            write_ptr <= 2'd0;
            count     <= 3'd0;
        end else begin
            if (accept) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (remove) begin
                read_ptr <= read_ptr + 2'd1;
            end
            count <= count + {2'd0, accept} - {2'd0, remove};
        end
    end

    assign head_valid = count != 3'd0;
    assign head_beat  = beat[read_ptr];
    assign head_tag   = tag[read_ptr];

endmodule
