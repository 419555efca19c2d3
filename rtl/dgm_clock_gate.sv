// Integrated clock gate of the divider and clock driver branches.
module dgm_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gclk
);

  // Every branch of the core, half and quarter trees goes through this one cell, so
  // the branches match in delay. Synthesis keeps it with dont_touch.
  ICGx2_ASAP7_75t_L u_icg (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (test_enable),
    .GCLK (gclk)
  );

endmodule
