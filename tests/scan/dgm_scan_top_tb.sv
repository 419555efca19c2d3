// Scan shift of the top netlist with its partitions, in shift mode with the functional clocks running.
`timescale 1ns/1ps
module dgm_scan_top_tb;

  localparam realtime CORE_HALF = 0.470588;
  localparam realtime APB_HALF  = 3.5;

  logic         core_clk;
  logic         apb_pclk;
  logic         scan_clk;
  logic [7:0]   scan_in;
  logic [7:0]   scan_out;

  dgm_top dut (
    .pipe0_data  ('0), .pipe0_valid (1'b0), .pipe0_pause (),
    .pipe1_data  ('0), .pipe1_valid (1'b0), .pipe1_pause (),
    .pipe2_data  ('0), .pipe2_valid (1'b0), .pipe2_pause (),
    .pipe3_data  ('0), .pipe3_valid (1'b0), .pipe3_pause (),
    .pipe4_data  ('0), .pipe4_valid (1'b0), .pipe4_pause (),
    .pipe5_data  ('0), .pipe5_valid (1'b0), .pipe5_pause (),
    .pipe6_data  ('0), .pipe6_valid (1'b0), .pipe6_pause (),
    .pipe7_data  ('0), .pipe7_valid (1'b0), .pipe7_pause (),
    .ring_clk    (),
    .ring_data   (),
    .ring_valid  (),
    .ring_id     (),
    .ring_credit ('0),
    .core_clk    (core_clk),
    .core_rst_n  (1'b0),
    .apb_pclk    (apb_pclk),
    .apb_presetn (1'b0),
    .apb_psel    (1'b0),
    .apb_penable (1'b0),
    .apb_pwrite  (1'b0),
    .apb_paddr   ('0),
    .apb_pwdata  ('0),
    .apb_pstrb   ('0),
    .apb_pprot   ('0),
    .apb_prdata  (),
    .apb_pready  (),
    .apb_pslverr (),
    .scan_clk    (scan_clk),
    .scan_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // FUNCTIONAL CLOCKS
  // Both run at periods other than the scan clock's, so a root mux or gate that passed one of
  // them would shift its chains at the wrong rate.
  initial begin
    core_clk = 1'b0;
    forever #CORE_HALF core_clk = ~core_clk;
  end

  initial begin
    apb_pclk = 1'b0;
    #1.3;
    forever #APB_HALF apb_pclk = ~apb_pclk;
  end

  dgm_scan_shift u_shift (
    .scan_clk (scan_clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

endmodule
