// ============================================================================
// lane_three_filter.sv   Lane 3 routing with s2_filter[3] taken as 1
// ============================================================================

// The routing block of lane_pool is written out twice, once as in the RTL
// and once with the condition of lane 3 held at 1, and every output of the
// two must agree in every reachable state. The RTL's own outputs are also
// compared with the first copy, so that the copy cannot drift from the RTL.
module proof_lane_three #(
    parameter int LANES = 4,
    parameter int LANE  = 3
) (
    input logic               clk,
    input logic               rst_n,
    input logic               s2_valid     [0:LANES-1],
    input logic               s2_filter    [0:LANES-1],
    input logic [1:0]         s2_branch    [0:LANES-1],
    input logic [3:0]         s2_tap       [0:LANES-1],
    input logic signed [24:0] product_i    [0:LANES-1],
    input logic signed [24:0] product_q    [0:LANES-1],
    input logic               f_prod_valid [0:3],
    input logic [3:0]         f_prod_tap   [0:3],
    input logic signed [24:0] f_prod_i     [0:3],
    input logic signed [24:0] f_prod_q     [0:3],
    input logic               u_prod_valid [0:3],
    input logic [3:0]         u_prod_tap   [0:3],
    input logic signed [24:0] u_prod_i     [0:3],
    input logic signed [24:0] u_prod_q     [0:3]
);

    typedef struct packed {
        logic [3:0]       f_valid;
        logic [3:0][3:0]  f_tap;
        logic [3:0][24:0] f_i;
        logic [3:0][24:0] f_q;
        logic [3:0]       u_valid;
        logic [3:0][3:0]  u_tap;
        logic [3:0][24:0] u_i;
        logic [3:0][24:0] u_q;
    } routing_t;

    function automatic routing_t route(input logic held);
        routing_t r;
        r = '0;
        for (int j = 0; j < LANES; j++) begin
            for (int i = 0; i < 4; i++) begin
                if (s2_valid[j] && s2_branch[j] == 2'(i)) begin
                    if (s2_filter[j] || (held && j == LANE)) begin
                        r.f_valid[i] = 1'b1;
                        r.f_tap[i]   = r.f_tap[i] | s2_tap[j];
                        r.f_i[i]     = r.f_i[i] | product_i[j];
                        r.f_q[i]     = r.f_q[i] | product_q[j];
                    end else begin
                        r.u_valid[i] = 1'b1;
                        r.u_tap[i]   = r.u_tap[i] | s2_tap[j];
                        r.u_i[i]     = r.u_i[i] | product_i[j];
                        r.u_q[i]     = r.u_q[i] | product_q[j];
                    end
                end
            end
        end
        return r;
    endfunction

    routing_t rtl;
    routing_t plain;
    routing_t mutated;

    always_comb begin
        for (int i = 0; i < 4; i++) begin
            rtl.f_valid[i] = f_prod_valid[i];
            rtl.f_tap[i]   = f_prod_tap[i];
            rtl.f_i[i]     = f_prod_i[i];
            rtl.f_q[i]     = f_prod_q[i];
            rtl.u_valid[i] = u_prod_valid[i];
            rtl.u_tap[i]   = u_prod_tap[i];
            rtl.u_i[i]     = u_prod_i[i];
            rtl.u_q[i]     = u_prod_q[i];
        end
        plain   = route(1'b0);
        mutated = route(1'b1);
    end

    // Reset is held from the start until the first clock edge
    logic started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    always_comb begin
        if (!started) begin
            a_reset : assume (!rst_n);
        end
    end

    always_comb begin
        a_copy_as_rtl : assert (plain == rtl);
        a_lane_held   : assert (mutated == plain);
    end

endmodule

bind lane_pool proof_lane_three #(.LANES(LANES)) u_proof_lane_three (.*);
