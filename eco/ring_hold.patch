--- rtl/ganga_eq.sv
+++ rtl/ganga_eq.sv
@@ -187,7 +187,7 @@
     // GRADE register: LANES, T = ceil(128 / LANES) + 4 and the change
     // revision, which a later metal change steps
     localparam int          GRADE_PERIOD   = (128 + LANES - 1) / LANES + 4;
-    localparam int          GRADE_REVISION = 1;
+    localparam int          GRADE_REVISION = 2;
     localparam logic [31:0] GRADE_VALUE    = {12'd0, 4'(GRADE_REVISION), 2'd0, 6'(GRADE_PERIOD), 4'd0, 4'(LANES)};
 
     ring_regfile #(
--- rtl/ring_node.sv
+++ rtl/ring_node.sv
@@ -62,7 +62,6 @@
             frame_node  <= 1'b0;
             frame_write <= 1'b0;
             frame_open  <= 1'b0;
-            bus_write   <= 1'b0;
         end else begin
             if (marker) begin
                 byte_count <= 3'd1;
@@ -80,13 +79,19 @@
                 frame_node  <= for_node;
                 frame_write <= in_op[0];
                 frame_open  <= for_node & spacing_ok & link_idle;
-                if (for_node & spacing_ok & link_idle) begin
-                    bus_write <= in_op[0];
-                end
             end
         end
     end
 
+    // The request word (bus_write, bus_addr, bus_wdata) takes no ring reset.
+    // It is read only under bus_req, which a ring reset does not clear, so
+    // a reset during an access handed to the core must leave it as sent.
+    always_ff @(posedge ring_clk) begin
+        if (marker & for_node & spacing_ok & link_idle) begin
+            bus_write <= in_op[0];
+        end
+    end
+
     // ------------------------------------------------------------------------
     // Address and data bytes
     // ------------------------------------------------------------------------
@@ -116,22 +121,14 @@
     end
 
     for (genvar n = 0; n < 2; n++) begin : g_addr
-        always_ff @(posedge clk_byte[n] or negedge ring_rst_n) begin
-            if (!ring_rst_n) begin
-                bus_addr[15 - 8*n -: 8] <= 8'h0;
-            end else begin
-                bus_addr[15 - 8*n -: 8] <= ring_in[7:0];
-            end
+        always_ff @(posedge clk_byte[n]) begin
+            bus_addr[15 - 8*n -: 8] <= ring_in[7:0];
         end
     end
 
     for (genvar n = 0; n < 4; n++) begin : g_data
-        always_ff @(posedge clk_byte[n + 2] or negedge ring_rst_n) begin
-            if (!ring_rst_n) begin
-                bus_wdata[31 - 8*n -: 8] <= 8'h0;
-            end else begin
-                bus_wdata[31 - 8*n -: 8] <= ring_in[7:0];
-            end
+        always_ff @(posedge clk_byte[n + 2]) begin
+            bus_wdata[31 - 8*n -: 8] <= ring_in[7:0];
         end
     end
 
