// Batch builder: collects unique digests per type into timestamp-sorted batches of eight.
module dgm_batch_builder
  import dgm_pkg::*;
(
  input  logic         half_clk,
  input  logic         rst_batch,
  input  logic [15:0]  cfg_batch_timeout,

  // unique digests from the filter gearbox
  input  logic         bb_valid,
  input  logic [127:0] bb_digest,
  output logic         bb_take,

  // beats to the ring port
  input  logic [2:0]   beat_read,
  output logic [2:0]   beat_write,
  output logic [255:0] beat_data,
  output logic [1:0]   beat_ring,
  output logic [1:0]   beat_digests,
  output logic         beat_end
);

  logic [15:0]  timeout;
  logic [3:0]   batch_open;
  logic [2:0]   batch_count [4];     // digests in the open batch
  logic [3:0]   batch_buffer;
  logic [15:0]  batch_age [4];       // half cycles since the first digest
  logic [1:0]   buffer_busy [4];     // closed and not yet read
  logic [31:0]  first_timestamp [4];

  logic [1:0]   arrival_type;
  logic [31:0]  arrival_timestamp;
  logic         blocked;
  logic         take;
  logic [3:0]   arrive;
  logic [3:0]   start;
  logic [3:0]   expire;
  logic [3:0]   close;
  logic [3:0]   fill_buffer;
  logic [2:0]   fill_slot [4];
  logic [2:0]   fill_last [4];

  logic [1:0]   sram_wen;
  logic [4:0]   sram_waddr;
  logic [127:0] sram_wdata;
  logic [31:0]  insert_difference;   // timestamp minus that of the first digest
  logic [3:0]   close_valid;
  logic [3:0]   close_buffer;
  logic [11:0]  close_last;

  logic [1:0]   read_type;
  logic         read_buffer;
  logic [2:0]   read_position;
  logic [2:0]   read_slot;
  logic [1:0]   sram_ren;
  logic [4:0]   sram_raddr;
  logic [137:0] sram_rdata0;
  logic [137:0] sram_rdata1;
  logic         free_valid;
  logic [1:0]   free_type;
  logic         free_buffer;

  // TIMEOUT SETTING
  always_ff @(posedge half_clk) begin
    timeout <= cfg_batch_timeout;
  end

  // ARRIVAL
  assign arrival_type      = bb_digest[TYPE_LSB +: 2];
  assign arrival_timestamp = bb_digest[TS_LSB +: 32];

  // A digest whose type has both buffers closed and unread waits at the input.
  assign blocked = !batch_open[arrival_type] && (buffer_busy[arrival_type] == 2'b11);
  assign take    = bb_valid && !blocked;

  // The reset gates only the port, because every register that an arrival updates is reset as well.
  assign bb_take = take && !rst_batch;

  // CLOSING
  // A digest taken at the edge on which its batch times out still joins that batch.
  always_comb begin
    for (int t = 0; t < 4; t++) begin
      arrive[t]      = take && (arrival_type == 2'(t));
      start[t]       = arrive[t] && !batch_open[t];
      fill_buffer[t] = batch_open[t] ? batch_buffer[t] : buffer_busy[t][0];
      fill_slot[t]   = batch_open[t] ? batch_count[t] : 3'd0;
      expire[t]      = batch_open[t] && (timeout != 16'd0) && (batch_age[t] >= timeout);
      close[t]       = (arrive[t] && (fill_slot[t] == 3'd7)) || expire[t];
      fill_last[t]   = arrive[t] ? fill_slot[t] : batch_count[t] - 3'd1;
    end
  end

  // BATCH STATE
  always_ff @(posedge half_clk) begin
    if (rst_batch) begin
      batch_open <= '0;
      for (int t = 0; t < 4; t++) begin
        batch_count[t] <= '0;
        buffer_busy[t] <= '0;
      end
    end else begin
      for (int t = 0; t < 4; t++) begin
        if (close[t]) begin
          batch_open[t]  <= 1'b0;
          batch_count[t] <= '0;
          buffer_busy[t][fill_buffer[t]] <= 1'b1;
        end else if (arrive[t]) begin
          batch_open[t]  <= 1'b1;
          batch_count[t] <= fill_slot[t] + 3'd1;
        end
        if (free_valid && (free_type == 2'(t))) begin
          buffer_busy[t][free_buffer] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge half_clk) begin
    for (int t = 0; t < 4; t++) begin
      if (start[t]) begin
        batch_buffer[t] <= fill_buffer[t];
      end
    end
  end

  always_ff @(posedge half_clk) begin
    for (int t = 0; t < 4; t++) begin
      if (rst_batch) begin
        batch_age[t] <= '0;
      end else if (start[t]) begin
        batch_age[t] <= 16'd1;
      end else if (batch_open[t] && (batch_age[t] != 16'hFFFF)) begin
        batch_age[t] <= batch_age[t] + 16'd1;
      end
    end
  end

  // MEMORY WRITE
  always_ff @(posedge half_clk) begin
    if (rst_batch) begin
      sram_wen <= '0;
    end else begin
      sram_wen <= {take && fill_buffer[arrival_type], take && !fill_buffer[arrival_type]};
    end
  end

  always_ff @(posedge half_clk) begin
    sram_waddr <= {arrival_type, fill_slot[arrival_type]};
    sram_wdata <= bb_digest;
  end

  // TIMESTAMP DIFFERENCE
  always_ff @(posedge half_clk) begin
    for (int t = 0; t < 4; t++) begin
      if (start[t]) begin
        first_timestamp[t] <= arrival_timestamp;
      end
    end
  end

  always_ff @(posedge half_clk) begin
    if (batch_open[arrival_type]) begin
      insert_difference <= arrival_timestamp - first_timestamp[arrival_type];
    end else begin
      insert_difference <= 32'd0;
    end
  end

  // CLOSED BATCHES
  always_ff @(posedge half_clk) begin
    if (rst_batch) begin
      close_valid <= '0;
    end else begin
      close_valid <= close;
    end
  end

  always_ff @(posedge half_clk) begin
    close_buffer <= fill_buffer;
    for (int t = 0; t < 4; t++) begin
      close_last[3*t +: 3] <= fill_last[t];
    end
  end

  // SORT
  dgm_batch_sort u_sort (
    .half_clk          (half_clk),
    .insert_valid      (sram_wen != 2'b00),
    .insert_type       (sram_waddr[4:3]),
    .insert_buffer     (sram_wen[1]),
    .insert_slot       (sram_waddr[2:0]),
    .insert_difference (insert_difference),
    .read_type         (read_type),
    .read_buffer       (read_buffer),
    .read_position     (read_position),
    .read_slot         (read_slot)
  );

  // PAYLOAD MEMORIES
  // Group g holds buffer g of every type at address {type, arrival slot}.
  dgm_sram_32x46 u_sram_g0_0 (
    .wclk  (half_clk),
    .wen   (sram_wen[0]),
    .waddr (sram_waddr),
    .wdata (sram_wdata[45:0]),
    .rclk  (half_clk),
    .ren   (sram_ren[0]),
    .raddr (sram_raddr),
    .rdata (sram_rdata0[45:0])
  );

  dgm_sram_32x46 u_sram_g0_1 (
    .wclk  (half_clk),
    .wen   (sram_wen[0]),
    .waddr (sram_waddr),
    .wdata (sram_wdata[91:46]),
    .rclk  (half_clk),
    .ren   (sram_ren[0]),
    .raddr (sram_raddr),
    .rdata (sram_rdata0[91:46])
  );

  dgm_sram_32x46 u_sram_g0_2 (
    .wclk  (half_clk),
    .wen   (sram_wen[0]),
    .waddr (sram_waddr),
    .wdata ({10'd0, sram_wdata[127:92]}),
    .rclk  (half_clk),
    .ren   (sram_ren[0]),
    .raddr (sram_raddr),
    .rdata (sram_rdata0[137:92])
  );

  dgm_sram_32x46 u_sram_g1_0 (
    .wclk  (half_clk),
    .wen   (sram_wen[1]),
    .waddr (sram_waddr),
    .wdata (sram_wdata[45:0]),
    .rclk  (half_clk),
    .ren   (sram_ren[1]),
    .raddr (sram_raddr),
    .rdata (sram_rdata1[45:0])
  );

  dgm_sram_32x46 u_sram_g1_1 (
    .wclk  (half_clk),
    .wen   (sram_wen[1]),
    .waddr (sram_waddr),
    .wdata (sram_wdata[91:46]),
    .rclk  (half_clk),
    .ren   (sram_ren[1]),
    .raddr (sram_raddr),
    .rdata (sram_rdata1[91:46])
  );

  dgm_sram_32x46 u_sram_g1_2 (
    .wclk  (half_clk),
    .wen   (sram_wen[1]),
    .waddr (sram_waddr),
    .wdata ({10'd0, sram_wdata[127:92]}),
    .rclk  (half_clk),
    .ren   (sram_ren[1]),
    .raddr (sram_raddr),
    .rdata (sram_rdata1[137:92])
  );

  // READ SIDE
  dgm_batch_reader u_reader (
    .half_clk      (half_clk),
    .rst_batch     (rst_batch),
    .close_valid   (close_valid),
    .close_buffer  (close_buffer),
    .close_last    (close_last),
    .read_type     (read_type),
    .read_buffer   (read_buffer),
    .read_position (read_position),
    .read_slot     (read_slot),
    .sram_ren      (sram_ren),
    .sram_raddr    (sram_raddr),
    .sram_rdata0   (sram_rdata0[127:0]),
    .sram_rdata1   (sram_rdata1[127:0]),
    .free_valid    (free_valid),
    .free_type     (free_type),
    .free_buffer   (free_buffer),
    .beat_read     (beat_read),
    .beat_write    (beat_write),
    .beat_data     (beat_data),
    .beat_ring     (beat_ring),
    .beat_digests  (beat_digests),
    .beat_end      (beat_end)
  );

endmodule
