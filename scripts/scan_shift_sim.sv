// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_sim_tb;

  localparam int CHAINS = 9;
  localparam int CHECKED = 256;
  localparam int BITS = 1 << 16;
  localparam real PERIOD = 10.0;

  logic core_clk = 0;
  logic ring_clk = 0;
  logic core_rst_n = 1;
  logic ring_rst_n = 1;
  logic scan_en = 1;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  `include "sfe_held_inputs.svh"

  // Each line of the chain file holds a chain's clock (0 core, 1 ring) in bit 24 and its length below
  logic [31:0] chain_words [CHAINS];
  int length [CHAINS];
  bit on_ring [CHAINS];
  bit pattern [CHAINS][BITS];
  int errors [CHAINS];
  int unknown [CHAINS];
  int checked [CHAINS];

  always #(PERIOD / 2) core_clk = ~core_clk;

  // Start the ring clock a quarter period late, so that the two clocks never share an edge
  initial begin
    #(PERIOD / 4);
    forever #(PERIOD / 2) ring_clk = ~ring_clk;
  end

  // Shift one clock's chains: sample each scan output and drive the next bit
  // at the falling edge, for the longest chain plus the checked bits
  task automatic shift(input bit ring);
    int longest;
    logic expected;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (on_ring[chain] == ring && length[chain] > longest) begin
        longest = length[chain];
      end
    end
    for (int cycle = 0; cycle < longest + CHECKED; cycle++) begin
      if (ring) begin
        @(negedge ring_clk);
      end else begin
        @(negedge core_clk);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (on_ring[chain] != ring) continue;
        // The scan output now holds the bit shifted in length cycles ago,
        // inverted once for each flop, since each one drives its QN
        if (cycle >= length[chain] && cycle < length[chain] + CHECKED) begin
          expected = pattern[chain][cycle - length[chain]] ^ (length[chain] % 2);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (scan_out[chain] !== 1'b0 && scan_out[chain] !== 1'b1) begin
              unknown[chain]++;
            end
            if (errors[chain] < 4) begin
              $display("chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle, scan_out[chain], expected);
            end
            errors[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
    end
  endtask

  // Draw the bits from a xorshift generator with a fixed seed
  int unsigned state = 32'h2545f491;
  function automatic bit next_bit();
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state[7];
  endfunction

  initial begin
    int failed;
    failed = 0;
    $readmemh("chains.mem", chain_words);
    for (int chain = 0; chain < CHAINS; chain++) begin
      length[chain] = chain_words[chain][23:0];
      on_ring[chain] = chain_words[chain][24];
      if (length[chain] == 0 || length[chain] + CHECKED > BITS) begin
        $display("SCAN SHIFT FAIL: chain %0d has length %0d", chain, length[chain]);
        $finish;
      end
      for (int bit_index = 0; bit_index < BITS; bit_index++) begin
        pattern[chain][bit_index] = next_bit();
      end
      $display("chain %0d: %0d flops on %s", chain, length[chain], on_ring[chain] ? "ring_clk" : "core_clk");
    end

    // Shift both clocks' chains side by side
    fork
      shift(0);
      shift(1);
    join

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d bits checked, %0d wrong, %0d unknown", chain, checked[chain], errors[chain], unknown[chain]);
      if (errors[chain] || checked[chain] != CHECKED) begin
        failed++;
      end
    end
    if (failed) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
