// Age-first round-robin allocator of the eight partition heads onto the two crossbar outputs.
module dgm_allocator (
  input  logic       half_clk,
  input  logic       rst_xbar,
  input  logic [7:0] head_valid,
  input  logic [7:0] next_valid,
  input  logic       xbar_ready,
  output logic [7:0] grant0,       // one-hot, crossbar output 0
  output logic [7:0] grant1,       // one-hot, crossbar output 1
  output logic [7:0] head_pop
);

  localparam int AGE_W = 4;
  localparam logic [AGE_W-1:0] AGE_MAX = '1;

  logic [AGE_W-1:0] age [8];
  logic [2:0]       pointer;       // input with the highest tie priority
  logic [7:0]       eligible;
  logic [AGE_W+2:0] rank_key [8];
  logic [7:0]       ahead [8];
  logic [7:0]       pick0;
  logic [7:0]       pick1;
  logic [7:0]       picked;
  logic [2:0]       last_picked;

  // ELIGIBLE HEADS
  // An input popped at this edge offers its second entry, so only next_valid counts for it.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      eligible[k] = head_pop[k] ? next_valid[k] : head_valid[k];
    end
  end

  // PRIORITY KEYS
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      rank_key[k] = {age[k], 3'(pointer - 3'(k) - 3'd1)};
    end
  end

  // TWO OLDEST HEADS
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      for (int j = 0; j < 8; j++) begin
        ahead[k][j] = (j != k) && eligible[j] && (rank_key[j] > rank_key[k]);
      end
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      pick0[k] = xbar_ready && eligible[k] && (ahead[k] == 8'd0);
      pick1[k] = xbar_ready && eligible[k] && (ahead[k] != 8'd0) && ((ahead[k] & (ahead[k] - 8'd1)) == 8'd0);
    end
  end

  assign picked = pick0 | pick1;

  // ROUND ROBIN POINTER
  always_comb begin
    last_picked = 3'd0;
    for (int k = 0; k < 8; k++) begin
      if ((pick1 != 8'd0) ? pick1[k] : pick0[k]) begin
        last_picked = 3'(k);
      end
    end
  end

  // GRANT REGISTERS
  always_ff @(posedge half_clk) begin
    if (rst_xbar) begin
      grant0   <= '0;
      grant1   <= '0;
      head_pop <= '0;
      pointer  <= '0;
    end else begin
      grant0   <= pick0;
      grant1   <= pick1;
      head_pop <= picked;
      if (picked != 8'd0) begin
        pointer <= last_picked + 3'd1;
      end
    end
  end

  // HEAD WAIT COUNTERS
  always_ff @(posedge half_clk) begin
    for (int k = 0; k < 8; k++) begin
      if (rst_xbar || !eligible[k] || picked[k]) begin
        age[k] <= '0;
      end else if (age[k] != AGE_MAX) begin
        age[k] <= age[k] + 1'b1;
      end
    end
  end

endmodule
