// Shifts patterns through every scan chain of a placed netlist and checks each scan output and flop.
module scan_shift_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam real PERIOD = 5.0;
  localparam int  SNAPSHOTS = 32;
  localparam int  REPORTED = 3;  // misses printed a chain

  `include "scan_shift_sizes.svh"

  logic test_clk = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in;
  wire  [SCAN_WIDTH-1:0] scan_out;

  `include "scan_shift_design.svh"

  // Segments of the input: 0011 repeated, then a walking one, then random bits, each chain
  // with its own phase so that two chains swapped at the ports differ.
  localparam int CYCLES = 6 * LONGEST + SNAPSHOTS;

  function automatic logic pattern(input int chain, input int cycle);
    int unsigned mix;
    if (cycle < 0) begin
      return 1'bx;
    end
    if (cycle < 2 * LONGEST) begin
      return 1'((cycle + chain) >> 1);
    end
    if (cycle < 3 * LONGEST) begin
      return cycle - 2 * LONGEST == chain % LONGEST;
    end
    mix = chain * 32'h9E3779B9 ^ cycle * 32'h85EBCA6B;
    mix = mix ^ (mix >> 16);
    mix = mix * 32'h7FEB352D;
    mix = mix ^ (mix >> 15);
    mix = mix * 32'h846CA68B;
    mix = mix ^ (mix >> 16);
    return mix[0];
  endfunction

  // MISS COUNTS
  int output_misses [CHAINS] = '{default: 0};
  int state_misses  [CHAINS] = '{default: 0};
  int wiring_misses = 0;

  task automatic report(input int chain, input string text);
    if (output_misses[chain] + state_misses[chain] <= REPORTED) begin
      $display("MISS chain %0d (scan port %0d): %s", chain, CHAIN_BIT[chain], text);
    end
  endtask

  // CHECKS AFTER EACH EDGE
  task automatic check_outputs(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic expected;
      logic seen;
      if (cycle < CHAIN_LENGTH[chain] - 1) begin
        continue;
      end
      expected = pattern(chain, cycle - CHAIN_LENGTH[chain] + 1) ^ CHAIN_INVERT[chain];
      seen = scan_out[CHAIN_BIT[chain]];
      if (seen !== expected) begin
        output_misses[chain]++;
        report(chain, $sformatf("scan_out after %0d shifts is %b, expected %b", cycle + 1, seen, expected));
      end
    end
  endtask

  // Flop at position k (0 from scan_in) holds the input of k edges ago, inverted at even k.
  task automatic check_states(input int cycle);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!CHAIN_STATE[chain]) begin
        continue;
      end
      for (int position = 0; position < CHAIN_LENGTH[chain]; position++) begin
        logic expected;
        expected = pattern(chain, cycle - position) ^ ((position + 1) % 2);
        if (flop_state[chain][position] !== expected) begin
          state_misses[chain]++;
          report(chain, $sformatf("flop %0d of %0d holds %b after %0d shifts, expected %b", position + 1,
                                  CHAIN_LENGTH[chain], flop_state[chain][position], cycle + 1, expected));
        end
      end
    end
  endtask

  task automatic check_wiring(input int cycle);
    for (int partition = 0; partition < PARTITIONS; partition++) begin
      if (partition_scan_in[partition] !== scan_in[PARTITION_BASE[partition] +: PARTITION_WIDTH]
          || partition_scan_out[partition] !== scan_out[PARTITION_BASE[partition] +: PARTITION_WIDTH]) begin
        wiring_misses++;
        if (wiring_misses <= REPORTED) begin
          $display("MISS %s: scan_in %h and scan_out %h at the partition, %h and %h at the top ports, cycle %0d",
                   PARTITION_NAME[partition], partition_scan_in[partition], partition_scan_out[partition],
                   scan_in[PARTITION_BASE[partition] +: PARTITION_WIDTH],
                   scan_out[PARTITION_BASE[partition] +: PARTITION_WIDTH], cycle);
        end
      end
    end
  endtask

  // SHIFT
  initial begin
    int flops;
    int misses;
    scan_in = 'x;
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[CHAIN_BIT[chain]] = pattern(chain, cycle);
      end
      #(PERIOD / 2.0);
      test_clk = 1'b1;
      #(PERIOD / 2.0);
      test_clk = 1'b0;
      check_outputs(cycle);
      check_wiring(cycle);
      if (cycle >= CYCLES - SNAPSHOTS) begin
        check_states(cycle);
      end
    end

    // SUMMARY
    flops = 0;
    misses = wiring_misses;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: scan port %0d, %0d stages%s, %0d output misses, %0d flop misses", chain, CHAIN_BIT[chain],
               CHAIN_LENGTH[chain], CHAIN_STATE[chain] ? "" : " (partition)", output_misses[chain],
               state_misses[chain]);
      misses += output_misses[chain] + state_misses[chain];
      if (CHAIN_STATE[chain]) begin
        flops += CHAIN_LENGTH[chain];
      end
    end
    $display("FIGURE scan_chains %0d", CHAINS);
    $display("FIGURE scan_flops %0d", flops);
    $display("FIGURE scan_cycles %0d", CYCLES);
    $display("FIGURE scan_misses %0d", misses);
    if (misses != 0) begin
      $error("SCAN_SHIFT FAIL: %0d misses", misses);
    end else begin
      $display("SCAN_SHIFT PASS");
    end
    $finish;
  end

endmodule
