// Pipe partition at both cache sizes, every digest at its head port against the repeat rule.
`timescale 1ps/1fs
module dgm_pipe_tb;

  import dgm_pkg::*;

  localparam realtime CORE_HALF    = 470.588;
  localparam int      SIZES [2]    = '{dgm_model_pkg::RKC_LOW, dgm_model_pkg::RKC_HIGH};
  localparam int      ROOM         = 131;      // records an empty partition takes with no pops
  localparam int      PAUSE_SETTLE = 8;        // core cycles of pause before the buffer must hold two
  localparam int      MUST_DROP    = -1;
  localparam int      MUST_PASS    = -2;
  localparam int      DISTANCES [7] = '{15, 16, 17, 20, 23, 24, 25};
  localparam int      SHOWN        = 20;       // failures printed per instance
  localparam int      LOOK_AHEAD   = 8;        // expected digests searched after a mismatch

  // Idle core cycles between two records of one key with the epoch moving every cycle
  // and a window of 1,023. Gaps of 4,150 and 5,000 wrap the 12-bit age back inside the
  // window, so only the staleness counters make those records pass.
  localparam int      GAPS [6]      = '{600, 1500, 4150, 5000, 1000, 2100};
  localparam int      GAP_CASES [6] = '{MUST_DROP, MUST_PASS, MUST_PASS, MUST_PASS, MUST_DROP, MUST_PASS};

  // Keys and remainders of the hash examples
  localparam logic [63:0] HASH_KEYS [4]       = '{64'h0123456789ABCDEF, 64'h0000000100000000,
                                                  64'hFFFFFFFFFFFFFFFF, 64'h00000000DEADBEEF};
  localparam logic [31:0] HASH_REMAINDERS [4] = '{32'h9394C888, 32'h1EDC6F41, 32'hE3D2E612, 32'hDEADBEEF};

  localparam int POP_STALL  = 0;
  localparam int POP_BURST  = 1;
  localparam int POP_RANDOM = 2;

  // CLOCKS AND RESET
  // half_clk is a pulse of the core high phase on every second core edge, and on every
  // edge while the reset is asserted.
  logic core_clk;
  logic core_rst;
  logic half_rst;
  logic half_clk;
  logic half_gate;
  logic half_phase;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    if (core_rst) begin
      half_phase <= 1'b0;
    end else begin
      half_phase <= ~half_phase;
    end
  end

  always @(negedge core_clk) begin
    half_gate <= core_rst || half_phase;
  end

  assign half_clk = core_clk && half_gate;
  assign half_rst = core_rst;

  // CONTROLS
  typedef struct {
    logic [1:0]  kind;
    logic [63:0] key;
    int          gap;                          // idle core cycles before the record
  } planned_t;

  planned_t    plan [$];
  int          repeat_case [logic [63:0]];     // distance in passed keys, MUST_DROP or MUST_PASS
  logic [4:0]  table_key_offset [4];
  logic [4:0]  table_ts_offset [4];
  int          offset_generation;

  int          traffic;                        // random records on
  int          send_percent;
  int          repeat_percent;
  int          repeat_near;
  int          repeat_far;
  int          offset_percent;
  int          fill_mode;                      // a fresh key in every allowed cycle
  int          pop_mode;
  int          epoch_cycles;
  int          window_value;
  int          window_percent;
  int          window_low;
  int          window_high;
  int          resets;

  // STATUS OF EACH INSTANCE
  int          errors [2];
  int          queued [2];                     // digests expected but not yet popped
  int          accepted [2];
  int          planned_sent [2];
  int          pause_run [2];                  // core cycles with pause at 1
  int          head_shown [2];
  int          first_edge [2];                 // edge after the last reset edge of the first record

  function automatic void fail(input int index, input string message);
    errors[index]++;
    if (errors[index] <= SHOWN) begin
      $display("PIPE FAIL RKC_ENTRIES=%0d: %s", SIZES[index], message);
      $error("pipe bench mismatch");
    end
  endfunction

  function automatic logic [63:0] record_key(input logic [RECORD_W-1:0] data, input logic [4:0] offset);
    logic [63:0] key;
    for (int i = 0; i < 8; i++) begin
      key[8 * i +: 8] = dgm_model_pkg::record_byte(data, int'(offset) + i);
    end
    return key;
  endfunction

  function automatic logic [31:0] record_timestamp(input logic [RECORD_W-1:0] data, input logic [4:0] offset);
    logic [31:0] timestamp;
    for (int i = 0; i < 4; i++) begin
      timestamp[8 * i +: 8] = dgm_model_pkg::record_byte(data, int'(offset) + i);
    end
    return timestamp;
  endfunction

  function automatic logic [DIGEST_W-1:0] record_digest(input logic [RECORD_W-1:0] data,
                                                        input logic [19:0] key_offsets, input logic [19:0] ts_offsets);
    logic [1:0]          kind;
    logic [63:0]         key;
    logic [31:0]         remainder;
    logic [DIGEST_W-1:0] digest;
    kind      = data[1:0];
    key       = record_key(data, key_offsets[5 * kind +: 5]);
    remainder = dgm_model_pkg::key_remainder(key);
    digest                       = '0;
    digest[KEY_LSB +: 64]        = key;
    digest[TS_LSB +: 32]         = record_timestamp(data, ts_offsets[5 * kind +: 5]);
    digest[SIG_LSB +: SIG_W]     = remainder[25:7];
    digest[INDEX_LSB +: INDEX_W] = remainder[6:0];
    digest[TYPE_LSB +: 2]        = kind;
    return digest;
  endfunction

  function automatic string digest_fields(input logic [DIGEST_W-1:0] expected, input logic [DIGEST_W-1:0] seen);
    string fields;
    fields = "";
    if (seen[KEY_LSB +: 64] !== expected[KEY_LSB +: 64]) fields = {fields, " key"};
    if (seen[TS_LSB +: 32] !== expected[TS_LSB +: 32]) fields = {fields, " timestamp"};
    if (seen[SIG_LSB +: SIG_W] !== expected[SIG_LSB +: SIG_W]) fields = {fields, " signature"};
    if (seen[INDEX_LSB +: INDEX_W] !== expected[INDEX_LSB +: INDEX_W]) fields = {fields, " index"};
    if (seen[PIPE_LSB +: 3] !== expected[PIPE_LSB +: 3]) fields = {fields, " pipe"};
    if (seen[TYPE_LSB +: 2] !== expected[TYPE_LSB +: 2]) fields = {fields, " type"};
    if (seen[LAST_BIT] !== expected[LAST_BIT]) fields = {fields, " last"};
    return fields;
  endfunction

  // EPOCH AND WINDOW
  // The epoch moves as the top's counter does, one step at most per core cycle, and
  // stays 0 through reset. The tap register of the top is left out because the
  // partition only sees the sequence of values.
  logic [WINDOW_W-1:0] cfg_window;
  logic [EPOCH_W-1:0]  cfg_epoch;
  longint              epoch_line;
  int                  epoch_count;

  always @(posedge core_clk) begin
    if (core_rst) begin
      epoch_line  = 0;
      epoch_count = 0;
    end else if (epoch_count >= epoch_cycles) begin
      epoch_line++;
      epoch_count = 0;
    end else begin
      epoch_count++;
    end
    if ((window_percent > 0) && ($urandom_range(99) < window_percent)) begin
      window_value = $urandom_range(window_high, window_low);
    end
    cfg_epoch  <= EPOCH_W'(epoch_line);
    cfg_window <= WINDOW_W'(window_value);
  end

  // PARTITIONS
  for (genvar g = 0; g < 2; g++) begin : cache_size
    localparam int ENTRIES = SIZES[g];

    logic [RECORD_W-1:0] pipe_data;
    logic                pipe_valid;
    logic                pipe_pause;
    logic                head_valid;
    logic                next_valid;
    logic [DIGEST_W-1:0] head_digest;
    logic                head_pop;
    logic [19:0]         cfg_key_offset;
    logic [19:0]         cfg_ts_offset;
    logic [3:0]          scan_out;

    dgm_pipe #(
      .RKC_ENTRIES (ENTRIES)
    ) u_pipe (
      .core_clk       (core_clk),
      .half_clk       (half_clk),
      .core_rst       (core_rst),
      .half_rst       (half_rst),
      .pipe_data      (pipe_data),
      .pipe_valid     (pipe_valid),
      .pipe_pause     (pipe_pause),
      .head_valid     (head_valid),
      .next_valid     (next_valid),
      .head_digest    (head_digest),
      .head_pop       (head_pop),
      .cfg_key_offset (cfg_key_offset),
      .cfg_ts_offset  (cfg_ts_offset),
      .cfg_window     (cfg_window),
      .cfg_epoch      (cfg_epoch),
      .scan_en        (1'b0),
      .scan_in        (4'd0),
      .scan_out       (scan_out)
    );

    // PIPE DRIVER
    // The pause sampled at an edge decides whether the cycle after it carries a record.
    dgm_model_pkg::dgm_model stimulus;          // make_record with this pipe's offsets
    logic [63:0]             history [$];       // keys sent, newest last
    logic [4:0]              key_offset [4];
    logic [4:0]              ts_offset [4];
    int                      offset_seen;
    int                      gap;
    int                      plan_index;

    initial begin
      stimulus       = new();
      offset_seen    = -1;
      gap            = -1;
      plan_index     = 0;
      pipe_valid     = 1'b0;
      pipe_data      = '0;
      cfg_key_offset = '0;
      cfg_ts_offset  = '0;
    end

    always @(posedge core_clk) begin
      logic [1:0]          kind;
      logic [63:0]         key;
      logic [RECORD_W-1:0] data;
      logic                send;

      // Offsets
      if (offset_seen != offset_generation) begin
        key_offset  = table_key_offset;
        ts_offset   = table_ts_offset;
        offset_seen = offset_generation;
      end else if ($urandom_range(99) < offset_percent) begin
        kind             = 2'($urandom_range(3));
        key_offset[kind] = 5'($urandom_range(31));
        ts_offset[kind]  = 5'(key_offset[kind] + 5'd8 + 5'($urandom_range(20)));
      end
      for (int t = 0; t < 4; t++) begin
        stimulus.cfg.key_offset[t] = key_offset[t];
        stimulus.cfg.ts_offset[t]  = ts_offset[t];
      end
      cfg_key_offset <= {key_offset[3], key_offset[2], key_offset[1], key_offset[0]};
      cfg_ts_offset  <= {ts_offset[3], ts_offset[2], ts_offset[1], ts_offset[0]};

      // Next record
      send = 1'b0;
      kind = 2'($urandom_range(3));
      key  = {$urandom, $urandom};
      if (pipe_pause === 1'b0) begin
        if (plan_index < plan.size()) begin
          if (gap < 0) begin
            gap = plan[plan_index].gap;
          end
          if (gap == 0) begin
            kind = plan[plan_index].kind;
            key  = plan[plan_index].key;
            send = 1'b1;
            plan_index++;
            gap  = -1;
          end else begin
            gap--;
          end
        end else if (fill_mode != 0) begin
          send = 1'b1;
        end else if ((traffic != 0) && ($urandom_range(99) < send_percent)) begin
          if ((history.size() > repeat_far) && ($urandom_range(99) < repeat_percent)) begin
            key = history[history.size() - $urandom_range(repeat_far, repeat_near)];
          end
          send = 1'b1;
        end
      end
      planned_sent[g] = plan_index;

      if (send) begin
        data = stimulus.make_record(kind, key, $urandom);
        history.push_back(record_key(data, key_offset[kind]));
        if (history.size() > 64) begin
          void'(history.pop_front());
        end
        pipe_data  <= data;
        pipe_valid <= 1'b1;
      end else begin
        pipe_data  <= {8{$urandom}};
        pipe_valid <= 1'b0;
      end
    end

    // CACHE MODEL AND EXPECTED DIGESTS
    // A record taken at edge n is decided with the cfg_epoch and cfg_window held after
    // edge n, so the checker keeps it until edge n+1 and reads them there.
    dgm_model_pkg::dgm_cache cache;
    logic [DIGEST_W-1:0]     expected [$];
    logic                    pending;
    logic [RECORD_W-1:0]     pending_data;
    logic [19:0]             pending_key_offset;
    logic [19:0]             pending_ts_offset;
    longint                  epoch_total;
    logic [EPOCH_W-1:0]      epoch_seen;
    logic                    started;
    logic                    reset_last;
    logic                    reset_before;
    logic                    pause_last;
    int                      since_reset;
    int                      repeat_seen [logic [63:0]];
    string                   distance_result [int];
    int                      drops;
    int                      discarded;
    int                      outside;
    int                      pauses;

    initial begin
      cache        = new(ENTRIES);
      pending      = 1'b0;
      started      = 1'b0;
      reset_last   = 1'b0;
      reset_before = 1'b0;
      pause_last   = 1'b1;
      since_reset  = 0;
      drops        = 0;
      discarded    = 0;
      outside      = 0;
      pauses       = 0;
    end

    function automatic void decide();
      logic [DIGEST_W-1:0] digest;
      logic [63:0]         key;
      logic                pass;
      logic                in_cache;
      logic                want_drop;
      int                  distance;
      digest = record_digest(pending_data, pending_key_offset, pending_ts_offset);
      key    = digest[KEY_LSB +: 64];

      in_cache = 1'b0;
      for (int i = 0; i < ENTRIES; i++) begin
        if ((cache.stale[i] != 2'd2) && (cache.key[i] == key)) begin
          in_cache = 1'b1;
        end
      end
      pass = cache.lookup(key, cfg_epoch, cfg_window);
      if (pass) begin
        expected.push_back(digest);
        if (in_cache) begin
          outside++;
        end
      end else begin
        drops++;
      end

      // Directed repeats, at the second record of the key only, because the random
      // workload can send the key again later
      if (repeat_case.exists(key)) begin
        if (repeat_seen.exists(key) && (repeat_seen[key] == 1)) begin
          distance  = repeat_case[key];
          want_drop = (distance >= 0) ? (distance < ENTRIES) : (distance == MUST_DROP);
          if (pass == want_drop) begin
            fail(g, $sformatf("directed repeat of key %h (case %0d) %s by the rule, the case expects otherwise",
                              key, distance, pass ? "passes" : "is dropped"));
          end
          if (distance >= 0) begin
            distance_result[distance] = pass ? "passed" : "dropped";
          end
        end
        repeat_seen[key] = repeat_seen.exists(key) ? repeat_seen[key] + 1 : 1;
      end
    endfunction

    always @(posedge core_clk) begin
      longint total;
      if (core_rst === 1'b1) begin
        if (started) begin
          discarded += expected.size() + int'(pending);
        end
        expected.delete();
        pending     = 1'b0;
        started     = 1'b1;
        epoch_total = 0;
        epoch_seen  = '0;
        since_reset = 0;
        cache.clear();
      end else if (started) begin
        since_reset++;

        // Pause around a reset
        if (reset_last && (pipe_pause !== 1'b1)) begin
          fail(g, "pipe_pause is not 1 after a reset edge");
        end
        if (!reset_last && reset_before && (pipe_pause !== 1'b0)) begin
          fail(g, "pipe_pause is not 0 one edge after the last reset edge");
        end
        if ((pipe_pause !== 1'b0) && (pipe_pause !== 1'b1)) begin
          fail(g, "pipe_pause unknown");
        end

        // Epoch line and staleness steps
        total = epoch_total + longint'(EPOCH_W'(cfg_epoch - epoch_seen));
        for (longint step = 0; (step < total / 1024 - epoch_total / 1024) && (step < 2); step++) begin
          cache.step();
        end
        epoch_total = total;
        epoch_seen  = cfg_epoch;

        if (pending) begin
          decide();
          pending = 1'b0;
        end

        // Record taken at this edge
        if (pipe_valid === 1'b1) begin
          if (pause_last) begin
            fail(g, "bench drove a record in a cycle after pause was sampled at 1");
          end
          if (first_edge[g] < 0) begin
            first_edge[g] = since_reset;
          end
          pending            = 1'b1;
          pending_data       = pipe_data;
          pending_key_offset = cfg_key_offset;
          pending_ts_offset  = cfg_ts_offset;
          accepted[g]++;
        end else if (pipe_valid !== 1'b0) begin
          fail(g, "pipe_valid unknown");
        end
      end

      if ((pipe_pause === 1'b1) && !core_rst && !reset_last && (pause_run[g] == 0)) begin
        pauses++;
      end
      pause_run[g] = (pipe_pause === 1'b1 && !core_rst) ? pause_run[g] + 1 : 0;
      reset_before = reset_last;
      reset_last   = core_rst;
      pause_last   = (pipe_pause !== 1'b0);
      queued[g]    = expected.size() + int'(pending);
    end

    // HEAD PORT
    // A grant at one half edge pops at the next. A pop may follow a pop only when
    // next_valid was 1 at the edge of the first pop.
    logic popped;
    logic allowed;
    logic grant;
    logic expect_head;
    logic hold_head;
    logic head_failed;
    int   head_skip;                            // expected digests to pass over at the pop, -1 for none
    logic popped_last;
    int   digests;
    int   back_to_back;
    int   segment_left;
    int   segment_mode;
    int   segment_percent;

    initial begin
      head_pop     = 1'b0;
      expect_head  = 1'b0;
      hold_head    = 1'b0;
      head_failed  = 1'b0;
      head_skip    = 0;
      popped_last  = 1'b0;
      digests      = 0;
      back_to_back = 0;
      segment_left = 0;
    end

    always @(posedge half_clk) begin
      if (half_rst !== 1'b0) begin
        head_pop    <= 1'b0;
        expect_head = 1'b0;
        hold_head   = 1'b0;
        head_failed = 1'b0;
        head_skip   = 0;
        popped_last = 1'b0;
      end else if (started) begin
        popped = (head_pop === 1'b1);

        // Handshake
        if ((head_valid !== 1'b0 && head_valid !== 1'b1) || (next_valid !== 1'b0 && next_valid !== 1'b1)) begin
          fail(g, $sformatf("head_valid %b next_valid %b", head_valid, next_valid));
        end
        if (expect_head && (head_valid !== 1'b1)) begin
          fail(g, "no head after a pop that next_valid announced");
        end
        if (hold_head && (head_valid !== 1'b1)) begin
          fail(g, "head withdrawn without a pop");
        end
        if ((next_valid === 1'b1) && (head_valid !== 1'b1)) begin
          fail(g, "next_valid without head_valid");
        end
        if ((pause_run[g] >= PAUSE_SETTLE) && ((head_valid !== 1'b1) || (next_valid !== 1'b1))) begin
          fail(g, "queue at its pause level but fewer than two digests in the output buffer");
        end

        // Digest against the rule, reported once while it stays at the head. After a
        // mismatch the checker looks a few digests ahead, so that a lost or an extra
        // digest is reported as such and the rest of the stream is still compared.
        if ((head_valid === 1'b1) && !head_failed) begin
          head_skip = 0;
          if (expected.size() == 0) begin
            fail(g, $sformatf("digest %0d extra: expected none, seen %h", digests, head_digest));
            head_failed = 1'b1;
            head_skip   = -1;
          end else if (head_digest !== expected[0]) begin
            for (int k = 1; (k < expected.size()) && (k <= LOOK_AHEAD) && (head_skip == 0); k++) begin
              if (head_digest === expected[k]) begin
                head_skip = k;
              end
            end
            if (head_skip > 0) begin
              fail(g, $sformatf("digest %0d lost: expected %h, seen %h, which is expected %0d digests later", digests,
                                expected[0], head_digest, head_skip));
            end else if (head_digest[TS_LSB +: 96] !== expected[0][TS_LSB +: 96]) begin
              fail(g, $sformatf("digest %0d extra: expected %h, seen %h", digests, expected[0], head_digest));
              head_skip = -1;
            end else begin
              fail(g, $sformatf("digest %0d: expected %h, seen %h, differs in%s", digests, expected[0], head_digest,
                                digest_fields(expected[0], head_digest)));
            end
            head_failed = 1'b1;
          end
        end
        if (popped) begin
          if (head_valid !== 1'b1) begin
            fail(g, "bench popped an empty head");
          end else begin
            for (int k = 0; (k <= head_skip) && (expected.size() > 0); k++) begin
              void'(expected.pop_front());
            end
            digests++;
            if (popped_last) begin
              back_to_back++;
            end
          end
          head_failed = 1'b0;
          head_skip   = 0;
        end

        // Next grant
        allowed = popped ? (next_valid === 1'b1) : (head_valid === 1'b1);
        if (pop_mode == POP_STALL) begin
          grant = 1'b0;
        end else if (pop_mode == POP_BURST) begin
          grant = allowed;
        end else begin
          if (segment_left == 0) begin
            segment_mode    = $urandom_range(99);
            segment_left    = (segment_mode < 25) ? $urandom_range(320, 150) : $urandom_range(200, 20);
            segment_percent = $urandom_range(90, 20);
          end
          segment_left--;
          if (segment_mode < 25) begin
            grant = 1'b0;
          end else if (segment_mode < 60) begin
            grant = allowed;
          end else begin
            grant = allowed && ($urandom_range(99) < segment_percent);
          end
        end
        head_pop    <= grant;
        expect_head = popped && (next_valid === 1'b1);
        hold_head   = (head_valid === 1'b1) && !popped;
        popped_last = popped;
        queued[g]   = expected.size() + int'(pending);
      end
      head_shown[g] = (half_rst === 1'b0) && (head_valid !== 1'b0);
    end

    // SUMMARY
    task automatic summary();
      string distances;
      distances = "";
      foreach (DISTANCES[i]) begin
        distances = {distances, (i == 0) ? " " : ", ", $sformatf("%0d %s", DISTANCES[i],
                     distance_result.exists(DISTANCES[i]) ? distance_result[DISTANCES[i]] : "missing")};
      end
      $display("PIPE RKC_ENTRIES=%0d: %0d discarded by %0d resets, %0d passed with their key outside the window, %0d back-to-back pops, %0d pauses",
               ENTRIES, discarded, resets, outside, back_to_back, pauses);
      $display("PIPE RKC_ENTRIES=%0d: rule for a repeat after other keys:%s", ENTRIES, distances);
      if (expected.size() != 0) begin
        fail(g, $sformatf("%0d digests lost, first expected %h, seen none", expected.size(), expected[0]));
      end
      foreach (DISTANCES[i]) begin
        if (!distance_result.exists(DISTANCES[i])) begin
          fail(g, $sformatf("repeat after %0d keys never decided", DISTANCES[i]));
        end
      end
      if ((drops == 0) || (outside == 0) || (back_to_back == 0) || (pauses == 0) || (resets < 3)) begin
        fail(g, "a case of the test did not occur");
      end
      if (digests + drops + discarded != accepted[g]) begin
        fail(g, $sformatf("%0d records taken, %0d digests, %0d dropped, %0d discarded", accepted[g], digests, drops, discarded));
      end
      if (errors[g] == 0) begin
        $display("PIPE PASS RKC_ENTRIES=%0d: %0d records, %0d digests, %0d repeats dropped", ENTRIES, accepted[g], digests, drops);
      end else begin
        $display("PIPE FAIL RKC_ENTRIES=%0d: %0d errors", ENTRIES, errors[g]);
        $error("pipe bench failed");
      end
    endtask
  end

  // STEPS
  task automatic core_cycles(input int count);
    repeat (count) begin
      @(posedge core_clk);
    end
  endtask

  task automatic reset_core(input int length);
    @(posedge core_clk);
    core_rst <= 1'b1;
    core_cycles(length);
    core_rst <= 1'b0;
    resets++;
  endtask

  function automatic logic [63:0] fresh_key();
    return {$urandom, $urandom};
  endfunction

  task automatic add_record(input logic [1:0] kind, input logic [63:0] key, input int gap);
    planned_t entry;
    entry.kind = kind;
    entry.key  = key;
    entry.gap  = gap;
    plan.push_back(entry);
  endtask

  task automatic load_offsets(input int key_offsets [4], input int ts_offsets [4]);
    for (int t = 0; t < 4; t++) begin
      table_key_offset[t] = 5'(key_offsets[t]);
      table_ts_offset[t]  = 5'(ts_offsets[t]);
    end
    offset_generation++;
  endtask

  task automatic wait_plan();
    while ((planned_sent[0] < plan.size()) || (planned_sent[1] < plan.size())) begin
      @(posedge core_clk);
    end
  endtask

  // Pops until both partitions have given every expected digest and shown no head for a while
  task automatic drain(input string name);
    int quiet;
    int guard;
    traffic  = 0;
    pop_mode = POP_BURST;
    quiet    = 0;
    guard    = 0;
    while ((quiet < 24) && (guard < 20000)) begin
      @(posedge core_clk);
      quiet = ((queued[0] == 0) && (queued[1] == 0) && !head_shown[0] && !head_shown[1]) ? quiet + 1 : 0;
      guard++;
    end
    if (guard == 20000) begin
      for (int i = 0; i < 2; i++) begin
        if (queued[i] != 0) begin
          fail(i, $sformatf("%s: %0d digests never reached the head", name, queued[i]));
        end else if (head_shown[i]) begin
          fail(i, $sformatf("%s: a head is shown with no digest expected", name));
        end
      end
    end
  endtask

  // Fresh keys in every allowed cycle into an empty partition with no pops. The pause
  // must stop the pipe after exactly ROOM records.
  task automatic fill(input string name, input int taken [2]);
    int guard;
    guard = 0;
    while (((pause_run[0] < 40) || (pause_run[1] < 40)) && (guard < 2000)) begin
      @(posedge core_clk);
      guard++;
    end
    fill_mode = 0;
    core_cycles(2);
    for (int i = 0; i < 2; i++) begin
      if (accepted[i] - taken[i] != ROOM) begin
        fail(i, $sformatf("%s: the pause let %0d records in, not %0d", name, accepted[i] - taken[i], ROOM));
      end
      if (queued[i] != ROOM) begin
        fail(i, $sformatf("%s: %0d digests held after the fill, not %0d", name, queued[i], ROOM));
      end
    end
  endtask

  // MAIN
  initial begin
    int taken [2];
    int directed_key [4];
    int directed_ts [4];

    core_rst          = 1'b1;
    traffic           = 0;
    fill_mode         = 0;
    send_percent      = 0;
    repeat_percent    = 0;
    repeat_near       = 10;
    repeat_far        = 30;
    offset_percent    = 0;
    pop_mode          = POP_RANDOM;
    epoch_cycles      = 1 << 30;
    window_value      = 1023;
    window_percent    = 0;
    window_low        = 0;
    window_high       = 0;
    resets            = 1;
    offset_generation = 0;
    for (int i = 0; i < 2; i++) begin
      errors[i]       = 0;
      queued[i]       = 0;
      accepted[i]     = 0;
      planned_sent[i] = 0;
      pause_run[i]    = 0;
      head_shown[i]   = 0;
      first_edge[i]   = -1;
    end

    // Hash of the model against the examples
    foreach (HASH_KEYS[i]) begin
      if (dgm_model_pkg::key_remainder(HASH_KEYS[i]) !== HASH_REMAINDERS[i]) begin
        for (int k = 0; k < 2; k++) begin
          fail(k, $sformatf("hash of %h is %h, not %h", HASH_KEYS[i], dgm_model_pkg::key_remainder(HASH_KEYS[i]),
                            HASH_REMAINDERS[i]));
        end
      end
    end

    // Offsets that keep every key clear of the type bits and of its timestamp
    directed_key = '{8, 17, 22, 1};
    directed_ts  = '{4, 28, 9, 12};
    load_offsets(directed_key, directed_ts);
    core_cycles(8);
    core_rst <= 1'b0;
    core_cycles(4);

    // Repeats at distances around both cache sizes, all inside the window
    for (int i = 0; i < 30; i++) begin
      add_record(2'(i), fresh_key(), 0);
    end
    foreach (DISTANCES[i]) begin
      logic [63:0] key;
      key = fresh_key();
      repeat_case[key] = DISTANCES[i];
      add_record(2'(i), key, 0);
      for (int k = 0; k < DISTANCES[i]; k++) begin
        add_record(2'(k), fresh_key(), $urandom_range(1));
      end
      add_record(2'(i + 1), key, 0);
    end
    wait_plan();
    drain("distances");

    // Long gaps with the epoch moving every cycle and the largest window. The 800 idle
    // cycles ahead of the first key put its repeat past epoch 1024.
    epoch_cycles = 0;
    foreach (GAPS[i]) begin
      logic [63:0] key;
      key = fresh_key();
      repeat_case[key] = GAP_CASES[i];
      add_record(2'(i), key, (i == 0) ? 800 : 0);
      add_record(2'(i + 2), key, GAPS[i]);
    end
    wait_plan();
    drain("gaps");

    // Small window, where a repeat after 30 epochs passes and one after 10 is dropped
    window_value = 20;
    core_cycles(4);
    begin
      logic [63:0] late;
      logic [63:0] early;
      late  = fresh_key();
      early = fresh_key();
      repeat_case[late]  = MUST_PASS;
      repeat_case[early] = MUST_DROP;
      add_record(2'd3, late, 0);
      add_record(2'd0, late, 30);
      add_record(2'd1, early, 0);
      add_record(2'd2, early, 10);
    end
    wait_plan();
    drain("window");

    // Random workload, a window of a few epochs and repeats around the cache sizes,
    // with resets in mid-traffic
    traffic        = 1;
    send_percent   = 85;
    repeat_percent = 45;
    repeat_near    = 10;
    repeat_far     = 30;
    offset_percent = 2;
    epoch_cycles   = 2;
    window_value   = 12;
    pop_mode       = POP_RANDOM;
    for (int i = 0; i < 8; i++) begin
      core_cycles($urandom_range(5000, 1000));
      reset_core($urandom_range(6, 1));
    end
    core_cycles(3000);

    // Window and offsets change every few cycles
    window_percent = 15;
    window_low     = 0;
    window_high    = 30;
    epoch_cycles   = 0;
    send_percent   = 95;
    offset_percent = 10;
    core_cycles(20000);

    // Whole window, dense repeats
    window_percent = 0;
    window_value   = 1023;
    epoch_cycles   = 1 << 30;
    send_percent   = 100;
    repeat_percent = 60;
    repeat_near    = 14;
    repeat_far     = 26;
    offset_percent = 2;
    core_cycles(20000);
    drain("workload");

    // Fill an empty partition to the pause, then drain it back to back
    pop_mode = POP_STALL;
    core_cycles(4);
    taken     = accepted;
    fill_mode = 1;
    fill("fill", taken);
    drain("fill");

    // Reset of one edge under a full queue, with records ready for the first allowed cycle
    traffic      = 1;
    send_percent = 100;
    pop_mode     = POP_STALL;
    while ((pause_run[0] < 20) || (pause_run[1] < 20)) begin
      @(posedge core_clk);
    end
    traffic   = 0;
    fill_mode = 1;
    @(posedge core_clk);
    core_rst <= 1'b1;
    @(posedge core_clk);
    core_rst <= 1'b0;
    resets++;
    taken = accepted;
    first_edge = '{-1, -1};
    fill("fill after reset", taken);
    for (int i = 0; i < 2; i++) begin
      if (first_edge[i] != 3) begin
        fail(i, $sformatf("first record after the reset taken at edge %0d after the last reset edge, not 3", first_edge[i]));
      end
    end
    drain("fill after reset");

    cache_size[0].summary();
    cache_size[1].summary();
    $finish;
  end

  initial begin
    #(400.0e6);
    $display("PIPE FAIL: watchdog");
    $error("pipe bench watchdog");
    $finish;
  end

endmodule
