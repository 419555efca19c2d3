// APB4 register slave whose accesses are carried out in the core domain.
module dgm_apb_regs
  import dgm_pkg::*;
(
  // APB SIDE
  input  logic        apb_clk,
  input  logic        apb_rst,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  // Protection, the upper data bytes and their strobes select nothing in this map.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] apb_pwdata,
  input  logic [3:0]  apb_pstrb,
  input  logic [2:0]  apb_pprot,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // CORE SIDE
  input  logic        core_clk,
  input  logic        rst_regs,
  output logic [19:0] cfg_key_offset,     // type t at [5t+4:5t]
  output logic [19:0] cfg_ts_offset,
  output logic [9:0]  cfg_window,
  output logic [15:0] cfg_epoch_cycles,
  output logic [15:0] cfg_batch_timeout,
  input  logic        filter_lookup,
  input  logic        filter_hit,
  input  logic [31:0] digests_sent
);

  // APB side
  logic        request;
  logic        acknowledge_apb;
  logic        start;
  logic [11:0] hold_addr;
  logic        hold_write;
  logic [15:0] hold_wdata;
  logic [1:0]  hold_strb;

  // Core side
  logic        request_core;
  logic        acknowledge;
  logic        perform;
  logic [31:0] read_data;
  logic        read_error;
  logic [31:0] core_rdata;
  logic        core_error;
  logic        mapped;
  logic        writable;
  logic        write_enable;
  logic [3:0]  write_type;
  logic        write_window;
  logic        write_epoch_cycles;
  logic        write_batch_timeout;
  logic [4:0]  key_offset [4];
  logic [4:0]  ts_offset [4];
  logic [31:0] lookups;
  logic [31:0] hits;

  // APB HANDSHAKE
  // A transfer starts only when the previous acknowledge has fallen, so that a reset of
  // either side alone leaves the handshake idle after at most one round trip.
  assign start = apb_psel && !request && !apb_pready && !acknowledge_apb;

  always_ff @(posedge apb_clk) begin
    if (apb_rst) begin
      request     <= 1'b0;
      apb_pready  <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata  <= '0;
    end else begin
      apb_pready <= 1'b0;
      if (start) begin
        request <= 1'b1;
      end else if (request && acknowledge_apb && apb_penable) begin
        request     <= 1'b0;
        apb_pready  <= 1'b1;
        apb_pslverr <= core_error;
        apb_prdata  <= core_rdata;
      end
    end
  end

  // Held while the request is up, so the core side may read them without synchronizers.
  always_ff @(posedge apb_clk) begin
    if (start) begin
      hold_addr  <= apb_paddr;
      hold_write <= apb_pwrite;
      hold_wdata <= apb_pwdata[15:0];
      hold_strb  <= apb_pstrb[1:0];
    end
  end

  dgm_sync u_acknowledge_sync (
    .clk (apb_clk),
    .d   (acknowledge),
    .q   (acknowledge_apb)
  );

  // CORE HANDSHAKE
  dgm_sync u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (request_core)
  );

  // The acknowledge belongs to the handshake and a core reset alone leaves it, so that
  // an access performed before the reset completes with the result it read. While the
  // core side is in reset nothing is performed, and an access that waits is performed
  // after the release.
  assign perform = request_core && !acknowledge && !rst_regs;

  always_ff @(posedge core_clk) begin
    if (perform) begin
      acknowledge <= 1'b1;
    end else if (!request_core) begin
      acknowledge <= 1'b0;
    end
  end

  // Loaded only when the APB side's view of the acknowledge is low, and held while the
  // acknowledge is up, for the APB side to take.
  always_ff @(posedge core_clk) begin
    if (perform) begin
      core_rdata <= read_data;
      core_error <= read_error;
    end
  end

  // DECODE
  always_comb begin
    mapped    = 1'b1;
    writable  = 1'b1;
    read_data = '0;
    case (hold_addr)
      REG_ID: begin
        read_data = ID_VALUE;
        writable  = 1'b0;
      end
      REG_TYPE_OFFSETS0: begin
        read_data = {19'd0, ts_offset[0], 3'd0, key_offset[0]};
      end
      REG_TYPE_OFFSETS1: begin
        read_data = {19'd0, ts_offset[1], 3'd0, key_offset[1]};
      end
      REG_TYPE_OFFSETS2: begin
        read_data = {19'd0, ts_offset[2], 3'd0, key_offset[2]};
      end
      REG_TYPE_OFFSETS3: begin
        read_data = {19'd0, ts_offset[3], 3'd0, key_offset[3]};
      end
      REG_WINDOW: begin
        read_data = {22'd0, cfg_window};
      end
      REG_EPOCH_CYCLES: begin
        read_data = {16'd0, cfg_epoch_cycles};
      end
      REG_BATCH_TIMEOUT: begin
        read_data = {16'd0, cfg_batch_timeout};
      end
      REG_FILTER_LOOKUPS: begin
        read_data = lookups;
        writable  = 1'b0;
      end
      REG_FILTER_HITS: begin
        read_data = hits;
        writable  = 1'b0;
      end
      REG_DIGESTS_SENT: begin
        read_data = digests_sent;
        writable  = 1'b0;
      end
      default: begin
        mapped   = 1'b0;
        writable = 1'b0;
      end
    endcase
  end

  assign read_error   = !mapped || (hold_write && !writable);
  assign write_enable = perform && hold_write && writable;

  assign write_type[0]       = write_enable && (hold_addr == REG_TYPE_OFFSETS0);
  assign write_type[1]       = write_enable && (hold_addr == REG_TYPE_OFFSETS1);
  assign write_type[2]       = write_enable && (hold_addr == REG_TYPE_OFFSETS2);
  assign write_type[3]       = write_enable && (hold_addr == REG_TYPE_OFFSETS3);
  assign write_window        = write_enable && (hold_addr == REG_WINDOW);
  assign write_epoch_cycles  = write_enable && (hold_addr == REG_EPOCH_CYCLES);
  assign write_batch_timeout = write_enable && (hold_addr == REG_BATCH_TIMEOUT);

  // CONFIGURATION
  for (genvar t = 0; t < 4; t++) begin : g_type
    always_ff @(posedge core_clk) begin
      if (rst_regs) begin
        key_offset[t] <= KEY_OFFSET_DEFAULT;
        ts_offset[t]  <= TS_OFFSET_DEFAULT;
      end else if (write_type[t]) begin
        if (hold_strb[0]) begin
          key_offset[t] <= hold_wdata[4:0];
        end
        if (hold_strb[1]) begin
          ts_offset[t] <= hold_wdata[12:8];
        end
      end
    end

    assign cfg_key_offset[5*t +: 5] = key_offset[t];
    assign cfg_ts_offset[5*t +: 5]  = ts_offset[t];
  end

  always_ff @(posedge core_clk) begin
    if (rst_regs) begin
      cfg_window <= WINDOW_DEFAULT;
    end else if (write_window) begin
      if (hold_strb[0]) begin
        cfg_window[7:0] <= hold_wdata[7:0];
      end
      if (hold_strb[1]) begin
        cfg_window[9:8] <= hold_wdata[9:8];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_regs) begin
      cfg_epoch_cycles <= EPOCH_CYCLES_DEFAULT;
    end else if (write_epoch_cycles) begin
      if (hold_strb[0]) begin
        cfg_epoch_cycles[7:0] <= hold_wdata[7:0];
      end
      if (hold_strb[1]) begin
        cfg_epoch_cycles[15:8] <= hold_wdata[15:8];
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst_regs) begin
      cfg_batch_timeout <= BATCH_TIMEOUT_DEFAULT;
    end else if (write_batch_timeout) begin
      if (hold_strb[0]) begin
        cfg_batch_timeout[7:0] <= hold_wdata[7:0];
      end
      if (hold_strb[1]) begin
        cfg_batch_timeout[15:8] <= hold_wdata[15:8];
      end
    end
  end

  // COUNTERS
  always_ff @(posedge core_clk) begin
    if (rst_regs) begin
      lookups <= '0;
      hits    <= '0;
    end else begin
      lookups <= lookups + 32'(filter_lookup);
      hits    <= hits + 32'(filter_hit);
    end
  end

endmodule
