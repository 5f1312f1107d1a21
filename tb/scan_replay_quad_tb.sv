`timescale 1ns/1ps

// Exported scan patterns replayed on the partition
module scan_replay_quad_tb;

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

  task automatic set_input(string port, logic [31:0] value);
    case (port)
      "bist_start": bist_start = value[$bits(bist_start) - 1:0];
      "threshold": threshold = value[$bits(threshold) - 1:0];
      "cand_ready": cand_ready = value[$bits(cand_ready) - 1:0];
      "in_data": in_data = value[$bits(in_data) - 1:0];
      "in_valid": in_valid = value[$bits(in_valid) - 1:0];
      default: $fatal(1, "no input %s", port);
    endcase
  endtask

  task automatic clear_inputs();
    {bist_start, threshold, cand_ready, in_data, in_valid} = '0;
  endtask

  `include "scan_replay.svh"

endmodule
