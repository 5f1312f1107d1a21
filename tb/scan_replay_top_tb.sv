`timescale 1ns/1ps

// Exported scan patterns replayed on the top with its partitions
module scan_replay_top_tb;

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

  task automatic set_input(string port, logic [31:0] value);
    case (port)
      "reg_wdata": reg_wdata = value[$bits(reg_wdata) - 1:0];
      "reg_addr": reg_addr = value[$bits(reg_addr) - 1:0];
      "reg_we": reg_we = value[$bits(reg_we) - 1:0];
      "reg_req": reg_req = value[$bits(reg_req) - 1:0];
      "ring_ready": ring_ready = value[$bits(ring_ready) - 1:0];
      "hit_valid": hit_valid = value[$bits(hit_valid) - 1:0];
      "hit_eop": hit_eop = value[$bits(hit_eop) - 1:0];
      "hit_sop": hit_sop = value[$bits(hit_sop) - 1:0];
      "hit_data": hit_data = value[$bits(hit_data) - 1:0];
      default: $fatal(1, "no input %s", port);
    endcase
  endtask

  task automatic clear_inputs();
    {reg_wdata, reg_addr, reg_we, reg_req, ring_ready, hit_valid, hit_eop, hit_sop, hit_data} = '0;
  endtask

  `include "scan_replay.svh"

endmodule
