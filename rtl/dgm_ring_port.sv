// Host-ring port: sends two-digest beats on the credit link, one ring per digest type.
module dgm_ring_port
  import dgm_pkg::*;
(
  input  logic         quarter_clk,
  input  logic         rst_ring,
  input  logic         link_rst,

  // beats from the batch builder
  input  logic [2:0]   beat_write,
  input  logic [255:0] beat_data,
  input  logic [1:0]   beat_ring,
  input  logic [1:0]   beat_digests,
  input  logic         beat_end,
  output logic [2:0]   beat_read,

  // host link
  output logic [255:0] ring_data,
  output logic         ring_valid,
  output logic [1:0]   ring_id,
  input  logic [3:0]   ring_credit,

  output logic [31:0]  digests_sent
);

  localparam int BEATS = 3;

  logic [3:0] credit_return;     // ring_credit sampled at the last ring_clk edge
  logic [4:0] credits [4];
  logic [3:0] batch_open;        // a batch has beats on the link but not its last
  logic [3:0] close_due;         // closing beat owed after a core reset
  logic [1:0] sent_digests;      // beat on the link
  logic       sent_end;
  logic       sent_closing;

  logic [3:0] credit_ok;
  logic [3:0] close_ready;
  logic [1:0] close_ring;
  logic       launch_close;
  logic       launch_beat;
  logic       launch;
  logic [1:0] launch_ring;
  logic [3:0] launch_onehot;
  logic [3:0] withdraw_onehot;

  function automatic logic [2:0] next_pointer(input logic [2:0] pointer);
    if (pointer[1:0] == 2'(BEATS - 1)) begin
      return {~pointer[2], 2'd0};
    end
    return {pointer[2], pointer[1:0] + 2'd1};
  endfunction

  // LAUNCH CHOICE
  // A closing beat goes before any other beat, and a ring that owes one sends nothing else.
  always_comb begin
    for (int r = 0; r < 4; r++) begin
      credit_ok[r]   = (credits[r] != 5'd0) || credit_return[r];
      close_ready[r] = close_due[r] && credit_ok[r] && !(ring_valid && sent_closing && (ring_id == 2'(r)));
    end
  end

  always_comb begin
    close_ring = 2'd0;
    for (int r = 3; r >= 0; r--) begin
      if (close_ready[r]) begin
        close_ring = 2'(r);
      end
    end
  end

  assign launch_close = (close_ready != 4'd0);
  assign launch_beat  = !launch_close && (beat_write != beat_read) && credit_ok[beat_ring] && !close_due[beat_ring];
  assign launch       = launch_close || launch_beat;
  assign launch_ring  = launch_close ? close_ring : beat_ring;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      launch_onehot[r]   = launch && (launch_ring == 2'(r));
      withdraw_onehot[r] = ring_valid && (ring_id == 2'(r));
    end
  end

  // CREDIT RETURNS
  // ring_clk is stopped during a core reset, so nothing is sampled then.
  always_ff @(posedge quarter_clk) begin
    if (rst_ring) begin
      credit_return <= '0;
    end else begin
      credit_return <= ring_credit;
    end
  end

  // CREDIT COUNTERS
  // A core reset alone keeps the count, and a beat it withdraws gives its credit back.
  always_ff @(posedge quarter_clk) begin
    for (int r = 0; r < 4; r++) begin
      if (link_rst) begin
        credits[r] <= 5'(RING_CREDITS);
      end else if (rst_ring) begin
        credits[r] <= credits[r] + {4'd0, credit_return[r]} + {4'd0, withdraw_onehot[r]};
      end else begin
        credits[r] <= credits[r] + {4'd0, credit_return[r]} - {4'd0, launch_onehot[r]};
      end
    end
  end

  // OPEN BATCHES
  // A beat counts as taken at the ring_clk edge after its launch, which a core reset can cut off.
  always_ff @(posedge quarter_clk) begin
    if (link_rst) begin
      batch_open <= '0;
      close_due  <= '0;
    end else if (rst_ring) begin
      close_due <= batch_open;
    end else if (ring_valid) begin
      batch_open[ring_id] <= !(sent_end || sent_closing);
      if (sent_closing) begin
        close_due[ring_id] <= 1'b0;
      end
    end
  end

  // LINK REGISTERS
  always_ff @(posedge quarter_clk) begin
    if (rst_ring) begin
      ring_valid   <= 1'b0;
      ring_id      <= '0;
      ring_data    <= '0;
      sent_digests <= '0;
      sent_end     <= 1'b0;
      sent_closing <= 1'b0;
      beat_read    <= '0;
    end else begin
      ring_valid   <= launch;
      ring_id      <= launch ? launch_ring : 2'd0;
      sent_digests <= launch_beat ? beat_digests : 2'd0;
      sent_end     <= launch_beat && beat_end;
      sent_closing <= launch_close;
      if (launch_close) begin
        ring_data                     <= '0;
        ring_data[LAST_BIT]           <= 1'b1;
        ring_data[TYPE_LSB +: 2]      <= ~close_ring;
      end else if (launch_beat) begin
        ring_data <= beat_data;
      end else begin
        ring_data <= '0;
      end
      if (launch_beat) begin
        beat_read <= next_pointer(beat_read);
      end
    end
  end

  // DIGEST COUNT
  always_ff @(posedge quarter_clk) begin
    if (rst_ring) begin
      digests_sent <= '0;
    end else if (ring_valid) begin
      digests_sent <= digests_sent + {30'd0, sent_digests};
    end
  end

endmodule
