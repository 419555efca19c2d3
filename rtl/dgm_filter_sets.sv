// Per-set FIFO pointers and staleness counters of the duplicate filter.
module dgm_filter_sets (
  input  logic       core_clk,
  input  logic       rst_filter,
  input  logic       epoch_step,
  input  logic [6:0] read_index,
  output logic [2:0] read_pointer,
  output logic       read_stale,
  input  logic       clear_valid,     // a lookup of clear_index is decided at this edge
  input  logic [6:0] clear_index,
  input  logic       clear_to_one,    // an epoch step falls after that lookup's epoch
  input  logic       write_valid,
  input  logic [6:0] write_index,
  input  logic [2:0] write_pointer
);

  logic [2:0] pointer [128];
  logic [1:0] staleness [128];

  // READ PORT
  assign read_pointer = pointer[read_index];
  assign read_stale   = staleness[read_index][1];

  // POINTERS
  always_ff @(posedge core_clk) begin
    for (int set = 0; set < 128; set++) begin
      if (rst_filter) begin
        pointer[set] <= 3'd0;
      end else if (write_valid && (write_index == 7'(set))) begin
        pointer[set] <= write_pointer;
      end
    end
  end

  // STALENESS COUNTERS
  // Reset to 2, so every set reads empty until its first lookup rewrites it.
  always_ff @(posedge core_clk) begin
    for (int set = 0; set < 128; set++) begin
      if (rst_filter) begin
        staleness[set] <= 2'd2;
      end else if (clear_valid && (clear_index == 7'(set))) begin
        staleness[set] <= {1'b0, clear_to_one};
      end else if (epoch_step && !staleness[set][1]) begin
        staleness[set] <= staleness[set] + 2'd1;
      end
    end
  end

endmodule
