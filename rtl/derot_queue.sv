// ============================================================================
// derot_queue.sv         Raw-beat queue of four tagged beats
// ============================================================================

module derot_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        push,
    input  logic [63:0] push_beat,
    input  logic [3:0]  push_tag,
    input  logic        pop,
    output logic        head_valid,
    output logic [63:0] head_beat,
    output logic [3:0]  head_tag,
    output logic        overrun
);

    logic [63:0] beat [0:3];
    logic [3:0]  tag  [0:3];
    logic [1:0]  read_ptr;
    logic [1:0]  write_ptr;
    logic [2:0]  count;
    logic        accept;
    logic        remove;

    // A beat that finds four entries is dropped, even in the cycle of a pop.
    assign accept  = push && count != 3'd4;
    assign remove  = pop && count != 3'd0;
    assign overrun = push && count == 3'd4;

    always_ff @(posedge clk) begin
        if (accept) begin
            beat[write_ptr] <= push_beat;
            tag[write_ptr]  <= push_tag;
        end
    end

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
