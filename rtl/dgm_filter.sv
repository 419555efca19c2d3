// Duplicate filter: 128 sets of 8 ways, one lookup and one set write-back per core cycle.
module dgm_filter
  import dgm_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_filter,
  input  logic [11:0]  epoch,
  input  logic         epoch_step,
  input  logic [9:0]   cfg_window,
  input  logic         req_valid,
  input  logic [127:0] req_digest,
  output logic         req_take,      // the head is looked up at this edge
  input  logic         uniq_room,
  output logic         uniq_valid,
  output logic [127:0] uniq_digest,
  output logic         filter_lookup,
  output logic         filter_hit
);

  localparam int WAYS = FILTER_WAYS;

  // Way entry in the meta memories: valid, pipe and insertion epoch.
  localparam int ENTRY_W     = 16;
  localparam int ENTRY_VALID = 15;
  localparam int ENTRY_PIPE  = 12;

  function automatic logic in_window(input logic [11:0] now,
                                     input logic [11:0] stamp,
                                     input logic [9:0]  window);
    logic [11:0] age;
    age = now - stamp;
    return (age < {2'b00, window});
  endfunction

  function automatic logic [11:0] stamp_of(input logic [127:0] row, input int way);
    return row[ENTRY_W*way +: 12];
  endfunction

  function automatic logic [6:0] index_of(input logic [127:0] digest);
    return digest[INDEX_LSB +: INDEX_W];
  endfunction

  function automatic logic [63:0] key_of(input logic [127:0] digest);
    return digest[KEY_LSB +: 64];
  endfunction

  // MEMORIES
  logic [63:0]  key_rdata [WAYS];
  logic [127:0] meta_rdata;

  // READ STAGE
  logic         lookup_valid;
  logic [127:0] lookup_digest;
  logic [11:0]  lookup_now;
  logic [9:0]   lookup_window;

  // COMPARE STAGE
  logic         compare_valid;
  logic [127:0] compare_digest;
  logic [11:0]  compare_now;
  logic [127:0] compare_meta;              // set row with every earlier update applied but the last
  logic [7:0]   compare_key_equal;
  logic [7:0]   compare_in_window;
  logic         compare_stale;
  logic [2:0]   compare_pointer;
  logic         compare_previous;          // the lookup just ahead is of the same set
  logic         compare_previous_key_equal;
  logic [7:0]   compare_previous_in_window;
  logic         compare_previous_insert_in_window;

  // DECISION STAGE, ALSO THE MEMORY WRITE REGISTERS
  logic         decide_valid;
  logic [127:0] decide_digest;
  logic [127:0] decide_meta;
  logic [7:0]   decide_insert;
  logic [2:0]   decide_pointer;
  logic         decide_hit;
  logic         decide_unique;

  // LAST WRITTEN ROW, WHICH A READ AT THE SAME EDGE DOES NOT SEE
  logic         written_valid;
  logic [6:0]   written_index;
  logic [63:0]  written_key;
  logic [127:0] written_meta;
  logic [7:0]   written_insert;

  logic         step_delayed;

  // ISSUE
  // A lookup enters only when the output FIFO has a slot for its result.
  assign req_take = req_valid && uniq_room;

  always_ff @(posedge core_clk) begin
    if (rst_filter) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= req_take;
    end
  end

  always_ff @(posedge core_clk) begin
    lookup_digest <= req_digest;
    lookup_now    <= epoch;
    lookup_window <= cfg_window;
  end

  always_ff @(posedge core_clk) begin
    if (rst_filter) begin
      step_delayed <= 1'b0;
    end else begin
      step_delayed <= epoch_step;
    end
  end

  // MEMORY PORTS
  // Every memory input is a register bit: the read side comes from the gearbox head
  // register, the write side from the decision registers.
  logic [6:0]  read_address;
  logic [6:0]  write_address;
  logic [63:0] write_key;

  assign read_address  = req_digest[INDEX_LSB +: INDEX_W];
  assign write_address = decide_digest[INDEX_LSB +: INDEX_W];
  assign write_key     = decide_digest[KEY_LSB +: 64];

  // KEY MEMORIES, ONE PER WAY
  dgm_sram_128x64 u_key_sram0 (
    .wclk  (core_clk),
    .wen   (decide_insert[0]),
    .waddr (write_address),
    .wdata (write_key),
    .rclk  (core_clk),
    .ren   (req_valid),
    .raddr (read_address),
    .rdata (key_rdata[0])
  );

  dgm_sram_128x64 u_key_sram1 (
    .wclk  (core_clk),
    .wen   (decide_insert[1]),
    .waddr (write_address),
    .wdata (write_key),
    .rclk  (core_clk),
    .ren   (req_valid),
    .raddr (read_address),
    .rdata (key_rdata[1])
  );

  dgm_sram_128x64 u_key_sram2 (
    .wclk  (core_clk),
    .wen   (decide_insert[2]),
    .waddr (write_address),
    .wdata (write_key),
    .rclk  (core_clk),
    .ren   (req_valid),
    .raddr (read_address),
    .rdata (key_rdata[2])
  );

  dgm_sram_128x64 u_key_sram3 (
    .wclk  (core_clk),
    .wen   (decide_insert[3]),
    .waddr (write_address),
    .wdata (write_key),
    .rclk  (core_clk),
    .ren   (req_valid),
    .raddr (read_address),
    .rdata (key_rdata[3])
  );

  dgm_sram_128x64 u_key_sram4 (
    .wclk  (core_clk),
    .wen   (decide_insert[4]),
    .waddr (write_address),
    .wdata (write_key),
    .rclk  (core_clk),
    .ren   (req_valid),
    .raddr (read_address),
    .rdata (key_rdata[4])
  );

  dgm_sram_128x64 u_key_sram5 (
    .wclk  (core_clk),
    .wen   (decide_insert[5]),
    .waddr (write_address),
    .wdata (write_key),
    .rclk  (core_clk),
    .ren   (req_valid),
    .raddr (read_address),
    .rdata (key_rdata[5])
  );

  dgm_sram_128x64 u_key_sram6 (
    .wclk  (core_clk),
    .wen   (decide_insert[6]),
    .waddr (write_address),
    .wdata (write_key),
    .rclk  (core_clk),
    .ren   (req_valid),
    .raddr (read_address),
    .rdata (key_rdata[6])
  );

  dgm_sram_128x64 u_key_sram7 (
    .wclk  (core_clk),
    .wen   (decide_insert[7]),
    .waddr (write_address),
    .wdata (write_key),
    .rclk  (core_clk),
    .ren   (req_valid),
    .raddr (read_address),
    .rdata (key_rdata[7])
  );

  // META MEMORIES, WAYS 0 TO 3 AND 4 TO 7
  dgm_sram_128x64 u_meta_sram0 (
    .wclk  (core_clk),
    .wen   (decide_valid),
    .waddr (write_address),
    .wdata (decide_meta[63:0]),
    .rclk  (core_clk),
    .ren   (req_valid),
    .raddr (read_address),
    .rdata (meta_rdata[63:0])
  );

  dgm_sram_128x64 u_meta_sram1 (
    .wclk  (core_clk),
    .wen   (decide_valid),
    .waddr (write_address),
    .wdata (decide_meta[127:64]),
    .rclk  (core_clk),
    .ren   (req_valid),
    .raddr (read_address),
    .rdata (meta_rdata[127:64])
  );

  // SET POINTERS AND STALENESS
  logic [2:0] sets_pointer;
  logic       sets_stale;

  dgm_filter_sets u_sets (
    .core_clk      (core_clk),
    .rst_filter    (rst_filter),
    .epoch_step    (epoch_step),
    .read_index    (index_of(lookup_digest)),
    .read_pointer  (sets_pointer),
    .read_stale    (sets_stale),
    .clear_valid   (compare_valid),
    .clear_index   (index_of(compare_digest)),
    .clear_to_one  (step_delayed || epoch_step),
    .write_valid   (decide_valid),
    .write_index   (write_address),
    .write_pointer (decide_pointer)
  );

  // READ STAGE LOGIC
  // The memory row misses the two rows still in the decision and write registers. They
  // are merged here. The row decided next is merged one cycle later, in the decision.
  logic         from_decide;
  logic         from_written;
  logic         held_row;
  logic [127:0] held_meta;
  logic [127:0] previous_meta;
  logic         key_equal_decide;
  logic         key_equal_written;
  logic [7:0]   key_equal;
  logic [7:0]   in_window_memory;
  logic [7:0]   in_window_held;
  logic [7:0]   in_window_previous;
  logic [127:0] merged_meta;

  assign from_decide       = decide_valid && (index_of(decide_digest) == index_of(lookup_digest));
  assign from_written      = written_valid && (written_index == index_of(lookup_digest));
  assign held_row          = from_decide || from_written;
  assign held_meta         = from_decide ? decide_meta : written_meta;
  assign key_equal_decide  = (key_of(decide_digest) == key_of(lookup_digest));
  assign key_equal_written = (written_key == key_of(lookup_digest));

  // The row the lookup ahead starts from, for the ages of the ways it keeps.
  assign previous_meta = compare_previous ? decide_meta : compare_meta;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      if (from_decide && decide_insert[way]) begin
        key_equal[way] = key_equal_decide;
      end else if (from_written && written_insert[way]) begin
        key_equal[way] = key_equal_written;
      end else begin
        key_equal[way] = (key_rdata[way] == key_of(lookup_digest));
      end

      in_window_memory[way]   = in_window(lookup_now, stamp_of(meta_rdata, way), lookup_window);
      in_window_held[way]     = in_window(lookup_now, stamp_of(held_meta, way), lookup_window);
      in_window_previous[way] = in_window(lookup_now, stamp_of(previous_meta, way), lookup_window);
    end
  end

  assign merged_meta = held_row ? held_meta : meta_rdata;

  always_ff @(posedge core_clk) begin
    if (rst_filter) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= lookup_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    compare_digest                    <= lookup_digest;
    compare_now                       <= lookup_now;
    compare_meta                      <= merged_meta;
    compare_key_equal                 <= key_equal;
    compare_in_window                 <= held_row ? in_window_held : in_window_memory;
    compare_stale                     <= sets_stale;
    compare_pointer                   <= from_decide ? decide_pointer : sets_pointer;
    compare_previous                  <= compare_valid && (index_of(compare_digest) == index_of(lookup_digest));
    compare_previous_key_equal        <= (key_of(compare_digest) == key_of(lookup_digest));
    compare_previous_in_window        <= in_window_previous;
    compare_previous_insert_in_window <= in_window(lookup_now, compare_now, lookup_window);
  end

  // DECISION
  // When the lookup ahead is of the same set, its decided row replaces the merged one.
  // That row was written with the earlier epoch, so ages are taken again at this
  // lookup's epoch. A stale set counts every way invalid, and only the insert survives.
  logic       stale;
  logic [2:0] pointer;
  logic [7:0] live;
  logic [7:0] hit_way;
  logic       hit;
  logic [7:0] insert;
  logic [127:0] base_meta;
  logic [127:0] new_meta;

  assign stale     = compare_previous ? 1'b0 : compare_stale;
  assign pointer   = compare_previous ? decide_pointer : compare_pointer;
  assign base_meta = compare_previous ? decide_meta : compare_meta;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      logic valid_bit;
      logic in_window_bit;
      logic key_bit;
      valid_bit = base_meta[ENTRY_W*way + ENTRY_VALID];
      if (compare_previous) begin
        in_window_bit = decide_insert[way] ? compare_previous_insert_in_window : compare_previous_in_window[way];
        key_bit       = decide_insert[way] ? compare_previous_key_equal : compare_key_equal[way];
      end else begin
        in_window_bit = compare_in_window[way];
        key_bit       = compare_key_equal[way];
      end
      live[way]    = !stale && valid_bit && in_window_bit;
      hit_way[way] = live[way] && key_bit;
    end
  end

  assign hit = |hit_way;

  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      insert[way] = compare_valid && !hit && (pointer == 3'(way));
      if (insert[way]) begin
        new_meta[ENTRY_W*way +: ENTRY_W] = {1'b1, compare_digest[PIPE_LSB +: 3], compare_now};
      end else begin
        new_meta[ENTRY_W*way +: ENTRY_W] = {live[way], base_meta[ENTRY_W*way + ENTRY_PIPE +: 3], stamp_of(base_meta, way)};
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_filter) begin
      decide_valid  <= 1'b0;
      decide_insert <= 8'd0;
      decide_hit    <= 1'b0;
      decide_unique <= 1'b0;
    end else begin
      decide_valid  <= compare_valid;
      decide_insert <= insert;
      decide_hit    <= compare_valid && hit;
      decide_unique <= compare_valid && !hit;
    end
  end

  always_ff @(posedge core_clk) begin
    decide_digest  <= compare_digest;
    decide_meta    <= new_meta;
    decide_pointer <= pointer + {2'd0, !hit};
  end

  // LAST WRITTEN ROW
  always_ff @(posedge core_clk) begin
    if (rst_filter) begin
      written_valid <= 1'b0;
    end else begin
      written_valid <= decide_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    written_index  <= index_of(decide_digest);
    written_key    <= key_of(decide_digest);
    written_meta   <= decide_meta;
    written_insert <= decide_insert;
  end

  // OUTPUTS
  assign uniq_valid    = decide_unique;
  assign uniq_digest   = decide_digest;
  assign filter_lookup = decide_valid;
  assign filter_hit    = decide_hit;

endmodule
