// March C- engine for the three macros of a partition.
module rrf_quad_bist (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  output logic                        active,
  output logic                        done,
  output logic [2:0]                  fail,
  output rrf_pkg::bist_port_t [2:0]   ram_bist,
  input  logic [2:0][31:0]            ram_a_rdata,
  input  logic [2:0][31:0]            ram_b_rdata
);

  assign active = 1'b0;
  assign done = 1'b0;
  assign fail = '0;
  assign ram_bist = '0;

endmodule
