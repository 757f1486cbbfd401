// ============================================================================
// lane_hist_port.sv      History memory port of one branch
// ============================================================================

module lane_hist_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic        burst_start,

    input  logic        read_req,
    input  logic [4:0]  read_offset,
    input  logic [2:0]  read_kind,
    input  logic [13:0] read_point,

    input  logic        reserve,
    input  logic        sample_valid,
    input  logic [15:0] sample,
    output logic        room,
    output logic        empty,
    output logic [13:0] written,

    output logic        men,
    output logic        wen,
    output logic        ren,
    output logic [7:0]  addr,
    output logic [15:0] din,
    output logic [2:0]  dout_kind,
    output logic        dout_zero
);

    // ------------------------------------------------------------------------
    // Write buffer
    // ------------------------------------------------------------------------

    // Two places, because at eight lanes the port is free for writes only in
    // the two reserved cycles at the end of each period. Packed, so that
    // synthesis keeps both places as registers behind their own gates.
    logic [0:1][15:0] buffer;
    logic [13:0] written_count;
    logic [1:0]  fill;
    logic [1:0]  credit;
    logic        write_now;

    assign write_now = !read_req && (fill != 2'd0);

    // A write requested in this cycle reaches the macro before any read that
    // a period starting next cycle can issue.
    assign written = written_count + {13'd0, write_now};
    assign room      = (credit < 2'd2);
    assign empty     = (credit == 2'd0);

    logic       push_slot;
    logic       push_low;
    logic       push_high;

    assign push_slot = (fill - {1'b0, write_now}) != 2'd0;
    assign push_low  = sample_valid && !push_slot;
    assign push_high = sample_valid && push_slot;

    logic clk_low;
    logic clk_high;

    clock_gate u_gate_low (
        .clk     (clk),
        .enable  (write_now || push_low),
        .scan_en (scan_en),
        .gclk    (clk_low)
    );

    clock_gate u_gate_high (
        .clk     (clk),
        .enable  (push_high),
        .scan_en (scan_en),
        .gclk    (clk_high)
    );

    always_ff @(posedge clk_low) begin
        buffer[0] <= push_low ? sample : buffer[1];
    end

    always_ff @(posedge clk_high) begin
        buffer[1] <= sample;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill   <= 2'd0;
            credit <= 2'd0;
        end else begin
            fill   <= fill + {1'b0, sample_valid} - {1'b0, write_now};
            credit <= credit + {1'b0, reserve} - {1'b0, write_now};
        end
    end

    // ------------------------------------------------------------------------
    // Addresses
    // ------------------------------------------------------------------------

    logic [7:0]         write_addr;
    logic [7:0]         base;
    logic [7:0]         offset_addr;
    logic               before_burst;

    assign offset_addr  = base + read_point[7:0] - {3'd0, read_offset};
    assign before_burst = read_point < {9'd0, read_offset};

    logic clk_write;
    logic clk_base;
    logic clk_count;

    clock_gate u_gate_write (
        .clk     (clk),
        .enable  (write_now),
        .scan_en (scan_en),
        .gclk    (clk_write)
    );

    clock_gate u_gate_base (
        .clk     (clk),
        .enable  (burst_start),
        .scan_en (scan_en),
        .gclk    (clk_base)
    );

    clock_gate u_gate_count (
        .clk     (clk),
        .enable  (burst_start || write_now),
        .scan_en (scan_en),
        .gclk    (clk_count)
    );

    always_ff @(posedge clk_write or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 8'd0;
        end else begin
            write_addr <= write_addr + 8'd1;
        end
    end

    always_ff @(posedge clk_base or negedge rst_n) begin
        if (!rst_n) begin
            base <= 8'd0;
        end else begin
            base <= write_addr;
        end
    end

    always_ff @(posedge clk_count or negedge rst_n) begin
        if (!rst_n) begin
            written_count <= 14'd0;
        end else if (burst_start) begin
            written_count <= 14'd0;
        end else begin
            written_count <= written_count + 14'd1;
        end
    end

    // ------------------------------------------------------------------------
    // Port registers
    // ------------------------------------------------------------------------

    logic [2:0] kind_pipe [1:2];
    logic       zero_pipe [1:2];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            men          <= 1'b0;
            wen          <= 1'b0;
            ren          <= 1'b0;
            kind_pipe[1] <= 3'd0;
            kind_pipe[2] <= 3'd0;
            dout_kind    <= 3'd0;
        end else begin
            men          <= read_req || write_now;
            wen          <= write_now;
            ren          <= read_req;
            kind_pipe[1] <= read_req ? read_kind : 3'd0;
            kind_pipe[2] <= kind_pipe[1];
            dout_kind    <= kind_pipe[2];
        end
    end

    always_ff @(posedge clk) begin
        addr         <= read_req ? offset_addr : write_addr;
        din          <= buffer[0];
        zero_pipe[1] <= before_burst;
        zero_pipe[2] <= zero_pipe[1];
        dout_zero    <= zero_pipe[2];
    end

endmodule
