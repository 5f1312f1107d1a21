`timescale 1ns/1ps

// Scan capture on the partition, against the RTL's next state
module scan_capture_quad_tb;

  // MAP_CHAINS, FLOPS, PATTERNS and the other sizes of the patterns
  `include "capture_sizes.svh"

  localparam int CHAINS = rrf_pkg::QUAD_SCAN_CHAINS;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic in_valid;
  logic [14:0] in_data;
  logic cand_ready;
  logic [7:0] threshold;
  logic bist_start;

  rrf_quad dut (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(),
    .in_data(in_data),
    .cand_valid(),
    .cand_ready(cand_ready),
    .cand_data(),
    .threshold(threshold),
    .bist_start(bist_start),
    .bist_done(),
    .bist_fail(),
    .cleared(),
    .hit_dropped(),
    .triplet_issued(),
    .vote_done()
  );

  task automatic apply_inputs(logic [INPUT_BITS-1:0] values);
    {bist_start, threshold, cand_ready, in_data, in_valid} = values[25:0];
  endtask

  `include "scan_capture.svh"

endmodule
