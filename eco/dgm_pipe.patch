--- a/rtl/dgm_pipe_input.sv
+++ b/rtl/dgm_pipe_input.sv
@@ -20,6 +20,7 @@
 );
 
   logic [1:0] record_type;
+  logic [2:0] startup_count;
 
   // RECORD REGISTER
   always_ff @(posedge core_clk) begin
@@ -43,12 +44,22 @@
     record_ts_offset <= cfg_ts_offset[5*record_type +: 5];
   end
 
+  // STARTUP PAUSE
+  // The pause stays up for eight core cycles after the core reset falls.
+  always_ff @(posedge core_clk) begin
+    if (core_rst) begin
+      startup_count <= 3'd7;
+    end else if (startup_count != 3'd0) begin
+      startup_count <= startup_count - 3'd1;
+    end
+  end
+
   // PAUSE
   always_ff @(posedge core_clk) begin
     if (core_rst) begin
       pipe_pause <= 1'b1;
     end else begin
-      pipe_pause <= queue_almost_full;
+      pipe_pause <= queue_almost_full || (startup_count != 3'd0);
     end
   end
 
