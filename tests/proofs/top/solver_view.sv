// The circle solver's vote with its fields zeroed while vote_valid is low,
// for the original and for a mutant copy.

module solver_view (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                triplet_valid,
  input  rrf_pkg::local_hit_t triplet_hit0,
  input  rrf_pkg::local_hit_t triplet_hit1,
  input  rrf_pkg::local_hit_t triplet_hit2,
  output logic                vote_valid,
  output logic [11:0]         vote,
  output logic                busy
);

  logic [3:0] center_x;
  logic [3:0] center_y;
  logic [3:0] radius;

  rrf_circle_solver u_solver (
    .clk, .rst_n, .flush, .triplet_valid, .triplet_hit0, .triplet_hit1, .triplet_hit2, .vote_valid,
    .vote_center_x(center_x), .vote_center_y(center_y), .vote_radius(radius), .busy
  );

  assign vote = vote_valid ? {center_x, center_y, radius} : 12'd0;

endmodule

module solver_view_mutant (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                triplet_valid,
  input  rrf_pkg::local_hit_t triplet_hit0,
  input  rrf_pkg::local_hit_t triplet_hit1,
  input  rrf_pkg::local_hit_t triplet_hit2,
  output logic                vote_valid,
  output logic [11:0]         vote,
  output logic                busy
);

  logic [3:0] center_x;
  logic [3:0] center_y;
  logic [3:0] radius;

  rrf_circle_solver_mutant u_solver (
    .clk, .rst_n, .flush, .triplet_valid, .triplet_hit0, .triplet_hit1, .triplet_hit2, .vote_valid,
    .vote_center_x(center_x), .vote_center_y(center_y), .vote_radius(radius), .busy
  );

  assign vote = vote_valid ? {center_x, center_y, radius} : 12'd0;

endmodule
