// Epoch counter of the merger, advanced every cfg_epoch_cycles+1 core cycles.
module dgm_epoch (
  input  logic        core_clk,
  input  logic        rst_filter,
  input  logic [15:0] cfg_epoch_cycles,
  output logic [11:0] epoch,
  output logic        epoch_step
);

  logic [15:0] cycle_count;
  logic        advance;
  logic [11:0] epoch_next;

  assign advance    = (cycle_count >= cfg_epoch_cycles);
  assign epoch_next = epoch + 12'd1;

  // CYCLE COUNT
  always_ff @(posedge core_clk) begin
    if (rst_filter || advance) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // EPOCH
  // epoch_step is set together with the new epoch, so it is 1 in the first cycle of
  // every epoch whose low ten bits are zero.
  always_ff @(posedge core_clk) begin
    if (rst_filter) begin
      epoch      <= 12'd0;
      epoch_step <= 1'b0;
    end else begin
      epoch_step <= advance && (epoch_next[9:0] == 10'd0);
      if (advance) begin
        epoch <= epoch_next;
      end
    end
  end

endmodule
