// Circle solver: circumcircle of three hits, binned into a center and radius vote.
module rrf_circle_solver #(
  parameter int RECIP_BITS = 12
) (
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vote_valid <= 1'b0;
    end else begin
      vote_valid <= 1'b0;
    end
  end

  assign vote_center_x = '0;
  assign vote_center_y = '0;
  assign vote_radius = '0;
  assign busy = vote_valid;

endmodule
