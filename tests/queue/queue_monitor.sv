// ============================================================================
// queue_monitor.sv       Raw-beat queue occupancy trace
// ============================================================================

module queue_monitor (
    input logic       clk,
    input logic       rst_n,
    input logic [2:0] count,
    input logic       overrun
);

    // Cycles are counted on the rising edges from time 0, as the testbench
    // counts them. The counter is sampled on the falling edge, after the
    // rising edge has settled in a netlist's flops.
    longint     cycle = 0;
    logic [2:0] last = 3'd0;
    int         peak = 0;

    always @(posedge clk) cycle <= cycle + 1;

    always @(negedge clk) begin
        if (rst_n === 1'b1) begin
            if (count !== last) begin
                $display("QUEUE %0d count %0d", cycle, count);
                last = count;
            end
            if (overrun === 1'b1) begin
                $display("QUEUE %0d overrun", cycle);
            end
            if (!$isunknown(count) && int'(count) > peak) begin
                peak = int'(count);
            end
        end
    end

    final $display("QUEUE peak %0d", peak);

endmodule
