// ============================================================================
// save_probe.sv          Strobe holds and beat drops around a save
// ============================================================================

module save_probe (
    input logic       clk,
    input logic       rst_n,
    input logic [2:0] state,
    input logic       strobe,
    input logic       valid_strobe,
    input logic       load_begin,
    input logic       save_start,
    input logic       resume,
    input logic       writeback_done,
    input logic       arrival,
    input logic       overrun,
    input logic       quiet_start,
    input logic       phase_push,
    input logic       phase_restore,
    input logic [2:0] phase_count,
    input logic [2:0] phase_removed
);

    localparam logic [2:0] STATE_SAVE = 3'd4;

    int unsigned cycle;
    int unsigned last_arrival;
    int unsigned strobe_cycle;
    int unsigned save_cycle;
    int unsigned last_push;
    int unsigned quiet_cycle;
    logic        waiting;
    logic [2:0]  strobe_state;

    // Optional text goes through a string function, because Verilator pads a
    // literal chosen by ?: to the longer one's width.
    function automatic string note(input logic on, input string text);
        return on ? text : "";
    endfunction

    // ------------------------------------------------------------------------
    // Phase-error queue
    // ------------------------------------------------------------------------

    always_ff @(posedge clk) begin
        if (phase_push) begin
            last_push <= cycle;
        end
        if (quiet_start) begin
            quiet_cycle <= cycle;
        end
        if (phase_restore) begin
            $display("PROBE %0d phase restore, queue count %0d removed %0d, last push %0d cycles ago%s%s",
                     cycle, phase_count, phase_removed, cycle - last_push,
                     note(last_push > quiet_cycle, " after the save"), note(phase_push, " with a push"));
        end
    end

    // ------------------------------------------------------------------------
    // Save, resume and strobes
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle   <= 0;
            waiting <= 1'b0;
        end else begin
            cycle <= cycle + 1;
            if (arrival) begin
                last_arrival <= cycle;
            end
            if (quiet_start) begin
                $display("PROBE %0d quiet_start after_last_beat=%0d", cycle, cycle - last_arrival);
            end
            if (save_start) begin
                save_cycle <= cycle;
                $display("PROBE %0d save_start after_last_beat=%0d", cycle, cycle - last_arrival);
            end
            if (writeback_done && state == STATE_SAVE) begin
                $display("PROBE %0d save_end after_last_beat=%0d length=%0d", cycle, cycle - last_arrival,
                         cycle - save_cycle);
            end
            if (resume) begin
                $display("PROBE %0d resume in state %0d after_last_beat=%0d", cycle, state,
                         cycle - last_arrival);
            end

            if (strobe && valid_strobe) begin
                strobe_cycle <= cycle;
                strobe_state <= state;
                waiting      <= !load_begin;
                $display("PROBE %0d strobe in state %0d after_last_beat=%0d%s", cycle, state,
                         cycle - last_arrival, note(load_begin, " load at once"));
            end
            if (waiting && load_begin) begin
                waiting <= 1'b0;
                $display("PROBE %0d load after strobe in state %0d held=%0d", cycle, strobe_state,
                         cycle - strobe_cycle);
            end
            if (overrun) begin
                $display("PROBE %0d beat dropped (overrun) state %0d", cycle, state);
            end
        end
    end

endmodule

bind ganga_eq save_probe u_save_probe (
    .clk            (clk),
    .rst_n          (u_seq_control.rst_n),
    .state          (u_seq_control.state),
    .strobe         (u_seq_control.strobe),
    .valid_strobe   (u_seq_control.strobe && !u_seq_control.refuse),
    .load_begin     (u_seq_control.load_begin),
    .save_start     (u_seq_control.save_start),
    .resume         (u_seq_control.resume),
    .writeback_done (u_seq_control.writeback_done),
    .arrival        (u_derot.arrival),
    .overrun        (u_derot.overrun),
    .quiet_start    (u_derot.quiet_start),
    .phase_push     (u_derot.u_phase_queue.accept),
    .phase_restore  (u_derot.u_phase_queue.restore),
    .phase_count    (u_derot.u_phase_queue.count),
    .phase_removed  (u_derot.u_phase_queue.removed)
);
