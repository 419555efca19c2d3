package dgm_model_pkg;

  // SIZES
  localparam int PIPES       = 8;
  localparam int TYPES       = 4;
  localparam int SETS        = 128;
  localparam int WAYS        = 8;
  localparam int RKC_LOW     = 16;      // smallest recent-key cache the partition may have
  localparam int RKC_HIGH    = 24;      // largest
  localparam int BATCH       = 8;
  localparam int CREDITS     = 16;
  localparam bit [31:0] HASH_POLY = 32'h1EDC6F41;

  // A partial batch cannot reach the link earlier its first digest has crossed the
  // partition, the crossbar and the filter, so its first beat comes at least this
  // many core cycles plus the timeout after the earliest member left the pipe.
  localparam int PIN_TO_BUILDER_MIN = 8;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID             = 12'h000;
  localparam bit [11:0] ADDR_TYPE_OFFSETS   = 12'h010;
  localparam bit [11:0] ADDR_WINDOW         = 12'h020;
  localparam bit [11:0] ADDR_EPOCH_CYCLES   = 12'h024;
  localparam bit [11:0] ADDR_BATCH_TIMEOUT  = 12'h028;
  localparam bit [11:0] ADDR_FILTER_LOOKUPS = 12'h030;
  localparam bit [11:0] ADDR_FILTER_HITS    = 12'h034;
  localparam bit [11:0] ADDR_DIGESTS_SENT   = 12'h038;
  localparam bit [31:0] ID_VALUE            = 32'h44474D01;

  // KEY HASH
  function automatic bit [31:0] key_remainder(bit [63:0] key);
    bit [31:0] r;
    bit        top;
    r = '0;
    for (int i = 63; i >= 0; i--) begin
      top = r[31];
      r = {r[30:0], key[i]};
      if (top) begin
        r = r ^ HASH_POLY;
      end
    end
    return r;
  endfunction

  // The remainder is linear in the key and the low 32 key bits pass through
  // unchanged, so the low seven bits fix the set.
  function automatic bit [63:0] key_in_set(bit [63:0] seed, int set);
    bit [63:0] key;
    bit [31:0] r;
    key = {seed[63:7], 7'd0};
    r = key_remainder(key);
    key[6:0] = r[6:0] ^ 7'(set);
    return key;
  endfunction

  function automatic bit [7:0] record_byte(bit [255:0] data, int j);
    return data[8 * (j % 32) +: 8];
  endfunction

  // CONFIGURATION AND REGISTERS
  class dgm_config;
    bit [4:0]  key_offset [TYPES];
    bit [4:0]  ts_offset [TYPES];
    bit [9:0]  window;
    bit [15:0] epoch_cycles;
    bit [15:0] batch_timeout;

    function new();
      defaults();
    endfunction

    function void defaults();
      for (int t = 0; t < TYPES; t++) begin
        key_offset[t] = 5'd8;
        ts_offset[t] = 5'd4;
      end
      window = 10'd100;
      epoch_cycles = 16'd1023;
      batch_timeout = 16'd256;
    endfunction

    function bit mapped(bit [11:0] addr);
      case (addr)
        ADDR_ID, ADDR_WINDOW, ADDR_EPOCH_CYCLES, ADDR_BATCH_TIMEOUT,
        ADDR_FILTER_LOOKUPS, ADDR_FILTER_HITS, ADDR_DIGESTS_SENT: return 1'b1;
        default: return (addr >= ADDR_TYPE_OFFSETS) && (addr <= ADDR_TYPE_OFFSETS + 12'hC) && (addr[1:0] == 2'b00);
      endcase
    endfunction

    function bit writable(bit [11:0] addr);
      return mapped(addr) && (addr >= ADDR_TYPE_OFFSETS) && (addr <= ADDR_BATCH_TIMEOUT);
    endfunction

    function bit [31:0] read(bit [11:0] addr);
      int t;
      t = (addr - ADDR_TYPE_OFFSETS) / 4;
      case (addr)
        ADDR_ID:            return ID_VALUE;
        ADDR_WINDOW:        return {22'd0, window};
        ADDR_EPOCH_CYCLES:  return {16'd0, epoch_cycles};
        ADDR_BATCH_TIMEOUT: return {16'd0, batch_timeout};
        default: begin
          if (writable(addr)) begin
            return {19'd0, ts_offset[t], 3'd0, key_offset[t]};
          end
          return '0;
        end
      endcase
    endfunction

    function void write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      bit [31:0] value;
      int t;
      if (!writable(addr)) begin
        return;
      end
      value = read(addr);
      for (int b = 0; b < 4; b++) begin
        if (strb[b]) begin
          value[8 * b +: 8] = data[8 * b +: 8];
        end
      end
      t = (addr - ADDR_TYPE_OFFSETS) / 4;
      case (addr)
        ADDR_WINDOW:        window = value[9:0];
        ADDR_EPOCH_CYCLES:  epoch_cycles = value[15:0];
        ADDR_BATCH_TIMEOUT: batch_timeout = value[15:0];
        default: begin
          key_offset[t] = value[4:0];
          ts_offset[t] = value[12:8];
        end
      endcase
    endfunction
  endclass

  // RECORDS AND GROUPS
  // A group holds the candidates of one key whose order at the filter is free;
  // the number of them that reach the host lies between min_count and max_count.
  class dgm_group;
    int        id = 0;
    bit [63:0] key = 0;
    int        min_count = 0;
    int        max_count = 0;
    int        count = 0;
    int        life = 0;
    longint    first_accept = 0;
    bit [7:0]  pipes = 0;
    bit        late_reported = 0;
  endclass

  class dgm_record;
    int         id = 0;
    int         pipe = 0;
    int         seq = 0;
    longint     accept = 0;
    int         life = 0;
    bit [255:0] data = 0;
    bit [1:0]   rtype = 0;
    bit [63:0]  key = 0;
    bit [31:0]  ts = 0;
    bit [31:0]  remainder = 0;
    bit [11:0]  epoch = 0;
    bit [127:0] digest = 0;
    bit         candidate = 0;
    dgm_group   group = null;
    bit         reported = 0;
    longint     report_cycle = 0;
  endclass

  // RECENT-KEY CACHE OF ONE PIPE
  class dgm_cache;
    int        entries;
    bit [63:0] key [RKC_HIGH];
    bit [11:0] stamp [RKC_HIGH];
    bit [1:0]  stale [RKC_HIGH];
    int        pointer;

    function new(int size);
      entries = size;
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < RKC_HIGH; i++) begin
        key[i] = '0;
        stamp[i] = '0;
        stale[i] = 2'd2;
      end
      pointer = 0;
    endfunction

    function void step();
      for (int i = 0; i < entries; i++) begin
        if (stale[i] != 2'd2) begin
          stale[i]++;
        end
      end
    endfunction

    // Returns 1 when the record passes
    function bit lookup(bit [63:0] k, bit [11:0] now, bit [9:0] window);
      bit [11:0] age;
      for (int i = 0; i < entries; i++) begin
        age = now - stamp[i];
        if (stale[i] != 2'd2 && key[i] == k && age < {2'b00, window}) begin
          return 1'b0;
        end
      end
      for (int i = 0; i < entries; i++) begin
        if (key[i] == k) begin
          stale[i] = 2'd2;
        end
      end
      key[pointer] = k;
      stamp[pointer] = now;
      stale[pointer] = 2'd0;
      pointer = (pointer + 1) % entries;
      return 1'b1;
    endfunction
  endclass

  // DUPLICATE FILTER
  class dgm_filter;
    bit [63:0] key [SETS][WAYS];
    bit        valid [SETS][WAYS];
    bit [11:0] stamp [SETS][WAYS];
    dgm_group  group [SETS][WAYS];
    int        pointer [SETS];
    bit [1:0]  stale [SETS];
    int        last_way;

    function new();
      clear();
    endfunction

    function void clear();
      for (int s = 0; s < SETS; s++) begin
        for (int w = 0; w < WAYS; w++) begin
          valid[s][w] = 1'b0;
          group[s][w] = null;
        end
        pointer[s] = 0;
        stale[s] = 2'd2;
      end
    endfunction

    function void step();
      for (int s = 0; s < SETS; s++) begin
        if (stale[s] != 2'd2) begin
          stale[s]++;
        end
      end
    endfunction

    function bit live(int s, int w, bit [11:0] now, bit [9:0] window);
      bit [11:0] age;
      age = now - stamp[s][w];
      return stale[s] != 2'd2 && valid[s][w] && age < {2'b00, window};
    endfunction

    function int probe(int s, bit [63:0] k, bit [11:0] now, bit [9:0] window);
      for (int w = 0; w < WAYS; w++) begin
        if (live(s, w, now, window) && key[s][w] == k) begin
          return w;
        end
      end
      return -1;
    endfunction

    // Returns the hit way, or -1 after inserting into way last_way
    function int lookup(int s, bit [63:0] k, bit [11:0] now, bit [9:0] window);
      int hit;
      hit = probe(s, k, now, window);
      for (int w = 0; w < WAYS; w++) begin
        if (!live(s, w, now, window)) begin
          valid[s][w] = 1'b0;
        end
      end
      stale[s] = 2'd0;
      if (hit >= 0) begin
        return hit;
      end
      last_way = pointer[s];
      key[s][last_way] = k;
      valid[s][last_way] = 1'b1;
      stamp[s][last_way] = now;
      group[s][last_way] = null;
      pointer[s] = (pointer[s] + 1) % WAYS;
      return -1;
    endfunction
  endclass

  // REFERENCE MODEL AND SCOREBOARD
  class dgm_model;
    dgm_config cfg;
    dgm_cache  cache_low [PIPES];
    dgm_cache  cache_high [PIPES];
    dgm_filter filter;

    int        errors;
    int        life;
    int        next_record;
    int        next_group;
    int        pipe_seq [PIPES];

    // epoch view shared by the caches and the filter
    longint    epoch_origin;
    longint    epoch_period;
    longint    epoch_base;
    longint    epoch_done;

    // free order between pipes, in core cycles (a candidate later than this behind
    // the first of its key on another pipe is a certain hit)
    longint    reorder_cycles;
    longint    deadline_cycles;

    dgm_record records [$];
    dgm_group  groups [$];
    dgm_group  waiting [$];
    dgm_record by_key [bit [63:0]][$];
    bit        exempt [bit [63:0]];
    dgm_group  free_group;

    // full batches: first beat against the last member at the pin
    longint    latency_min;
    longint    latency_max;

    // counters since the last core reset
    longint    lookups_low;
    longint    lookups_high;
    longint    sent;

    // host link, as the DMA sees it
    int        credits [TYPES];
    int        owed [TYPES];
    int        returned_last [TYPES];    // credits returned at the previous ring edge
    int        returned_now [TYPES];     // and at this one
    dgm_record batch [TYPES][$];
    longint    batch_start [TYPES];
    bit        cut [TYPES];
    int        active_ring;
    int        last_seq [TYPES][PIPES];
    longint    timeout_change;
    int        timeout_previous;
    longint    batches;
    longint    closing_beats;
    longint    partial_batches;

    function new();
      cfg = new();
      filter = new();
      for (int p = 0; p < PIPES; p++) begin
        pipe_seq[p] = 0;
      end
      batches = 0;
      partial_batches = 0;
      closing_beats = 0;
      free_group = null;
      clear_latency();
      for (int p = 0; p < PIPES; p++) begin
        cache_low[p] = new(RKC_LOW);
        cache_high[p] = new(RKC_HIGH);
      end
      errors = 0;
      life = 0;
      next_record = 0;
      next_group = 0;
      reorder_cycles = 64'h7FFF_FFFF;
      deadline_cycles = 0;
      timeout_change = -1_000_000;
      timeout_previous = 256;
      link_reset();
      core_reset(0);
    endfunction

    function void check_hash();
      bit [63:0] keys [4] = '{64'h0123456789ABCDEF, 64'h0000000100000000, 64'hFFFFFFFFFFFFFFFF, 64'h00000000DEADBEEF};
      bit [31:0] rems [4] = '{32'h9394C888, 32'h1EDC6F41, 32'hE3D2E612, 32'hDEADBEEF};
      foreach (keys[i]) begin
        if (key_remainder(keys[i]) != rems[i]) begin
          fail($sformatf("model hash of %h is %h, not %h", keys[i], key_remainder(keys[i]), rems[i]));
        end
      end
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= 40) begin
        $display("BENCH FAIL: %s", message);
      end
    endfunction

    // RESETS
    // A core reset empties every set and cache, discards what was in flight and
    // leaves the credit counters and the cut-batch flags of the link alone.
    function void core_reset(longint release_cycle);
      life++;
      cfg.defaults();
      filter.clear();
      for (int p = 0; p < PIPES; p++) begin
        cache_low[p].clear();
        cache_high[p].clear();
      end
      foreach (groups[i]) begin
        if (groups[i].life < life && groups[i].count < groups[i].min_count) begin
          groups[i].min_count = groups[i].count;
        end
      end
      waiting.delete();
      for (int t = 0; t < TYPES; t++) begin
        if (batch[t].size() > 0) begin
          cut[t] = 1'b1;
          $display("ring %0d: batch cut after %0d digests by the core reset", t, batch[t].size());
        end
        batch[t].delete();
        for (int p = 0; p < PIPES; p++) begin
          last_seq[t][p] = -1;
        end
      end
      active_ring = -1;
      epoch_origin = release_cycle;
      epoch_period = 1024;
      epoch_base = 0;
      epoch_done = 0;
      lookups_low = 0;
      lookups_high = 0;
      sent = 0;
      timeout_change = -1_000_000;
    endfunction

    function void link_reset();
      for (int t = 0; t < TYPES; t++) begin
        credits[t] = CREDITS;
        owed[t] = 0;
        returned_last[t] = 0;
        returned_now[t] = 0;
        cut[t] = 1'b0;
        batch[t].delete();
      end
      active_ring = -1;
    endfunction

    // EPOCH VIEW
    function void set_epoch(longint origin, longint base, longint period);
      epoch_origin = origin;
      epoch_base = base;
      epoch_period = period;
    endfunction

    function longint epoch_count(longint cycle);
      if (cycle < epoch_origin) begin
        return epoch_base;
      end
      return epoch_base + (cycle - epoch_origin) / epoch_period;
    endfunction

    // staleness counters step when the epoch reaches a multiple of 1024
    function void advance_epoch(longint cycle);
      longint now;
      longint steps;
      now = epoch_count(cycle);
      if (now <= epoch_done) begin
        return;
      end
      steps = now / 1024 - epoch_done / 1024;
      if (steps > 2) begin
        steps = 2;
      end
      for (longint i = 0; i < steps; i++) begin
        filter.step();
        for (int p = 0; p < PIPES; p++) begin
          cache_low[p].step();
          cache_high[p].step();
        end
      end
      epoch_done = now;
    endfunction

    // STIMULUS
    // A record of random bytes carrying key and timestamp at the offsets of
    // its type
    function bit [255:0] make_record(bit [1:0] rtype, bit [63:0] key, bit [31:0] ts);
      bit [255:0] data;
      for (int i = 0; i < 8; i++) begin
        data[32 * i +: 32] = $urandom;
      end
      for (int i = 0; i < 8; i++) begin
        data[8 * ((cfg.key_offset[rtype] + i) % 32) +: 8] = key[8 * i +: 8];
      end
      for (int i = 0; i < 4; i++) begin
        data[8 * ((cfg.ts_offset[rtype] + i) % 32) +: 8] = ts[8 * i +: 8];
      end
      data[1:0] = rtype;
      return data;
    endfunction

    function void write_register(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, longint cycle);
      int old_timeout;
      old_timeout = cfg.batch_timeout;
      cfg.write(addr, data, strb);
      if (cfg.batch_timeout != old_timeout) begin
        timeout_previous = old_timeout;
        timeout_change = cycle;
      end
    endfunction

    // RECORD AT THE PIPE PIN
    function dgm_record add_record(int pipe, bit [255:0] data, longint cycle);
      dgm_record r;
      bit        pass_low;
      bit        pass_high;
      int        set;
      int        way;
      dgm_group  g;

      r = new();
      r.id = next_record++;
      r.pipe = pipe;
      r.seq = pipe_seq[pipe]++;
      r.accept = cycle;
      r.life = life;
      r.data = data;
      r.rtype = data[1:0];
      for (int i = 0; i < 8; i++) begin
        r.key[8 * i +: 8] = record_byte(data, cfg.key_offset[r.rtype] + i);
      end
      for (int i = 0; i < 4; i++) begin
        r.ts[8 * i +: 8] = record_byte(data, cfg.ts_offset[r.rtype] + i);
      end
      r.remainder = key_remainder(r.key);
      r.digest = {r.key, r.ts, r.remainder[25:7], r.remainder[6:0], 3'(pipe), r.rtype, 1'b0};
      advance_epoch(cycle);
      r.epoch = 12'(epoch_count(cycle));
      records.push_back(r);

      // a key whose reports the bench judges itself
      if (exempt.exists(r.key)) begin
        if (free_group == null) begin
          free_group = new();
          free_group.min_count = 0;
          free_group.max_count = 1 << 30;
          free_group.life = -1;
        end
        r.group = free_group;
        r.life = -1;
        add_index(r);
        return r;
      end

      // recent-key cache, at both permitted sizes
      pass_low = cache_low[pipe].lookup(r.key, r.epoch, cfg.window);
      pass_high = cache_high[pipe].lookup(r.key, r.epoch, cfg.window);
      set = r.remainder[6:0];
      if (!pass_low && !pass_high) begin
        return r;
      end
      if (pass_low != pass_high) begin
        // the cache size decides only whether the filter sees the record
        if (filter.probe(set, r.key, r.epoch, cfg.window) < 0) begin
          fail($sformatf("stimulus: pipe %0d record %0d depends on the cache size", pipe, r.seq));
        end
        lookups_high++;
        return r;
      end

      // filter
      r.candidate = 1'b1;
      lookups_low++;
      lookups_high++;
      way = filter.lookup(set, r.key, r.epoch, cfg.window);
      if (way >= 0) begin
        g = filter.group[set][way];
        if (g != null && g.life == life && !g.pipes[pipe] && cycle - g.first_accept <= reorder_cycles) begin
          r.group = g;
          g.pipes[pipe] = 1'b1;
          add_index(r);
        end
        return r;
      end
      g = new();
      g.id = next_group++;
      g.key = r.key;
      g.min_count = 1;
      g.max_count = 1;
      g.life = life;
      g.first_accept = cycle;
      g.pipes[pipe] = 1'b1;
      groups.push_back(g);
      waiting.push_back(g);
      filter.group[set][filter.last_way] = g;
      r.group = g;
      add_index(r);
      return r;
    endfunction

    function void add_index(dgm_record r);
      by_key[r.key].push_back(r);
    endfunction

    // HOST LINK
    // A credit returned at one ring edge pays for a beat two edges later
    function void ring_edge();
      for (int t = 0; t < TYPES; t++) begin
        credits[t] += returned_last[t];
        returned_last[t] = returned_now[t];
        returned_now[t] = 0;
      end
    endfunction

    function void credit_returned(int ring);
      returned_now[ring]++;
      owed[ring]--;
      if (owed[ring] < 0) begin
        fail($sformatf("ring %0d: the DMA returned more credits than beats", ring));
      end
    endfunction

    function dgm_record find(bit [127:0] d);
      bit [63:0] k;
      dgm_record list [$];
      k = d[127:64];
      if (!by_key.exists(k)) begin
        return null;
      end
      list = by_key[k];
      foreach (list[i]) begin
        if (!list[i].reported && list[i].pipe == int'(d[5:3]) && list[i].ts == d[63:32]) begin
          return list[i];
        end
      end
      return null;
    endfunction

    // Records of one key that reached the host
    function void reported_records(bit [63:0] k, ref dgm_record found [$]);
      dgm_record list [$];
      found.delete();
      if (!by_key.exists(k)) begin
        return;
      end
      list = by_key[k];
      foreach (list[i]) begin
        if (list[i].reported) begin
          found.push_back(list[i]);
        end
      end
    endfunction

    // Shortest timeout that a batch closing now may have run under; -1 for never
    function int timeout_floor(longint cycle);
      int now;
      int earlier;
      now = (cfg.batch_timeout == 0) ? -1 : int'(cfg.batch_timeout);
      earlier = (timeout_previous == 0) ? -1 : timeout_previous;
      if (cycle - timeout_change < 4000 && earlier >= 0 && (now < 0 || earlier < now)) begin
        return earlier;
      end
      return now;
    endfunction

    function void clear_latency();
      latency_min = 1 << 30;
      latency_max = 0;
    endfunction

    function void beat(longint cycle, int ring, bit [255:0] data);
      bit [127:0] closing;
      if (credits[ring] == 0) begin
        fail($sformatf("ring %0d: beat sent without a credit", ring));
      end else begin
        credits[ring]--;
        owed[ring]++;
      end
      if (cut[ring]) begin
        closing = '0;
        closing[2:1] = ~2'(ring);
        closing[0] = 1'b1;
        if (data != {128'd0, closing}) begin
          fail($sformatf("ring %0d: first beat after the core reset is %h, not the closing beat", ring, data));
        end else begin
          $display("ring %0d: closing beat at cycle %0d", ring, cycle);
        end
        closing_beats++;
        cut[ring] = 1'b0;
        return;
      end
      if (active_ring >= 0 && active_ring != ring) begin
        fail($sformatf("ring %0d: beat inside a batch of ring %0d", ring, active_ring));
      end
      if (batch[ring].size() == 0) begin
        batch_start[ring] = cycle;
      end
      active_ring = ring;
      if (digest(cycle, ring, data[127:0])) begin
        if (data[255:128] != '0) begin
          fail($sformatf("ring %0d: padding after the last digest is %h", ring, data[255:128]));
        end
        active_ring = -1;
      end else if (digest(cycle, ring, data[255:128])) begin
        active_ring = -1;
      end
    endfunction

    // Returns 1 for the last digest of a batch
    function bit digest(longint cycle, int ring, bit [127:0] d);
      dgm_record r;
      r = find(d);
      if (r == null) begin
        fail($sformatf("ring %0d: unexpected digest %h", ring, d));
        return d[0];
      end
      if (d[127:1] != r.digest[127:1]) begin
        fail($sformatf("ring %0d: digest %h differs from %h", ring, d, r.digest));
      end
      if (int'(d[2:1]) != ring) begin
        fail($sformatf("ring %0d carries type %0d", ring, d[2:1]));
      end
      if (r.life != life && r.life >= 0) begin
        fail($sformatf("ring %0d: digest %h from earlier a core reset", ring, d));
      end
      r.reported = 1'b1;
      r.report_cycle = cycle;
      r.group.count++;
      sent++;
      if (r.group.count > r.group.max_count) begin
        fail($sformatf("ring %0d: key %h reported %0d times", ring, r.key, r.group.count));
      end
      batch[ring].push_back(r);
      if (batch[ring].size() > BATCH) begin
        fail($sformatf("ring %0d: batch longer than %0d", ring, BATCH));
      end
      if (d[0]) begin
        end_batch(ring);
      end
      return d[0];
    endfunction

    function bit sorted_from(dgm_record b [$], int f);
      int diff_a;
      int diff_b;
      for (int i = 0; i + 1 < b.size(); i++) begin
        diff_a = int'(b[i].ts - b[f].ts);
        diff_b = int'(b[i + 1].ts - b[f].ts);
        if (diff_a > diff_b) begin
          return 1'b0;
        end
        if (diff_a == diff_b && b[i].pipe == b[i + 1].pipe && b[i].seq > b[i + 1].seq) begin
          return 1'b0;
        end
      end
      return 1'b1;
    endfunction

    function void end_batch(int ring);
      dgm_record b [$];
      bit        one_pipe;
      bit        ok;
      int        first;
      longint    earliest;
      int        floor;
      b = batch[ring];
      batch[ring].delete();
      batches++;

      // timestamp order, from the first arrival
      one_pipe = 1'b1;
      first = 0;
      earliest = b[0].accept;
      foreach (b[i]) begin
        if (b[i].pipe != b[0].pipe) begin
          one_pipe = 1'b0;
        end
        if (b[i].seq < b[first].seq) begin
          first = i;
        end
        if (b[i].accept < earliest) begin
          earliest = b[i].accept;
        end
      end
      if (one_pipe) begin
        ok = sorted_from(b, first);
      end else begin
        ok = 1'b0;
        foreach (b[i]) begin
          ok |= sorted_from(b, i);
        end
      end
      if (!ok) begin
        fail($sformatf("ring %0d: batch of %0d not in timestamp order", ring, b.size()));
        foreach (b[i]) begin
          $display("  ts %h pipe %0d seq %0d", b[i].ts, b[i].pipe, b[i].seq);
        end
      end

      // each pipe's digests keep their order across batches
      foreach (b[i]) begin
        if (b[i].seq <= last_seq[ring][b[i].pipe]) begin
          fail($sformatf("ring %0d: pipe %0d record %0d follows record %0d of an earlier batch",
                         ring, b[i].pipe, b[i].seq, last_seq[ring][b[i].pipe]));
        end
      end
      foreach (b[i]) begin
        if (b[i].seq > last_seq[ring][b[i].pipe]) begin
          last_seq[ring][b[i].pipe] = b[i].seq;
        end
      end

      if (b.size() == BATCH) begin
        longint last_accept;
        last_accept = 0;
        foreach (b[i]) begin
          if (b[i].accept > last_accept) begin
            last_accept = b[i].accept;
          end
        end
        if (batch_start[ring] - last_accept < latency_min) begin
          latency_min = batch_start[ring] - last_accept;
        end
        if (batch_start[ring] - last_accept > latency_max) begin
          latency_max = batch_start[ring] - last_accept;
        end
      end

      // a partial batch only after its timeout
      if (b.size() < BATCH) begin
        partial_batches++;
        floor = timeout_floor(batch_start[ring]);
        if (floor < 0) begin
          fail($sformatf("ring %0d: partial batch of %0d with the timeout off", ring, b.size()));
        end else if (batch_start[ring] - earliest < 2 * floor + PIN_TO_BUILDER_MIN) begin
          fail($sformatf("ring %0d: partial batch of %0d sent %0d cycles after its first record, timeout %0d half cycles",
                         ring, b.size(), batch_start[ring] - earliest, floor));
        end
      end
    endfunction

    // DEADLINES AND FINAL CHECKS
    function void poll(longint cycle);
      while (waiting.size() > 0 && (waiting[0].count >= waiting[0].min_count || waiting[0].life != life)) begin
        void'(waiting.pop_front());
      end
      if (deadline_cycles == 0) begin
        return;
      end
      foreach (waiting[i]) begin
        if (waiting[i].count < waiting[i].min_count && !waiting[i].late_reported
            && cycle - waiting[i].first_accept > deadline_cycles) begin
          waiting[i].late_reported = 1'b1;
          fail($sformatf("key %h accepted at cycle %0d not on the link after %0d cycles",
                         waiting[i].key, waiting[i].first_accept, deadline_cycles));
        end
        if (cycle - waiting[i].first_accept <= deadline_cycles) begin
          break;
        end
      end
    endfunction

    function int missing();
      int n;
      n = 0;
      foreach (waiting[i]) begin
        if (waiting[i].count < waiting[i].min_count && waiting[i].life == life) begin
          n++;
        end
      end
      return n;
    endfunction

    function void final_check();
      int shown;
      shown = 0;
      foreach (groups[i]) begin
        if (groups[i].count < groups[i].min_count) begin
          if (shown < 8) begin
            fail($sformatf("key %h accepted at cycle %0d never reached the host", groups[i].key, groups[i].first_accept));
          end else begin
            errors++;
          end
          shown++;
        end
      end
      for (int t = 0; t < TYPES; t++) begin
        if (batch[t].size() > 0) begin
          fail($sformatf("ring %0d: batch left open with %0d digests", t, batch[t].size()));
        end
      end
    endfunction
  endclass

endpackage
