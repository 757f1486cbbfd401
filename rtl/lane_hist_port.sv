// ============================================================================
// lane_hist_port.sv      History memory port of one branch
// ============================================================================

module lane_hist_port (
    input  logic        clk,
    input  logic        rst_n,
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
    // the two reserved cycles at the end of each period.
    logic [15:0] buffer [0:1];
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

    assign push_slot = (fill - {1'b0, write_now}) != 2'd0;

    always_ff @(posedge clk) begin
        if (write_now) begin
            buffer[0] <= buffer[1];
        end
        if (sample_valid) begin
            buffer[push_slot] <= sample;
        end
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

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_addr <= 8'd0;
            base       <= 8'd0;
            written_count <= 14'd0;
        end else begin
            if (write_now) begin
                write_addr <= write_addr + 8'd1;
            end
            if (burst_start) begin
                base          <= write_addr;
                written_count <= 14'd0;
            end else if (write_now) begin
                written_count <= written_count + 14'd1;
            end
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
