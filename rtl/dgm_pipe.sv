// Pipe partition: record extraction, key hash, recent-key cache and digest queue.
module dgm_pipe
  import dgm_pkg::*;
#(
  parameter int RKC_ENTRIES = 24
) (
  input  logic                core_clk,
  input  logic                half_clk,
  input  logic                core_rst,
  input  logic                half_rst,

  // PIPE PORT
  input  logic [RECORD_W-1:0] pipe_data,
  input  logic                pipe_valid,
  output logic                pipe_pause,

  // HEAD PORT
  output logic                head_valid,
  output logic                next_valid,
  output logic [DIGEST_W-1:0] head_digest,
  input  logic                head_pop,

  // CONFIGURATION
  input  logic [19:0]         cfg_key_offset,
  input  logic [19:0]         cfg_ts_offset,
  input  logic [WINDOW_W-1:0] cfg_window,
  input  logic [EPOCH_W-1:0]  cfg_epoch,

  // SCAN
  input  logic                scan_en,
  input  logic [3:0]          scan_in,
  output logic [3:0]          scan_out
);

  logic                record_valid;
  logic [RECORD_W-1:0] record;
  logic [4:0]          record_key_offset;
  logic [4:0]          record_ts_offset;
  logic                field_valid;
  logic [1:0]          field_type;
  logic [63:0]         field_key;
  logic [31:0]         field_timestamp;
  logic [INDEX_W-1:0]  hash_index;
  logic [SIG_W-1:0]    hash_signature;
  logic                pass;
  logic [1:0]          pass_type;
  logic [63:0]         pass_key;
  logic [31:0]         pass_timestamp;
  logic [DIGEST_W-1:0] pass_digest;
  logic                queue_almost_full;

  // Chains are stitched after synthesis.
  assign scan_out = '0;

  // INPUT STAGE
  dgm_pipe_input u_input (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .pipe_data         (pipe_data),
    .pipe_valid        (pipe_valid),
    .pipe_pause        (pipe_pause),
    .cfg_key_offset    (cfg_key_offset),
    .cfg_ts_offset     (cfg_ts_offset),
    .queue_almost_full (queue_almost_full),
    .record_valid      (record_valid),
    .record            (record),
    .record_key_offset (record_key_offset),
    .record_ts_offset  (record_ts_offset)
  );

  // EXTRACTOR
  dgm_pipe_extract u_extract (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .record_valid      (record_valid),
    .record            (record),
    .record_key_offset (record_key_offset),
    .record_ts_offset  (record_ts_offset),
    .field_valid       (field_valid),
    .field_type        (field_type),
    .field_key         (field_key),
    .field_timestamp   (field_timestamp)
  );

  // HASH
  dgm_pipe_hash u_hash (
    .core_clk  (core_clk),
    .key       (field_key),
    .index     (hash_index),
    .signature (hash_signature)
  );

  // RECENT-KEY CACHE
  dgm_pipe_cache #(
    .RKC_ENTRIES (RKC_ENTRIES)
  ) u_cache (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .cfg_window       (cfg_window),
    .cfg_epoch        (cfg_epoch),
    .lookup_valid     (field_valid),
    .lookup_type      (field_type),
    .lookup_key       (field_key),
    .lookup_timestamp (field_timestamp),
    .pass             (pass),
    .pass_type        (pass_type),
    .pass_key         (pass_key),
    .pass_timestamp   (pass_timestamp)
  );

  // DIGEST
  // Pipe number and last bit are filled in by the top.
  always_comb begin
    pass_digest = '0;
    pass_digest[KEY_LSB +: 64] = pass_key;
    pass_digest[TS_LSB +: 32] = pass_timestamp;
    pass_digest[SIG_LSB +: SIG_W] = hash_signature;
    pass_digest[INDEX_LSB +: INDEX_W] = hash_index;
    pass_digest[TYPE_LSB +: 2] = pass_type;
  end

  // DIGEST QUEUE
  dgm_pipe_queue u_queue (
    .core_clk    (core_clk),
    .half_clk    (half_clk),
    .core_rst    (core_rst),
    .half_rst    (half_rst),
    .pass        (pass),
    .pass_digest (pass_digest),
    .almost_full (queue_almost_full),
    .head_valid  (head_valid),
    .next_valid  (next_valid),
    .head_digest (head_digest),
    .head_pop    (head_pop)
  );

endmodule
