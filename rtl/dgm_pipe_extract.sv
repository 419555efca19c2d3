// Extractor: record type, key and timestamp at per-type byte offsets.
module dgm_pipe_extract
  import dgm_pkg::*;
(
  input  logic                core_clk,
  input  logic                core_rst,

  input  logic                record_valid,
  input  logic [RECORD_W-1:0] record,
  input  logic [4:0]          record_key_offset,
  input  logic [4:0]          record_ts_offset,

  output logic                field_valid,
  output logic [1:0]          field_type,
  output logic [63:0]         field_key,
  output logic [31:0]         field_timestamp
);

  logic [RECORD_W-1:0] key_rotated;
  logic [RECORD_W-1:0] ts_rotated;

  // BYTE ROTATION
  // Rotating right by the offset puts byte (offset + i) mod 32 at byte i.
  // Largest steps first, so that synthesis keeps only the bytes still needed.
  always_comb begin
    key_rotated = record;
    ts_rotated = record;
    for (int step = 4; step >= 0; step--) begin
      if (record_key_offset[step]) begin
        key_rotated = RECORD_W'({key_rotated, key_rotated} >> (8 * (1 << step)));
      end
      if (record_ts_offset[step]) begin
        ts_rotated = RECORD_W'({ts_rotated, ts_rotated} >> (8 * (1 << step)));
      end
    end
  end

  // FIELD REGISTER
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      field_valid <= 1'b0;
    end else begin
      field_valid <= record_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    field_type <= record[1:0];
    field_key <= key_rotated[63:0];
    field_timestamp <= ts_rotated[31:0];
  end

endmodule
