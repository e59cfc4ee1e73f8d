// Scan shift driver

module scan_shift_driver #(
  parameter string LEVEL = "iwf_chan",
  parameter int    WIDTH = 24
) (
  output logic             clk,
  output logic [WIDTH-1:0] scan_in,
  input  logic [WIDTH-1:0] scan_out
);
  timeunit 1ns;
  timeprecision 1ps;

  import scan_shift_table::*;

  localparam real PERIOD = 5.000;
  localparam int PATTERN_BITS = 64;
  localparam int PROGRESS_CYCLES = 200;

  bit pattern [CHAINS][$];
  int expected [CHAINS];
  int first_known [CHAINS];
  int agree [CHAINS];
  int agree_inverted [CHAINS];
  int longest;
  int cycles;
  int passed;
  int failed;

  // Fill a chain's pattern from a 16-bit LFSR seeded by its port
  function automatic void make_pattern(int chain, int bits);
    logic [15:0] lfsr;
    lfsr = 16'hACE1 ^ 16'(PORT[chain] * 40503);
    for (int step = 0; step < bits; step++) begin
      pattern[chain].push_back(lfsr[0]);
      lfsr = {lfsr[0] ^ lfsr[2] ^ lfsr[3] ^ lfsr[5], lfsr[15:1]};
    end
  endfunction

  initial begin
    clk = 1'b0;
    scan_in = '0;

    // Expect each pattern after the traced length, or the reported one where the trace broke
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      expected[chain] = LENGTH[chain] > 0 ? LENGTH[chain] : STITCHED[chain];
      longest = expected[chain] > longest ? expected[chain] : longest;
      first_known[chain] = -1;
    end
    cycles = longest + PATTERN_BITS;
    for (int chain = 0; chain < CHAINS; chain++) begin
      make_pattern(chain, cycles);
    end
    $display("scan_shift: %s: %0d chains, longest %0d flops, %0d shift cycles of %0.1f ns", LEVEL, CHAINS, longest,
             cycles, PERIOD);

    // Sample the outputs, set the inputs, then pulse every clock together
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 4.0);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic out;
        int offset;
        out = scan_out[PORT[chain]];
        offset = cycle - expected[chain];
        if (first_known[chain] < 0 && !$isunknown(out)) begin
          first_known[chain] = cycle;
        end
        if (offset >= 0 && offset < PATTERN_BITS) begin
          if (out === (pattern[chain][offset] ^ PARITY[chain])) begin
            agree[chain]++;
          end
          if (out === (pattern[chain][offset] ^ !PARITY[chain])) begin
            agree_inverted[chain]++;
          end
        end
        scan_in[PORT[chain]] = pattern[chain][cycle];
      end
      #(PERIOD / 4.0);
      clk = 1'b1;
      #(PERIOD / 2.0);
      clk = 1'b0;
      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("scan_shift: %s: cycle %0d of %0d", LEVEL, cycle + 1, cycles);
      end
    end

    // Judge each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      string shifted;
      name = $sformatf("%s chain %0d scan_out[%0d]", LEVEL, chain, PORT[chain]);
      shifted = $sformatf("after %0d cycles %0d of %0d pattern bits agree, %0d inverted, first known output at cycle %0d",
                          expected[chain], agree[chain], PATTERN_BITS, agree_inverted[chain], first_known[chain]);
      if (LENGTH[chain] == 0) begin
        $display("FAIL %s: trace broken, stitch report %0d flops, %s", name, STITCHED[chain], shifted);
        failed++;
      end else if (LENGTH[chain] != STITCHED[chain]) begin
        $display("FAIL %s: traced %0d flops, stitch report %0d, %s", name, LENGTH[chain], STITCHED[chain], shifted);
        failed++;
      end else if (agree[chain] != PATTERN_BITS) begin
        $display("FAIL %s: %s", name, shifted);
        failed++;
      end else begin
        $display("PASS %s: %0d flops, %s, first known output at cycle %0d", name, LENGTH[chain],
                 PARITY[chain] ? "inverting" : "non-inverting", first_known[chain]);
        passed++;
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan_shift: %s: %0d chains failed", LEVEL, failed);
    end
    $finish;
  end

endmodule
