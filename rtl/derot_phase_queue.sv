// ============================================================================
// derot_phase_queue.sv   Phase errors awaiting their loop update
// ============================================================================

module derot_phase_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        flush,
    input  logic        save,
    input  logic        restore,
    input  logic        push,
    input  logic [47:0] push_phase,
    input  logic        pop,
    output logic        head_valid,
    output logic [47:0] head_phase
);

    // Four places: update n is applied before sample 2n + 9 + dmax, and
    // symbol n + 4 cannot be scheduled before that sample is in history.
    // Packed, so that synthesis keeps each entry as registers behind its
    // own clock gate.
    logic [0:3][47:0] phase;
    logic [1:0]  read_ptr;
    logic [1:0]  write_ptr;
    logic [2:0]  count;
    logic        accept;
    logic        remove;

    assign accept = push && count != 3'd4;
    assign remove = pop && count != 3'd0;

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
                phase[e] <= push_phase;
            end
        end
    endgenerate

    // Restore returns every entry removed since the save. Entries are never
    // written over in between, because no more than four updates can be
    // outstanding from the save on.
    logic [1:0] saved_ptr;
    logic [2:0] removed;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_ptr  <= 2'd0;
            write_ptr <= 2'd0;
            count     <= 3'd0;
            saved_ptr <= 2'd0;
            removed   <= 3'd0;
        end else if (flush) begin
            read_ptr  <= 2'd0;
            write_ptr <= 2'd0;
            count     <= 3'd0;
            removed   <= 3'd0;
        end else begin
            if (accept) begin
                write_ptr <= write_ptr + 2'd1;
            end
            if (restore) begin
                read_ptr <= saved_ptr;
                count    <= count + {2'd0, accept} + removed;
                removed  <= 3'd0;
            end else begin
                if (remove) begin
                    read_ptr <= read_ptr + 2'd1;
                end
                count <= count + {2'd0, accept} - {2'd0, remove};
                if (save) begin
                    saved_ptr <= read_ptr;
                    removed   <= 3'd0;
                end else begin
                    removed <= removed + {2'd0, remove};
                end
            end
        end
    end

    assign head_valid = count != 3'd0;
    assign head_phase = phase[read_ptr];

endmodule
