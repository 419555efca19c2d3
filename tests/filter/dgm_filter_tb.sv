// Duplicate filter with its gearboxes and epoch counter, checked against the repeat rule in lookup order.
`timescale 1ps/1fs
module dgm_filter_tb;

  import dgm_pkg::*;

  localparam realtime CORE_HALF = 470.588;
  localparam int      WAYS      = FILTER_WAYS;
  localparam int      SETS      = FILTER_SETS;
  localparam int      IDLE [10] = '{1000, 1010, 1020, 1024, 2040, 2048, 3000, 4086, 4096, 4200};   // epochs

  // CLOCKS
  // half_clk is a pulse of the core high phase on every second edge, and on every
  // edge during reset, as the divider gates give it.
  logic       core_clk;
  logic       half_open;
  logic       half_clk;
  logic       rst_filter;
  logic [1:0] phase;
  logic       half_phase;

  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF) core_clk = ~core_clk;
  end

  always @(posedge core_clk) begin
    if (rst_filter) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  always @(negedge core_clk) begin
    half_open <= rst_filter || phase[0];
  end

  assign half_clk   = core_clk && half_open;
  assign half_phase = phase[0];

  // DESIGN
  logic [15:0]  cfg_epoch_cycles;
  logic [9:0]   cfg_window;
  logic [11:0]  epoch;
  logic         epoch_step;
  logic [1:0]   xbar_valid;
  logic [127:0] xbar_digest0;
  logic [127:0] xbar_digest1;
  logic         xbar_ready;
  logic         req_valid;
  logic [127:0] req_digest;
  logic         req_take;
  logic         uniq_room;
  logic         uniq_valid;
  logic [127:0] uniq_digest;
  logic         filter_lookup;
  logic         filter_hit;
  logic         bb_valid;
  logic [127:0] bb_digest;
  logic         bb_take;

  dgm_epoch u_epoch (
    .core_clk         (core_clk),
    .rst_filter       (rst_filter),
    .cfg_epoch_cycles (cfg_epoch_cycles),
    .epoch            (epoch),
    .epoch_step       (epoch_step)
  );

  dgm_gearbox_in u_gearbox_in (
    .core_clk     (core_clk),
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

  dgm_filter u_filter (
    .core_clk      (core_clk),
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
    .core_clk     (core_clk),
    .half_clk     (half_clk),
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

  int errors;

  initial begin
    errors = 0;
  end

  // DIGESTS
  // The timestamp field carries a sequence number, so every lookup can be traced.
  int sequence_number;

  initial begin
    sequence_number = 0;
  end

  function automatic logic [127:0] make_digest(input logic [63:0] key, input int set, input int pipe);
    logic [127:0] digest;
    digest                        = '0;
    digest[KEY_LSB +: 64]         = key;
    digest[TS_LSB +: 32]          = 32'(sequence_number);
    digest[SIG_LSB +: SIG_W]      = SIG_W'($urandom);
    digest[INDEX_LSB +: INDEX_W]  = INDEX_W'(set);
    digest[PIPE_LSB +: 3]         = 3'(pipe);
    digest[TYPE_LSB +: 2]         = 2'($urandom_range(3));
    sequence_number++;
    return digest;
  endfunction

  function automatic int number_of(input logic [127:0] digest);
    return int'(digest[TS_LSB +: 32]);
  endfunction

  // CROSSBAR
  // Granted at a half edge while xbar_ready is 1, loaded into the crossbar register at
  // the next half edge. grant_limit 2 grants pairs whenever two digests wait.
  logic [127:0] offered [$];
  logic [127:0] granted [$];
  logic [1:0]   grant_valid;
  logic [127:0] grant0;
  logic [127:0] grant1;
  int           grant_limit;

  always @(posedge half_clk) begin
    if (rst_filter) begin
      grant_valid <= 2'b00;
      xbar_valid  <= 2'b00;
    end else begin
      logic [1:0]   valid;
      logic [127:0] first;
      logic [127:0] second;
      int           count;
      xbar_valid   <= grant_valid;
      xbar_digest0 <= grant0;
      xbar_digest1 <= grant1;
      valid  = 2'b00;
      first  = {4{$urandom}};
      second = {4{$urandom}};
      count  = (grant_limit == 2) ? 2 : $urandom_range(grant_limit);
      if (count > offered.size()) begin
        count = offered.size();
      end
      if (xbar_ready && (count == 2)) begin
        first  = offered.pop_front();
        second = offered.pop_front();
        valid  = 2'b11;
        granted.push_back(first);
        granted.push_back(second);
      end else if (xbar_ready && (count == 1) && $urandom_range(1)) begin
        first = offered.pop_front();
        valid = 2'b01;
        granted.push_back(first);
      end else if (xbar_ready && (count == 1)) begin
        second = offered.pop_front();
        valid  = 2'b10;
        granted.push_back(second);
      end
      grant_valid <= valid;
      grant0      <= first;
      grant1      <= second;
    end
  end

  // BATCH BUILDER
  int take_percent;

  always @(posedge half_clk) begin
    bb_take <= ($urandom_range(99) < take_percent);
  end

  // EPOCH ON THE UNWRAPPED TIME LINE
  longint epoch_total;
  logic [11:0] epoch_seen;

  // MODEL OF THE FILTER RULE
  // Ways hold 12-bit stamps as the rule does. The unwrapped stamp is kept beside them
  // only to check that the rule's window is exact.
  typedef struct {
    logic        valid;
    logic [63:0] key;
    logic [2:0]  pipe;
    logic [11:0] stamp;
    longint      stamp_total;
  } way_t;

  way_t       model_way [SETS][WAYS];
  logic [2:0] model_pointer [SETS];
  longint     model_last [SETS];          // unwrapped epoch of the last lookup, -1 after reset

  // Staleness steps between the set's last lookup and now, saturating at 2.
  function automatic int model_staleness(input int set, input longint now);
    longint steps;
    if (model_last[set] < 0) begin
      return 2;
    end
    steps = (now / 1024) - (model_last[set] / 1024);
    return (steps > 2) ? 2 : int'(steps);
  endfunction

  // COVERAGE
  int lookups;
  int hits;
  int stale_lookups;
  int one_step_lookups;
  int evictions;
  int window_changes;
  int back_to_back [4];                   // same set in consecutive cycles: miss-miss, miss-hit, hit-miss, hit-hit

  function automatic logic model_lookup(input logic [127:0] digest, input longint now, input logic [9:0] window);
    int          set;
    int          staleness;
    logic [11:0] now_f;
    logic [11:0] age;
    logic [7:0]  live;
    logic        hit;
    set       = int'(digest[INDEX_LSB +: INDEX_W]);
    staleness = model_staleness(set, now);
    now_f     = 12'(now);
    hit       = 1'b0;
    for (int way = 0; way < WAYS; way++) begin
      age       = now_f - model_way[set][way].stamp;
      live[way] = (staleness < 2) && model_way[set][way].valid && (age < {2'b00, window});
      if ((staleness < 2) && model_way[set][way].valid && (live[way] != ((now - model_way[set][way].stamp_total) < longint'(window)))) begin
        $error("model: set %0d way %0d age %0d against unwrapped %0d", set, way, age, now - model_way[set][way].stamp_total);
        errors++;
      end
      if (live[way] && (model_way[set][way].key == digest[KEY_LSB +: 64])) begin
        hit = 1'b1;
      end
    end

    // Write-back
    for (int way = 0; way < WAYS; way++) begin
      model_way[set][way].valid = live[way];
    end
    if (!hit) begin
      if (live == 8'hFF) begin
        evictions++;
      end
      model_way[set][model_pointer[set]].valid       = 1'b1;
      model_way[set][model_pointer[set]].key         = digest[KEY_LSB +: 64];
      model_way[set][model_pointer[set]].pipe        = digest[PIPE_LSB +: 3];
      model_way[set][model_pointer[set]].stamp       = now_f;
      model_way[set][model_pointer[set]].stamp_total = now;
      model_pointer[set]                             = model_pointer[set] + 3'd1;
    end
    model_last[set] = now;

    if (staleness == 2) begin
      stale_lookups++;
    end
    if (staleness == 1) begin
      one_step_lookups++;
    end
    return hit;
  endfunction

  task automatic model_reset();
    for (int set = 0; set < SETS; set++) begin
      model_pointer[set] = 3'd0;
      model_last[set]    = -1;
      for (int way = 0; way < WAYS; way++) begin
        model_way[set][way].valid = 1'b0;
      end
    end
  endtask

  // LOOKUPS AND DECISIONS
  // Sampled at the falling edge: a lookup seen here is taken at the next rising edge,
  // with the epoch and window of this cycle.
  typedef struct {
    logic [127:0] digest;
    logic         hit;
  } lookup_t;

  lookup_t      expected [$];
  logic [127:0] expected_unique [$];
  int           decision_edge [int];
  logic         decision_hit [int];
  int           edges;
  int           last_decision_edge;
  int           last_decision_set;
  logic         last_decision_hit;

  always @(negedge core_clk) begin
    if (rst_filter) begin
      edges              = 0;
      epoch_total        = 0;
      epoch_seen         = 12'd0;
      last_decision_edge = -10;
      expected.delete();
      expected_unique.delete();
      model_reset();
    end else begin
      edges++;
      epoch_total = epoch_total + longint'(12'(epoch - epoch_seen));
      epoch_seen  = epoch;

      // Decision registered at the last edge
      if (filter_lookup === 1'b1) begin
        lookup_t entry;
        int      set;
        int      number;
        if (expected.size() == 0) begin
          $error("decision without a lookup");
          errors++;
        end else begin
          entry  = expected.pop_front();
          set    = int'(entry.digest[INDEX_LSB +: INDEX_W]);
          number = number_of(entry.digest);
          decision_edge[number] = edges;
          decision_hit[number]  = filter_hit;
          if (filter_hit !== entry.hit) begin
            $error("lookup %0d, set %0d, key %h: hit %b, the rule gives %b", number, set, entry.digest[KEY_LSB +: 64], filter_hit, entry.hit);
            errors++;
          end
          if ((uniq_valid !== !entry.hit) || (!entry.hit && (uniq_digest !== entry.digest))) begin
            $error("lookup %0d: unique output %b %h", number, uniq_valid, uniq_digest);
            errors++;
          end
          if ((last_decision_edge == edges - 1) && (last_decision_set == set)) begin
            back_to_back[{last_decision_hit, entry.hit}]++;
          end
          last_decision_edge = edges;
          last_decision_set  = set;
          last_decision_hit  = entry.hit;
        end
      end else if ((filter_hit !== 1'b0) || (uniq_valid !== 1'b0)) begin
        $error("filter_hit %b or uniq_valid %b without a decision", filter_hit, uniq_valid);
        errors++;
      end

      // Lookup taken at the next edge
      if (req_take === 1'b1) begin
        lookup_t      entry;
        logic [127:0] first;
        if (granted.size() == 0) begin
          $error("lookup %0d was never granted", number_of(req_digest));
          errors++;
        end else begin
          first = granted.pop_front();
          if (first !== req_digest) begin
            $error("lookup %0d where %0d was granted first", number_of(req_digest), number_of(first));
            errors++;
          end
        end
        lookups++;
        entry.digest = req_digest;
        entry.hit    = model_lookup(req_digest, epoch_total, cfg_window);
        if (entry.hit) begin
          hits++;
        end else begin
          expected_unique.push_back(req_digest);
        end
        expected.push_back(entry);
      end else if (req_take !== 1'b0) begin
        $error("req_take unknown");
        errors++;
      end
    end
  end

  // Unique digests reach the batch builder in lookup order
  int uniques_taken;

  always @(posedge half_clk) begin
    if (!rst_filter && (bb_valid === 1'b1) && bb_take) begin
      logic [127:0] digest;
      uniques_taken++;
      if (expected_unique.size() == 0) begin
        $error("digest %0d to the batch builder was never unique", number_of(bb_digest));
        errors++;
      end else begin
        digest = expected_unique.pop_front();
        if (digest !== bb_digest) begin
          $error("digest %0d to the batch builder where %0d was next", number_of(bb_digest), number_of(digest));
          errors++;
        end
      end
    end
  end

  // STEPS
  task automatic core_cycles(input int count);
    repeat (count) begin
      @(negedge core_clk);
    end
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while (((offered.size() != 0) || (granted.size() != 0) || (expected.size() != 0) || (expected_unique.size() != 0)) && (guard < 100000)) begin
      @(negedge core_clk);
      guard++;
    end
    if (guard == 100000) begin
      $error("traffic did not drain");
      errors++;
    end
    core_cycles(4);
  endtask

  task automatic set_window(input int value);
    @(posedge core_clk);
    cfg_window <= 10'(value);
    window_changes++;
  endtask

  // Two lookups of one set granted as one pair, so that they are decided in
  // consecutive core cycles, each with its expected outcome
  task automatic pair(input string name, input logic [63:0] first_key, input logic [63:0] second_key, input int set,
                      input logic first_hit, input logic second_hit);
    logic [127:0] first;
    logic [127:0] second;
    int           a;
    int           b;
    first  = make_digest(first_key, set, 1);
    second = make_digest(second_key, set, 2);
    a      = number_of(first);
    b      = number_of(second);
    offered.push_back(first);
    offered.push_back(second);
    drain();
    if (decision_edge[b] != decision_edge[a] + 1) begin
      $error("%s: decided at edges %0d and %0d, not consecutive", name, decision_edge[a], decision_edge[b]);
      errors++;
    end
    if ((decision_hit[a] !== first_hit) || (decision_hit[b] !== second_hit)) begin
      $error("%s: hits %b then %b, expected %b then %b", name, decision_hit[a], decision_hit[b], first_hit, second_hit);
      errors++;
    end else begin
      $display("FILTER %s: %s then %s", name, first_hit ? "hit" : "miss", second_hit ? "hit" : "miss");
    end
  endtask

  task automatic wait_epochs(input int count);
    longint target;
    target = epoch_total + longint'(count);
    while (epoch_total < target) begin
      @(negedge core_clk);
    end
  endtask

  // Random digests on a few sets, with keys drawn from a small pool so that they repeat.
  task automatic random_traffic(input int count, input int set_count, input int key_count);
    for (int i = 0; i < count; i++) begin
      offered.push_back(make_digest(64'h0BAD_CAFE_0000_0000 + 64'($urandom_range(key_count - 1)), $urandom_range(set_count - 1), $urandom_range(7)));
    end
  endtask

  // Window changes while the traffic runs
  task automatic window_walk(input int changes, input int largest);
    for (int i = 0; i < changes; i++) begin
      core_cycles($urandom_range(1, 40));
      set_window($urandom_range(largest));
    end
  endtask

  // MAIN
  initial begin
    rst_filter       = 1'b1;
    cfg_epoch_cycles = 16'd3;
    cfg_window       = 10'd100;
    grant_limit      = 2;
    take_percent     = 100;
    bb_take          = 1'b0;
    lookups          = 0;
    hits             = 0;
    stale_lookups    = 0;
    one_step_lookups = 0;
    evictions        = 0;
    window_changes   = 0;
    uniques_taken    = 0;
    for (int i = 0; i < 4; i++) begin
      back_to_back[i] = 0;
    end
    core_cycles(12);
    rst_filter = 1'b0;
    core_cycles(8);

    // One set in consecutive core cycles
    pair("same key", 64'hA1, 64'hA1, 5, 1'b0, 1'b1);
    pair("two keys", 64'hB1, 64'hB2, 5, 1'b0, 1'b0);
    pair("both again", 64'hB1, 64'hB2, 5, 1'b1, 1'b1);
    pair("first key again", 64'hA1, 64'hA2, 5, 1'b1, 1'b0);

    // After a hit the next lookup sees the ways that the hit cleared
    set_window(20);
    pair("new keys", 64'hC1, 64'hC2, 6, 1'b0, 1'b0);
    wait_epochs(15);
    pair("late keys", 64'hC3, 64'hC4, 6, 1'b0, 1'b0);
    wait_epochs(4);
    pair("hit clears", 64'hC3, 64'hC1, 6, 1'b1, 1'b0);
    set_window(100);

    // A full set replaces its oldest way
    for (int k = 0; k < 8; k++) begin
      offered.push_back(make_digest(64'hD0 + 64'(k), 7, 3));
    end
    drain();
    pair("ninth key", 64'hD8, 64'hD0, 7, 1'b0, 1'b0);
    pair("second oldest", 64'hD1, 64'hD8, 7, 1'b0, 1'b1);

    // A set idle for more than 4,096 epochs reads as empty although the wrapped age
    // of its old key is inside the window.
    cfg_epoch_cycles = 16'd0;
    set_window(100);
    while (epoch != 12'd100) begin
      @(negedge core_clk);
    end
    offered.push_back(make_digest(64'hC0FFEE, 33, 6));
    drain();
    wait_epochs(4096 + 10 - 8);
    if (12'(epoch - 12'd100) >= 12'd100) begin
      $error("stale set case started outside the wrapped window, epoch %0d", epoch);
      errors++;
    end
    pair("stale set", 64'hBEEF, 64'hC0FFEE, 33, 1'b0, 1'b0);
    pair("after the stale set", 64'hC0FFEE, 64'hBEEF, 33, 1'b1, 1'b1);

    // Idle lengths around the staleness steps, with the window at its largest
    set_window(1023);
    for (int trial = 0; trial < $size(IDLE); trial++) begin
      offered.push_back(make_digest(64'hE000 + 64'(trial), 40 + trial, 4));
      drain();
      wait_epochs(IDLE[trial]);
      offered.push_back(make_digest(64'hE000 + 64'(trial), 40 + trial, 4));
      offered.push_back(make_digest(64'hE000 + 64'(trial), 40 + trial, 5));
      drain();
    end

    // Random traffic on four sets, consecutive lookups of one set in most cycles
    cfg_epoch_cycles = 16'd3;
    set_window(40);
    grant_limit  = 2;
    take_percent = 100;
    random_traffic(4000, 4, 24);
    drain();

    // The same with uneven grants and a slow batch builder, which stalls the filter
    grant_limit  = 1;
    take_percent = 60;
    random_traffic(4000, 4, 24);
    drain();

    // Window changes under traffic
    grant_limit  = 2;
    take_percent = 80;
    cfg_epoch_cycles = 16'd1;
    random_traffic(6000, 3, 16);
    window_walk(300, 40);
    drain();

    // Staleness over more than 4,096 epochs: most lookups go to two busy sets, and a
    // few to sets that stay idle for hundreds to thousands of epochs.
    cfg_epoch_cycles = 16'd0;
    set_window(700);
    for (int i = 0; i < 24000; i++) begin
      if ($urandom_range(999) == 0) begin
        offered.push_back(make_digest(64'h0BAD_CAFE_0000_0000 + 64'($urandom_range(7)), 100 + $urandom_range(1), $urandom_range(7)));
      end else begin
        offered.push_back(make_digest(64'h0BAD_CAFE_0000_0000 + 64'($urandom_range(15)), 120 + $urandom_range(1), $urandom_range(7)));
      end
    end
    fork
      window_walk(600, 1023);
    join_none
    drain();
    disable fork;

    // Pointers of the design against the model
    for (int set = 0; set < SETS; set++) begin
      if (u_filter.u_sets.pointer[set] !== model_pointer[set]) begin
        $error("set %0d: pointer %0d, the rule gives %0d", set, u_filter.u_sets.pointer[set], model_pointer[set]);
        errors++;
      end
    end

    // Every case must have happened
    $display("FILTER %0d lookups, %0d hits, %0d uniques taken, %0d epochs", lookups, hits, uniques_taken, epoch_total);
    $display("FILTER same set in consecutive cycles: miss-miss %0d, miss-hit %0d, hit-miss %0d, hit-hit %0d",
             back_to_back[0], back_to_back[1], back_to_back[2], back_to_back[3]);
    $display("FILTER stale sets %0d, sets one step old %0d, evictions %0d, window changes %0d",
             stale_lookups, one_step_lookups, evictions, window_changes);
    if ((back_to_back[0] == 0) || (back_to_back[1] == 0) || (back_to_back[2] == 0) || (back_to_back[3] == 0) ||
        (stale_lookups == 0) || (one_step_lookups == 0) || (evictions == 0) || (epoch_total <= 4096)) begin
      $error("a case of the test did not occur");
      errors++;
    end
    if (uniques_taken != lookups - hits) begin
      $error("%0d uniques taken for %0d misses", uniques_taken, lookups - hits);
      errors++;
    end

    if (errors == 0) begin
      $display("FILTER PASS");
    end else begin
      $error("FILTER FAIL with %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #(200.0e6);
    $error("FILTER FAIL: watchdog");
    $finish;
  end

endmodule
