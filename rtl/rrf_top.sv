// Muscatel-RRF core: the distributor, sorter, registers and BIST controller in
// the spine, and the four quadrant partitions (index 0 sw, 1 se, 2 nw, 3 ne).
module rrf_top (
  input  logic                             clk,
  input  logic                             rst_n,

  input  logic [31:0]                      hit_data,
  input  logic                             hit_sop,
  input  logic                             hit_eop,
  input  logic                             hit_valid,
  output logic                             hit_ready,

  output logic [31:0]                      ring_data,
  output logic                             ring_valid,
  input  logic                             ring_ready,

  input  logic                             reg_req,
  input  logic                             reg_we,
  input  logic [7:0]                       reg_addr,
  input  logic [31:0]                      reg_wdata,
  output logic [31:0]                      reg_rdata,
  output logic                             reg_ack,

  input  logic                             scan_en,
  input  logic                             test_mode,
  // the top's own chains are stitched in layout
  // verilator lint_off UNUSEDSIGNAL
  input  logic [rrf_pkg::SCAN_CHAINS-1:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [rrf_pkg::SCAN_CHAINS-1:0]  scan_out
);

  import rrf_pkg::*;

  // reset of the spine
  logic rst_sync_n;

  rrf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(rst_sync_n)
  );

  // partition ports, index q
  logic [3:0]       quad_in_valid;
  logic [3:0]       quad_in_ready;
  logic [3:0][14:0] quad_in_data;
  logic [3:0]       quad_cand_valid;
  logic [3:0]       quad_cand_ready;
  logic [3:0][40:0] quad_cand_data;
  logic [3:0]       quad_bist_done;
  logic [3:0][2:0]  quad_bist_fail;
  logic [3:0]       quad_cleared;
  logic [3:0]       quad_hit_dropped;
  logic [3:0]       quad_triplet_issued;
  logic [3:0]       quad_vote_done;
  logic [3:0][QUAD_SCAN_CHAINS-1:0] quad_scan_in;
  logic [3:0][QUAD_SCAN_CHAINS-1:0] quad_scan_out;

  logic [7:0] threshold;
  logic       quad_bist_start;

  // scan chains: the top's own first, then sw, se, nw, ne
  assign quad_scan_in = scan_in[SCAN_CHAINS-1:TOP_SCAN_CHAINS];
  assign scan_out = {quad_scan_out, {TOP_SCAN_CHAINS{1'b0}}};

  // BIST handshakes and counter pulses
  logic       drain;
  logic       drained;
  logic       hold;
  logic       at_boundary;
  logic       flush;
  logic       bist_start;
  logic       bist_request;
  logic       bist_busy;
  logic       bist_done;
  logic [11:0] bist_fail;
  logic       core_ready;

  logic       event_accepted;
  logic [1:0] hits_accepted;
  logic [1:0] hits_masked;
  logic       protocol_error;
  logic       event_closed;
  logic       ring_record_sent;
  logic       dropped_record_sent;

  rrf_distributor u_distributor (
    .clk(clk),
    .rst_n(rst_sync_n),
    .hit_data(hit_data),
    .hit_sop(hit_sop),
    .hit_eop(hit_eop),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .quad_valid(quad_in_valid),
    .quad_ready(quad_in_ready),
    .quad_data(quad_in_data),
    .quad_cleared(quad_cleared),
    .drain(drain),
    .drained(drained),
    .flush(flush),
    .event_accepted(event_accepted),
    .hits_accepted(hits_accepted),
    .hits_masked(hits_masked),
    .protocol_error(protocol_error)
  );

  // The sorter keeps closing events until the input has stopped. Holding it
  // earlier could leave a partition with candidates that nobody takes, and so
  // with no free hit buffer for the words that end the open event.
  logic sorter_hold;

  assign sorter_hold = hold & drained;

  rrf_sorter u_sorter (
    .clk(clk),
    .rst_n(rst_sync_n),
    .cand_valid(quad_cand_valid),
    .cand_ready(quad_cand_ready),
    .cand_data(quad_cand_data),
    .event_accepted(event_accepted),
    .hold(sorter_hold),
    .at_boundary(at_boundary),
    .flush(flush),
    .ring_valid(ring_valid),
    .ring_ready(ring_ready),
    .ring_data(ring_data),
    .event_closed(event_closed),
    .ring_record_sent(ring_record_sent),
    .dropped_record_sent(dropped_record_sent)
  );

  rrf_regs u_regs (
    .clk(clk),
    .rst_n(rst_sync_n),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .threshold(threshold),
    .bist_start(bist_start),
    .bist_request(bist_request),
    .bist_busy(bist_busy),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .core_ready(core_ready),
    .event_accepted(event_accepted),
    .hits_accepted(hits_accepted),
    .hits_masked(hits_masked),
    .protocol_error(protocol_error),
    .event_closed(event_closed),
    .ring_record_sent(ring_record_sent),
    .dropped_record_sent(dropped_record_sent),
    .quad_hit_dropped(quad_hit_dropped),
    .quad_triplet_issued(quad_triplet_issued),
    .quad_vote_done(quad_vote_done)
  );

  rrf_bist_ctrl u_bist_ctrl (
    .clk(clk),
    .rst_n(rst_sync_n),
    .start(bist_start),
    .request(bist_request),
    .busy(bist_busy),
    .done(bist_done),
    .fail(bist_fail),
    .core_ready(core_ready),
    .drain(drain),
    .drained(drained),
    .hold(hold),
    .at_boundary(at_boundary),
    .flush(flush),
    .quad_bist_start(quad_bist_start),
    .quad_bist_done(quad_bist_done),
    .quad_bist_fail(quad_bist_fail),
    .quad_cleared(quad_cleared)
  );

  // partitions
  rrf_quad u_quad_sw (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(quad_scan_in[0]),
    .scan_out(quad_scan_out[0]),
    .in_valid(quad_in_valid[0]),
    .in_ready(quad_in_ready[0]),
    .in_data(quad_in_data[0]),
    .cand_valid(quad_cand_valid[0]),
    .cand_ready(quad_cand_ready[0]),
    .cand_data(quad_cand_data[0]),
    .threshold(threshold),
    .bist_start(quad_bist_start),
    .bist_done(quad_bist_done[0]),
    .bist_fail(quad_bist_fail[0]),
    .cleared(quad_cleared[0]),
    .hit_dropped(quad_hit_dropped[0]),
    .triplet_issued(quad_triplet_issued[0]),
    .vote_done(quad_vote_done[0])
  );

  rrf_quad u_quad_se (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(quad_scan_in[1]),
    .scan_out(quad_scan_out[1]),
    .in_valid(quad_in_valid[1]),
    .in_ready(quad_in_ready[1]),
    .in_data(quad_in_data[1]),
    .cand_valid(quad_cand_valid[1]),
    .cand_ready(quad_cand_ready[1]),
    .cand_data(quad_cand_data[1]),
    .threshold(threshold),
    .bist_start(quad_bist_start),
    .bist_done(quad_bist_done[1]),
    .bist_fail(quad_bist_fail[1]),
    .cleared(quad_cleared[1]),
    .hit_dropped(quad_hit_dropped[1]),
    .triplet_issued(quad_triplet_issued[1]),
    .vote_done(quad_vote_done[1])
  );

  rrf_quad u_quad_nw (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(quad_scan_in[2]),
    .scan_out(quad_scan_out[2]),
    .in_valid(quad_in_valid[2]),
    .in_ready(quad_in_ready[2]),
    .in_data(quad_in_data[2]),
    .cand_valid(quad_cand_valid[2]),
    .cand_ready(quad_cand_ready[2]),
    .cand_data(quad_cand_data[2]),
    .threshold(threshold),
    .bist_start(quad_bist_start),
    .bist_done(quad_bist_done[2]),
    .bist_fail(quad_bist_fail[2]),
    .cleared(quad_cleared[2]),
    .hit_dropped(quad_hit_dropped[2]),
    .triplet_issued(quad_triplet_issued[2]),
    .vote_done(quad_vote_done[2])
  );

  rrf_quad u_quad_ne (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(quad_scan_in[3]),
    .scan_out(quad_scan_out[3]),
    .in_valid(quad_in_valid[3]),
    .in_ready(quad_in_ready[3]),
    .in_data(quad_in_data[3]),
    .cand_valid(quad_cand_valid[3]),
    .cand_ready(quad_cand_ready[3]),
    .cand_data(quad_cand_data[3]),
    .threshold(threshold),
    .bist_start(quad_bist_start),
    .bist_done(quad_bist_done[3]),
    .bist_fail(quad_bist_fail[3]),
    .cleared(quad_cleared[3]),
    .hit_dropped(quad_hit_dropped[3]),
    .triplet_issued(quad_triplet_issued[3]),
    .vote_done(quad_vote_done[3])
  );

endmodule
