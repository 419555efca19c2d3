// Input register of a pipe partition, with the registered pause back to the pipe.
module dgm_pipe_input
  import dgm_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,

  input  logic [RECORD_W-1:0] pipe_data,
  input  logic                pipe_valid,
  output logic                pipe_pause,

  input  logic [19:0]         cfg_key_offset,
  input  logic [19:0]         cfg_ts_offset,
  input  logic                queue_almost_full,

  output logic                record_valid,
  output logic [RECORD_W-1:0] record,
  output logic [4:0]          record_key_offset,
  output logic [4:0]          record_ts_offset
);

  logic [1:0] record_type;

  // RECORD REGISTER
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      record_valid <= 1'b0;
    end else begin
      record_valid <= pipe_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    record <= pipe_data;
  end

  // OFFSETS OF THE RECORD TYPE
  // Selected here so that the rotation in the next stage starts from registers.
  assign record_type = pipe_data[1:0];

  always_ff @(posedge core_clk) begin
    record_key_offset <= cfg_key_offset[5*record_type +: 5];
    record_ts_offset <= cfg_ts_offset[5*record_type +: 5];
  end

  // PAUSE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pipe_pause <= 1'b1;
    end else begin
      pipe_pause <= queue_almost_full;
    end
  end

endmodule
