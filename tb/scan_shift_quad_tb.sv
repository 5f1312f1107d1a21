`timescale 1ns/1ps

// Scan shift through every chain of the partition's layout netlist
module scan_shift_quad_tb;

  // chain lengths from the scan map, as MAP_CHAINS and MAP_LENGTHS
  `include "scan_lengths.svh"

  localparam int CHAINS = rrf_pkg::QUAD_SCAN_CHAINS;
  localparam int MARGIN = 64;
  localparam real PERIOD_NS = 40.0;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  rrf_quad dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(15'd0),
    .cand_valid(),
    .cand_ready(1'b0),
    .cand_data(),
    .threshold(8'd0),
    .bist_start(1'b0),
    .bist_done(),
    .bist_fail(),
    .cleared(),
    .hit_dropped(),
    .triplet_issued(),
    .vote_done()
  );

  // pattern source, one xorshift stream a chain
  function automatic logic [31:0] next_state(logic [31:0] state);
    logic [31:0] value;
    value = state ^ (state << 13);
    value = value ^ (value >> 17);
    value = value ^ (value << 5);
    return value;
  endfunction

  int longest;
  int cycles;
  int passed;
  int failed;
  int checked [CHAINS];
  int mismatches [CHAINS];
  logic [31:0] state [CHAINS];
  logic pattern [CHAINS][$];

  initial begin
    clk = 1'b0;
    rst_n = 1'b1;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;

    // A netlist with other scan ports than the package would still run, with
    // the extra bits open, so its width is checked first.
    if ($bits(dut.scan_in) != CHAINS || $bits(dut.scan_out) != CHAINS) begin
      $fatal(1, "the netlist has %0d scan chains, the package %0d", $bits(dut.scan_out), CHAINS);
    end

    // lengths from the map
    if (MAP_CHAINS != CHAINS) begin
      $error("scan map lists %0d chains, the netlist has %0d", MAP_CHAINS, CHAINS);
    end
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain >= MAP_CHAINS || MAP_LENGTHS[chain] <= 0) begin
        $error("chain %0d is missing from the scan map", chain);
      end else if (MAP_LENGTHS[chain] > longest) begin
        longest = MAP_LENGTHS[chain];
      end
      state[chain] = 32'h9E37_79B9 ^ (32'(chain + 1) * 32'h0101_0101);
      checked[chain] = 0;
      mismatches[chain] = 0;
    end
    cycles = longest + MARGIN;

    // shift
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        state[chain] = next_state(state[chain]);
        pattern[chain].push_back(state[chain][0]);
        scan_in[chain] = state[chain][0];
      end
      #(PERIOD_NS / 2);
      clk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;

      // after edge k the last flop of a chain of length L holds the bit that
      // went in at edge k - L + 1
      for (int chain = 0; chain < CHAINS && chain < MAP_CHAINS; chain++) begin
        if (MAP_LENGTHS[chain] > 0 && cycle >= MAP_LENGTHS[chain] - 1) begin
          checked[chain]++;
          if (scan_out[chain] !== pattern[chain][cycle - MAP_LENGTHS[chain] + 1]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("chain %0d: scan_out %b at shift %0d, expected %b", chain, scan_out[chain],
                       cycle + 1, pattern[chain][cycle - MAP_LENGTHS[chain] + 1]);
            end
          end
        end
      end
    end

    // summary
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (chain < MAP_CHAINS && MAP_LENGTHS[chain] > 0 && mismatches[chain] == 0 && checked[chain] > MARGIN) begin
        passed++;
        $display("chain %0d: length %0d, %0d bits checked, pass", chain, MAP_LENGTHS[chain], checked[chain]);
      end else begin
        failed++;
        $display("chain %0d: length %0d, %0d bits checked, %0d wrong, FAIL", chain,
                 chain < MAP_CHAINS ? MAP_LENGTHS[chain] : 0, checked[chain], mismatches[chain]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "scan shift failed on %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
