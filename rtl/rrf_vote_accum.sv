// Vote accumulator: read-modify-write of the two vote banks, clearing pass and sweep port.
module rrf_vote_accum (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  input  logic                vote_valid,
  input  logic [3:0]          vote_center_x,
  input  logic [3:0]          vote_center_y,
  input  logic [3:0]          vote_radius,

  input  logic                clear_start,
  output logic                cleared,
  output logic                idle,

  // sweep from the cluster finder
  input  logic                sweep_read,
  input  logic [8:0]          sweep_addr,
  output logic                sweep_data_valid,
  output logic [31:0]         sweep_even_word,
  output logic [31:0]         sweep_odd_word,

  output rrf_pkg::sram_port_t even_a,
  output rrf_pkg::sram_port_t even_b,
  output rrf_pkg::sram_port_t odd_a,
  output rrf_pkg::sram_port_t odd_b,
  input  logic [31:0]         even_a_rdata,
  input  logic [31:0]         even_b_rdata,
  input  logic [31:0]         odd_a_rdata,
  input  logic [31:0]         odd_b_rdata
);

  assign cleared = 1'b1;
  assign idle = 1'b1;
  assign sweep_data_valid = 1'b0;
  assign sweep_even_word = even_b_rdata;
  assign sweep_odd_word = odd_b_rdata;
  assign even_a = '0;
  assign even_b = '0;
  assign odd_a = '0;
  assign odd_b = '0;

endmodule
