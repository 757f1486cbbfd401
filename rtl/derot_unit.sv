// ============================================================================
// derot_unit.sv          Derotator: beat queue, NCOs and loop updates
// ============================================================================

module derot_unit (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,

    // Beats
    input  logic         push,
    input  logic [63:0]  push_beat,
    input  logic [3:0]   push_tag,
    output logic         overrun,

    // Burst
    input  logic         burst_start,
    input  logic [3:0]   current_tag,
    input  logic         pending_valid,
    input  logic [3:0]   pending_tag,
    input  logic         beats_wait,
    input  logic         beats_run,
    input  logic [11:0]  burst_len,
    input  logic [4:0]   dmax,
    input  logic [13:0]  in_count,
    input  logic         in_closed,
    input  logic [4:0]   gain_phase,
    input  logic [5:0]   gain_freq,
    input  logic [4:0]   gain_drift,

    // Loop state
    input  logic         nco_load,
    input  logic [95:0]  load_theta,
    input  logic [159:0] load_freq,
    input  logic [95:0]  load_drift,
    output logic [95:0]  theta,
    output logic [159:0] freq,
    output logic [95:0]  drift,

    // Phase errors
    input  logic         err_valid,
    input  logic [47:0]  phase_err,

    // History
    input  logic         sample_room,
    output logic         sample_reserve,
    output logic [3:0]   sample_valid,
    output logic [15:0]  sample,

    // Status
    output logic [12:0]  updates,
    output logic         input_done,
    output logic         idle
);

    localparam logic [1:0] OP_IDLE   = 2'd0;
    localparam logic [1:0] OP_BEAT   = 2'd1;
    localparam logic [1:0] OP_UPDATE = 2'd2;

    // ------------------------------------------------------------------------
    // Queues
    // ------------------------------------------------------------------------

    logic        head_valid;
    logic [63:0] head_beat;
    logic [3:0]  head_tag;
    logic        beat_pop;
    logic        phase_valid;
    logic [47:0] phase_head;
    logic        phase_pop;

    derot_queue u_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .push       (push),
        .push_beat  (push_beat),
        .push_tag   (push_tag),
        .pop        (beat_pop),
        .head_valid (head_valid),
        .head_beat  (head_beat),
        .head_tag   (head_tag),
        .overrun    (overrun)
    );

    derot_phase_queue u_phase_queue (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .flush      (burst_start),
        .save       (quiet_start),
        .restore    (resume),
        .push       (err_valid),
        .push_phase (phase_err),
        .pop        (phase_pop),
        .head_valid (phase_valid),
        .head_phase (phase_head)
    );

    // ------------------------------------------------------------------------
    // Sample and update counts
    // ------------------------------------------------------------------------

    logic [1:0]  op;
    logic [2:0]  cycle;
    logic [2:0]  flight;
    logic [13:0] derotated;
    logic [13:0] limit;
    logic [13:0] total;
    logic [14:0] update_point;
    logic        samples_done;
    logic        due;
    logic        quiet;
    logic        quiet_start;
    logic        resume;

    assign limit        = {1'b0, burst_len, 1'b0} + {9'd0, dmax};
    assign total        = (in_closed && in_count < limit) ? in_count : limit;
    assign samples_done = beats_run && derotated == total;
    assign update_point = {1'b0, updates, 1'b0} + 15'd9 + {10'd0, dmax};
    assign due          = beats_run && ({1'b0, derotated} >= update_point || samples_done || quiet);

    // The sequencer sees the end of the input one cycle late, which costs
    // nothing because the idle flag below follows a beat by three cycles
    // and the lanes see a closed input one cycle late as well. The register
    // keeps the closing strobe's count off the write-back's control paths.
    // A quiet input counts as ended, so that the sequencer can write the
    // run back before its strobe comes.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_done <= 1'b0;
        end else begin
            input_done <= samples_done || quiet;
        end
    end

    // ------------------------------------------------------------------------
    // Quiet input
    // ------------------------------------------------------------------------

    // An open input with every beat derotated and no update due is quiet.
    // The remaining updates are then applied early, as at the end of a
    // burst, so that the write-back finds the final loop state. A beat of
    // the same burst undoes them: the NCOs, the update count and the phase
    // queue return to their state at the start of the quiet input, and the
    // updates are applied again at their own samples.
    // The input must be silent for a while first, longer than the beat
    // spacing at the highest input rate of every grade, so that a run that
    // keeps that rate never saves and restores its state between beats.
    localparam logic [5:0] SILENT_CYCLES = 6'd32;

    logic       arrival;
    logic [5:0] silent;

    assign arrival     = push && push_tag == current_tag;
    assign quiet_start = !quiet && beats_run && !in_closed && derotated == in_count && in_count < limit
                      && op == OP_IDLE && flight == 3'd0 && {1'b0, derotated} < update_point
                      && silent == SILENT_CYCLES && !arrival && !burst_start;
    assign resume      = quiet && arrival;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            silent <= 6'd0;
        end else if (burst_start || arrival) begin
            silent <= 6'd0;
        end else if (silent != SILENT_CYCLES) begin
            silent <= silent + 6'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            quiet <= 1'b0;
        end else if (burst_start || in_closed || resume) begin
            quiet <= 1'b0;
        end else if (quiet_start) begin
            quiet <= 1'b1;
        end
    end

    logic         clk_saved;
    logic [95:0]  saved_theta;
    logic [159:0] saved_freq;
    logic [95:0]  saved_drift;
    logic [12:0]  saved_updates;

    clock_gate u_gate_saved (
        .clk     (clk),
        .enable  (quiet_start),
        .scan_en (scan_en),
        .gclk    (clk_saved)
    );

    always_ff @(posedge clk_saved) begin
        saved_theta   <= theta;
        saved_freq    <= freq;
        saved_drift   <= drift;
        saved_updates <= updates;
    end

    // ------------------------------------------------------------------------
    // Operation choice
    // ------------------------------------------------------------------------

    logic head_current;
    logic head_pending;
    logic start_update;
    logic start_beat;
    logic discard;

    assign head_current = head_valid && head_tag == current_tag;
    assign head_pending = head_valid && pending_valid && head_tag == pending_tag;
    assign start_update = op == OP_IDLE && !nco_load && due && phase_valid;
    assign start_beat   = op == OP_IDLE && !nco_load && !due && head_current && beats_run
                       && derotated < limit && sample_room;

    // Beats of a replaced or cancelled burst, and beats beyond the last
    // sample of this one, leave the queue without being derotated.
    assign discard = op == OP_IDLE && !nco_load && head_valid && !head_pending
                  && (!head_current || (!beats_wait && !beats_run) || (beats_run && derotated >= limit));

    // An early update still in progress when the beat arrives is dropped
    // with the rest.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            op    <= OP_IDLE;
            cycle <= 3'd0;
        end else if (resume) begin
            op    <= OP_IDLE;
            cycle <= 3'd0;
        end else if (start_update) begin
            op    <= OP_UPDATE;
            cycle <= 3'd0;
        end else if (start_beat) begin
            op    <= OP_BEAT;
            cycle <= 3'd0;
        end else if ((op == OP_BEAT && cycle == 3'd3) || (op == OP_UPDATE && cycle == 3'd4)) begin
            op    <= OP_IDLE;
            cycle <= 3'd0;
        end else if (op != OP_IDLE) begin
            cycle <= cycle + 3'd1;
        end
    end

    assign beat_pop  = (op == OP_BEAT && cycle == 3'd3) || discard;
    assign phase_pop = op == OP_UPDATE && cycle == 3'd4;

    logic beat_done;
    logic clk_derotated;
    logic clk_updates;

    assign beat_done = op == OP_BEAT && cycle == 3'd3;

    clock_gate u_gate_derotated (
        .clk     (clk),
        .enable  (burst_start || beat_done),
        .scan_en (scan_en),
        .gclk    (clk_derotated)
    );

    clock_gate u_gate_updates (
        .clk     (clk),
        .enable  (burst_start || phase_pop || resume),
        .scan_en (scan_en),
        .gclk    (clk_updates)
    );

    always_ff @(posedge clk_derotated or negedge rst_n) begin
        if (!rst_n) begin
            derotated <= 14'd0;
        end else if (burst_start) begin
            derotated <= 14'd0;
        end else begin
            derotated <= derotated + 14'd1;
        end
    end

    always_ff @(posedge clk_updates or negedge rst_n) begin
        if (!rst_n) begin
            updates <= 13'd0;
        end else if (burst_start) begin
            updates <= 13'd0;
        end else if (resume) begin
            updates <= saved_updates;
        end else begin
            updates <= updates + 13'd1;
        end
    end

    assign sample_reserve = start_beat;

    // ------------------------------------------------------------------------
    // Loop update terms
    // ------------------------------------------------------------------------

    // Terms for branch b are formed one cycle before b reaches the head of
    // the ring, so an update takes five cycles.
    logic               nco_step;
    logic               nco_update;
    logic [1:0]         term_branch;
    logic signed [11:0] phi;
    logic [23:0]        term_drift;
    logic [23:0]        term_phase;
    logic [39:0]        term_freq;

    assign nco_step    = (op == OP_BEAT) || (op == OP_UPDATE && cycle != 3'd0);
    assign nco_update  = op == OP_UPDATE;
    assign term_branch = cycle[1:0];
    assign phi         = phase_head[12*term_branch +: 12];

    always_ff @(posedge clk) begin
        term_drift <= $signed({phi, 12'd0}) >>> gain_drift;
        term_phase <= $signed({phi, 12'd0}) >>> gain_phase;
        term_freq  <= $signed({phi, 28'd0}) >>> gain_freq;
    end

    // ------------------------------------------------------------------------
    // NCO ring and rotation
    // ------------------------------------------------------------------------

    logic [9:0] head_index;

    derot_nco u_nco (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (scan_en),
        .step       (nco_step),
        .update     (nco_update),
        .term_drift (term_drift),
        .term_phase (term_phase),
        .term_freq  (term_freq),
        .load       (nco_load || resume),
        .load_theta (resume ? saved_theta : load_theta),
        .load_freq  (resume ? saved_freq : load_freq),
        .load_drift (resume ? saved_drift : load_drift),
        .head_index (head_index),
        .theta      (theta),
        .freq       (freq),
        .drift      (drift)
    );

    derot_rotator u_rotator (
        .clk        (clk),
        .rst_n      (rst_n),
        .in_valid   (op == OP_BEAT),
        .in_branch  (cycle[1:0]),
        .in_sample  (head_beat[16*cycle[1:0] +: 16]),
        .in_index   (head_index),
        .out_valid  (sample_valid),
        .out_sample (sample)
    );

    // ------------------------------------------------------------------------
    // Idle
    // ------------------------------------------------------------------------

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            flight <= 3'd0;
        end else begin
            flight <= {flight[1:0], op != OP_IDLE};
        end
    end

    // Idle is low while a beat of this burst or a phase error waits, since
    // either can start an operation in this cycle, so that a load started
    // here cannot count that work as its own. The terms are wider than the
    // start conditions to keep the counts off the load's path. Idle is low
    // as well when a beat ends a quiet input, which tells the sequencer
    // that the run goes on.
    assign idle = op == OP_IDLE && flight == 3'd0 && !(beats_run && (head_current || phase_valid))
               && !resume;

endmodule
