// Recent-key cache: drops a key that passed this pipe inside the age window.
module dgm_pipe_cache
  import dgm_pkg::*;
#(
  parameter int RKC_ENTRIES = 24
) (
  input  logic                core_clk,
  input  logic                core_rst,

  input  logic [WINDOW_W-1:0] cfg_window,
  input  logic [EPOCH_W-1:0]  cfg_epoch,

  input  logic                lookup_valid,
  input  logic [1:0]          lookup_type,
  input  logic [63:0]         lookup_key,
  input  logic [31:0]         lookup_timestamp,

  output logic                pass,
  output logic [1:0]          pass_type,
  output logic [63:0]         pass_key,
  output logic [31:0]         pass_timestamp
);

  localparam logic [1:0] STALE_INVALID = 2'd2;

  // ENTRIES
  logic [63:0]          entry_key [RKC_ENTRIES];
  logic [EPOCH_W-1:0]   entry_stamp [RKC_ENTRIES];
  logic [1:0]           entry_stale [RKC_ENTRIES];
  logic [RKC_ENTRIES-1:0] pointer;          // one-hot, next entry to replace

  // EPOCH VIEW AND WINDOW
  logic [EPOCH_W-1:0]   epoch;
  logic [WINDOW_W-1:0]  window;
  logic                 epoch_step;

  // COMPARE STAGE
  logic [RKC_ENTRIES-1:0] compare_match;
  logic [RKC_ENTRIES-1:0] compare_live;
  logic                   compare_same_key;
  logic                   compare_forward_live;
  logic                   compare_hit_alone;
  logic                   compare_hit_behind;
  logic [RKC_ENTRIES-1:0] compare_holds_behind;

  // DECISION STAGE
  logic                   held_valid;
  logic [1:0]             held_type;
  logic [63:0]            held_key;
  logic [31:0]            held_timestamp;
  logic [EPOCH_W-1:0]     held_stamp;
  logic                   held_hit_alone;
  logic                   held_hit_behind;
  logic [RKC_ENTRIES-1:0] held_holds_alone;
  logic [RKC_ENTRIES-1:0] held_holds_behind;
  logic                   last_pass;
  logic [RKC_ENTRIES-1:0] holds_key;
  logic                   hit;

  // EPOCH VIEW
  // The counters step one cycle after the view takes a value with
  // epoch[9:0] == 0. An entry still reaches 2 between 1,025 and 2,049 epochs
  // after its write, which is all the age test needs.
  always_ff @(posedge core_clk) begin
    epoch <= cfg_epoch;
    window <= cfg_window;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      epoch_step <= 1'b0;
    end else begin
      epoch_step <= (cfg_epoch != epoch) && (cfg_epoch[9:0] == 10'd0);
    end
  end

  // PARALLEL COMPARE
  always_comb begin
    for (int i = 0; i < RKC_ENTRIES; i++) begin
      logic [EPOCH_W-1:0] age;
      age = epoch - entry_stamp[i];
      compare_match[i] = (entry_key[i] == lookup_key);
      compare_live[i] = (entry_stale[i] != STALE_INVALID) && (age < {2'b00, window});
    end
  end

  // The record ahead may write the entry under the pointer at the end of
  // this cycle. Both outcomes are prepared here: without that write, and with
  // it, where the entry holds the key ahead and the old content is gone.
  always_comb begin
    logic [EPOCH_W-1:0] forward_age;
    forward_age = epoch - held_stamp;
    compare_same_key = (held_key == lookup_key);
    compare_forward_live = (forward_age < {2'b00, window});
    compare_hit_alone = |(compare_match & compare_live);
    compare_hit_behind = (|(compare_match & compare_live & ~pointer)) || (compare_same_key && compare_forward_live);
    compare_holds_behind = (compare_match & ~pointer) | (pointer & {RKC_ENTRIES{compare_same_key}});
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= lookup_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    held_type <= lookup_type;
    held_key <= lookup_key;
    held_timestamp <= lookup_timestamp;
    held_stamp <= epoch;
    held_hit_alone <= compare_hit_alone;
    held_hit_behind <= compare_hit_behind;
    held_holds_alone <= compare_match;
    held_holds_behind <= compare_holds_behind;
  end

  // DECISION
  assign hit = last_pass ? held_hit_behind : held_hit_alone;
  assign holds_key = last_pass ? held_holds_behind : held_holds_alone;
  assign pass = held_valid && !hit;

  assign pass_type = held_type;
  assign pass_key = held_key;
  assign pass_timestamp = held_timestamp;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      last_pass <= 1'b0;
    end else begin
      last_pass <= pass;
    end
  end

  // ENTRY UPDATE
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      pointer <= RKC_ENTRIES'(1);
    end else if (pass) begin
      pointer <= {pointer[RKC_ENTRIES-2:0], pointer[RKC_ENTRIES-1]};
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < RKC_ENTRIES; i++) begin
      if (pass && pointer[i]) begin
        entry_key[i] <= held_key;
        entry_stamp[i] <= held_stamp;
      end
    end
  end

  // Writing an entry clears its counter, and other entries that hold the
  // same (expired) key become invalid, so one key has one live entry.
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < RKC_ENTRIES; i++) begin
      if (core_rst) begin
        entry_stale[i] <= STALE_INVALID;
      end else if (pass && pointer[i]) begin
        entry_stale[i] <= 2'd0;
      end else if (pass && holds_key[i]) begin
        entry_stale[i] <= STALE_INVALID;
      end else if (epoch_step && entry_stale[i] != STALE_INVALID) begin
        entry_stale[i] <= entry_stale[i] + 2'd1;
      end
    end
  end

endmodule
