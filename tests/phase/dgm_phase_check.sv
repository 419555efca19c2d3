// Cycle model of the divider gates and reset stages, compared at every root clock edge.
module dgm_phase_check (
  input  logic       core_clk,
  input  logic       apb_pclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       core_rst_n,
  input  logic       apb_presetn,

  input  logic       core_clk_top,
  input  logic       half_clk_top,
  input  logic       quarter_clk_top,
  input  logic [7:0] pipe_core_clk,
  input  logic [7:0] pipe_half_clk,
  input  logic       ring_clk,
  input  logic       apb_clk_root,
  input  logic       half_phase,
  input  logic [4:0] unit_rst,        // filter, crossbar, batch, ring, registers
  input  logic [7:0] pipe_core_rst,
  input  logic [7:0] pipe_half_rst,
  input  logic       link_rst,
  input  logic       apb_rst
);

  int errors;
  int core_edges;
  int ring_gap;
  int ring_gap_min;

  // ROOT CLOCK
  // The bench switches scan_mode only while both clocks are low, so this has no
  // extra edges.
  logic root_clk;
  assign root_clk = scan_mode ? scan_clk : core_clk;

  // MODEL
  logic       core_sync1;
  logic       core_sync2;
  logic       model_root;
  logic       model_stage;
  logic [1:0] model_phase;
  logic       apb_sync1;
  logic       apb_sync2;
  logic       model_apb_rst;
  logic       apb_core1;
  logic       apb_core2;
  logic       both_low;
  logic [1:0] both_before;     // both_low at the last two edges
  logic       link_root;
  logic       model_link;
  logic       expect_core;
  logic       expect_half;
  logic       expect_quarter;
  logic       expect_ring;
  logic       expect_half_phase;
  logic [1:0] phase_new;
  logic [1:0] phase_ahead;
  logic       model_known;

  initial begin
    errors       = 0;
    core_edges   = 0;
    ring_gap     = 1000;
    ring_gap_min = 1000;
    model_known  = 1'b0;
  end

  always @(posedge root_clk) begin
    phase_new = (model_stage || scan_mode) ? 2'd0 : model_phase + 2'd1;
    phase_ahead = model_root ? 2'd0 : phase_new + 2'd1;
    expect_core       = 1'b1;
    expect_half       = scan_mode || !phase_new[0];
    expect_quarter    = scan_mode || (phase_new == 2'd0);
    expect_ring       = scan_mode || ((phase_new == 2'd0) && !model_stage);
    expect_half_phase = !phase_ahead[0];
    both_low          = core_sync2 && apb_core2 && !scan_mode;
    model_phase <= phase_new;
    core_sync1  <= !core_rst_n;
    core_sync2  <= core_sync1;
    model_root  <= core_sync2 && !scan_mode;
    model_stage <= model_root;
    apb_core1   <= !apb_presetn;
    apb_core2   <= apb_core1;
    both_before <= {both_before[0], both_low};
    link_root   <= both_low && (both_before == 2'b11);
    model_link  <= link_root;
  end

  always @(posedge (scan_mode ? scan_clk : apb_pclk)) begin
    apb_sync1     <= !apb_presetn;
    apb_sync2     <= apb_sync1;
    model_apb_rst <= apb_sync2 && !scan_mode;
  end

  // OBSERVED EDGES
  // Each gated clock must rise in the time step of a root edge, and only then.
  realtime root_rise;
  logic    seen_core;
  logic    seen_half;
  logic    seen_quarter;
  logic    seen_ring;
  logic [7:0] seen_pipe_core;
  logic [7:0] seen_pipe_half;

  always @(posedge root_clk) begin
    root_rise = $realtime;
  end

  // Before the power-up reset has reached the enables, the gated clocks are unknown.
  task automatic check_rise(input string name, input logic value);
    if (!model_known) begin
      return;
    end
    if (value !== 1'b1) begin
      $error("%s rose to %b at %0t", name, value, $realtime);
      errors++;
    end
    if (($realtime != root_rise) || (root_clk !== 1'b1)) begin
      $error("%s rose at %0t, away from the root edge at %0t", name, $realtime, root_rise);
      errors++;
    end
  endtask

  always @(posedge core_clk_top) begin
    check_rise("core_clk_top", core_clk_top);
    seen_core = 1'b1;
  end

  always @(posedge half_clk_top) begin
    check_rise("half_clk_top", half_clk_top);
    seen_half = 1'b1;
  end

  always @(posedge quarter_clk_top) begin
    check_rise("quarter_clk_top", quarter_clk_top);
    seen_quarter = 1'b1;
  end

  always @(posedge ring_clk) begin
    check_rise("ring_clk", ring_clk);
    seen_ring = 1'b1;
    if (!scan_mode && model_known) begin
      if (ring_gap < 4) begin
        $error("ring_clk rose %0d core edges after its last rise at %0t", ring_gap, $realtime);
        errors++;
      end
      if (ring_gap < ring_gap_min) begin
        ring_gap_min = ring_gap;
      end
    end
    ring_gap = 0;
  end

  for (genvar k = 0; k < 8; k++) begin : g_pipe
    always @(posedge pipe_core_clk[k]) begin
      check_rise($sformatf("pipe_core_clk[%0d]", k), pipe_core_clk[k]);
      seen_pipe_core[k] = 1'b1;
    end

    always @(posedge pipe_half_clk[k]) begin
      check_rise($sformatf("pipe_half_clk[%0d]", k), pipe_half_clk[k]);
      seen_pipe_half[k] = 1'b1;
    end
  end

  // History of the observed edges in functional mode, numbered as core_edges counts them
  logic hist_half [int];
  logic hist_quarter [int];
  logic hist_ring [int];

  // COMPARISON
  // Runs on the falling root edge, after every gated clock has risen and fallen.
  task automatic expect_bit(input string name, input logic actual, input logic expected);
    if (actual !== expected) begin
      $error("%s is %b, expected %b, at %0t", name, actual, expected, $realtime);
      errors++;
    end
  endtask

  always @(negedge root_clk) begin
    if (!scan_mode) begin
      core_edges++;
      ring_gap++;
    end else begin
      ring_gap = 1000;
    end
    if (!model_known && !$isunknown({model_stage, model_phase, model_link, model_apb_rst})) begin
      model_known = 1'b1;
    end
    if (model_known) begin
      expect_bit("core_clk_top edge", seen_core, expect_core);
      expect_bit("half_clk_top edge", seen_half, expect_half);
      expect_bit("quarter_clk_top edge", seen_quarter, expect_quarter);
      expect_bit("ring_clk edge", seen_ring, expect_ring);
      for (int k = 0; k < 8; k++) begin
        expect_bit($sformatf("pipe_core_clk[%0d] edge", k), seen_pipe_core[k], expect_core);
        expect_bit($sformatf("pipe_half_clk[%0d] edge", k), seen_pipe_half[k], expect_half);
      end
      expect_bit("core_clk_top low", core_clk_top, 1'b0);
      expect_bit("half_clk_top low", half_clk_top, 1'b0);
      expect_bit("quarter_clk_top low", quarter_clk_top, 1'b0);
      expect_bit("ring_clk low", ring_clk, 1'b0);
      for (int k = 0; k < 8; k++) begin
        expect_bit($sformatf("pipe_core_clk[%0d] low", k), pipe_core_clk[k], 1'b0);
        expect_bit($sformatf("pipe_half_clk[%0d] low", k), pipe_half_clk[k], 1'b0);
      end
      for (int i = 0; i < 5; i++) begin
        expect_bit($sformatf("unit_rst[%0d]", i), unit_rst[i], model_stage);
      end
      for (int k = 0; k < 8; k++) begin
        expect_bit($sformatf("pipe_core_rst[%0d]", k), pipe_core_rst[k], model_stage);
        expect_bit($sformatf("pipe_half_rst[%0d]", k), pipe_half_rst[k], model_stage);
      end
      expect_bit("link_rst", link_rst, model_link);
      expect_bit("apb_rst", apb_rst, model_apb_rst);
      if (!scan_mode) begin
        expect_bit("half_phase", half_phase, expect_half_phase);
      end
    end
    if (model_known && seen_quarter && !seen_half) begin
      $error("quarter_clk_top rose without half_clk_top at %0t", $realtime);
      errors++;
    end
    if (!scan_mode) begin
      hist_half[core_edges]    = seen_half;
      hist_quarter[core_edges] = seen_quarter;
      hist_ring[core_edges]    = seen_ring;
    end
    seen_core      = 1'b0;
    seen_half      = 1'b0;
    seen_quarter   = 1'b0;
    seen_ring      = 1'b0;
    seen_pipe_core = '0;
    seen_pipe_half = '0;
  end

  // APB ROOT
  always @(posedge apb_clk_root) begin
    if ((scan_mode ? scan_clk : apb_pclk) !== 1'b1) begin
      $error("apb_clk_root rose away from its source at %0t", $realtime);
      errors++;
    end
  end

  // EDGES AFTER A RELEASE

  // base is the count of core edges before the release. The last edge up to the 8th
  // at which the quarter gate passed without the ring gate is the last reset edge.
  task automatic check_release(input string name, input int base);
    int last_reset;
    int first_half;
    int first_ring;
    last_reset = base;
    first_half = 0;
    first_ring = 0;
    for (int n = base + 1; n <= base + 8; n++) begin
      if (hist_quarter[n] && !hist_ring[n]) begin
        last_reset = n;
      end
    end
    for (int n = last_reset + 1; n <= core_edges; n++) begin
      if (hist_half[n] && (first_half == 0)) begin
        first_half = n;
      end
      if (hist_ring[n] && (first_ring == 0)) begin
        first_ring = n;
      end
    end
    $display("%s: last reset edge %0d, first half edge %0d, first quarter and ring edge %0d (core edges after release)",
             name, last_reset - base, first_half - base, first_ring - base);
    if ((first_ring == 0) || (first_ring - base > 8)) begin
      $error("%s: no quarter edge within 8 core edges of the release", name);
      errors++;
    end
    if ((first_half - last_reset != 2) || (first_ring - last_reset != 4)) begin
      $error("%s: half and quarter edges are not the 2nd and 4th after the last reset edge", name);
      errors++;
    end
  endtask

endmodule
