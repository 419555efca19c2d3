// Digest merger: eight pipe partitions, crossbar, duplicate filter, batch builder and host-ring port.
module dgm_top (
  // WEST
  input  logic [255:0] pipe0_data,
  input  logic         pipe0_valid,
  output logic         pipe0_pause,
  input  logic [255:0] pipe1_data,
  input  logic         pipe1_valid,
  output logic         pipe1_pause,
  input  logic [255:0] pipe2_data,
  input  logic         pipe2_valid,
  output logic         pipe2_pause,
  input  logic [255:0] pipe3_data,
  input  logic         pipe3_valid,
  output logic         pipe3_pause,
  input  logic [255:0] pipe4_data,
  input  logic         pipe4_valid,
  output logic         pipe4_pause,
  input  logic [255:0] pipe5_data,
  input  logic         pipe5_valid,
  output logic         pipe5_pause,
  input  logic [255:0] pipe6_data,
  input  logic         pipe6_valid,
  output logic         pipe6_pause,
  input  logic [255:0] pipe7_data,
  input  logic         pipe7_valid,
  output logic         pipe7_pause,

  // EAST
  output logic         ring_clk,
  output logic [255:0] ring_data,
  output logic         ring_valid,
  output logic [1:0]   ring_id,
  input  logic [3:0]   ring_credit,

  // SOUTH
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  // SCAN
  input  logic         scan_clk,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  // CLOCKS AND RESETS
  logic          core_clk_top;
  logic          half_clk_top;
  logic          quarter_clk_top;
  logic [7:0]    pipe_core_clk;
  logic [7:0]    pipe_half_clk;
  logic          apb_clk_root;
  logic          half_phase;
  logic          rst_filter;
  logic          rst_xbar;
  logic          rst_batch;
  logic          rst_ring;
  logic          rst_regs;
  logic [7:0]    pipe_core_rst;
  logic [7:0]    pipe_half_rst;
  logic          link_rst;
  logic          apb_rst;

  // CONFIGURATION
  logic [19:0]   cfg_key_offset;
  logic [19:0]   cfg_ts_offset;
  logic [9:0]    cfg_window;
  logic [15:0]   cfg_epoch_cycles;
  logic [15:0]   cfg_batch_timeout;
  logic [11:0]   epoch;
  logic          epoch_step;
  logic [11:0]   pipe_epoch [8];

  // PARTITION HEADS
  logic [7:0]    head_valid;
  logic [7:0]    next_valid;
  logic [1023:0] head_digest;
  logic [7:0]    head_pop;
  logic [3:0]    pipe_scan_out [8];

  // CROSSBAR TO FILTER
  logic [1:0]    xbar_valid;
  logic [127:0]  xbar_digest0;
  logic [127:0]  xbar_digest1;
  logic          xbar_ready;
  logic          req_valid;
  logic [127:0]  req_digest;
  logic          req_take;

  // FILTER TO BATCH BUILDER
  logic          uniq_room;
  logic          uniq_valid;
  logic [127:0]  uniq_digest;
  logic          filter_lookup;
  logic          filter_hit;
  logic          bb_valid;
  logic [127:0]  bb_digest;
  logic          bb_take;

  // BATCH BUILDER TO RING PORT
  logic [2:0]    beat_write;
  logic [255:0]  beat_data;
  logic [1:0]    beat_ring;
  logic [1:0]    beat_digests;
  logic          beat_end;
  logic [2:0]    beat_read;
  logic [31:0]   digests_sent;

  dgm_clock_reset u_clock_reset (
    .core_clk        (core_clk),
    .apb_pclk        (apb_pclk),
    .scan_clk        (scan_clk),
    .scan_mode       (scan_mode),
    .core_rst_n      (core_rst_n),
    .apb_presetn     (apb_presetn),
    .core_clk_top    (core_clk_top),
    .half_clk_top    (half_clk_top),
    .quarter_clk_top (quarter_clk_top),
    .pipe_core_clk   (pipe_core_clk),
    .pipe_half_clk   (pipe_half_clk),
    .ring_clk        (ring_clk),
    .apb_clk_root    (apb_clk_root),
    .half_phase      (half_phase),
    .rst_filter      (rst_filter),
    .rst_xbar        (rst_xbar),
    .rst_batch       (rst_batch),
    .rst_ring        (rst_ring),
    .rst_regs        (rst_regs),
    .pipe_core_rst   (pipe_core_rst),
    .pipe_half_rst   (pipe_half_rst),
    .link_rst        (link_rst),
    .apb_rst         (apb_rst)
  );

  // REGISTERS
  dgm_apb_regs u_apb_regs (
    .apb_clk           (apb_clk_root),
    .apb_rst           (apb_rst),
    .apb_psel          (apb_psel),
    .apb_penable       (apb_penable),
    .apb_pwrite        (apb_pwrite),
    .apb_paddr         (apb_paddr),
    .apb_pwdata        (apb_pwdata),
    .apb_pstrb         (apb_pstrb),
    .apb_pprot         (apb_pprot),
    .apb_prdata        (apb_prdata),
    .apb_pready        (apb_pready),
    .apb_pslverr       (apb_pslverr),
    .core_clk          (core_clk_top),
    .rst_regs          (rst_regs),
    .cfg_key_offset    (cfg_key_offset),
    .cfg_ts_offset     (cfg_ts_offset),
    .cfg_window        (cfg_window),
    .cfg_epoch_cycles  (cfg_epoch_cycles),
    .cfg_batch_timeout (cfg_batch_timeout),
    .filter_lookup     (filter_lookup),
    .filter_hit        (filter_hit),
    .digests_sent      (digests_sent)
  );

  // EPOCH
  dgm_epoch u_epoch (
    .core_clk         (core_clk_top),
    .rst_filter       (rst_filter),
    .cfg_epoch_cycles (cfg_epoch_cycles),
    .epoch            (epoch),
    .epoch_step       (epoch_step)
  );

  // One register for each partition, placed at its tap.
  always_ff @(posedge core_clk_top) begin
    for (int k = 0; k < 8; k++) begin
      pipe_epoch[k] <= epoch;
    end
  end

  // PARTITIONS
  dgm_pipe u_pipe0 (
    .core_clk       (pipe_core_clk[0]),
    .half_clk       (pipe_half_clk[0]),
    .core_rst       (pipe_core_rst[0]),
    .half_rst       (pipe_half_rst[0]),
    .pipe_data      (pipe0_data),
    .pipe_valid     (pipe0_valid),
    .pipe_pause     (pipe0_pause),
    .head_valid     (head_valid[0]),
    .next_valid     (next_valid[0]),
    .head_digest    (head_digest[127:0]),
    .head_pop       (head_pop[0]),
    .cfg_key_offset (cfg_key_offset),
    .cfg_ts_offset  (cfg_ts_offset),
    .cfg_window     (cfg_window),
    .cfg_epoch      (pipe_epoch[0]),
    .scan_en        (scan_en),
    .scan_in        ({pipe_scan_out[0][2:0], scan_in[0]}),
    .scan_out       (pipe_scan_out[0])
  );

  dgm_pipe u_pipe1 (
    .core_clk       (pipe_core_clk[1]),
    .half_clk       (pipe_half_clk[1]),
    .core_rst       (pipe_core_rst[1]),
    .half_rst       (pipe_half_rst[1]),
    .pipe_data      (pipe1_data),
    .pipe_valid     (pipe1_valid),
    .pipe_pause     (pipe1_pause),
    .head_valid     (head_valid[1]),
    .next_valid     (next_valid[1]),
    .head_digest    (head_digest[255:128]),
    .head_pop       (head_pop[1]),
    .cfg_key_offset (cfg_key_offset),
    .cfg_ts_offset  (cfg_ts_offset),
    .cfg_window     (cfg_window),
    .cfg_epoch      (pipe_epoch[1]),
    .scan_en        (scan_en),
    .scan_in        ({pipe_scan_out[1][2:0], scan_in[1]}),
    .scan_out       (pipe_scan_out[1])
  );

  dgm_pipe u_pipe2 (
    .core_clk       (pipe_core_clk[2]),
    .half_clk       (pipe_half_clk[2]),
    .core_rst       (pipe_core_rst[2]),
    .half_rst       (pipe_half_rst[2]),
    .pipe_data      (pipe2_data),
    .pipe_valid     (pipe2_valid),
    .pipe_pause     (pipe2_pause),
    .head_valid     (head_valid[2]),
    .next_valid     (next_valid[2]),
    .head_digest    (head_digest[383:256]),
    .head_pop       (head_pop[2]),
    .cfg_key_offset (cfg_key_offset),
    .cfg_ts_offset  (cfg_ts_offset),
    .cfg_window     (cfg_window),
    .cfg_epoch      (pipe_epoch[2]),
    .scan_en        (scan_en),
    .scan_in        ({pipe_scan_out[2][2:0], scan_in[2]}),
    .scan_out       (pipe_scan_out[2])
  );

  dgm_pipe u_pipe3 (
    .core_clk       (pipe_core_clk[3]),
    .half_clk       (pipe_half_clk[3]),
    .core_rst       (pipe_core_rst[3]),
    .half_rst       (pipe_half_rst[3]),
    .pipe_data      (pipe3_data),
    .pipe_valid     (pipe3_valid),
    .pipe_pause     (pipe3_pause),
    .head_valid     (head_valid[3]),
    .next_valid     (next_valid[3]),
    .head_digest    (head_digest[511:384]),
    .head_pop       (head_pop[3]),
    .cfg_key_offset (cfg_key_offset),
    .cfg_ts_offset  (cfg_ts_offset),
    .cfg_window     (cfg_window),
    .cfg_epoch      (pipe_epoch[3]),
    .scan_en        (scan_en),
    .scan_in        ({pipe_scan_out[3][2:0], scan_in[3]}),
    .scan_out       (pipe_scan_out[3])
  );

  dgm_pipe u_pipe4 (
    .core_clk       (pipe_core_clk[4]),
    .half_clk       (pipe_half_clk[4]),
    .core_rst       (pipe_core_rst[4]),
    .half_rst       (pipe_half_rst[4]),
    .pipe_data      (pipe4_data),
    .pipe_valid     (pipe4_valid),
    .pipe_pause     (pipe4_pause),
    .head_valid     (head_valid[4]),
    .next_valid     (next_valid[4]),
    .head_digest    (head_digest[639:512]),
    .head_pop       (head_pop[4]),
    .cfg_key_offset (cfg_key_offset),
    .cfg_ts_offset  (cfg_ts_offset),
    .cfg_window     (cfg_window),
    .cfg_epoch      (pipe_epoch[4]),
    .scan_en        (scan_en),
    .scan_in        ({pipe_scan_out[4][2:0], scan_in[4]}),
    .scan_out       (pipe_scan_out[4])
  );

  dgm_pipe u_pipe5 (
    .core_clk       (pipe_core_clk[5]),
    .half_clk       (pipe_half_clk[5]),
    .core_rst       (pipe_core_rst[5]),
    .half_rst       (pipe_half_rst[5]),
    .pipe_data      (pipe5_data),
    .pipe_valid     (pipe5_valid),
    .pipe_pause     (pipe5_pause),
    .head_valid     (head_valid[5]),
    .next_valid     (next_valid[5]),
    .head_digest    (head_digest[767:640]),
    .head_pop       (head_pop[5]),
    .cfg_key_offset (cfg_key_offset),
    .cfg_ts_offset  (cfg_ts_offset),
    .cfg_window     (cfg_window),
    .cfg_epoch      (pipe_epoch[5]),
    .scan_en        (scan_en),
    .scan_in        ({pipe_scan_out[5][2:0], scan_in[5]}),
    .scan_out       (pipe_scan_out[5])
  );

  dgm_pipe u_pipe6 (
    .core_clk       (pipe_core_clk[6]),
    .half_clk       (pipe_half_clk[6]),
    .core_rst       (pipe_core_rst[6]),
    .half_rst       (pipe_half_rst[6]),
    .pipe_data      (pipe6_data),
    .pipe_valid     (pipe6_valid),
    .pipe_pause     (pipe6_pause),
    .head_valid     (head_valid[6]),
    .next_valid     (next_valid[6]),
    .head_digest    (head_digest[895:768]),
    .head_pop       (head_pop[6]),
    .cfg_key_offset (cfg_key_offset),
    .cfg_ts_offset  (cfg_ts_offset),
    .cfg_window     (cfg_window),
    .cfg_epoch      (pipe_epoch[6]),
    .scan_en        (scan_en),
    .scan_in        ({pipe_scan_out[6][2:0], scan_in[6]}),
    .scan_out       (pipe_scan_out[6])
  );

  dgm_pipe u_pipe7 (
    .core_clk       (pipe_core_clk[7]),
    .half_clk       (pipe_half_clk[7]),
    .core_rst       (pipe_core_rst[7]),
    .half_rst       (pipe_half_rst[7]),
    .pipe_data      (pipe7_data),
    .pipe_valid     (pipe7_valid),
    .pipe_pause     (pipe7_pause),
    .head_valid     (head_valid[7]),
    .next_valid     (next_valid[7]),
    .head_digest    (head_digest[1023:896]),
    .head_pop       (head_pop[7]),
    .cfg_key_offset (cfg_key_offset),
    .cfg_ts_offset  (cfg_ts_offset),
    .cfg_window     (cfg_window),
    .cfg_epoch      (pipe_epoch[7]),
    .scan_en        (scan_en),
    .scan_in        ({pipe_scan_out[7][2:0], scan_in[7]}),
    .scan_out       (pipe_scan_out[7])
  );

  // SCAN
  // The partition chains end each top chain. The flow stitches the top's own flops
  // between the partition's last chain and the scan output.
  for (genvar k = 0; k < 8; k++) begin : g_scan
    assign scan_out[k] = pipe_scan_out[k][3];
  end

  // CROSSBAR
  dgm_crossbar u_crossbar (
    .half_clk     (half_clk_top),
    .rst_xbar     (rst_xbar),
    .head_valid   (head_valid),
    .next_valid   (next_valid),
    .head_digest  (head_digest),
    .head_pop     (head_pop),
    .xbar_ready   (xbar_ready),
    .xbar_valid   (xbar_valid),
    .xbar_digest0 (xbar_digest0),
    .xbar_digest1 (xbar_digest1)
  );

  dgm_gearbox_in u_gearbox_in (
    .core_clk     (core_clk_top),
    .rst_filter   (rst_filter),
    .half_phase   (half_phase),
    .xbar_valid   (xbar_valid),
    .xbar_digest0 (xbar_digest0),
    .xbar_digest1 (xbar_digest1),
    .xbar_ready   (xbar_ready),
    .req_valid    (req_valid),
    .req_digest   (req_digest),
    .req_take     (req_take)
  );

  // FILTER
  dgm_filter u_filter (
    .core_clk      (core_clk_top),
    .rst_filter    (rst_filter),
    .epoch         (epoch),
    .epoch_step    (epoch_step),
    .cfg_window    (cfg_window),
    .req_valid     (req_valid),
    .req_digest    (req_digest),
    .req_take      (req_take),
    .uniq_room     (uniq_room),
    .uniq_valid    (uniq_valid),
    .uniq_digest   (uniq_digest),
    .filter_lookup (filter_lookup),
    .filter_hit    (filter_hit)
  );

  dgm_gearbox_out u_gearbox_out (
    .core_clk     (core_clk_top),
    .half_clk     (half_clk_top),
    .rst_filter   (rst_filter),
    .lookup_issue (req_take),
    .lookup_hit   (filter_hit),
    .uniq_valid   (uniq_valid),
    .uniq_digest  (uniq_digest),
    .uniq_room    (uniq_room),
    .bb_valid     (bb_valid),
    .bb_digest    (bb_digest),
    .bb_take      (bb_take)
  );

  // BATCH BUILDER
  dgm_batch_builder u_batch_builder (
    .half_clk          (half_clk_top),
    .rst_batch         (rst_batch),
    .cfg_batch_timeout (cfg_batch_timeout),
    .bb_valid          (bb_valid),
    .bb_digest         (bb_digest),
    .bb_take           (bb_take),
    .beat_read         (beat_read),
    .beat_write        (beat_write),
    .beat_data         (beat_data),
    .beat_ring         (beat_ring),
    .beat_digests      (beat_digests),
    .beat_end          (beat_end)
  );

  // HOST-RING PORT
  // Its registers run on the internal quarter clock, which stays open during a core
  // reset. ring_clk comes from the ring gate of the clock unit.
  dgm_ring_port u_ring_port (
    .quarter_clk  (quarter_clk_top),
    .rst_ring     (rst_ring),
    .link_rst     (link_rst),
    .beat_write   (beat_write),
    .beat_data    (beat_data),
    .beat_ring    (beat_ring),
    .beat_digests (beat_digests),
    .beat_end     (beat_end),
    .beat_read    (beat_read),
    .ring_data    (ring_data),
    .ring_valid   (ring_valid),
    .ring_id      (ring_id),
    .ring_credit  (ring_credit),
    .digests_sent (digests_sent)
  );

endmodule
