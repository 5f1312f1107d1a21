// The triplet generator's outputs with the hits zeroed while triplet_valid is
// low, for the original and for a mutant copy.

module generator_view (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             flush,
  input  logic                             start,
  input  logic                             buffer,
  input  logic [rrf_pkg::CELLS-1:0][2:0]   counts,
  output rrf_pkg::sram_port_t              ram_b,
  input  logic [31:0]                      ram_b_rdata,
  output logic                             triplet_valid,
  output rrf_pkg::local_hit_t              triplet_hit0,
  output rrf_pkg::local_hit_t              triplet_hit1,
  output rrf_pkg::local_hit_t              triplet_hit2,
  output logic                             done
);

  rrf_pkg::local_hit_t hit0;
  rrf_pkg::local_hit_t hit1;
  rrf_pkg::local_hit_t hit2;

  rrf_triplet_gen u_generator (
    .clk, .rst_n, .flush, .start, .buffer, .counts, .ram_b, .ram_b_rdata, .triplet_valid,
    .triplet_hit0(hit0), .triplet_hit1(hit1), .triplet_hit2(hit2), .done
  );

  assign triplet_hit0 = triplet_valid ? hit0 : '0;
  assign triplet_hit1 = triplet_valid ? hit1 : '0;
  assign triplet_hit2 = triplet_valid ? hit2 : '0;

endmodule

module generator_view_mutant (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             flush,
  input  logic                             start,
  input  logic                             buffer,
  input  logic [rrf_pkg::CELLS-1:0][2:0]   counts,
  output rrf_pkg::sram_port_t              ram_b,
  input  logic [31:0]                      ram_b_rdata,
  output logic                             triplet_valid,
  output rrf_pkg::local_hit_t              triplet_hit0,
  output rrf_pkg::local_hit_t              triplet_hit1,
  output rrf_pkg::local_hit_t              triplet_hit2,
  output logic                             done
);

  rrf_pkg::local_hit_t hit0;
  rrf_pkg::local_hit_t hit1;
  rrf_pkg::local_hit_t hit2;

  rrf_triplet_gen_mutant u_generator (
    .clk, .rst_n, .flush, .start, .buffer, .counts, .ram_b, .ram_b_rdata, .triplet_valid,
    .triplet_hit0(hit0), .triplet_hit1(hit1), .triplet_hit2(hit2), .done
  );

  assign triplet_hit0 = triplet_valid ? hit0 : '0;
  assign triplet_hit1 = triplet_valid ? hit1 : '0;
  assign triplet_hit2 = triplet_valid ? hit2 : '0;

endmodule
