// ============================================================================
// queue_bind.sv          Queue monitor in the RTL of ganga_eq
// ============================================================================

bind ganga_eq queue_monitor u_queue_monitor (
    .clk     (clk),
    .rst_n   (core_rst_n),
    .count   (u_derot.u_queue.count),
    .overrun (ev_input_overrun)
);
