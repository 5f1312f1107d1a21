`timescale 1ns/1ps

// Scan capture on the top with its partitions, against the RTL's next state
module scan_capture_top_tb;

  // MAP_CHAINS, FLOPS, PATTERNS and the other sizes of the patterns
  `include "capture_sizes.svh"

  localparam int CHAINS = rrf_pkg::SCAN_CHAINS;

  logic clk;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [31:0] hit_data;
  logic hit_sop;
  logic hit_eop;
  logic hit_valid;
  logic ring_ready;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;

  rrf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hit_data(hit_data),
    .hit_sop(hit_sop),
    .hit_eop(hit_eop),
    .hit_valid(hit_valid),
    .hit_ready(),
    .ring_data(),
    .ring_valid(),
    .ring_ready(ring_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(),
    .reg_ack(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  task automatic apply_inputs(logic [INPUT_BITS-1:0] values);
    {reg_wdata, reg_addr, reg_we, reg_req, ring_ready, hit_valid, hit_eop, hit_sop, hit_data} = values[77:0];
  endtask

  `include "scan_capture.svh"

endmodule
