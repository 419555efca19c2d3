// Four-state phase check of the whole top, with traffic on every pipe.
`timescale 1ps/1fs
module dgm_phase_top_tb;

  localparam realtime CORE_HALF = 470.588;
  localparam realtime APB_HALF  = 5000.0;
  localparam realtime SCAN_HALF = 5000.0;

  logic         core_clk;
  logic         apb_pclk;
  logic         scan_clk;
  logic         scan_mode;
  logic         scan_en;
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
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [3:0]   apb_pstrb;
  logic [2:0]   apb_pprot;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  dgm_top dut (
    .pipe0_data (pipe_data[0]),
    .pipe0_valid (pipe_valid[0]),
    .pipe0_pause (pipe_pause[0]),
    .pipe1_data (pipe_data[1]),
    .pipe1_valid (pipe_valid[1]),
    .pipe1_pause (pipe_pause[1]),
    .pipe2_data (pipe_data[2]),
    .pipe2_valid (pipe_valid[2]),
    .pipe2_pause (pipe_pause[2]),
    .pipe3_data (pipe_data[3]),
    .pipe3_valid (pipe_valid[3]),
    .pipe3_pause (pipe_pause[3]),
    .pipe4_data (pipe_data[4]),
    .pipe4_valid (pipe_valid[4]),
    .pipe4_pause (pipe_pause[4]),
    .pipe5_data (pipe_data[5]),
    .pipe5_valid (pipe_valid[5]),
    .pipe5_pause (pipe_pause[5]),
    .pipe6_data (pipe_data[6]),
    .pipe6_valid (pipe_valid[6]),
    .pipe6_pause (pipe_pause[6]),
    .pipe7_data (pipe_data[7]),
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
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (apb_prdata),
    .apb_pready  (apb_pready),
    .apb_pslverr (apb_pslverr),
    .scan_clk    (scan_clk),
    .scan_mode   (scan_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  dgm_phase_check u_check (
    .core_clk        (core_clk),
    .apb_pclk        (apb_pclk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .apb_presetn     (apb_presetn),
    .core_clk_top    (dut.core_clk_top),
    .half_clk_top    (dut.half_clk_top),
    .quarter_clk_top (dut.quarter_clk_top),
    .pipe_core_clk   (dut.pipe_core_clk),
    .pipe_half_clk   (dut.pipe_half_clk),
    .ring_clk        (ring_clk),
    .apb_clk_root    (dut.apb_clk_root),
    .half_phase      (dut.half_phase),
    .unit_rst        ({dut.rst_filter, dut.rst_xbar, dut.rst_batch, dut.rst_ring, dut.rst_regs}),
    .pipe_core_rst   (dut.pipe_core_rst),
    .pipe_half_rst   (dut.pipe_half_rst),
    .link_rst        (dut.link_rst),
    .apb_rst         (dut.apb_rst)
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
    #(2345.6);
    forever #(SCAN_HALF) scan_clk = ~scan_clk;
  end

  // TRAFFIC
  // Random records on every pipe, held back while the partition pauses
  logic traffic;

  always @(negedge core_clk) begin
    for (int k = 0; k < 8; k++) begin
      pipe_valid[k] <= traffic && (pipe_pause[k] === 1'b0) && ($urandom_range(3) != 0);
      pipe_data[k]  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, 24'd0, 8'($urandom_range(15))};
    end
  end

  int records;
  int beats;

  initial begin
    records = 0;
    beats   = 0;
  end

  always @(posedge core_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (pipe_valid[k] === 1'b1) begin
        records++;
      end
    end
  end

  always @(posedge ring_clk) begin
    if (ring_valid === 1'b1) begin
      beats++;
    end
  end

  // Every beat returns its credit at the next ring_clk edge.
  always @(negedge ring_clk) begin
    for (int r = 0; r < 4; r++) begin
      ring_credit[r] <= (ring_valid === 1'b1) && (ring_id == 2'(r));
    end
  end

  // CONTROL OUTPUTS
  // Checked at every edge once the power-up reset of their domain has acted.
  logic core_known;
  logic apb_known;

  always @(negedge core_clk) begin
    if (core_known && !scan_mode && $isunknown({pipe_pause, ring_valid, ring_id})) begin
      $error("pipe_pause %b, ring_valid %b or ring_id %b unknown at %0t", pipe_pause, ring_valid, ring_id, $realtime);
      u_check.errors++;
    end
  end

  always @(negedge apb_pclk) begin
    if (apb_known && !scan_mode && $isunknown({apb_pready, apb_pslverr})) begin
      $error("apb_pready %b or apb_pslverr %b unknown at %0t", apb_pready, apb_pslverr, $realtime);
      u_check.errors++;
    end
  end

  // STEPS
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic set_scan_mode(input logic value);
    do begin
      @(negedge core_clk);
      #(50.0);
    end while (scan_clk !== 1'b0);
    scan_mode = value;
    scan_en   = value;
  endtask

  task automatic core_reset(input int cycles, input realtime offset);
    int base;
    @(negedge core_clk);
    #(offset);
    core_rst_n = 1'b0;
    core_cycles(cycles);
    #(offset);
    core_rst_n = 1'b1;
    base = u_check.core_edges;
    core_cycles(14);
    u_check.check_release($sformatf("core reset of %0d cycles", cycles), base);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    @(posedge apb_pclk);
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge apb_pclk);
    end while (apb_pready !== 1'b1);
    data = apb_prdata;
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  int base;
  logic [31:0] id;

  initial begin
    traffic       = 1'b0;
    core_known    = 1'b0;
    apb_known     = 1'b0;
    scan_mode     = 1'b0;
    scan_en       = 1'b0;
    scan_in       = '0;
    core_rst_n    = 1'b0;
    apb_presetn   = 1'b0;
    apb_psel      = 1'b0;
    apb_penable   = 1'b0;
    apb_pwrite    = 1'b0;
    apb_paddr     = '0;
    apb_pwdata    = '0;
    apb_pstrb     = '0;
    apb_pprot     = '0;
    ring_credit   = '0;

    // Power-up with both resets asserted long enough for a link reset
    core_cycles(60);
    core_known = 1'b1;
    #(100.0);
    core_rst_n = 1'b1;
    base = u_check.core_edges;
    core_cycles(14);
    u_check.check_release("power-up core reset", base);
    repeat (2) @(posedge apb_pclk);
    apb_known   = 1'b1;
    apb_presetn = 1'b1;
    repeat (2) @(posedge apb_pclk);
    apb_read(12'h000, id);
    if (id !== 32'h44474D01) begin
      $error("ID reads %h", id);
      u_check.errors++;
    end

    // Core resets in mid-traffic, entered at each phase of the quarter period
    traffic = 1'b1;
    for (int shift = 0; shift < 4; shift++) begin
      core_cycles(40 + shift);
      core_reset(16, 100.0 + 60.0 * shift);
    end
    core_cycles(40);

    // Shift mode and its exit
    traffic = 1'b0;
    core_cycles(20);
    set_scan_mode(1'b1);
    repeat (6) @(posedge scan_clk);
    set_scan_mode(1'b0);
    base = u_check.core_edges;
    core_cycles(14);
    u_check.check_release("scan exit", base);
    core_reset(16, 100.0);
    core_cycles(20);

    $display("PHASE traffic %0d records sent, %0d beats on the ring", records, beats);
    $display("PHASE smallest ring_clk period %0d core cycles", u_check.ring_gap_min);
    if (u_check.errors == 0) begin
      $display("PHASE PASS");
    end else begin
      $error("PHASE FAIL with %0d errors", u_check.errors);
    end
    $finish;
  end

  initial begin
    #(2.0e6);
    $error("PHASE FAIL: watchdog");
    $finish;
  end

endmodule
