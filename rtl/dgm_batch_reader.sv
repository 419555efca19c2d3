// Reads closed batches from the payload memories in sorted order and pairs the digests into host beats.
module dgm_batch_reader (
  input  logic         half_clk,
  input  logic         rst_batch,

  // closed batches, type order within one edge
  input  logic [3:0]   close_valid,
  input  logic [3:0]   close_buffer,
  input  logic [11:0]  close_last,       // digest count minus one, type t at [3t+2:3t]

  // order lookup
  output logic [1:0]   read_type,
  output logic         read_buffer,
  output logic [2:0]   read_position,
  input  logic [2:0]   read_slot,

  // payload memories
  output logic [1:0]   sram_ren,
  output logic [4:0]   sram_raddr,
  input  logic [127:0] sram_rdata0,
  input  logic [127:0] sram_rdata1,

  // buffer released
  output logic         free_valid,
  output logic [1:0]   free_type,
  output logic         free_buffer,

  // beats to the ring port
  input  logic [2:0]   beat_read,        // {lap, slot}
  output logic [2:0]   beat_write,
  output logic [255:0] beat_data,
  output logic [1:0]   beat_ring,
  output logic [1:0]   beat_digests,
  output logic         beat_end
);

  import dgm_pkg::*;

  // Three beat slots cover the two-edge read latency and the one-edge delay
  // before the half domain sees a beat leave, at one digest per half cycle.
  localparam int BEATS = 3;

  logic [1:0]   queue_type [8];
  logic         queue_buffer [8];
  logic [2:0]   queue_last [8];
  logic [3:0]   queue_write;
  logic [3:0]   queue_read;
  logic [2:0]   push_index [4];
  logic [3:0]   push_count;
  logic         queue_valid;
  logic [2:0]   head_last;

  logic [2:0]   position;
  logic [2:0]   reserve;          // {lap, slot} of the next beat to open
  logic [1:0]   current_beat;
  logic         beat_free;
  logic         issue;
  logic         issue_last;

  logic         fetch_valid;      // read address at the memories
  logic         fetch_last;
  logic         fetch_half;
  logic [1:0]   fetch_beat;
  logic [1:0]   fetch_ring;
  logic         fetch_group;
  logic         data_valid;       // read data at the memory outputs
  logic         data_last;
  logic         data_half;
  logic [1:0]   data_beat;
  logic [1:0]   data_ring;
  logic         data_group;
  logic [127:0] data_digest;

  logic [127:0] beat_first [BEATS];
  logic [127:0] beat_second [BEATS];
  logic [1:0]   beat_type [BEATS];
  logic [1:0]   beat_count [BEATS];
  logic         beat_final [BEATS];

  function automatic logic [2:0] next_pointer(input logic [2:0] pointer);
    if (pointer[1:0] == 2'(BEATS - 1)) begin
      return {~pointer[2], 2'd0};
    end
    return {pointer[2], pointer[1:0] + 2'd1};
  endfunction

  // CLOSED BATCH QUEUE
  always_comb begin
    push_count = 4'd0;
    for (int t = 0; t < 4; t++) begin
      push_index[t] = queue_write[2:0] + push_count[2:0];
      push_count = push_count + {3'd0, close_valid[t]};
    end
  end

  always_ff @(posedge half_clk) begin
    for (int t = 0; t < 4; t++) begin
      if (close_valid[t]) begin
        queue_type[push_index[t]]   <= 2'(t);
        queue_buffer[push_index[t]] <= close_buffer[t];
        queue_last[push_index[t]]   <= close_last[3*t +: 3];
      end
    end
  end

  assign queue_valid   = (queue_write != queue_read);
  assign read_type     = queue_type[queue_read[2:0]];
  assign read_buffer   = queue_buffer[queue_read[2:0]];
  assign head_last     = queue_last[queue_read[2:0]];
  assign read_position = position;

  // READ ISSUE
  // An even position opens a beat slot, an odd one completes the slot opened before it.
  assign beat_free  = !((reserve[1:0] == beat_read[1:0]) && (reserve[2] != beat_read[2]));
  assign issue      = queue_valid && (position[0] || beat_free);
  assign issue_last = (position == head_last);

  always_ff @(posedge half_clk) begin
    if (rst_batch) begin
      queue_write  <= '0;
      queue_read   <= '0;
      position     <= '0;
      reserve      <= '0;
      current_beat <= '0;
    end else begin
      queue_write <= queue_write + push_count;
      if (issue) begin
        if (!position[0]) begin
          current_beat <= reserve[1:0];
          reserve      <= next_pointer(reserve);
        end
        if (issue_last) begin
          position   <= '0;
          queue_read <= queue_read + 4'd1;
        end else begin
          position <= position + 3'd1;
        end
      end
    end
  end

  // MEMORY READ
  always_ff @(posedge half_clk) begin
    if (rst_batch) begin
      sram_ren   <= '0;
      fetch_valid <= 1'b0;
    end else begin
      sram_ren   <= {issue && read_buffer, issue && !read_buffer};
      fetch_valid <= issue;
    end
  end

  always_ff @(posedge half_clk) begin
    sram_raddr <= {read_type, read_slot};
    fetch_last  <= issue_last;
    fetch_half  <= position[0];
    fetch_beat  <= position[0] ? current_beat : reserve[1:0];
    fetch_ring  <= read_type;
    fetch_group <= read_buffer;
  end

  assign free_valid  = fetch_valid && fetch_last;
  assign free_type   = fetch_ring;
  assign free_buffer = fetch_group;

  // READ DATA
  always_ff @(posedge half_clk) begin
    if (rst_batch) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= fetch_valid;
    end
  end

  always_ff @(posedge half_clk) begin
    data_last  <= fetch_last;
    data_half  <= fetch_half;
    data_beat  <= fetch_beat;
    data_ring  <= fetch_ring;
    data_group <= fetch_group;
  end

  always_comb begin
    data_digest           = data_group ? sram_rdata1 : sram_rdata0;
    data_digest[LAST_BIT] = data_last;
  end

  // BEAT SLOTS
  always_ff @(posedge half_clk) begin
    for (int s = 0; s < BEATS; s++) begin
      if (data_valid && (data_beat == 2'(s))) begin
        if (data_half) begin
          beat_second[s] <= data_digest;
        end else begin
          beat_first[s] <= data_digest;
          if (data_last) begin
            beat_second[s] <= '0;
          end
        end
      end
    end
  end

  always_ff @(posedge half_clk) begin
    if (rst_batch) begin
      beat_write <= '0;
      for (int s = 0; s < BEATS; s++) begin
        beat_type[s]  <= '0;
        beat_count[s] <= '0;
        beat_final[s] <= 1'b0;
      end
    end else if (data_valid) begin
      beat_type[data_beat]  <= data_ring;
      beat_count[data_beat] <= data_half ? 2'd2 : 2'd1;
      beat_final[data_beat] <= data_last;
      if (data_half || data_last) begin
        beat_write <= next_pointer(beat_write);
      end
    end
  end

  // OLDEST BEAT TO THE PORT
  always_comb begin
    case (beat_read[1:0])
      2'd1: begin
        beat_data    = {beat_second[1], beat_first[1]};
        beat_ring    = beat_type[1];
        beat_digests = beat_count[1];
        beat_end     = beat_final[1];
      end
      2'd2: begin
        beat_data    = {beat_second[2], beat_first[2]};
        beat_ring    = beat_type[2];
        beat_digests = beat_count[2];
        beat_end     = beat_final[2];
      end
      default: begin
        beat_data    = {beat_second[0], beat_first[0]};
        beat_ring    = beat_type[0];
        beat_digests = beat_count[0];
        beat_end     = beat_final[0];
      end
    endcase
  end

endmodule
