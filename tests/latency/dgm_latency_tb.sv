// Pin-to-decision latency of the whole top, measured per record without contention.
`timescale 1ps/1fs
module dgm_latency_tb;

  import dgm_pkg::*;

  localparam realtime CORE_HALF = 470.588;
  localparam realtime APB_HALF  = 5000.0;
  localparam int      LIMIT     = 18;       // core cycles, pin to filter decision
  localparam int      STREAM    = 200;      // records of each pipe's stream
  localparam int      SPACING   = 3;        // core cycles between stream records

  logic         core_clk;
  logic         apb_pclk;
  logic         scan_clk;
  logic         core_rst_n;
  logic         apb_presetn;
  logic [255:0] pipe_data [8];
  logic [7:0]   pipe_valid;
  logic [7:0]   pipe_pause;
  logic         ring_clk;
  logic [255:0] ring_data;
  logic         ring_valid;
  logic [1:0]   ring_id;
  logic [3:0]   ring_credit;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_out;

  dgm_top dut (
    .pipe0_data  (pipe_data[0]),
    .pipe0_valid (pipe_valid[0]),
    .pipe0_pause (pipe_pause[0]),
    .pipe1_data  (pipe_data[1]),
    .pipe1_valid (pipe_valid[1]),
    .pipe1_pause (pipe_pause[1]),
    .pipe2_data  (pipe_data[2]),
    .pipe2_valid (pipe_valid[2]),
    .pipe2_pause (pipe_pause[2]),
    .pipe3_data  (pipe_data[3]),
    .pipe3_valid (pipe_valid[3]),
    .pipe3_pause (pipe_pause[3]),
    .pipe4_data  (pipe_data[4]),
    .pipe4_valid (pipe_valid[4]),
    .pipe4_pause (pipe_pause[4]),
    .pipe5_data  (pipe_data[5]),
    .pipe5_valid (pipe_valid[5]),
    .pipe5_pause (pipe_pause[5]),
    .pipe6_data  (pipe_data[6]),
    .pipe6_valid (pipe_valid[6]),
    .pipe6_pause (pipe_pause[6]),
    .pipe7_data  (pipe_data[7]),
    .pipe7_valid (pipe_valid[7]),
    .pipe7_pause (pipe_pause[7]),
    .ring_clk    (ring_clk),
    .ring_data   (ring_data),
    .ring_valid  (ring_valid),
    .ring_id     (ring_id),
    .ring_credit (ring_credit),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .apb_pclk    (apb_pclk),
    .apb_presetn (apb_presetn),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   (12'd0),
    .apb_pwdata  (32'd0),
    .apb_pstrb   (4'd0),
    .apb_pprot   (3'd0),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out)
  );

  // CLOCKS
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #(1234.5);
    forever #(APB_HALF) apb_pclk = ~apb_pclk;
  end

  initial begin
    scan_clk = 1'b0;
  end

  // Core edges are counted at the pin. Everything else is sampled at the falling edge,
  // after the gated clocks inside have settled.
  int edges;

  initial begin
    edges = 0;
  end

  always @(posedge core_clk) begin
    edges++;
  end

  // HOST LINK
  // Every beat returns its credit at the next ring_clk edge, so the link never holds
  // the batch builder back.
  always @(negedge ring_clk) begin
    for (int r = 0; r < 4; r++) begin
      ring_credit[r] <= (ring_valid === 1'b1) && (ring_id == 2'(r));
    end
  end

  // RECORDS IN FLIGHT
  // Keys are unique apart from the repeats, so a decision is matched to its record by key.
  typedef struct {
    int    pipe;
    int    taken;
    logic  repeat_key;
  } record_t;

  record_t flight [logic [63:0]][$];
  int      sent;
  int      decided;
  int      errors;
  int      worst;
  int      worst_unique;
  int      worst_repeat;
  int      worst_pipe [8];
  int      histogram [64];
  logic [63:0] next_key;

  initial begin
    sent         = 0;
    decided      = 0;
    errors       = 0;
    worst        = 0;
    worst_unique = 0;
    worst_repeat = 0;
    next_key     = 64'h5EED_0000_0000_0001;
    for (int k = 0; k < 8; k++) begin
      worst_pipe[k] = 0;
    end
    for (int i = 0; i < 64; i++) begin
      histogram[i] = 0;
    end
  end

  // Record of type 0 with the key at byte 8 and a timestamp at byte 4 (reset offsets).
  function automatic logic [255:0] make_record(input logic [63:0] key);
    logic [255:0] record;
    record         = '0;
    record[127:64] = key;
    record[63:32]  = 32'(sent);
    return record;
  endfunction

  // Presents one record on pipe k for the next core edge, after the pause allows it.
  task automatic send(input int k, input logic [63:0] key, input logic repeat_key);
    record_t entry;
    while (pipe_pause[k] !== 1'b0) begin
      @(negedge core_clk);
    end
    pipe_data[k]  = make_record(key);
    pipe_valid[k] = 1'b1;
    entry.pipe       = k;
    entry.taken      = edges + 1;
    entry.repeat_key = repeat_key;
    flight[key].push_back(entry);
    sent++;
    @(negedge core_clk);
    pipe_valid[k] = 1'b0;
  endtask

  task automatic core_cycles(input int count);
    repeat (count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic wait_quiet();
    int guard;
    guard = 0;
    while ((decided != sent) && (guard < 1000)) begin
      @(negedge core_clk);
      guard++;
    end
    core_cycles(8);
  endtask

  // DECISIONS
  always @(negedge core_clk) begin
    if (core_rst_n && (dut.u_filter.decide_valid === 1'b1)) begin
      logic [63:0] key;
      record_t     entry;
      int          latency;
      key = dut.u_filter.decide_digest[KEY_LSB +: 64];
      if (!flight.exists(key) || (flight[key].size() == 0)) begin
        $error("decision on key %h that no pipe sent", key);
        errors++;
      end else begin
        entry   = flight[key].pop_front();
        latency = edges - entry.taken;
        decided++;
        histogram[(latency < 63) ? latency : 63]++;
        if (dut.u_filter.decide_hit !== entry.repeat_key) begin
          $error("key %h from pipe %0d: hit %b, expected %b", key, entry.pipe, dut.u_filter.decide_hit, entry.repeat_key);
          errors++;
        end
        if (latency > LIMIT) begin
          $error("key %h from pipe %0d: %0d core cycles from pin to decision", key, entry.pipe, latency);
          errors++;
        end
        if (latency > worst) begin
          worst = latency;
        end
        if (latency > worst_pipe[entry.pipe]) begin
          worst_pipe[entry.pipe] = latency;
        end
        if (entry.repeat_key) begin
          if (latency > worst_repeat) begin
            worst_repeat = latency;
          end
        end else if (latency > worst_unique) begin
          worst_unique = latency;
        end
      end
    end
  end

  // STEPS
  logic [63:0] earlier [8];

  initial begin
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;
    ring_credit = '0;
    pipe_valid  = '0;
    for (int k = 0; k < 8; k++) begin
      pipe_data[k] = '0;
    end

    // Power-up with both resets
    core_cycles(60);
    core_rst_n = 1'b1;
    repeat (2) @(posedge apb_pclk);
    apb_presetn = 1'b1;
    core_cycles(20);

    // One pipe at a time, one unique record every SPACING core cycles
    for (int k = 0; k < 8; k++) begin
      for (int i = 0; i < STREAM; i++) begin
        send(k, next_key, 1'b0);
        next_key++;
        core_cycles(SPACING - 1);
      end
      wait_quiet();
    end

    // Single records from each pipe, at each core edge of the quarter period
    for (int k = 0; k < 8; k++) begin
      for (int offset = 0; offset < 4; offset++) begin
        core_cycles(offset);
        send(k, next_key, 1'b0);
        earlier[k] = next_key;
        next_key++;
        wait_quiet();
      end
    end

    // Repeats: a key reported from the neighbouring pipe passes this pipe's cache and
    // hits in the filter.
    for (int k = 0; k < 8; k++) begin
      for (int offset = 0; offset < 4; offset++) begin
        core_cycles(offset);
        send(k, earlier[(k + 1) % 8] + 64'(offset) - 64'd3, 1'b1);
        wait_quiet();
      end
    end

    if (decided != sent) begin
      $error("%0d records sent, %0d decided", sent, decided);
      errors++;
    end
    if (decided == 0) begin
      $error("no decisions");
      errors++;
    end

    for (int i = 0; i < 64; i++) begin
      if (histogram[i] != 0) begin
        $display("LATENCY %0d core cycles: %0d records", i, histogram[i]);
      end
    end
    for (int k = 0; k < 8; k++) begin
      $display("LATENCY pipe %0d worst %0d core cycles", k, worst_pipe[k]);
    end
    $display("LATENCY %0d records, worst unique %0d, worst repeat %0d core cycles", decided, worst_unique, worst_repeat);
    $display("FIGURE pin_to_decision_max %0d", worst);
    $display("FIGURE pin_to_decision_repeat_max %0d", worst_repeat);
    if (errors == 0) begin
      $display("LATENCY PASS");
    end else begin
      $error("LATENCY FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(20.0e6);
    $error("LATENCY FAIL: watchdog");
    $finish;
  end

endmodule
