// Key hash: remainder of the key polynomial modulo the CRC-32C polynomial.
module dgm_pipe_hash
  import dgm_pkg::*;
(
  input  logic               core_clk,

  input  logic [63:0]        key,

  output logic [INDEX_W-1:0] index,
  output logic [SIG_W-1:0]   signature
);

  // Residue of x^i mod P(x) for each key bit i, built at elaboration.
  function automatic logic [63:0][31:0] residue_table();
    logic [31:0] residue;
    residue = 32'd1;
    for (int i = 0; i < 64; i++) begin
      residue_table[i] = residue;
      residue = {residue[30:0], 1'b0} ^ (residue[31] ? HASH_POLY : 32'd0);
    end
  endfunction

  localparam logic [63:0][31:0] RESIDUE = residue_table();

  logic [31:0] remainder;

  // GF(2) REDUCTION
  always_comb begin
    remainder = '0;
    for (int i = 0; i < 64; i++) begin
      remainder = remainder ^ ({32{key[i]}} & RESIDUE[i]);
    end
  end

  // HASH REGISTER
  always_ff @(posedge core_clk) begin
    index <= remainder[INDEX_W-1:0];
    signature <= remainder[INDEX_W +: SIG_W];
  end

endmodule
