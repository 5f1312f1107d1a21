// rrf_quad with the offer watch on its pins
module quad_offer (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [rrf_pkg::QUAD_SCAN_CHAINS-1:0]  scan_in,
  input  logic                                  in_valid,
  input  logic [14:0]                           in_data,
  input  logic                                  cand_ready,
  input  logic [7:0]                            threshold,
  input  logic                                  bist_start,
  output logic                                  window_broken,
  output logic                                  cleared_broken
);

  logic [rrf_pkg::QUAD_SCAN_CHAINS-1:0] scan_out;
  logic        in_ready;
  logic        cand_valid;
  logic [40:0] cand_data;
  logic        bist_done;
  logic [2:0]  bist_fail;
  logic        cleared;
  logic        hit_dropped;
  logic        triplet_issued;
  logic        vote_done;

  rrf_quad u_quad (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .in_data(in_data),
    .cand_valid(cand_valid),
    .cand_ready(cand_ready),
    .cand_data(cand_data),
    .threshold(threshold),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .cleared(cleared),
    .hit_dropped(hit_dropped),
    .triplet_issued(triplet_issued),
    .vote_done(vote_done)
  );

  offer_watch u_watch (
    .clk(clk),
    .rst_n(rst_n),
    .bist_start(bist_start),
    .in_valid(in_valid),
    .cand_valid(cand_valid),
    .cleared(cleared),
    .window_broken(window_broken),
    .cleared_broken(cleared_broken)
  );

endmodule
