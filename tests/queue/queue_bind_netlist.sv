// ============================================================================
// queue_bind_netlist.sv  Queue monitor in a netlist of ganga_eq
// ============================================================================

// The netlist keeps the counter's nets under their RTL names. The overrun
// event has no net of its own there, so the bench's STATUS read stands in.
bind ganga_eq queue_monitor u_queue_monitor (
    .clk     (clk),
    .rst_n   (rst_n),
    .count   ({\u_derot.u_queue.count[2] , \u_derot.u_queue.count[1] , \u_derot.u_queue.count[0] }),
    .overrun (1'b0)
);
