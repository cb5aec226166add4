// ----------------------------------------------------------------------------
// scan_shift_tb.sv : shift test through every scan chain
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module scan_shift_tb;

  // Chain table, design instance and flop probes of the level
  `include "chains.svh"

  // All clocks run together at the shift rate of 200 MHz.
  localparam real PERIOD_NS = 5.0;

  // ==========================================================================
  // Pattern
  // ==========================================================================
  // Each chain gets an alternating run, then a single one among zeros, then a
  // pseudo-random sequence of its own. Through the inverting flops an
  // alternating run leaves a whole chain at one value, so only the random
  // part tells neighbouring flops apart.
  localparam int ALTERNATING = 32;
  localparam int WALKING     = 32;

  logic [31:0] random_state [CHAINS];

  function automatic logic pattern_bit(input int chain, input int cycle);
    if (cycle < ALTERNATING)
      return logic'((cycle + chain) % 2);
    if (cycle < ALTERNATING + WALKING)
      return logic'(cycle == ALTERNATING + 3);
    return random_state[chain][0];
  endfunction

  function automatic string pad(input string text, input int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic logic [31:0] xorshift(input logic [31:0] x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // ==========================================================================
  // Shift model
  // ==========================================================================
  // Bit j of the model is QN of the flop at position j - FIRST[c] of chain c.
  // A flop takes the QN of the one before it, or scan_in at position 0, and
  // shows its complement, so the model shifts and inverts at every flop. It
  // starts unknown, like the netlist.
  logic [FLOPS-1:0] expected;
  logic [FLOPS-1:0] head_mask;
  logic [FLOPS-1:0] head_value;

  // The whole state is sampled in the first cycles, every SAMPLE_EVERY
  // cycles and at the end; scan_out is compared at every cycle.
  localparam int SAMPLE_EVERY = 53;

  int errors;
  int samples;
  int first_known    [CHAINS];
  int mismatches     [CHAINS];
  int out_mismatches [CHAINS];

  task automatic compare_state(input int cycle);
    int shown;
    sample_probes();
    samples++;
    if (probe === expected) return;
    errors++;
    shown = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < LENGTH[chain]; position++) begin
        if (probe[FIRST[chain] + position] !== expected[FIRST[chain] + position]) begin
          mismatches[chain]++;
          if (shown < 8 && errors <= 4) begin
            $display("MISS cycle %0d: chain %0d position %0d holds %b, expected %b",
                     cycle, chain, position, probe[FIRST[chain] + position],
                     expected[FIRST[chain] + position]);
            shown++;
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  initial begin
    int cycle;
    logic tail;
    errors    = 0;
    samples   = 0;
    expected  = 'x;
    head_mask = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      random_state[chain] = 32'h9e37_79b9 ^ (32'(chain + 1) * 32'h0101_0101);
      first_known[chain]  = -1;
      mismatches[chain]   = 0;
      out_mismatches[chain] = 0;
      if (LENGTH[chain] > 0) head_mask[FIRST[chain]] = 1'b1;
    end

    // Shift mode with the resets released. Every flop is in a chain, those
    // with a set or reset too, and test_mode keeps the synchronized resets
    // at their ports, so no shifted bit of a reset synchronizer reaches them.
    reset_n   = 1'b1;
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = '0;

    for (cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = pattern_bit(chain, cycle);

      @(posedge clk);
      head_value = '0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] > 0) head_value[FIRST[chain]] = scan_in[chain];
        if (cycle >= ALTERNATING + WALKING) random_state[chain] = xorshift(random_state[chain]);
      end
      expected = ~(((expected << 1) & ~head_mask) | head_value);

      // Compare half a period after the edge, once the flops have settled.
      @(negedge clk);
      if (cycle < 8 || (cycle + 1) % SAMPLE_EVERY == 0 || cycle == CYCLES - 1)
        compare_state(cycle + 1);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (LENGTH[chain] == 0) begin
          if (scan_out[chain] !== 1'b0) begin
            errors++;
            out_mismatches[chain]++;
            if (out_mismatches[chain] == 1)
              $display("MISS cycle %0d: empty chain %0d scan_out is %b, not its tie-off 0",
                       cycle + 1, chain, scan_out[chain]);
          end
          continue;
        end
        tail = expected[FIRST[chain] + LENGTH[chain] - 1];
        if (scan_out[chain] !== tail) begin
          errors++;
          out_mismatches[chain]++;
          if (out_mismatches[chain] <= 2)
            $display("MISS cycle %0d: chain %0d scan_out is %b, expected %b",
                     cycle + 1, chain, scan_out[chain], tail);
        end
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain]))
          first_known[chain] = cycle + 1;
      end
    end

    // Summary
    $display("chain  domain     flops  scan_out known from  result");
    for (int chain = 0; chain < CHAINS; chain++) begin
      string known;
      bit    good;
      good = mismatches[chain] == 0 && out_mismatches[chain] == 0;
      if (LENGTH[chain] > 0 && first_known[chain] != LENGTH[chain]) good = 1'b0;
      if (!good) errors++;
      known = LENGTH[chain] > 0 ? $sformatf("cycle %0d", first_known[chain]) : "tied low";
      $display("%5d  %s %6d  %s  %s", chain, pad(DOMAIN[chain], 9), LENGTH[chain], pad(known, 19),
               good ? "pass" : "FAIL");
    end
    $display("%0d cycles shifted, %0d flops compared at %0d cycles", CYCLES, FLOPS, samples);
    if (errors == 0) begin
      $display("scan-shift: PASS");
    end else begin
      $display("scan-shift: FAIL (%0d cycles or chains in error)", errors);
      $error("scan shift failed");
    end
    $finish;
  end

endmodule
