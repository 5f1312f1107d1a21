// The partition around the cluster finder, for the property that sweep data
// reaches the finder only while it is in SWEEP. The
// memories, the hit store, the triplet generator, the solver and the BIST
// engine are left out, so their outputs are free, which covers every way they
// can behave. The run starts in reset and keeps scan_en low.
module quad_sweep_order (
  input logic                                  clk,
  input logic                                  rst_n,
  input logic                                  scan_en,
  input logic                                  test_mode,
  input logic [rrf_pkg::QUAD_SCAN_CHAINS-1:0]  scan_in,
  input logic                                  in_valid,
  input logic [14:0]                           in_data,
  input logic                                  cand_ready,
  input logic [7:0]                            threshold,
  input logic                                  bist_start
);

  rrf_quad dut (
    .clk(clk), .rst_n(rst_n), .scan_en(scan_en), .test_mode(test_mode), .scan_in(scan_in), .scan_out(),
    .in_valid(in_valid), .in_ready(), .in_data(in_data), .cand_valid(), .cand_ready(cand_ready),
    .cand_data(), .threshold(threshold), .bist_start(bist_start), .bist_done(), .bist_fail(),
    .cleared(), .hit_dropped(), .triplet_issued(), .vote_done()
  );

  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) assume (!rst_n);
    assume (!scan_en);
  end

  // Invariants for the induction. A started finder, a busy recount and their
  // end pulses lie inside the back-end phase, whose clock gate is open, and
  // only one of them at a time.
  logic finder_busy;
  logic recount_busy;
  assign finder_busy = dut.u_cluster.state != 2'd0;
  assign recount_busy = dut.u_recount.state != 4'd0;

  logic back_phase;
  assign back_phase = dut.back_state == 2'd3;

  always_comb begin
    if (dut.rst_sync_n) begin
      if (back_phase) assert (dut.back_clock_on);
      if (!back_phase) assert (!finder_busy && !recount_busy && !dut.cluster_start && !dut.u_cluster.done && !dut.u_recount.done);
      if (dut.cluster_start) assert (!finder_busy && !recount_busy && !dut.u_cluster.done && !dut.u_recount.done);
      if (finder_busy) assert (!recount_busy && !dut.u_cluster.done && !dut.u_recount.done);
      if (dut.u_cluster.done) assert (!recount_busy && !dut.u_recount.done);
      if (recount_busy) assert (!dut.u_recount.done);
    end
  end

  // Sweep words in SWEEP. The centers shifted and on their way equal two for
  // every four words that the finder has taken, so the finder leaves SWEEP
  // only after the last of the 512 words.
  logic [9:0] issued;
  logic [9:0] in_flight;
  logic [9:0] received;
  logic [9:0] decided;
  logic [9:0] centers;
  assign issued = dut.u_cluster.sweep_read ? {1'b0, dut.u_cluster.sweep_addr} : 10'd512;
  assign in_flight = 10'(dut.u_vote_accum.sweep_request) + 10'(dut.u_vote_accum.sweep_clear) +
                     10'(dut.u_vote_accum.sweep_return);
  assign received = issued - in_flight;
  assign decided = received - 10'(dut.u_cluster.local_valid);
  assign centers = 10'(dut.u_cluster.shift_count) + 10'(dut.u_cluster.center_valid) +
                   10'(dut.u_cluster.odd_waiting) + 10'({dut.u_cluster.pair_valid, 1'b0});

  always_comb begin
    if (dut.rst_sync_n) begin
      if (dut.u_cluster.state == 2'd1) begin
        assert (issued >= in_flight);
        assert (received >= 10'(dut.u_cluster.local_valid));
        assert (dut.u_cluster.word_index == received[1:0]);
        if (dut.u_cluster.local_valid) assert (dut.u_cluster.local_index == 2'(received - 10'd1));
        if (dut.u_cluster.pair_valid) assert (decided[1:0] == 2'd0);
        if (dut.u_cluster.odd_waiting) assert (dut.u_cluster.center_valid && !dut.u_cluster.pair_valid);
        assert (centers == {decided[9:2], 1'b0});
      end else begin
        assert (!dut.u_cluster.sweep_read && in_flight == 10'd0);
        assert (!dut.u_cluster.local_valid && !dut.u_cluster.pair_valid && !dut.u_cluster.center_valid &&
                !dut.u_cluster.odd_waiting);
      end
    end
  end

endmodule
