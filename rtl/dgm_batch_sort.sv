// Insertion sort of each open batch by timestamp difference, holding the read order of all eight buffers.
module dgm_batch_sort (
  input  logic        half_clk,
  input  logic        insert_valid,
  input  logic [1:0]  insert_type,
  input  logic        insert_buffer,
  input  logic [2:0]  insert_slot,     // arrival number in the batch
  input  logic [31:0] insert_difference,
  input  logic [1:0]  read_type,
  input  logic        read_buffer,
  input  logic [2:0]  read_position,
  output logic [2:0]  read_slot
);

  logic [31:0] difference [4][8];     // open batch of each type, by arrival slot
  logic [2:0]  order [4][2][8];       // slot of each sorted position
  logic [7:0]  earlier;
  logic [3:0]  position;

  // RANK AMONG EARLIER ARRIVALS
  // Equal differences count as earlier, which keeps arrival order among them.
  always_comb begin
    for (int j = 0; j < 8; j++) begin
      earlier[j] = (3'(j) < insert_slot) && ($signed(difference[insert_type][j]) <= $signed(insert_difference));
    end
  end

  always_comb begin
    position = 4'd0;
    for (int j = 0; j < 8; j++) begin
      position = position + {3'd0, earlier[j]};
    end
  end

  // STORE
  always_ff @(posedge half_clk) begin
    if (insert_valid) begin
      difference[insert_type][insert_slot] <= insert_difference;
    end
  end

  // ORDER LIST INSERT
  always_ff @(posedge half_clk) begin
    for (int t = 0; t < 4; t++) begin
      for (int b = 0; b < 2; b++) begin
        if (insert_valid && (insert_type == 2'(t)) && (insert_buffer == 1'(b))) begin
          if (position == 4'd0) begin
            order[t][b][0] <= insert_slot;
          end
          for (int p = 1; p < 8; p++) begin
            if (4'(p) == position) begin
              order[t][b][p] <= insert_slot;
            end else if (4'(p) > position) begin
              order[t][b][p] <= order[t][b][p-1];
            end
          end
        end
      end
    end
  end

  // READ PORT
  assign read_slot = order[read_type][read_buffer][read_position];

endmodule
