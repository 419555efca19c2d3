// Digest queue: SRAM written on the core clock, read on the half clock, with a flop bypass.
module dgm_pipe_queue
  import dgm_pkg::*;
(
  input  logic                core_clk,
  input  logic                half_clk,
  input  logic                core_rst,
  input  logic                half_rst,

  input  logic                pass,
  input  logic [DIGEST_W-1:0] pass_digest,
  output logic                almost_full,

  output logic                head_valid,
  output logic                next_valid,
  output logic [DIGEST_W-1:0] head_digest,
  input  logic                head_pop
);

  localparam int DEPTH = 128;
  localparam int COUNT_W = 8;               // sequence numbers, one wrap bit

  // Head, next and a spare. The spare lets the SRAM be read before the pop
  // that makes room is known, so next stays full under back-to-back pops.
  localparam int SLOTS = 3;

  // Records that can still reach the queue after the level is sampled: three
  // in the pipeline, one at the pin and two that the pipe may send before it
  // sees the pause.
  localparam int IN_FLIGHT = 6;
  localparam logic [COUNT_W-1:0] PAUSE_LEVEL = COUNT_W'(DEPTH - IN_FLIGHT + 1);

  // CORE SIDE
  logic                write_valid;
  logic [COUNT_W-1:0]  write_seq;
  logic [DIGEST_W-1:0] write_digest;
  logic                hold_valid;
  logic [COUNT_W-1:0]  hold_seq;
  logic [DIGEST_W-1:0] hold_digest;
  logic [COUNT_W-1:0]  write_count;         // digests produced so far
  logic [COUNT_W-1:0]  level;

  // HALF SIDE
  logic [COUNT_W-1:0]  read_count;          // digests moved into the slots
  logic [COUNT_W-1:0]  fetch_count;         // digests requested from the SRAM
  logic                read_enable;
  logic [6:0]          read_address;
  logic                read_pending;        // SRAM output holds the oldest digest
  logic [DIGEST_W-1:0] read_data;
  logic [SLOTS-1:0]    slot_valid;
  logic [DIGEST_W-1:0] slot_digest [SLOTS];

  // WRITE REGISTERS
  // These drive the SRAM write port directly. The copy one cycle older lets
  // the half side see every digest at exactly one half edge.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_valid <= 1'b0;
      hold_valid <= 1'b0;
      write_count <= '0;
    end else begin
      write_valid <= pass;
      hold_valid <= write_valid;
      write_count <= write_count + COUNT_W'(pass);
    end
  end

  always_ff @(posedge core_clk) begin
    write_seq <= write_count;
    write_digest <= pass_digest;
    hold_seq <= write_seq;
    hold_digest <= write_digest;
  end

  // PAUSE LEVEL
  assign level = write_count - read_count;
  assign almost_full = (level >= PAUSE_LEVEL);

  // DIGEST MEMORY
  dgm_sram_128x64 u_sram_low (
    .wclk  (core_clk),
    .wen   (write_valid),
    .waddr (write_seq[6:0]),
    .wdata (write_digest[63:0]),
    .rclk  (half_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data[63:0])
  );

  dgm_sram_128x64 u_sram_high (
    .wclk  (core_clk),
    .wen   (write_valid),
    .waddr (write_seq[6:0]),
    .wdata (write_digest[127:64]),
    .rclk  (half_clk),
    .ren   (read_enable),
    .raddr (read_address),
    .rdata (read_data[127:64])
  );

  // SLOT FILL
  logic                pop;
  logic                idle;
  logic                bypass_hold;
  logic                bypass_write;
  logic [1:0]          kept;
  logic [1:0]          incoming;
  logic [1:0]          room;
  logic [1:0]          taken;
  logic                take_read;
  logic [1:0]          take_bypass;
  logic [DIGEST_W-1:0] candidate [2];
  logic [DIGEST_W-1:0] remaining [SLOTS];
  logic [SLOTS-1:0]    remaining_valid;
  logic [SLOTS-1:0]    slot_valid_next;
  logic [DIGEST_W-1:0] slot_digest_next [SLOTS];
  logic [1:0]          occupancy_next;
  logic                pending_next;
  logic [COUNT_W-1:0]  fetch_base;
  logic                fetch_next;

  assign pop = head_pop && slot_valid[0];
  assign idle = !read_pending && !read_enable;

  // The flop path is used only when no SRAM read is under way, and only for
  // the digest whose turn it is.
  assign bypass_hold = idle && hold_valid && (hold_seq == read_count);
  assign bypass_write = idle && write_valid && ((write_seq == read_count) || bypass_hold);

  always_comb begin
    kept = 2'(slot_valid[0]) + 2'(slot_valid[1]) + 2'(slot_valid[2]) - 2'(pop);
    incoming = read_pending ? 2'd1 : 2'(bypass_hold) + 2'(bypass_write);
    room = 2'(SLOTS) - kept;
    taken = (incoming < room) ? incoming : room;
    take_read = read_pending && (room != 2'd0);
    take_bypass = read_pending ? 2'd0 : taken;
  end

  always_comb begin
    candidate[0] = read_pending ? read_data : (bypass_hold ? hold_digest : write_digest);
    candidate[1] = write_digest;
    remaining_valid = pop ? {1'b0, slot_valid[2:1]} : slot_valid;
    remaining[0] = pop ? slot_digest[1] : slot_digest[0];
    remaining[1] = pop ? slot_digest[2] : slot_digest[1];
    remaining[2] = slot_digest[2];
    for (int j = 0; j < SLOTS; j++) begin
      if (remaining_valid[j]) begin
        slot_valid_next[j] = 1'b1;
        slot_digest_next[j] = remaining[j];
      end else if (j == int'(kept)) begin
        slot_valid_next[j] = (taken != 2'd0);
        slot_digest_next[j] = candidate[0];
      end else if (j == int'(kept) + 1) begin
        slot_valid_next[j] = (taken == 2'd2);
        slot_digest_next[j] = candidate[1];
      end else begin
        slot_valid_next[j] = 1'b0;
        slot_digest_next[j] = remaining[j];
      end
    end
    occupancy_next = kept + taken;
  end

  // SRAM FETCH
  // A read is issued only if the data it replaces at the SRAM output can
  // enter the slots at the next half edge without a pop.
  always_comb begin
    pending_next = read_enable || (read_pending && !take_read);
    fetch_base = fetch_count + COUNT_W'(take_bypass);
    fetch_next = (fetch_base != write_count) && (!pending_next || occupancy_next != 2'(SLOTS));
  end

  always_ff @(posedge half_clk) begin
    if (half_rst) begin
      slot_valid <= '0;
      read_pending <= 1'b0;
      read_enable <= 1'b0;
      read_count <= '0;
      fetch_count <= '0;
    end else begin
      slot_valid <= slot_valid_next;
      read_pending <= pending_next;
      read_enable <= fetch_next;
      read_count <= read_count + COUNT_W'(taken);
      fetch_count <= fetch_base + COUNT_W'(fetch_next);
    end
  end

  always_ff @(posedge half_clk) begin
    for (int j = 0; j < SLOTS; j++) begin
      slot_digest[j] <= slot_digest_next[j];
    end
    read_address <= fetch_base[6:0];
  end

  // OUTPUT BUFFER
  assign head_valid = slot_valid[0];
  assign next_valid = slot_valid[1];
  assign head_digest = slot_digest[0];

endmodule
