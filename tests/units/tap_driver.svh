// ============================================================================
// tap_driver.svh         Pin-level TAP tasks for the unit testbenches
// ============================================================================

    // Included inside a testbench module that declares tck, tms, tdi, tdo
    // and a check task. tms and tdi change on the falling edge and tdo is
    // sampled just before the rising edge, as a tester does at 20 MHz.
    int tck_count      = 0;
    int capture_tck    = 0;
    int update_tck     = 0;

    task automatic tck_cycle(input logic tms_bit, input logic tdi_bit, output logic tdo_bit);
        tms = tms_bit;
        tdi = tdi_bit;
        #24;
        tdo_bit = tdo;
        #1;
        tck = 1'b1;
        #25;
        tck = 1'b0;
        tck_count++;
    endtask

    task automatic tck_idle(input int count);
        logic unused;
        repeat (count) tck_cycle(1'b0, 1'b0, unused);
    endtask

    // From Run-Test/Idle through Shift-xR and back to Run-Test/Idle, with
    // bits shifted least significant first.
    task automatic scan(input logic ir_scan, input int length, input logic [31:0] data_in,
                        output logic [31:0] data_out, input int pause_at = -1);
        logic bit_out;
        data_out = 32'h0;
        tck_cycle(1'b1, 1'b0, bit_out);
        if (ir_scan) tck_cycle(1'b1, 1'b0, bit_out);
        tck_cycle(1'b0, 1'b0, bit_out);
        tck_cycle(1'b0, 1'b0, bit_out);
        capture_tck = tck_count;
        check("tdo high in capture", bit_out, 1'b1);
        for (int i = 0; i < length; i++) begin
            tck_cycle(i == length - 1 || i == pause_at, data_in[i], bit_out);
            data_out[i] = bit_out;

            // Leaving Shift-DR shifts the bit, then two cycles in Pause-DR
            // and back through Exit2-DR
            if (i == pause_at && i != length - 1) begin
                tck_cycle(1'b0, 1'b0, bit_out);
                tck_cycle(1'b0, 1'b0, bit_out);
                check("tdo high in pause", bit_out, 1'b1);
                tck_cycle(1'b1, 1'b0, bit_out);
                tck_cycle(1'b0, 1'b0, bit_out);
            end
        end
        tck_cycle(1'b1, 1'b0, bit_out);
        check("tdo high after shift", bit_out, 1'b1);
        tck_cycle(1'b0, 1'b0, bit_out);
        update_tck = tck_count;
    endtask

    task automatic load_ir(input logic [3:0] code);
        logic [31:0] captured;
        scan(1'b1, 4, {28'h0, code}, captured);
        check("IR captures 0001", captured, 32'h1);
    endtask

    task automatic read_status(output logic [31:0] word);
        load_ir(4'b1001);
        scan(1'b0, 32, 32'h0, word);
    endtask
