// Scan shift of the partition netlist, with both clock pins on the scan clock as the top gives them.
`timescale 1ns/1ps
module dgm_scan_pipe_tb;

  logic       scan_clk;
  logic [3:0] scan_in;
  logic [3:0] scan_out;

  dgm_pipe dut (
    .core_clk       (scan_clk),
    .half_clk       (scan_clk),
    .core_rst       (1'b1),
    .half_rst       (1'b1),
    .pipe_data      ('0),
    .pipe_valid     (1'b0),
    .pipe_pause     (),
    .head_valid     (),
    .next_valid     (),
    .head_digest    (),
    .head_pop       (1'b0),
    .cfg_key_offset ('0),
    .cfg_ts_offset  ('0),
    .cfg_window     ('0),
    .cfg_epoch      ('0),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  dgm_scan_shift u_shift (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
