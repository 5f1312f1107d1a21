// The circle solver beside a copy that takes arbitrary hits while
// triplet_valid is low, compared over one window of 13 cycles.

module solver_pair (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,
  input  logic                triplet_valid,
  input  rrf_pkg::local_hit_t triplet_hit0,
  input  rrf_pkg::local_hit_t triplet_hit1,
  input  rrf_pkg::local_hit_t triplet_hit2,
  input  rrf_pkg::local_hit_t junk_hit0,
  input  rrf_pkg::local_hit_t junk_hit1,
  input  rrf_pkg::local_hit_t junk_hit2,
  output logic                same
);

  logic       valid_original;
  logic [3:0] x_original;
  logic [3:0] y_original;
  logic [3:0] radius_original;
  logic       busy_original;
  logic       valid_junk;
  logic [3:0] x_junk;
  logic [3:0] y_junk;
  logic [3:0] radius_junk;
  logic       busy_junk;

  rrf_circle_solver u_original (
    .clk, .rst_n, .flush, .triplet_valid, .triplet_hit0, .triplet_hit1, .triplet_hit2,
    .vote_valid(valid_original), .vote_center_x(x_original), .vote_center_y(y_original),
    .vote_radius(radius_original), .busy(busy_original)
  );

  rrf_circle_solver u_junk (
    .clk, .rst_n, .flush, .triplet_valid,
    .triplet_hit0(triplet_valid ? triplet_hit0 : junk_hit0),
    .triplet_hit1(triplet_valid ? triplet_hit1 : junk_hit1),
    .triplet_hit2(triplet_valid ? triplet_hit2 : junk_hit2),
    .vote_valid(valid_junk), .vote_center_x(x_junk), .vote_center_y(y_junk),
    .vote_radius(radius_junk), .busy(busy_junk)
  );

  assign same = valid_junk == valid_original && busy_junk == busy_original
                && (!valid_original || (x_junk == x_original && y_junk == y_original
                                        && radius_junk == radius_original));

endmodule

// Both solvers start from any state and the window is unrolled from it. The
// vote and busy of the last cycle depend only on the hits of cycles 0 to 3
// through the wide products, so triplet_valid is fixed in those four cycles
// (one case per value) and the two copies of those products merge. With
// RESET_FIRST, reset is taken in cycle 0 and every cycle is compared, which
// covers the first cycles after reset.
module solver_window #(
  parameter logic [3:0] FIXED_VALID = 4'd0,
  parameter bit         RESET_FIRST = 1'b0
) (
  input  logic                clk,
  input  logic                rst_n_in,
  input  logic                flush,
  input  logic                triplet_valid_in,
  input  rrf_pkg::local_hit_t triplet_hit0,
  input  rrf_pkg::local_hit_t triplet_hit1,
  input  rrf_pkg::local_hit_t triplet_hit2,
  input  rrf_pkg::local_hit_t junk_hit0,
  input  rrf_pkg::local_hit_t junk_hit1,
  input  rrf_pkg::local_hit_t junk_hit2,
  output logic                differ
);

  logic [3:0] cycle = 4'd0;
  always_ff @(posedge clk) if (cycle != 4'd15) cycle <= cycle + 4'd1;

  logic rst_n;
  logic triplet_valid;
  assign rst_n = (RESET_FIRST && cycle == 4'd0) ? 1'b0 : rst_n_in;
  assign triplet_valid = (cycle < 4'd4) ? FIXED_VALID[cycle[1:0]] : triplet_valid_in;

  logic same;

  solver_pair u_pair (
    .clk, .rst_n, .flush, .triplet_valid, .triplet_hit0, .triplet_hit1, .triplet_hit2,
    .junk_hit0, .junk_hit1, .junk_hit2, .same
  );

  assign differ = (RESET_FIRST ? (cycle <= 4'd12) : (cycle == 4'd12)) & ~same;

endmodule
