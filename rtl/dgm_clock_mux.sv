// Root clock selector between a functional clock and the scan clock.
module dgm_clock_mux (
  input  logic func_clk,
  input  logic scan_clk,
  input  logic select,         // 1 selects scan_clk
  output logic clk_out
);

  logic select_n;

  // The kit has no 2:1 multiplexer cell, so the root is an AND-OR cell with the
  // select and its complement. Instantiating both cells keeps synthesis from
  // restructuring the clock root, and the clock tree starts at a known pin.
  INVx2_ASAP7_75t_L u_select_inv (
    .A (select),
    .Y (select_n)
  );

  AO22x2_ASAP7_75t_L u_and_or (
    .A1 (func_clk),
    .A2 (select_n),
    .B1 (scan_clk),
    .B2 (select),
    .Y  (clk_out)
  );

endmodule
