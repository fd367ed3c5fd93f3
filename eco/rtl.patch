--- a/rtl/tsq_builder.sv
+++ b/rtl/tsq_builder.sv
@@ -99,15 +99,22 @@
   logic [7:0] tag;
   logic [9:0] rob_index;
 
-  // The tail moves only at a take, so a flag from the cycle before is exact.
+  // Follow the ROB on the free-running clock, so that a head that arrives
+  // after reset or after a full ROB is taken at its first phase 0. The tail
+  // moves only after a take, so a flag from the cycle before is exact.
+  always_ff @(posedge clk_core) begin
+    if (rst)
+      rob_space <= 1'b0;
+    else if (phase_valid)
+      rob_space <= ~rob_full;
+  end
+
   always_ff @(posedge clk_req) begin
     if (rst) begin
       head_take <= 1'b0;
       stage_valid <= '0;
       rob_tail <= '0;
-      rob_space <= 1'b0;
     end else if (phase_valid) begin
-      rob_space <= ~rob_full;
       if (phase == 2'd0)
         head_take <= take;
       stage_valid <= {stage_valid[5:1], take};
