// Shift of a pseudo-random stream through every scan chain, checked at each chain's length.
`timescale 1ns/1ps
module dgm_scan_shift
  import dgm_scan_chains::*;
(
  output logic              scan_clk,
  output logic [CHAINS-1:0] scan_in,
  input  logic [CHAINS-1:0] scan_out
);

  localparam realtime SCAN_HALF = 5.0;
  localparam int      CHECKED   = 256;   // bits compared once a chain has filled

  logic [CHAINS-1:0] sent [$];
  logic [CHAINS-1:0] seen [$];
  logic [15:0]       stream [CHAINS];

  // SCAN CLOCK
  initial begin
    scan_clk = 1'b0;
    forever #SCAN_HALF scan_clk = ~scan_clk;
  end

  // STREAM
  // One 16-bit LFSR a chain (x^16 + x^14 + x^13 + x^11 + 1), each from its own seed, so that a
  // chain joined to another's ports reads a different stream.
  function automatic logic [CHAINS-1:0] next_bits();
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      bits[chain]   = stream[chain][0];
      stream[chain] = {stream[chain][0] ^ stream[chain][2] ^ stream[chain][3] ^ stream[chain][5], stream[chain][15:1]};
    end
    return bits;
  endfunction

  // Delay and inversion under which the stream of a chain matches what came out, or 0.
  function automatic int observed(int chain, output bit inverted);
    for (int delay = 1; delay + CHECKED <= seen.size(); delay++) begin
      for (int invert = 0; invert < 2; invert++) begin
        int misses = 0;
        for (int cycle = delay; cycle < delay + CHECKED; cycle++) begin
          if (seen[cycle][chain] !== (sent[cycle - delay + 1][chain] ^ invert[0])) begin
            misses++;
          end
        end
        if (misses == 0) begin
          inverted = invert[0];
          return delay;
        end
      end
    end
    inverted = 1'b0;
    return 0;
  endfunction

  // SHIFT
  // Bit n is driven before rising edge n and sampled late in the low phase after it, where a
  // lockup latch at a chain's end has opened too, so a chain of L flops returns bit n after
  // edge n + L - 1. Entry 0 of both queues is a placeholder.
  initial begin
    int longest;
    int failures;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = 16'hACE1 ^ (16'h1F35 * (chain + 1));
      if (LENGTH[chain] > longest) begin
        longest = LENGTH[chain];
      end
    end
    sent.push_back('0);
    seen.push_back('0);
    sent.push_back(next_bits());
    scan_in = sent[1];
    for (int cycle = 1; cycle < longest + CHECKED; cycle++) begin
      @(negedge scan_clk);
      #(SCAN_HALF / 2);
      seen.push_back(scan_out);
      sent.push_back(next_bits());
      scan_in = sent[cycle + 1];
    end

    // CHECK
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int misses;
      int delay;
      bit inverted;
      misses = 0;
      for (int cycle = LENGTH[chain]; cycle < LENGTH[chain] + CHECKED; cycle++) begin
        if (seen[cycle][chain] !== (sent[cycle - LENGTH[chain] + 1][chain] ^ INVERT[chain])) begin
          misses++;
        end
      end
      if (misses == 0) begin
        $display("SCAN chain %0d: %0d flops, %0d bits out %s", chain, LENGTH[chain], CHECKED,
                 INVERT[chain] ? "inverted" : "as shifted in");
      end else begin
        delay = observed(chain, inverted);
        if (delay == 0) begin
          $error("SCAN chain %0d: %0d of %0d bits differ, and the stream comes out at no length", chain, misses, CHECKED);
        end else begin
          $error("SCAN chain %0d: %0d of %0d bits differ, stream out after %0d flops %s, %0d expected %s", chain,
                 misses, CHECKED, delay, inverted ? "inverted" : "not inverted", LENGTH[chain],
                 INVERT[chain] ? "inverted" : "not inverted");
        end
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains", CHAINS);
    end else begin
      $display("SCAN FAIL %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
