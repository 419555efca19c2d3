// Root clock selection, clock dividers by gating, and reset synchronization and staging.
module dgm_clock_reset (
  input  logic       core_clk,
  input  logic       apb_pclk,
  input  logic       scan_clk,
  input  logic       scan_mode,
  input  logic       core_rst_n,
  input  logic       apb_presetn,

  // CLOCKS
  output logic       core_clk_top,
  output logic       half_clk_top,
  output logic       quarter_clk_top,
  output logic [7:0] pipe_core_clk,
  output logic [7:0] pipe_half_clk,
  output logic       ring_clk,
  output logic       apb_clk_root,
  output logic       half_phase,      // 1 in the core cycle that ends with a half edge

  // RESETS
  output logic       rst_filter,
  output logic       rst_xbar,
  output logic       rst_batch,
  output logic       rst_ring,
  output logic       rst_regs,
  output logic [7:0] pipe_core_rst,
  output logic [7:0] pipe_half_rst,
  output logic       link_rst,
  output logic       apb_rst
);

  logic       core_root;
  logic       core_rst_sync;
  logic       apb_rst_sync;
  logic       apb_pin_core;
  logic       both_pins;
  logic [1:0] both_pins_before;  // both_pins at the last two edges
  logic       rst_root;
  logic       link_root;
  logic       rst_phase;
  logic [1:0] phase;
  logic [1:0] phase_next;
  logic [1:0] phase_after;
  logic       half_pass;
  logic       quarter_pass;
  logic       ring_pass;
  logic       half_enable_top;
  logic       quarter_enable_top;
  logic       ring_enable;
  logic [7:0] half_enable_pipe;

  // ROOT CLOCKS
  dgm_clock_mux u_core_mux (
    .func_clk (core_clk),
    .scan_clk (scan_clk),
    .select   (scan_mode),
    .clk_out  (core_root)
  );

  dgm_clock_mux u_apb_mux (
    .func_clk (apb_pclk),
    .scan_clk (scan_clk),
    .select   (scan_mode),
    .clk_out  (apb_clk_root)
  );

  // TOP CORE DRIVER
  // Enable tied high, so that the top's core branch passes the same cell as the
  // divided branches.
  dgm_clock_gate u_core_top_gate (
    .clk         (core_root),
    .enable      (1'b1),
    .test_enable (scan_mode),
    .gclk        (core_clk_top)
  );

  // CORE RESET
  dgm_sync u_core_rst_sync (
    .clk (core_clk_top),
    .d   (~core_rst_n),
    .q   (core_rst_sync)
  );

  always_ff @(posedge core_clk_top) begin
    rst_root <= core_rst_sync & ~scan_mode;
  end

  // Every stage below is one flop behind the root stage, so all units, the phase counter
  // and the link reset leave reset on the same core edge.
  always_ff @(posedge core_clk_top) begin
    link_rst      <= link_root;
    rst_phase     <= rst_root;
    rst_filter    <= rst_root;
    rst_xbar      <= rst_root;
    rst_batch     <= rst_root;
    rst_ring      <= rst_root;
    rst_regs      <= rst_root;
    pipe_core_rst <= {8{rst_root}};
    pipe_half_rst <= {8{rst_root}};
  end

  // APB RESET
  dgm_sync u_apb_rst_sync (
    .clk (apb_clk_root),
    .d   (~apb_presetn),
    .q   (apb_rst_sync)
  );

  always_ff @(posedge apb_clk_root) begin
    apb_rst <= apb_rst_sync & ~scan_mode;
  end

  // LINK RESET
  // The APB pin gets a synchronizer on the core root of the same depth as the core
  // pin's, so that the two pins are compared at one core edge. Pins that do not overlap
  // can still look low together for up to one core period, through the difference of
  // their wires and a metastable sample, so both must be seen low at three edges in a
  // row. The link reset falls with either sample, so it only lasts while rst_root does.
  dgm_sync u_apb_pin_core_sync (
    .clk (core_clk_top),
    .d   (~apb_presetn),
    .q   (apb_pin_core)
  );

  assign both_pins = core_rst_sync & apb_pin_core & ~scan_mode;

  always_ff @(posedge core_clk_top) begin
    both_pins_before <= {both_pins_before[0], both_pins};
    link_root        <= both_pins & (both_pins_before == 2'b11);
  end

  // PHASE COUNTER
  assign phase_next = (rst_phase || scan_mode) ? 2'd0 : phase + 2'd1;

  always_ff @(posedge core_clk_top) begin
    phase <= phase_next;
  end

  // GATE ENABLES
  // An enable register loaded at one edge acts on the next edge, so its input
  // looks two edges ahead: phase_after is the phase that the counter takes at the
  // edge after this one. rst_root is the reset stage that clears the counter then,
  // so the gates open on every edge of a reset and their pattern runs on unbroken
  // at release. scan_mode is left out of the look-ahead because in scan mode every
  // gate passes the clock through its test-enable pin.
  assign phase_after  = rst_root ? 2'd0 : phase_next + 2'd1;
  assign half_pass    = ~phase_after[0];
  assign quarter_pass = (phase_after == 2'd0);
  assign ring_pass    = quarter_pass & ~rst_root;

  // One register for each gate, all at one depth from the counter. Synthesis must
  // keep them apart, so that each can sit beside its gate.
  always_ff @(posedge core_clk_top) begin
    half_enable_top    <= half_pass;
    quarter_enable_top <= quarter_pass;
    ring_enable        <= ring_pass;
    half_enable_pipe   <= {8{half_pass}};
    half_phase         <= half_pass;
  end

  // TOP DIVIDED CLOCKS
  dgm_clock_gate u_half_top_gate (
    .clk         (core_root),
    .enable      (half_enable_top),
    .test_enable (scan_mode),
    .gclk        (half_clk_top)
  );

  // Clocks the host-ring port's registers, open during a core reset.
  dgm_clock_gate u_quarter_top_gate (
    .clk         (core_root),
    .enable      (quarter_enable_top),
    .test_enable (scan_mode),
    .gclk        (quarter_clk_top)
  );

  // Forwarded to the host only, and closed during a core reset.
  dgm_clock_gate u_ring_gate (
    .clk         (core_root),
    .enable      (ring_enable),
    .test_enable (scan_mode),
    .gclk        (ring_clk)
  );

  // PARTITION CLOCKS
  for (genvar k = 0; k < 8; k++) begin : g_pipe
    dgm_clock_gate u_core_gate (
      .clk         (core_root),
      .enable      (1'b1),
      .test_enable (scan_mode),
      .gclk        (pipe_core_clk[k])
    );

    dgm_clock_gate u_half_gate (
      .clk         (core_root),
      .enable      (half_enable_pipe[k]),
      .test_enable (scan_mode),
      .gclk        (pipe_half_clk[k])
    );
  end

endmodule
