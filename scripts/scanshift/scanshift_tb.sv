// Scan shift through every chain of a netlist, checked at scan_out and at each listed flop.
`timescale 1ns/1ps

module scanshift_tb;

  // SHIFT CLOCK
  // Inputs change DRIVE after a rising edge, and scan_out is sampled SAMPLE
  // after it, just before the edge that shifts the chain.
  localparam real PERIOD = 40.0;
  localparam real DRIVE = 10.0;
  localparam real SAMPLE = 30.0;

  localparam int EXTRA = 16;         // bits checked beyond the longest chain
  localparam int PRINT_LIMIT = 8;    // failure lines per chain and kind

  logic clock = 1'b0;

  initial forever #(PERIOD / 2.0) clock = ~clock;

  integer seed = 1;
  integer first_seed;

  `include "scanshift_chains.svh"

  localparam int CYCLES = MAX_LENGTH + EXTRA;

  logic [CHAINS-1:0] scan_data;

  `include "scanshift_dut.svh"

  // PATTERNS AND RESPONSES
  logic [CYCLES-1:0] pattern [CHAINS];
  logic [CYCLES-1:0] response [CHAINS];
  logic [FLOPS-1:0] final_contents;

  // A chain that fails is searched for the length at which its response
  // would have matched, which tells a lost or extra flop from a broken path.
  function automatic int apparent_length(input int chain);
    int cycle;

    for (int length = 0; length <= CYCLES - EXTRA; length++) begin
      cycle = length;
      while (cycle < CYCLES && response[chain][cycle] === pattern[chain][cycle - length]) cycle++;
      if (cycle == CYCLES) return length;
    end
    return -1;
  endfunction

  function automatic int check_chain(input int chain);
    int mismatches = 0;
    int unknown = 0;
    int misplaced = 0;
    int length;

    // scan_out against the pattern delayed by the chain's length
    for (int cycle = chain_length(chain); cycle < CYCLES; cycle++) begin
      logic expected = pattern[chain][cycle - chain_length(chain)];
      logic seen = response[chain][cycle];
      if ($isunknown(seen)) begin
        unknown++;
        if (unknown <= PRINT_LIMIT) begin
          $display("FAIL chain %0d cycle %0d: scan_out[%0d] is unknown after the flush", chain, cycle, chain);
        end
      end else if (seen !== expected) begin
        mismatches++;
        if (mismatches <= PRINT_LIMIT) begin
          $display("FAIL chain %0d cycle %0d: scan_out[%0d] is %b, expected %b (scan_in[%0d] of cycle %0d)",
                   chain, cycle, chain, seen, expected, chain, cycle - chain_length(chain));
        end
      end
    end

    // flop at each listed position after the last shift
    for (int position = 0; position < chain_length(chain); position++) begin
      logic held = final_contents[chain_start(chain) + position];
      logic expected = pattern[chain][CYCLES - 1 - position];
      if (held !== expected) begin
        misplaced++;
        if (misplaced <= PRINT_LIMIT) begin
          $display("FAIL chain %0d position %0d: %s holds %b, expected %b",
                   chain, position, flop_name(chain_start(chain) + position), held, expected);
        end
      end
    end

    if (mismatches > PRINT_LIMIT) $display("FAIL chain %0d: %0d more scan_out mismatches", chain, mismatches - PRINT_LIMIT);
    if (unknown > PRINT_LIMIT) $display("FAIL chain %0d: %0d more unknown scan_out bits", chain, unknown - PRINT_LIMIT);
    if (misplaced > PRINT_LIMIT) $display("FAIL chain %0d: %0d more flops holding the wrong bit", chain, misplaced - PRINT_LIMIT);
    if (mismatches + unknown > 0) begin
      length = apparent_length(chain);
      if (length >= 0) $display("FAIL chain %0d shifts as a chain of %0d flops, not %0d", chain, length, chain_length(chain));
      else $display("FAIL chain %0d matches the pattern at no length", chain);
    end

    $display("chain %0d: length %0d, %0d bits checked at scan_out, %0d flops checked in place, %0d mismatches, %0d unknown, %0d flops wrong",
             chain, chain_length(chain), CYCLES - chain_length(chain), chain_length(chain), mismatches, unknown, misplaced);
    return mismatches + unknown + misplaced;
  endfunction

  // WATCHDOG
  initial begin
    #(PERIOD * (CYCLES + 20));
    $display("FAIL the shift did not finish");
    $display("SCANSHIFT FAIL");
    $finish;
  end

  // SHIFT
  int errors = 0;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    first_seed = seed;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int cycle = 0; cycle < CYCLES; cycle++) begin
        pattern[chain][cycle] = $random(seed);
      end
    end
    scan_data = '0;
    randomize_inputs();

    @(posedge clock);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) scan_data[chain] = pattern[chain][cycle];
      randomize_inputs();
      #(SAMPLE - DRIVE);
      for (int chain = 0; chain < CHAINS; chain++) response[chain][cycle] = scan_out[chain];
      @(posedge clock);
    end
    #(DRIVE);
    final_contents = contents;

    $display("seed %0d, %0d chains, %0d shift cycles at %0.1f ns", first_seed, CHAINS, CYCLES, PERIOD);
    for (int chain = 0; chain < CHAINS; chain++) errors += check_chain(chain);
    if (errors == 0) $display("SCANSHIFT PASS");
    else $display("SCANSHIFT FAIL");
    $finish;
  end

endmodule
