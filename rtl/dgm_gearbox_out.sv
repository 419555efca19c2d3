// Unique digests from the filter, written at core rate and read at half rate by the batch builder.
module dgm_gearbox_out (
  input  logic         core_clk,
  input  logic         half_clk,
  input  logic         rst_filter,
  input  logic         lookup_issue,   // a lookup enters the filter at this edge
  input  logic         lookup_hit,     // a lookup ended as a hit, so its slot is not used
  input  logic         uniq_valid,
  input  logic [127:0] uniq_digest,
  output logic         uniq_room,      // the filter may issue a lookup at the next edge
  output logic         bb_valid,
  output logic [127:0] bb_digest,
  input  logic         bb_take
);

  localparam int DEPTH     = 16;
  localparam int INDEX_W   = $clog2(DEPTH);
  localparam int POINTER_W = INDEX_W + 1;

  logic [127:0]         fifo [DEPTH];
  logic [POINTER_W-1:0] write_pointer;   // core
  logic [POINTER_W-1:0] read_pointer;    // half
  logic [2:0]           reserved;        // lookups in flight, each holding one slot

  logic [POINTER_W-1:0] write_pointer_next;
  logic [2:0]           reserved_next;
  logic [POINTER_W-1:0] stored_next;
  logic [4:0]           used_next;

  // CORE SIDE
  assign write_pointer_next = write_pointer + POINTER_W'(uniq_valid);
  assign reserved_next      = reserved + {2'd0, lookup_issue} - {2'd0, lookup_hit} - {2'd0, uniq_valid};

  // The read pointer is a half-clock register. At an edge that is also a half edge the
  // core side still sees the value before that edge, which can only understate the room.
  assign stored_next = write_pointer_next - read_pointer;
  assign used_next   = 5'(stored_next) + {2'b00, reserved_next};

  always_ff @(posedge core_clk) begin
    if (uniq_valid) begin
      fifo[write_pointer[INDEX_W-1:0]] <= uniq_digest;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_filter) begin
      write_pointer <= '0;
      reserved      <= 3'd0;
      uniq_room     <= 1'b0;
    end else begin
      write_pointer <= write_pointer_next;
      reserved      <= reserved_next;
      uniq_room     <= (used_next < 5'(DEPTH));
    end
  end

  // HALF SIDE
  always_ff @(posedge half_clk) begin
    if (rst_filter) begin
      bb_valid     <= 1'b0;
      read_pointer <= '0;
    end else if (!bb_valid || bb_take) begin
      bb_valid <= (write_pointer != read_pointer);
      if (write_pointer != read_pointer) begin
        read_pointer <= read_pointer + POINTER_W'(1);
      end
    end
  end

  always_ff @(posedge half_clk) begin
    if ((!bb_valid || bb_take) && (write_pointer != read_pointer)) begin
      bb_digest <= fifo[read_pointer[INDEX_W-1:0]];
    end
  end

endmodule
