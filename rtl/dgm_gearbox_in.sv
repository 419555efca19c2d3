// Half-rate crossbar pairs into one digest per core cycle for the filter.
module dgm_gearbox_in #(
  parameter int GRANT_DELAY = 1        // half cycles from a grant to its crossbar register
) (
  input  logic         core_clk,
  input  logic         rst_filter,
  input  logic         half_phase,     // 1 in the core cycle that ends with a half edge
  input  logic [1:0]   xbar_valid,
  input  logic [127:0] xbar_digest0,
  input  logic [127:0] xbar_digest1,
  output logic         xbar_ready,
  output logic         req_valid,
  output logic [127:0] req_digest,
  input  logic         req_take
);

  // The head register counts as one entry. Room for the grants still in the crossbar
  // and for the pair granted next needs 2*GRANT_DELAY+4 entries at full rate. Two more
  // keep a backlog after a filter stall, so that the stall costs no later bubble.
  localparam int BUFFER  = 2 * GRANT_DELAY + 5;
  localparam int INDEX_W = $clog2(BUFFER);
  localparam int COUNT_W = $clog2(BUFFER + 1);
  localparam int ENTRIES = BUFFER + 1;

  function automatic logic [INDEX_W-1:0] step_index(input logic [INDEX_W-1:0] index,
                                                    input logic [1:0]         amount);
    int sum;
    sum = int'(index) + int'(amount);
    if (sum >= BUFFER) begin
      sum = sum - BUFFER;
    end
    return INDEX_W'(sum);
  endfunction

  logic [127:0]       buffer [BUFFER];
  logic [INDEX_W-1:0] read_index;
  logic [INDEX_W-1:0] write_index;
  logic [COUNT_W-1:0] stored;
  logic [GRANT_DELAY-1:0] granted;      // xbar_ready values whose pairs are still on the way

  logic               capture;
  logic [1:0]         arriving;
  logic [127:0]       arriving_first;
  logic               head_free;
  logic               pop;
  logic               head_from_crossbar;
  logic [1:0]         store_count;
  logic [127:0]       store_first;
  logic [INDEX_W-1:0] write_second;
  logic [127:0]       buffer_head;
  logic               req_valid_next;
  logic [COUNT_W-1:0] stored_next;
  logic [5:0]         occupancy_next;
  logic [5:0]         pending;
  logic               ready_next;

  // ARRIVALS
  // The crossbar register is loaded at a half edge and taken at the following core edge.
  assign capture        = !half_phase;
  assign arriving       = capture ? ({1'b0, xbar_valid[0]} + {1'b0, xbar_valid[1]}) : 2'd0;
  assign arriving_first = xbar_valid[0] ? xbar_digest0 : xbar_digest1;

  // HEAD SOURCE
  assign head_free          = !req_valid || req_take;
  assign pop                = head_free && (stored != '0);
  assign head_from_crossbar = head_free && (stored == '0) && (arriving != 2'd0);
  assign req_valid_next     = head_free ? (pop || head_from_crossbar) : 1'b1;

  // BUFFER WRITES
  assign store_count  = head_from_crossbar ? (arriving - 2'd1) : arriving;
  assign store_first  = head_from_crossbar ? xbar_digest1 : arriving_first;
  assign write_second = step_index(write_index, 2'd1);
  assign stored_next  = stored - COUNT_W'(pop) + COUNT_W'(store_count);

  // HEAD REGISTER
  always_comb begin
    buffer_head = buffer[0];
    for (int i = 1; i < BUFFER; i++) begin
      if (read_index == INDEX_W'(i)) begin
        buffer_head = buffer[i];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_filter) begin
      req_valid <= 1'b0;
    end else begin
      req_valid <= req_valid_next;
    end
  end

  always_ff @(posedge core_clk) begin
    if (pop) begin
      req_digest <= buffer_head;
    end else if (head_from_crossbar) begin
      req_digest <= arriving_first;
    end
  end

  // BUFFER
  always_ff @(posedge core_clk) begin
    for (int i = 0; i < BUFFER; i++) begin
      if ((store_count != 2'd0) && (INDEX_W'(i) == write_index)) begin
        buffer[i] <= store_first;
      end else if ((store_count == 2'd2) && (INDEX_W'(i) == write_second)) begin
        buffer[i] <= xbar_digest1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_filter) begin
      read_index  <= '0;
      write_index <= '0;
      stored      <= '0;
    end else begin
      read_index  <= step_index(read_index, {1'b0, pop});
      write_index <= step_index(write_index, store_count);
      stored      <= stored_next;
    end
  end

  // READY TO THE ALLOCATOR
  // Updated only at the capture edge, so the allocator sees one value through the half
  // edge that follows. Every grant it allowed that has not been captured yet is counted
  // as a full pair.
  always_comb begin
    pending = 6'd0;
    for (int i = 0; i < GRANT_DELAY; i++) begin
      pending = pending + {5'd0, granted[i]};
    end
  end

  assign occupancy_next = 6'(req_valid_next) + 6'(stored_next);
  assign ready_next     = (occupancy_next + {pending[4:0], 1'b0} + 6'd2) <= 6'(ENTRIES);

  always_ff @(posedge core_clk) begin
    if (rst_filter) begin
      granted <= '0;
    end else if (capture) begin
      granted[0] <= ready_next;
      for (int i = 1; i < GRANT_DELAY; i++) begin
        granted[i] <= granted[i-1];
      end
    end
  end

  assign xbar_ready = granted[0];

endmodule
