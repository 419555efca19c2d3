--- a/rtl/dgm_apb_regs.sv
+++ b/rtl/dgm_apb_regs.sv
@@ -60,6 +60,7 @@
   logic [4:0]  ts_offset [4];
   logic [31:0] lookups;
   logic [31:0] hits;
+  logic        access_fault;
 
   // APB HANDSHAKE
   // A transfer starts only when the previous acknowledge has fallen, so that a reset of
@@ -151,7 +152,7 @@
         read_data = {19'd0, ts_offset[3], 3'd0, key_offset[3]};
       end
       REG_WINDOW: begin
-        read_data = {22'd0, cfg_window};
+        read_data = {access_fault, 21'd0, cfg_window};
       end
       REG_EPOCH_CYCLES: begin
         read_data = {16'd0, cfg_epoch_cycles};
@@ -189,6 +190,17 @@
   assign write_epoch_cycles  = write_enable && (hold_addr == REG_EPOCH_CYCLES);
   assign write_batch_timeout = write_enable && (hold_addr == REG_BATCH_TIMEOUT);
 
+  // ACCESS FAULT
+  // Set by an access that ends in a slave error, and cleared by a read of the window register,
+  // which returns it.
+  always_ff @(posedge core_clk) begin
+    if (rst_regs) begin
+      access_fault <= 1'b0;
+    end else if (perform) begin
+      access_fault <= read_error || (access_fault && !(hold_addr == REG_WINDOW && !hold_write));
+    end
+  end
+
   // CONFIGURATION
   for (genvar t = 0; t < 4; t++) begin : g_type
     always_ff @(posedge core_clk) begin
