// Four-state phase check of the clock and reset unit.
`timescale 1ps/1fs
module dgm_phase_tb;

  localparam realtime CORE_HALF = 470.588;
  localparam realtime APB_HALF  = 5000.0;
  localparam realtime SCAN_HALF = 5000.0;
  localparam realtime LINK_MIN  = 8 * APB_HALF + 32 * CORE_HALF;   // specified overlap of the pins

  logic       core_clk;
  logic       apb_pclk;
  logic       scan_clk;
  logic       scan_mode;
  logic       core_rst_n;
  logic       apb_presetn;

  logic       core_clk_top;
  logic       half_clk_top;
  logic       quarter_clk_top;
  logic [7:0] pipe_core_clk;
  logic [7:0] pipe_half_clk;
  logic       ring_clk;
  logic       apb_clk_root;
  logic       half_phase;
  logic       rst_filter;
  logic       rst_xbar;
  logic       rst_batch;
  logic       rst_ring;
  logic       rst_regs;
  logic [7:0] pipe_core_rst;
  logic [7:0] pipe_half_rst;
  logic       link_rst;
  logic       apb_rst;

  dgm_clock_reset dut (.*);

  dgm_phase_check u_check (
    .core_clk        (core_clk),
    .apb_pclk        (apb_pclk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .apb_presetn     (apb_presetn),
    .core_clk_top    (core_clk_top),
    .half_clk_top    (half_clk_top),
    .quarter_clk_top (quarter_clk_top),
    .pipe_core_clk   (pipe_core_clk),
    .pipe_half_clk   (pipe_half_clk),
    .ring_clk        (ring_clk),
    .apb_clk_root    (apb_clk_root),
    .half_phase      (half_phase),
    .unit_rst        ({rst_filter, rst_xbar, rst_batch, rst_ring, rst_regs}),
    .pipe_core_rst   (pipe_core_rst),
    .pipe_half_rst   (pipe_half_rst),
    .link_rst        (link_rst),
    .apb_rst         (apb_rst)
  );

  // CLOCKS
  // APB and scan clocks start off the core grid, so no two edges share a time step.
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

  // STEPS
  task automatic core_cycles(input int count);
    repeat (count) @(negedge core_clk);
  endtask

  // Waits until both root inputs are low, so the root mux switches without an edge.
  task automatic set_scan_mode(input logic value);
    do begin
      @(negedge core_clk);
      #(50.0);
    end while (scan_clk !== 1'b0);
    scan_mode = value;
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

  // LINK RESET EDGES
  // Numbered as the core edges that take link_rst, from the first edge at time zero
  int core_rises;
  int link_first;
  int link_last;

  initial begin
    core_rises = 0;
    link_first = 0;
    link_last  = 0;
  end

  always @(posedge core_clk) begin
    core_rises++;
  end

  always @(negedge core_clk) begin
    if (u_check.model_link === 1'b1) begin
      if (link_first == 0) begin
        link_first = core_rises + 1;
      end
      link_last = core_rises + 1;
    end
  end

  // apb_presetn falls first and rises overlap ps after core_rst_n falls, or -overlap ps
  // before it. first and last are the model's link reset edges, counted from the later
  // fall and from the earlier rise, and 0 if it formed none.
  task automatic link_trial(input realtime overlap, input realtime offset, output int first, output int last);
    int later_fall;
    int earlier_rise;
    int base;

    link_first = 0;
    link_last  = 0;
    @(negedge core_clk);
    #(offset);
    apb_presetn = 1'b0;
    if (overlap < 0.0) begin
      #(10 * APB_HALF);
      apb_presetn  = 1'b1;
      earlier_rise = core_rises + 1;
      #(-overlap);
      core_rst_n = 1'b0;
      later_fall = core_rises + 1;
    end else begin
      #(2 * APB_HALF);
      core_rst_n = 1'b0;
      later_fall = core_rises + 1;
      #(overlap);
      apb_presetn  = 1'b1;
      earlier_rise = core_rises + 1;
    end
    core_cycles(17);
    #(offset);
    core_rst_n = 1'b1;
    base = u_check.core_edges;
    core_cycles(14);
    u_check.check_release((overlap < 0.0) ? $sformatf("core reset %0.1f ns after the APB reset", -overlap / 1000.0)
                                          : $sformatf("pins overlapping by %0.3f ns", overlap / 1000.0), base);
    core_cycles(10);
    first = (link_first == 0) ? 0 : link_first - later_fall + 1;
    last  = (link_last == 0) ? 0 : link_last - earlier_rise + 1;
  endtask

  int base;
  int first;
  int last;
  int formed;
  realtime gap;

  initial begin
    scan_mode   = 1'b0;
    core_rst_n  = 1'b0;
    apb_presetn = 1'b0;

    // Power-up with both resets asserted long enough for a link reset
    core_cycles(60);
    #(100.0);
    core_rst_n = 1'b1;
    base = u_check.core_edges;
    core_cycles(14);
    u_check.check_release("power-up core reset", base);
    repeat (2) @(posedge apb_pclk);
    apb_presetn = 1'b1;
    core_cycles(30);

    // Core resets in mid-traffic, entered at each phase of the quarter period
    for (int shift = 0; shift < 4; shift++) begin
      core_cycles(shift + 3);
      core_reset(16, 100.0 + 60.0 * shift);
    end

    // Shortest core reset the unit must accept
    core_cycles(5);
    core_reset(2, 200.0);
    core_cycles(1);
    core_reset(2, 10.0);

    // APB reset alone, then a link reset
    @(posedge apb_pclk);
    apb_presetn = 1'b0;
    repeat (4) @(posedge apb_pclk);
    apb_presetn = 1'b1;
    core_cycles(20);
    @(posedge apb_pclk);
    apb_presetn = 1'b0;
    core_reset(60, 150.0);
    apb_presetn = 1'b1;
    core_cycles(30);

    // APB reset released 0.2 to 3.0 ns before a core reset: no link reset
    formed = 0;
    for (int k = 0; k < 5; k++) begin
      gap = 200.0 + 700.0 * k;
      link_trial(-gap, 90.0 * k, first, last);
      if (first != 0) begin
        $error("APB reset released %0.1f ns before the core reset: link_rst rose at edge %0d after the core pin fell",
               gap / 1000.0, first);
        u_check.errors++;
        formed++;
      end
    end
    $display("PHASE link_rst rose in %0d of 5 trials with apb_presetn released 0.2 to 3.0 ns before core_rst_n fell",
             formed);

    // Pins overlapping by the specified minimum: a link reset from edge 7 to edge 4
    link_trial(LINK_MIN, 130.0, first, last);
    $display("PHASE link_rst with the pins overlapping by %0.3f ns: edge %0d after the later fall to edge %0d after the earlier rise",
             LINK_MIN / 1000.0, first, last);
    if ((first != 7) || (last != 4)) begin
      $error("link_rst not from edge 7 after the later fall to edge 4 after the earlier rise");
      u_check.errors++;
    end

    // Shift mode and its exit
    set_scan_mode(1'b1);
    repeat (6) @(posedge scan_clk);
    set_scan_mode(1'b0);
    base = u_check.core_edges;
    core_cycles(14);
    u_check.check_release("scan exit", base);
    core_cycles(20);

    $display("PHASE smallest ring_clk period %0d core cycles", u_check.ring_gap_min);
    if (u_check.errors == 0) begin
      $display("PHASE PASS");
    end else begin
      $error("PHASE FAIL with %0d errors", u_check.errors);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2.0e6);
    $error("PHASE FAIL: watchdog");
    $finish;
  end

endmodule
