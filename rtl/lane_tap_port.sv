// ============================================================================
// lane_tap_port.sv       Tap memory ports of one branch
// ============================================================================

module lane_tap_port (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        seq_own,

    input  logic        lane_read,
    input  logic [3:0]  lane_read_addr,
    input  logic        lane_write,
    input  logic [3:0]  lane_write_addr,
    input  logic [31:0] lane_write_data,

    input  logic        seq_read,
    input  logic [7:0]  seq_read_addr,
    input  logic        seq_write,
    input  logic [7:0]  seq_write_addr,
    input  logic [31:0] seq_write_data,

    output logic        a_men,
    output logic        a_ren,
    output logic [7:0]  a_addr,
    output logic        b_men,
    output logic        b_wen,
    output logic [7:0]  b_addr,
    output logic [31:0] b_din
);

    logic read_now;
    logic write_now;

    assign read_now  = seq_own ? seq_read : lane_read;
    assign write_now = seq_own ? seq_write : lane_write;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            a_men <= 1'b0;
            a_ren <= 1'b0;
            b_men <= 1'b0;
            b_wen <= 1'b0;
        end else begin
            a_men <= read_now;
            a_ren <= read_now;
            b_men <= write_now;
            b_wen <= write_now;
        end
    end

    always_ff @(posedge clk) begin
        a_addr <= seq_own ? seq_read_addr : {4'd0, lane_read_addr};
        b_addr <= seq_own ? seq_write_addr : {4'd0, lane_write_addr};
        b_din  <= seq_own ? seq_write_data : lane_write_data;
    end

endmodule
