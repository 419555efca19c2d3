--- a/model/dgm_model_pkg.sv
+++ b/model/dgm_model_pkg.sv
@@ -64,6 +64,7 @@
     bit [9:0]  window;
     bit [15:0] epoch_cycles;
     bit [15:0] batch_timeout;
+    bit        access_fault;      // WINDOW bit 31 of the ECO rehearsal
 
     function new();
       defaults();
@@ -77,6 +78,7 @@
       window = 10'd100;
       epoch_cycles = 16'd1023;
       batch_timeout = 16'd256;
+      access_fault = 1'b0;
     endfunction
 
     function bit mapped(bit [11:0] addr);
@@ -96,7 +98,7 @@
       t = (addr - ADDR_TYPE_OFFSETS) / 4;
       case (addr)
         ADDR_ID:            return ID_VALUE;
-        ADDR_WINDOW:        return {22'd0, window};
+        ADDR_WINDOW:        return {access_fault, 21'd0, window};
         ADDR_EPOCH_CYCLES:  return {16'd0, epoch_cycles};
         ADDR_BATCH_TIMEOUT: return {16'd0, batch_timeout};
         default: begin
@@ -131,6 +133,16 @@
         end
       endcase
     endfunction
+
+    // Access fault flag, after each completed access. A refused write is a
+    // non-secure one.
+    function void access(bit write, bit [11:0] addr, bit refused);
+      if (refused || (write ? !writable(addr) : !mapped(addr))) begin
+        access_fault = 1'b1;
+      end else if (!write && addr == ADDR_WINDOW) begin
+        access_fault = 1'b0;
+      end
+    endfunction
   endclass
 
   // RECORDS AND GROUPS
--- a/tb/dgm_tb.sv
+++ b/tb/dgm_tb.sv
@@ -10,6 +10,7 @@
   localparam real APB_PERIOD        = 10.0;
   localparam real SCAN_PERIOD       = 10.0;
   localparam real APB_OFFSET        = 2.882;     // keeps APB edges 1/16 core period off core edges
+  localparam int  PAUSE_FALL_ECO    = 12;        // core edge after the release at which pipe_pause falls, with the startup pause
 
   // CLOCKS AND RESETS
   real  core_period;
@@ -316,6 +317,7 @@
   longint apb_last_start = 0;     // core cycle at the edge that samples the setup phase
   longint apb_last_edge = 0;      // and that APB edge
   bit     apb_busy = 1'b0;
+  bit     apb_nonsecure = 1'b0;   // PPROT[1] of the next transfers
   int     apb_waits_low = 1000;
   int     apb_waits_high = 0;
 
@@ -347,6 +349,7 @@
     apb_pwdata = wdata;
     apb_pstrb = write ? strb : 4'b0000;
     apb_pprot = 3'($urandom);
+    apb_pprot[1] = apb_nonsecure;
     @(posedge apb_pclk);
     #0.01;
     apb_last_start = cycle;
@@ -367,6 +370,7 @@
         if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata))) begin
           model.fail($sformatf("unknown APB response at %h", addr));
         end
+        model.cfg.access(write, addr, write && apb_nonsecure);
         @(posedge apb_pclk);
         break;
       end
@@ -395,7 +399,7 @@
   task automatic apb_write(input bit [11:0] addr, input bit [31:0] data, input bit [3:0] strb = 4'hF);
     bit [31:0] unused;
     bit        expect_error;
-    expect_error = !model.cfg.writable(addr);
+    expect_error = !model.cfg.writable(addr) || apb_nonsecure;
     apb_transfer(1'b1, addr, data, strb, unused);
     if (!apb_last_done) begin
       return;
@@ -409,10 +413,16 @@
     end
   endtask
 
-  // Reads a register and checks it against the model, counters apart
+  // Reads a register and checks it against the model, counters apart. The
+  // expected value is taken first, because a read of WINDOW clears its fault
+  // flag in the model. WINDOW bits 30 and 29 follow the traffic, which the
+  // model does not time, so only eco_rehearsal checks them.
   task automatic apb_read(input bit [11:0] addr, output bit [31:0] data);
-    bit expect_error;
+    bit        expect_error;
+    bit [31:0] expected;
+    bit [31:0] status;
     expect_error = !model.cfg.mapped(addr);
+    expected = model.cfg.read(addr);
     apb_transfer(1'b0, addr, '0, 4'h0, data);
     if (!apb_last_done) begin
       return;
@@ -423,8 +433,9 @@
     if (expect_error && data != 0) begin
       model.fail($sformatf("APB read %h with pslverr gives %h, not 0", addr, data));
     end
-    if (!expect_error && addr < ADDR_FILTER_LOOKUPS && data != model.cfg.read(addr)) begin
-      model.fail($sformatf("APB read %h gives %h, expected %h", addr, data, model.cfg.read(addr)));
+    status = (addr == ADDR_WINDOW) ? 32'h60000000 : 32'h0;
+    if (!expect_error && addr < ADDR_FILTER_LOOKUPS && (data & ~status) != expected) begin
+      model.fail($sformatf("APB read %h gives %h, expected %h", addr, data, expected));
     end
   endtask
 
@@ -1824,11 +1835,15 @@
   // PORTS AROUND A CORE RESET
   // Records at the five edges before the reset reaches the partitions are
   // dropped, pause rises at edge 5 and falls at edge 5 after release, and the
-  // first record that a pipe may send, at edge 7, is taken.
+  // first record that a pipe may send, at edge 7, is taken. With the startup
+  // pause of the ECO rehearsal the pause falls at edge 12 and the first record
+  // is taken at edge 14, which this run holds every pipe to, as eco_rehearsal
+  // does after more kinds of reset.
   task automatic reset_edges();
     longint    fall;
     bit [63:0] key;
     longint    done;
+    longint    pause_fall;
 
     wait_cycles(1);
     fall = cycle + 1;
@@ -1847,8 +1862,13 @@
     if (reset_fall_cycle != fall) begin
       model.fail($sformatf("reset edges: reset fell after edge %0d, not %0d", reset_fall_cycle, fall));
     end
+    pause_fall = (pause_change[0].size() == 2) ? pause_change[0][1] - release_cycle : -1;
+    if (pause_fall != PAUSE_FALL_ECO) begin
+      model.fail($sformatf("pipe0_pause fell %0d edges after the release, expected %0d",
+                           pause_fall, PAUSE_FALL_ECO));
+    end
     for (int p = 0; p < PIPES; p++) begin
-      if (pause_change[p].size() != 2 || pause_change[p][0] != fall + 5 || pause_change[p][1] != release_cycle + 5) begin
+      if (pause_change[p].size() != 2 || pause_change[p][0] != fall + 5 || pause_change[p][1] != release_cycle + pause_fall) begin
         model.fail($sformatf("pipe%0d_pause changed %0d times, first %0d edges after the fall, last %0d after the release",
                              p, pause_change[p].size(), pause_change[p][0] - fall,
                              pause_change[p][pause_change[p].size() - 1] - release_cycle));
@@ -1861,7 +1881,7 @@
     if (found.size() > 0) begin
       $display("reset edges: first record after the release taken at edge %0d", found[0].accept - release_cycle);
     end
-    if (found.size() != 1 || found[0].accept != release_cycle + 7) begin
+    if (found.size() != 1 || found[0].accept != release_cycle + pause_fall + 2) begin
       model.fail($sformatf("reset edges: first record after the release reported %0d times, taken at edge %0d",
                            found.size(), (found.size() > 0) ? found[0].accept - release_cycle : -1));
     end
@@ -2018,6 +2038,288 @@
     reset_edges();
   endtask
 
+  // METAL-ONLY ECO REHEARSAL
+  // The partitions take their core reset last at edge 4 after the release
+  // (Resets), and the startup pause holds pipe_pause for eight cycles after
+  // that, so it falls at edge 12, the pipe samples 0 at edge 13 and its first
+  // record is taken at edge 14. A reset empties the queues, so nothing else
+  // can hold the pause that early. Call this at the release.
+  task automatic startup_pause(input string name);
+    longint release_edge;
+    longint edge_count;
+    longint first_wrong [PIPES];
+    int     wrong [PIPES];
+    release_edge = release_cycle;
+    if (cycle != release_edge) begin
+      model.fail($sformatf("%s: startup pause check began %0d edges after the release", name, cycle - release_edge));
+    end
+    for (int p = 0; p < PIPES; p++) begin
+      wrong[p] = 0;
+    end
+    repeat (PAUSE_FALL_ECO + 20) begin
+      @(negedge core_clk);
+      edge_count = cycle - release_edge;
+      for (int p = 0; p < PIPES; p++) begin
+        if (pipe_pause[p] !== (edge_count < PAUSE_FALL_ECO)) begin
+          if (wrong[p] == 0) begin
+            first_wrong[p] = edge_count;
+          end
+          wrong[p]++;
+        end
+      end
+    end
+    for (int p = 0; p < PIPES; p++) begin
+      if (wrong[p] > 0) begin
+        model.fail($sformatf("%s: pipe%0d_pause wrong after %0d edges, the first edge %0d after the release, expected 1 through edge %0d and 0 from edge %0d",
+                             name, p, wrong[p], first_wrong[p], PAUSE_FALL_ECO - 1, PAUSE_FALL_ECO));
+      end
+    end
+    $display("%s: pipe_pause checked at edges 1 to %0d after the release", name, PAUSE_FALL_ECO + 20);
+  endtask
+
+  // Reads WINDOW and checks the fault flag, the ring credit wait, the builder
+  // input blocked bit and the window field
+  task automatic window_flag(input string name, input bit fault, input bit credit_wait = 1'b0,
+                             input bit input_blocked = 1'b0);
+    bit [31:0] data;
+    apb_read(ADDR_WINDOW, data);
+    if (!apb_last_done) begin
+      model.fail($sformatf("%s: read of WINDOW did not complete", name));
+    end else if (data[31] !== fault || data[30] !== credit_wait || data[29] !== input_blocked
+                 || data[28:10] != 0 || data[9:0] != model.cfg.window) begin
+      model.fail($sformatf("%s: WINDOW reads %h, expected bits 31 to 29 at %b%b%b and window %0d", name, data,
+                           fault, credit_wait, input_blocked, model.cfg.window));
+    end
+  endtask
+
+  function automatic bit [63:0] record_key(bit [255:0] data);
+    bit [63:0] key;
+    for (int i = 0; i < 8; i++) begin
+      key[8 * i +: 8] = record_byte(data, model.cfg.key_offset[data[1:0]] + i);
+    end
+    return key;
+  endfunction
+
+  // Errors that each check of a new register found, listed at the end of the
+  // run so that a failing run names every behaviour that failed
+  string eco_behaviours [$];
+  int    eco_errors [$];
+
+  function automatic void eco_count(string behaviour, int errors);
+    eco_behaviours.push_back(behaviour);
+    eco_errors.push_back(errors);
+  endfunction
+
+  // A non-secure write of every writable register and of ID ends with an
+  // error, changes nothing and sets the fault flag. A non-secure read is
+  // served, and a secure write after it is taken.
+  task automatic nonsecure_writes();
+    bit [11:0] write_addr [8] = '{12'h010, 12'h014, 12'h018, 12'h01C, 12'h020, 12'h024, 12'h028, 12'h000};
+    int        errors;
+    errors = model.errors;
+    foreach (write_addr[i]) begin
+      apb_nonsecure = 1'b1;
+      apb_write(write_addr[i], 32'h00005A5A ^ 32'(i));
+      if (apb_last_done && !apb_last_error) begin
+        model.fail($sformatf("non-secure write of %h ended without an error", write_addr[i]));
+      end
+      window_flag($sformatf("non-secure write of %h", write_addr[i]), 1'b1);
+      apb_check(write_addr[i]);
+      apb_nonsecure = 1'b0;
+      window_flag($sformatf("second read after the non-secure write of %h", write_addr[i]), 1'b0);
+    end
+    apb_write(ADDR_WINDOW, 32'h00000066);
+    window_flag("secure write after non-secure ones", 1'b0);
+    apb_write(ADDR_WINDOW, 100);
+    eco_count("non-secure write refused", model.errors - errors);
+  endtask
+
+  // Reads WINDOW and checks its two status bits
+  task automatic window_status(input string name, input bit credit_wait, input bit input_blocked,
+                               inout int credit_errors, inout int blocked_errors);
+    bit [31:0] data;
+    apb_read(ADDR_WINDOW, data);
+    if (!apb_last_done) begin
+      model.fail($sformatf("%s: read of WINDOW did not complete", name));
+      credit_errors++;
+      blocked_errors++;
+      return;
+    end
+    if (data[30] !== credit_wait) begin
+      model.fail($sformatf("%s: WINDOW bit 30 (ring credit wait) reads %b, expected %b", name, data[30], credit_wait));
+      credit_errors++;
+    end
+    if (data[29] !== input_blocked) begin
+      model.fail($sformatf("%s: WINDOW bit 29 (builder input blocked) reads %b, expected %b", name, data[29],
+                           input_blocked));
+      blocked_errors++;
+    end
+  endtask
+
+  // Ring 1 out of credits. Forty digests of type 1 leave its beats waiting
+  // for credit, and sixteen more fill both of its buffers, so that the next
+  // one waits at the batch builder's input. Both bits fall once the credits
+  // come back and the traffic has drained.
+  task automatic ring_status();
+    int credit_errors;
+    int blocked_errors;
+    credit_errors = 0;
+    blocked_errors = 0;
+    window_status("at rest", 1'b0, 1'b0, credit_errors, blocked_errors);
+    credit_hold[1] = 1'b1;
+    gen_unique(4, 40, 1);
+    wait_cycles(1500);
+    window_status("beats of ring 1 held", 1'b1, 1'b0, credit_errors, blocked_errors);
+    gen_unique(4, 16, 1);
+    wait_cycles(1500);
+    window_status("both buffers of ring 1 held", 1'b1, 1'b1, credit_errors, blocked_errors);
+    credit_hold[1] = 1'b0;
+    drain();
+    window_status("after the credits of ring 1 return", 1'b0, 1'b0, credit_errors, blocked_errors);
+    eco_count("ring credit wait", credit_errors);
+    eco_count("builder input blocked", blocked_errors);
+  endtask
+
+  task automatic test_eco_rehearsal();
+    bit [11:0] error_addr [8] = '{12'h004, 12'h022, 12'hFFC, 12'h100, 12'h011, 12'h000, 12'h030, 12'h038};
+    bit        error_write [8] = '{1'b0, 1'b0, 1'b0, 1'b1, 1'b1, 1'b1, 1'b1, 1'b1};
+    bit [63:0] first_key [PIPES];
+    int        paused;
+    string     kind;
+
+    // after power-up, accesses without an error leave the flag at 0, a write
+    // of WINDOW bit 31 included
+    startup_pause("power-up");
+    window_flag("first read after power-up", 1'b0);
+    window_flag("second read after power-up", 1'b0);
+
+    // the new registers first, the status bits before any configuration
+    // write that the released RTL would take
+    ring_status();
+    nonsecure_writes();
+    apb_check(ADDR_ID);
+    apb_write(ADDR_TYPE_OFFSETS + 12'h4, 32'h00000C05);
+    apb_check(ADDR_TYPE_OFFSETS + 12'h4);
+    apb_check(ADDR_FILTER_LOOKUPS);
+    apb_write(ADDR_WINDOW, 32'h80000155);
+    window_flag("write of WINDOW with bit 31 at 1", 1'b0);
+
+    // each kind of slave error sets the flag, and the read that returns it clears it
+    foreach (error_addr[i]) begin
+      if (error_write[i]) begin
+        kind = "write";
+        apb_write(error_addr[i], 32'hFFFFFFFF);
+      end else begin
+        kind = "read";
+        apb_check(error_addr[i]);
+      end
+      window_flag($sformatf("%s of %h", kind, error_addr[i]), 1'b1);
+      window_flag($sformatf("second read after the %s of %h", kind, error_addr[i]), 1'b0);
+    end
+
+    // accesses without an error keep it, writes of WINDOW included
+    apb_write(12'h02C, 32'h00000001);
+    apb_check(ADDR_ID);
+    apb_check(ADDR_TYPE_OFFSETS);
+    apb_write(ADDR_TYPE_OFFSETS + 12'h8, 32'h00000A03);
+    apb_check(ADDR_TYPE_OFFSETS + 12'h8);
+    apb_check(ADDR_EPOCH_CYCLES);
+    apb_write(ADDR_BATCH_TIMEOUT, 32'h00000100);
+    apb_check(ADDR_DIGESTS_SENT);
+    apb_write(ADDR_WINDOW, 32'h00000123);
+    apb_write(ADDR_WINDOW, 32'hFFFFFFFF, 4'b1000);
+    apb_write(ADDR_WINDOW, 32'h7FFFFD23);
+    window_flag("other accesses after an error", 1'b1);
+    window_flag("second read after other accesses", 1'b0);
+
+    // two errors need one read, and the flag waits through traffic
+    apb_check(12'h03C);
+    apb_write(ADDR_FILTER_HITS, 32'h00000001);
+    apb_write(ADDR_WINDOW, 100);
+    apb_write(ADDR_TYPE_OFFSETS + 12'h4, 32'h00000408);
+    apb_write(ADDR_TYPE_OFFSETS + 12'h8, 32'h00000408);
+    gen_shared(80, 8'hFF, 10);
+    drain(3000);
+    window_flag("two errors and traffic", 1'b1);
+    window_flag("second read after two errors", 1'b0);
+
+    // core reset at its minimum length, idle, with the flag set and a read
+    // set up at the release
+    apb_check(12'h040);
+    core_reset_pulse();
+    fork
+      startup_pause("core reset");
+      window_flag("read at the release of a core reset", 1'b0);
+    join
+
+    // an error set up during a core reset is performed after it
+    fork
+      begin
+        core_reset_pulse(400);
+        startup_pause("long core reset");
+      end
+      begin
+        wait_cycles(60);
+        apb_check(12'h008);
+      end
+    join
+    window_flag("error held over a core reset", 1'b1);
+    window_flag("second read after the error held over a core reset", 1'b0);
+
+    // core reset in mid-traffic with the pipes paused by full queues; the
+    // record at the head of each pipe's queue must be taken at edge 14
+    for (int p = 0; p < PIPES; p++) begin
+      gen_unique(p, 300, -2);
+    end
+    wait_cycles(250);
+    paused = 0;
+    for (int p = 0; p < PIPES; p++) begin
+      paused += (pipe_pause[p] === 1'b1);
+    end
+    $display("core reset in mid-traffic: %0d of %0d pipes paused before the reset", paused, PIPES);
+    apb_check(12'h004);
+    core_reset_pulse();
+    for (int p = 0; p < PIPES; p++) begin
+      if (pipe_queue[p].size() == 0) begin
+        model.fail($sformatf("core reset in mid-traffic: pipe %0d has no record waiting", p));
+        first_key[p] = '0;
+      end else begin
+        first_key[p] = record_key(pipe_queue[p][0].data);
+      end
+    end
+    fork
+      startup_pause("core reset in mid-traffic");
+      window_flag("read at the release of a core reset in mid-traffic", 1'b0);
+    join
+    drain();
+    for (int p = 0; p < PIPES; p++) begin
+      model.reported_records(first_key[p], found);
+      if (found.size() != 1 || found[0].accept != release_cycle + PAUSE_FALL_ECO + 2) begin
+        model.fail($sformatf("core reset in mid-traffic: first record of pipe %0d reported %0d times, taken at edge %0d",
+                             p, found.size(), (found.size() > 0) ? found[0].accept - release_cycle : -1));
+      end
+    end
+    model.reported_records(first_key[0], found);
+    if (found.size() > 0) begin
+      $display("core reset in mid-traffic: first record taken at edge %0d after the release", found[0].accept - release_cycle);
+    end
+
+    // link reset in mid-traffic
+    gen_shared(60, 8'hFF, 10);
+    wait_cycles(100);
+    apb_write(ADDR_ID, 32'h0);
+    link_reset_pulse();
+    fork
+      startup_pause("link reset in mid-traffic");
+      window_flag("read at the release of a link reset", 1'b0);
+    join
+    gen_shared(40, 8'hFF, 10);
+    drain();
+    foreach (eco_behaviours[i]) begin
+      $display("eco_rehearsal %s: %0d errors", eco_behaviours[i], eco_errors[i]);
+    end
+  endtask
+
   // MAIN
   initial begin
     int seed;
@@ -2045,6 +2347,7 @@
       "ring":             test_link();
       "apb_map":          test_apb();
       "collisions":       test_collisions();
+      "eco_rehearsal":    test_eco_rehearsal();
       default:      model.fail($sformatf("unknown test %s", test));
     endcase
     drain();
