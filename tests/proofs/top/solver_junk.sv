// The circle solver fed arbitrary hits while triplet_valid is low. The
// junk hits are left undriven, so the miter makes them free inputs.
module rrf_circle_solver_mutant (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                triplet_valid,
  input  rrf_pkg::local_hit_t triplet_hit0,
  input  rrf_pkg::local_hit_t triplet_hit1,
  input  rrf_pkg::local_hit_t triplet_hit2,
  output logic                vote_valid,
  output logic [3:0]          vote_center_x,
  output logic [3:0]          vote_center_y,
  output logic [3:0]          vote_radius,
  output logic                busy
);

  rrf_pkg::local_hit_t junk_hit0;
  rrf_pkg::local_hit_t junk_hit1;
  rrf_pkg::local_hit_t junk_hit2;

  rrf_circle_solver u_solver (
    .clk, .rst_n, .flush, .triplet_valid,
    .triplet_hit0(triplet_valid ? triplet_hit0 : junk_hit0),
    .triplet_hit1(triplet_valid ? triplet_hit1 : junk_hit1),
    .triplet_hit2(triplet_valid ? triplet_hit2 : junk_hit2),
    .vote_valid, .vote_center_x, .vote_center_y, .vote_radius, .busy
  );

endmodule
