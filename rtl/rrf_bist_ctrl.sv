// Core-wide BIST sequence.
module rrf_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // register side
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [11:0] fail,
  output logic        core_ready,

  // distributor and sorter
  output logic        drain,
  input  logic        drained,
  output logic        hold,
  input  logic        at_boundary,
  output logic        flush,

  // partitions, index q (bits 3q + m for the fail vector)
  output logic        quad_bist_start,
  input  logic [3:0]  quad_bist_done,
  input  logic [11:0] quad_bist_fail,
  input  logic [3:0]  quad_cleared
);

  assign busy = 1'b0;
  assign done = 1'b0;
  assign fail = '0;
  assign core_ready = 1'b0;
  assign drain = 1'b0;
  assign hold = 1'b0;
  assign flush = 1'b0;
  assign quad_bist_start = 1'b0;

endmodule
