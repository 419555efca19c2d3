// Eight-to-two digest crossbar from the partition heads to the filter gearbox.
module dgm_crossbar
  import dgm_pkg::*;
(
  input  logic          half_clk,
  input  logic          rst_xbar,
  input  logic [7:0]    head_valid,
  input  logic [7:0]    next_valid,
  input  logic [1023:0] head_digest,     // pipe k at [128k+127:128k]
  output logic [7:0]    head_pop,
  input  logic          xbar_ready,
  output logic [1:0]    xbar_valid,
  output logic [127:0]  xbar_digest0,
  output logic [127:0]  xbar_digest1
);

  logic [7:0]   grant0;
  logic [7:0]   grant1;
  logic [127:0] south0;
  logic [127:0] south1;
  logic [127:0] north0;
  logic [127:0] north1;
  logic [2:0]   pipe0;
  logic [2:0]   pipe1;

  dgm_allocator u_allocator (
    .half_clk   (half_clk),
    .rst_xbar   (rst_xbar),
    .head_valid (head_valid),
    .next_valid (next_valid),
    .xbar_ready (xbar_ready),
    .grant0     (grant0),
    .grant1     (grant1),
    .head_pop   (head_pop)
  );

  // SOUTH AND NORTH HALVES OF THE COLUMN
  always_comb begin
    south0 = '0;
    south1 = '0;
    north0 = '0;
    north1 = '0;
    for (int k = 0; k < 4; k++) begin
      south0 = south0 | ({128{grant0[k]}} & head_digest[128*k +: 128]);
      south1 = south1 | ({128{grant1[k]}} & head_digest[128*k +: 128]);
      north0 = north0 | ({128{grant0[k+4]}} & head_digest[128*(k+4) +: 128]);
      north1 = north1 | ({128{grant1[k+4]}} & head_digest[128*(k+4) +: 128]);
    end
  end

  // PIPE NUMBERS
  always_comb begin
    pipe0 = 3'd0;
    pipe1 = 3'd0;
    for (int k = 0; k < 8; k++) begin
      pipe0 = pipe0 | ({3{grant0[k]}} & 3'(k));
      pipe1 = pipe1 | ({3{grant1[k]}} & 3'(k));
    end
  end

  // CENTRE REGISTERS
  always_ff @(posedge half_clk) begin
    if (rst_xbar) begin
      xbar_valid <= '0;
    end else begin
      xbar_valid <= {(grant1 != 8'd0), (grant0 != 8'd0)};
    end
  end

  always_ff @(posedge half_clk) begin
    xbar_digest0 <= south0 | north0;
    xbar_digest1 <= south1 | north1;
    xbar_digest0[PIPE_LSB +: 3] <= pipe0;
    xbar_digest1[PIPE_LSB +: 3] <= pipe1;
  end

endmodule
