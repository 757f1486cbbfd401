// ============================================================================
// derot_phase_queue.sv   Phase errors awaiting their loop update
// ============================================================================

module derot_phase_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        flush,
    input  logic        push,
    input  logic [47:0] push_phase,
    input  logic        pop,
    output logic        head_valid,
    output logic [47:0] head_phase
);

    // Four places: update n is applied before sample 2n + 9 + dmax, and
    // symbol n + 4 cannot be scheduled before that sample is in history.
    logic [47:0] phase [0:3];
    logic [1:0]  read_ptr;
    logic [1:0]  write_ptr;
    logic [2:0]  count;
    logic        accept;
    logic        remove;

    assign accept = push && count != 3'd4;
    assign remove = pop && count != 3'd0;

    always_ff @(posedge clk) begin
        if (accept) begin
            phase[write_ptr] <= push_phase;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr  <= 2'd0;
            write_ptr <= 2'd0;
            count     <= 3'd0;
        end else if (flush) begin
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
    assign head_phase = phase[read_ptr];

endmodule
