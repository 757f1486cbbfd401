// ============================================================================
// mrc_train.sv           Training reference reads and ring port of u_train
// ============================================================================

module mrc_train (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        mbist_busy,
    input  logic [8:0]  cfg_train_len,
    input  logic        period_start,
    input  logic [11:0] period_index,
    input  logic        reference_select,
    output logic [15:0] reference,
    output logic        train_men,
    output logic        train_wen,
    output logic        train_ren,
    output logic [7:0]  train_addr,
    output logic [15:0] train_din,
    input  logic [15:0] train_dout,
    input  logic        train_ring_req,
    input  logic        train_ring_write,
    input  logic [7:0]  train_ring_addr,
    input  logic [15:0] train_ring_wdata,
    output logic        train_ring_ack,
    output logic        train_ring_ok,
    output logic [15:0] train_ring_rdata
);

    // ------------------------------------------------------------------------
    // Port arbitration
    // ------------------------------------------------------------------------

    // The reference read of a period takes the port in the cycle of its hint.
    // A ring access in that cycle waits one cycle, which is enough because
    // hints are a period apart.
    logic        reference_read;
    logic        ring_pending;
    logic        ring_wanted;
    logic        ring_issue;
    logic        held_write;
    logic [7:0]  held_addr;
    logic [15:0] held_wdata;
    logic        ring_write;
    logic [7:0]  ring_addr;
    logic [15:0] ring_wdata;
    logic        access;

    assign reference_read = period_start & (period_index < {3'b000, cfg_train_len});
    assign ring_wanted    = train_ring_req | ring_pending;
    assign ring_issue     = ring_wanted & ~reference_read;
    assign ring_write     = ring_pending ? held_write : train_ring_write;
    assign ring_addr      = ring_pending ? held_addr : train_ring_addr;
    assign ring_wdata     = ring_pending ? held_wdata : train_ring_wdata;

    // An access decided while MBIST runs never reaches the macro, but a ring
    // access is still answered, with train_ring_ok low.
    assign access = (reference_read | ring_issue) & ~mbist_busy;

    logic clk_held;

    clock_gate u_gate_held (
        .clk     (clk),
        .enable  (train_ring_req),
        .scan_en (scan_en),
        .gclk    (clk_held)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_pending <= 1'b0;
        end else begin
            ring_pending <= ring_wanted & reference_read;
        end
    end

    always_ff @(posedge clk_held or negedge rst_n) begin
        if (!rst_n) begin
            held_write <= 1'b0;
            held_addr  <= '0;
            held_wdata <= '0;
        end else begin
            held_write <= train_ring_write;
            held_addr  <= train_ring_addr;
            held_wdata <= train_ring_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Memory port registers
    // ------------------------------------------------------------------------

    logic clk_addr;
    logic clk_data;

    clock_gate u_gate_addr (
        .clk     (clk),
        .enable  (reference_read | ring_issue),
        .scan_en (scan_en),
        .gclk    (clk_addr)
    );

    clock_gate u_gate_data (
        .clk     (clk),
        .enable  (ring_issue),
        .scan_en (scan_en),
        .gclk    (clk_data)
    );

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            train_men <= 1'b0;
            train_wen <= 1'b0;
            train_ren <= 1'b0;
        end else begin
            train_men <= access;
            train_wen <= access & ~reference_read & ring_write;
            train_ren <= access & (reference_read | ~ring_write);
        end
    end

    always_ff @(posedge clk_addr or negedge rst_n) begin
        if (!rst_n) begin
            train_addr <= '0;
        end else begin
            train_addr <= reference_read ? period_index[7:0] : ring_addr;
        end
    end

    always_ff @(posedge clk_data or negedge rst_n) begin
        if (!rst_n) begin
            train_din <= '0;
        end else begin
            train_din <= ring_wdata;
        end
    end

    // ------------------------------------------------------------------------
    // Read return
    // ------------------------------------------------------------------------

    // Data of an access in cycle t is on train_dout in cycle t+2, which is
    // the third stage of these shift registers.
    logic [2:0] return_reference;
    logic [2:0] return_parity;
    logic [2:0] return_ring;
    logic [2:0] return_ring_ok;
    logic [15:0] reference_even;
    logic [15:0] reference_odd;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            return_reference <= '0;
            return_parity    <= '0;
            return_ring      <= '0;
            return_ring_ok   <= '0;
        end else begin
            return_reference <= {return_reference[1:0], reference_read & ~mbist_busy};
            return_parity    <= {return_parity[1:0], period_index[0]};
            return_ring      <= {return_ring[1:0], ring_issue};
            return_ring_ok   <= {return_ring_ok[1:0], ring_issue & ~mbist_busy};
        end
    end

    logic clk_even;
    logic clk_odd;

    clock_gate u_gate_even (
        .clk     (clk),
        .enable  (return_reference[2] & ~return_parity[2]),
        .scan_en (scan_en),
        .gclk    (clk_even)
    );

    clock_gate u_gate_odd (
        .clk     (clk),
        .enable  (return_reference[2] & return_parity[2]),
        .scan_en (scan_en),
        .gclk    (clk_odd)
    );

    always_ff @(posedge clk_even or negedge rst_n) begin
        if (!rst_n) begin
            reference_even <= '0;
        end else begin
            reference_even <= train_dout;
        end
    end

    always_ff @(posedge clk_odd or negedge rst_n) begin
        if (!rst_n) begin
            reference_odd <= '0;
        end else begin
            reference_odd <= train_dout;
        end
    end

    // Symbols n and n+1 can both be in flight, so one reference is kept for
    // each parity of the symbol index.
    assign reference        = reference_select ? reference_odd : reference_even;
    assign train_ring_ack   = return_ring[2];
    assign train_ring_ok    = return_ring_ok[2];
    assign train_ring_rdata = train_dout;

endmodule
