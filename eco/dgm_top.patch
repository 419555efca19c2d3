--- a/rtl/dgm_apb_regs.sv
+++ b/rtl/dgm_apb_regs.sv
@@ -9,7 +9,7 @@
   input  logic        apb_penable,
   input  logic        apb_pwrite,
   input  logic [11:0] apb_paddr,
-  // Protection, the upper data bytes and their strobes select nothing in this map.
+  // The upper data bytes, their strobes and protection bits 0 and 2 select nothing in this map.
   /* verilator lint_off UNUSEDSIGNAL */
   input  logic [31:0] apb_pwdata,
   input  logic [3:0]  apb_pstrb,
@@ -29,7 +29,9 @@
   output logic [15:0] cfg_batch_timeout,
   input  logic        filter_lookup,
   input  logic        filter_hit,
-  input  logic [31:0] digests_sent
+  input  logic [31:0] digests_sent,
+  input  logic        credit_wait,
+  input  logic        input_blocked
 );
 
   // APB side
@@ -38,6 +40,7 @@
   logic        start;
   logic [11:0] hold_addr;
   logic        hold_write;
+  logic        hold_refused;
   logic [15:0] hold_wdata;
   logic [1:0]  hold_strb;
 
@@ -60,6 +63,7 @@
   logic [4:0]  ts_offset [4];
   logic [31:0] lookups;
   logic [31:0] hits;
+  logic        access_fault;
 
   // APB HANDSHAKE
   // A transfer starts only when the previous acknowledge has fallen, so that a reset of
@@ -79,19 +83,22 @@
       end else if (request && acknowledge_apb && apb_penable) begin
         request     <= 1'b0;
         apb_pready  <= 1'b1;
-        apb_pslverr <= core_error;
+        apb_pslverr <= core_error || hold_refused;
         apb_prdata  <= core_rdata;
       end
     end
   end
 
   // Held while the request is up, so the core side may read them without synchronizers.
+  // A non-secure write is carried out as a read, which changes nothing, and ends with
+  // PSLVERR.
   always_ff @(posedge apb_clk) begin
     if (start) begin
-      hold_addr  <= apb_paddr;
-      hold_write <= apb_pwrite;
-      hold_wdata <= apb_pwdata[15:0];
-      hold_strb  <= apb_pstrb[1:0];
+      hold_addr    <= apb_paddr;
+      hold_write   <= apb_pwrite && !apb_pprot[1];
+      hold_refused <= apb_pwrite && apb_pprot[1];
+      hold_wdata   <= apb_pwdata[15:0];
+      hold_strb    <= apb_pstrb[1:0];
     end
   end
 
@@ -151,7 +158,7 @@
         read_data = {19'd0, ts_offset[3], 3'd0, key_offset[3]};
       end
       REG_WINDOW: begin
-        read_data = {22'd0, cfg_window};
+        read_data = {access_fault, credit_wait, input_blocked, 19'd0, cfg_window};
       end
       REG_EPOCH_CYCLES: begin
         read_data = {16'd0, cfg_epoch_cycles};
@@ -189,6 +196,19 @@
   assign write_epoch_cycles  = write_enable && (hold_addr == REG_EPOCH_CYCLES);
   assign write_batch_timeout = write_enable && (hold_addr == REG_BATCH_TIMEOUT);
 
+  // ACCESS FAULT
+  // Set by an access that ends in a slave error, and cleared by a read of the window register,
+  // which returns it. The flag follows the access while its acknowledge is up, from the error
+  // registered at the access. Every cycle of that gives the same value, and no other access can
+  // start before it ends.
+  always_ff @(posedge core_clk) begin
+    if (rst_regs) begin
+      access_fault <= 1'b0;
+    end else if (acknowledge) begin
+      access_fault <= core_error || hold_refused || (access_fault && !(hold_addr == REG_WINDOW && !hold_write));
+    end
+  end
+
   // CONFIGURATION
   for (genvar t = 0; t < 4; t++) begin : g_type
     always_ff @(posedge core_clk) begin
--- a/rtl/dgm_batch_builder.sv
+++ b/rtl/dgm_batch_builder.sv
@@ -17,7 +17,8 @@
   output logic [255:0] beat_data,
   output logic [1:0]   beat_ring,
   output logic [1:0]   beat_digests,
-  output logic         beat_end
+  output logic         beat_end,
+  output logic         input_blocked
 );
 
   logic [15:0]  timeout;
@@ -76,6 +77,15 @@
   // The reset gates only the port, because every register that an arrival updates is reset as well.
   assign bb_take = take && !rst_batch;
 
+  // BLOCKED INPUT
+  always_ff @(posedge half_clk) begin
+    if (rst_batch) begin
+      input_blocked <= 1'b0;
+    end else begin
+      input_blocked <= bb_valid && blocked;
+    end
+  end
+
   // CLOSING
   // A digest taken at the edge on which its batch times out still joins that batch.
   always_comb begin
--- a/rtl/dgm_ring_port.sv
+++ b/rtl/dgm_ring_port.sv
@@ -20,7 +20,8 @@
   output logic [1:0]   ring_id,
   input  logic [3:0]   ring_credit,
 
-  output logic [31:0]  digests_sent
+  output logic [31:0]  digests_sent,
+  output logic         credit_wait
 );
 
   localparam int BEATS = 3;
@@ -151,6 +152,15 @@
     end
   end
 
+  // CREDIT WAIT
+  always_ff @(posedge quarter_clk) begin
+    if (rst_ring) begin
+      credit_wait <= 1'b0;
+    end else begin
+      credit_wait <= (beat_write != beat_read) && !credit_ok[beat_ring];
+    end
+  end
+
   // DIGEST COUNT
   always_ff @(posedge quarter_clk) begin
     if (rst_ring) begin
--- a/rtl/dgm_top.sv
+++ b/rtl/dgm_top.sv
@@ -119,6 +119,8 @@
   logic          beat_end;
   logic [2:0]    beat_read;
   logic [31:0]   digests_sent;
+  logic          credit_wait;
+  logic          input_blocked;
 
   dgm_clock_reset u_clock_reset (
     .core_clk        (core_clk),
@@ -169,7 +171,9 @@
     .cfg_batch_timeout (cfg_batch_timeout),
     .filter_lookup     (filter_lookup),
     .filter_hit        (filter_hit),
-    .digests_sent      (digests_sent)
+    .digests_sent      (digests_sent),
+    .credit_wait       (credit_wait),
+    .input_blocked     (input_blocked)
   );
 
   // EPOCH
@@ -435,7 +439,8 @@
     .beat_data         (beat_data),
     .beat_ring         (beat_ring),
     .beat_digests      (beat_digests),
-    .beat_end          (beat_end)
+    .beat_end          (beat_end),
+    .input_blocked     (input_blocked)
   );
 
   // HOST-RING PORT
@@ -455,7 +460,8 @@
     .ring_valid   (ring_valid),
     .ring_id      (ring_id),
     .ring_credit  (ring_credit),
-    .digests_sent (digests_sent)
+    .digests_sent (digests_sent),
+    .credit_wait  (credit_wait)
   );
 
 endmodule
