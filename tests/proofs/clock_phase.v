// ============================================================================
// clock_phase.v          Clock that toggles in every formal step
// ============================================================================

// Yosys's own reader takes $global_clock, which the SystemVerilog reader
// refuses outside a global clocking block.
module clock_phase (
    output reg phase
);

    initial phase = 1'b0;

    always @($global_clock) begin
        phase <= !phase;
    end

endmodule
