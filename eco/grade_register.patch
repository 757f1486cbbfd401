--- rtl/ganga_eq.sv
+++ rtl/ganga_eq.sv
@@ -184,9 +184,18 @@
     logic        tap_ring_ok;
     logic [31:0] tap_ring_rdata;
 
-    ring_regfile u_regfile (
+    // GRADE register: LANES, T = ceil(128 / LANES) + 4 and the change
+    // revision, which a later metal change steps
+    localparam int          GRADE_PERIOD   = (128 + LANES - 1) / LANES + 4;
+    localparam int          GRADE_REVISION = 1;
+    localparam logic [31:0] GRADE_VALUE    = {12'd0, 4'(GRADE_REVISION), 2'd0, 6'(GRADE_PERIOD), 4'd0, 4'(LANES)};
+
+    ring_regfile #(
+        .GRADE_VALUE            (GRADE_VALUE)
+    ) u_regfile (
         .clk                    (clk),
         .rst_n                  (core_rst_n),
+        .reset_pin_n            (rst_n),
         .scan_en                (scan_en),
         .bus_req                (bus_req),
         .bus_write              (bus_write),
@@ -620,6 +629,7 @@
     mrc_combiner u_combiner (
         .clk               (clk),
         .rst_n             (core_rst_n),
+        .reset_pin_n       (rst_n),
         .scan_en           (scan_en),
         .cfg_qam16         (burst_qam16),
         .cfg_muc           (burst_muc),
--- rtl/mrc_combiner.sv
+++ rtl/mrc_combiner.sv
@@ -5,6 +5,8 @@
 module mrc_combiner (
     input  logic        clk,
     input  logic        rst_n,
+    // The block's reset pin, read by the assertions alone
+    input  logic        reset_pin_n,
     input  logic        scan_en,
     input  logic        cfg_qam16,
     input  logic [3:0]  cfg_muc,
@@ -320,10 +322,12 @@
     // ------------------------------------------------------------------------
 
     // The multipliers serve one symbol at a time.
-    a_symbol_spacing : assert property (@(posedge clk) disable iff (!rst_n) z_valid |-> stage == '0);
+    // Before the first reset the synchronized reset holds whatever its
+    // flops start with, so the assertions also wait for the reset pin.
+    a_symbol_spacing : assert property (@(posedge clk) disable iff (!rst_n || !reset_pin_n) z_valid |-> stage == '0);
 
     // The branches take z from the lanes for the gradient and phase products
     // of stages 4 and 5, so the lanes must hold it that long.
-    a_z_held : assert property (@(posedge clk) disable iff (!rst_n) |stage[5:1] |-> $stable(z_i) && $stable(z_q));
+    a_z_held : assert property (@(posedge clk) disable iff (!rst_n || !reset_pin_n) |stage[5:1] |-> $stable(z_i) && $stable(z_q));
 
 endmodule
--- rtl/ring_regfile.sv
+++ rtl/ring_regfile.sv
@@ -2,9 +2,15 @@
 // ring_regfile.sv        Register file and memory access behind the ring
 // ============================================================================
 
-module ring_regfile (
+module ring_regfile #(
+    // Value of the read-only GRADE register: LANES in bits 3:0, T in bits
+    // 13:8 and the change revision in bits 19:16
+    parameter logic [31:0] GRADE_VALUE = 32'd0
+) (
     input  logic        clk,
     input  logic        rst_n,
+    // The block's reset pin, read by the assertions alone
+    input  logic        reset_pin_n,
     input  logic        scan_en,
     input  logic        bus_req,
     input  logic        bus_write,
@@ -58,6 +64,10 @@
 
     localparam logic [31:0] ID_VALUE = 32'h4745_0001;
 
+    // The GRADE register lies outside the eight registers that bus_addr[15:3]
+    // decodes, at the last word of the next eight.
+    localparam logic [15:0] GRADE_ADDRESS = 16'h000F;
+
     localparam logic [2:0] ADDR_ID          = 3'd0;
     localparam logic [2:0] ADDR_CONTROL     = 3'd1;
     localparam logic [2:0] ADDR_BURST       = 3'd2;
@@ -82,6 +92,7 @@
 
     logic       start;
     logic       register_hit;
+    logic       grade_hit;
     logic       train_hit;
     logic       tap_hit;
     logic [1:0] tap_branch;
@@ -91,6 +102,7 @@
     // A memory access that arrives while MBIST runs is answered not done,
     // and the registers stay open so that STATUS can be read.
     assign register_hit   = bus_addr[15:3] == 13'd0;
+    assign grade_hit      = bus_addr == GRADE_ADDRESS;
     assign train_hit      = bus_addr[15:8] == 8'h80;
     assign tap_branch     = bus_addr[13:12] - 2'd1;
     assign tap_hit        = bus_addr[15] & (bus_addr[14:12] != 3'd0) & (bus_addr[14:12] < 3'd5) & (bus_addr[11:8] == 4'd0);
@@ -265,6 +277,12 @@
                         answer       = 1'b1;
                         answer_ok    = 1'b1;
                         answer_rdata = bus_write ? 32'd0 : register_value;
+                    end else if (grade_hit) begin
+                        // GRADE is read-only: a write is answered done, as
+                        // at ID, and changes nothing.
+                        answer       = 1'b1;
+                        answer_ok    = 1'b1;
+                        answer_rdata = bus_write ? 32'd0 : GRADE_VALUE;
                     end else if (!cache_write && !train_hit && !tap_hit) begin
                         answer = 1'b1;
                     end
@@ -416,6 +434,8 @@
     // Assertions
     // ------------------------------------------------------------------------
 
-    a_one_access : assert property (@(posedge clk) disable iff (!rst_n) bus_req |-> state == IDLE);
+    // Before the first reset the synchronized reset holds whatever its
+    // flops start with, so the assertion also waits for the reset pin.
+    a_one_access : assert property (@(posedge clk) disable iff (!rst_n || !reset_pin_n) bus_req |-> state == IDLE);
 
 endmodule
