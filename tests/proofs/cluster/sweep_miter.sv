// The original cluster finder against a copy with one change, each with the
// vote accumulator that serves its sweep, as in the partition. The finders'
// clock passes a clock gate with a free enable, which covers every pattern of
// their unit gate, and both pairs start from one common state in reset.
module sweep_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        flush,
  input logic        finder_clock_on,
  input logic        start,
  input logic [7:0]  threshold,
  input logic        vote_valid,
  input logic [3:0]  vote_center_x,
  input logic [3:0]  vote_center_y,
  input logic [3:0]  vote_radius,
  input logic        clear_start,
  input logic [31:0] even_a_rdata,
  input logic [31:0] even_b_rdata,
  input logic [31:0] odd_a_rdata,
  input logic [31:0] odd_b_rdata
);

  logic [35:0] gold_out;
  logic [35:0] gate_out;
  logic finder_clk;
  logic gold_sweep_read;
  logic gate_sweep_read;
  logic [8:0] gold_sweep_addr;
  logic [8:0] gate_sweep_addr;
  logic gold_sweep_data_valid;
  logic gate_sweep_data_valid;
  logic [31:0] gold_sweep_even_word;
  logic [31:0] gate_sweep_even_word;
  logic [31:0] gold_sweep_odd_word;
  logic [31:0] gate_sweep_odd_word;
  rrf_pkg::sram_port_t gold_even_a;
  rrf_pkg::sram_port_t gold_even_b;
  rrf_pkg::sram_port_t gold_odd_a;
  rrf_pkg::sram_port_t gold_odd_b;
  rrf_pkg::sram_port_t gate_even_a;
  rrf_pkg::sram_port_t gate_even_b;
  rrf_pkg::sram_port_t gate_odd_a;
  rrf_pkg::sram_port_t gate_odd_b;

  // the finder's unit gate, with a free enable
  rrf_clock_gate finder_gate (.clk(clk), .enable(finder_clock_on), .scan_en(1'b0), .gated_clk(finder_clk));

  rrf_cluster gold_finder (
    .clk(finder_clk), .rst_n(rst_n), .flush(flush), .start(start), .threshold(threshold),
    .sweep_read(gold_sweep_read), .sweep_addr(gold_sweep_addr), .sweep_data_valid(gold_sweep_data_valid),
    .sweep_even_word(gold_sweep_even_word), .sweep_odd_word(gold_sweep_odd_word),
    .cand_valid(gold_out[0]), .cand_center_u(gold_out[7:1]), .cand_center_v(gold_out[14:8]),
    .cand_radius(gold_out[20:15]), .cand_center_x_bin(gold_out[24:21]), .cand_center_y_bin(gold_out[28:25]),
    .cand_radius_bin(gold_out[32:29]), .done(gold_out[33])
  );

  rrf_vote_accum gold_accum (
    .clk(clk), .rst_n(rst_n), .flush(flush), .vote_valid(vote_valid), .vote_center_x(vote_center_x),
    .vote_center_y(vote_center_y), .vote_radius(vote_radius), .clear_start(clear_start),
    .cleared(gold_out[34]), .idle(gold_out[35]),
    .sweep_read(gold_sweep_read), .sweep_addr(gold_sweep_addr), .sweep_data_valid(gold_sweep_data_valid),
    .sweep_even_word(gold_sweep_even_word), .sweep_odd_word(gold_sweep_odd_word),
    .even_a(gold_even_a), .even_b(gold_even_b), .odd_a(gold_odd_a), .odd_b(gold_odd_b),
    .even_a_rdata(even_a_rdata), .even_b_rdata(even_b_rdata), .odd_a_rdata(odd_a_rdata), .odd_b_rdata(odd_b_rdata)
  );

  rrf_cluster_mutant gate_finder (
    .clk(finder_clk), .rst_n(rst_n), .flush(flush), .start(start), .threshold(threshold),
    .sweep_read(gate_sweep_read), .sweep_addr(gate_sweep_addr), .sweep_data_valid(gate_sweep_data_valid),
    .sweep_even_word(gate_sweep_even_word), .sweep_odd_word(gate_sweep_odd_word),
    .cand_valid(gate_out[0]), .cand_center_u(gate_out[7:1]), .cand_center_v(gate_out[14:8]),
    .cand_radius(gate_out[20:15]), .cand_center_x_bin(gate_out[24:21]), .cand_center_y_bin(gate_out[28:25]),
    .cand_radius_bin(gate_out[32:29]), .done(gate_out[33])
  );

  rrf_vote_accum gate_accum (
    .clk(clk), .rst_n(rst_n), .flush(flush), .vote_valid(vote_valid), .vote_center_x(vote_center_x),
    .vote_center_y(vote_center_y), .vote_radius(vote_radius), .clear_start(clear_start),
    .cleared(gate_out[34]), .idle(gate_out[35]),
    .sweep_read(gate_sweep_read), .sweep_addr(gate_sweep_addr), .sweep_data_valid(gate_sweep_data_valid),
    .sweep_even_word(gate_sweep_even_word), .sweep_odd_word(gate_sweep_odd_word),
    .even_a(gate_even_a), .even_b(gate_even_b), .odd_a(gate_odd_a), .odd_b(gate_odd_b),
    .even_a_rdata(even_a_rdata), .even_b_rdata(even_b_rdata), .odd_a_rdata(odd_a_rdata), .odd_b_rdata(odd_b_rdata)
  );

  // one common start state of every register, with reset asserted
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (gold_finder.sweep_read == gate_finder.sweep_read);
      assume (gold_finder.sweep_addr == gate_finder.sweep_addr);
      assume (gold_finder.word_index == gate_finder.word_index);
      assume (gold_finder.local_valid == gate_finder.local_valid);
      assume (gold_finder.pair_valid == gate_finder.pair_valid);
      assume (gold_finder.local_index == gate_finder.local_index);
      assume (gold_finder.local_count == gate_finder.local_count);
      assume (gold_finder.local_lane == gate_finder.local_lane);
      assume (gold_finder.local_word == gate_finder.local_word);
      assume (gold_finder.previous_top == gate_finder.previous_top);
      assume (gold_finder.best == gate_finder.best);
      assume (gold_finder.best_pending == gate_finder.best_pending);
      assume (gold_finder.center_valid == gate_finder.center_valid);
      assume (gold_finder.odd_waiting == gate_finder.odd_waiting);
      assume (gold_finder.center_count == gate_finder.center_count);
      assume (gold_finder.center_radius == gate_finder.center_radius);
      assume (gold_finder.odd_count == gate_finder.odd_count);
      assume (gold_finder.odd_radius == gate_finder.odd_radius);
      assume (gold_finder.count_line == gate_finder.count_line);
      assume (gold_finder.radius_line == gate_finder.radius_line);
      assume (gold_finder.shift_count == gate_finder.shift_count);
      assume (gold_finder.test_index == gate_finder.test_index);
      assume (gold_finder.found_count == gate_finder.found_count);
      assume (gold_finder.found_x == gate_finder.found_x);
      assume (gold_finder.found_y == gate_finder.found_y);
      assume (gold_finder.found_radius == gate_finder.found_radius);
      assume (gold_finder.found_weight == gate_finder.found_weight);
      assume (gold_finder.found_moment_x == gate_finder.found_moment_x);
      assume (gold_finder.found_moment_y == gate_finder.found_moment_y);
      assume (gold_finder.found_negative_x == gate_finder.found_negative_x);
      assume (gold_finder.found_negative_y == gate_finder.found_negative_y);
      assume (gold_finder.found_valid == gate_finder.found_valid);
      assume (gold_finder.ready == gate_finder.ready);
      assume (gold_finder.ready_valid == gate_finder.ready_valid);
      assume (gold_finder.slot == gate_finder.slot);
      assume (gold_finder.slot_valid == gate_finder.slot_valid);
      assume (gold_finder.state == gate_finder.state);
      assume (gold_finder.threshold_full == gate_finder.threshold_full);
      assume (gold_finder.threshold_half == gate_finder.threshold_half);
      assume (gold_finder.threshold_quarter == gate_finder.threshold_quarter);
      assume (gold_finder.emit_index == gate_finder.emit_index);
      assume (gold_finder.cand_valid == gate_finder.cand_valid);
      assume (gold_finder.done == gate_finder.done);
      assume (gold_finder.cand_center_u == gate_finder.cand_center_u);
      assume (gold_finder.cand_center_v == gate_finder.cand_center_v);
      assume (gold_finder.cand_radius == gate_finder.cand_radius);
      assume (gold_finder.cand_center_x_bin == gate_finder.cand_center_x_bin);
      assume (gold_finder.cand_center_y_bin == gate_finder.cand_center_y_bin);
      assume (gold_finder.cand_radius_bin == gate_finder.cand_radius_bin);
      assume (gold_accum.read_stage_valid == gate_accum.read_stage_valid);
      assume (gold_accum.wait_stage_valid == gate_accum.wait_stage_valid);
      assume (gold_accum.write_stage_valid == gate_accum.write_stage_valid);
      assume (gold_accum.read_stage == gate_accum.read_stage);
      assume (gold_accum.wait_stage == gate_accum.wait_stage);
      assume (gold_accum.write_stage == gate_accum.write_stage);
      assume (gold_accum.last_write_valid == gate_accum.last_write_valid);
      assume (gold_accum.older_write_valid == gate_accum.older_write_valid);
      assume (gold_accum.last_write == gate_accum.last_write);
      assume (gold_accum.older_write == gate_accum.older_write);
      assume (gold_accum.sweep_request == gate_accum.sweep_request);
      assume (gold_accum.sweep_request_address == gate_accum.sweep_request_address);
      assume (gold_accum.sweep_clear == gate_accum.sweep_clear);
      assume (gold_accum.sweep_clear_address == gate_accum.sweep_clear_address);
      assume (gold_accum.sweep_return == gate_accum.sweep_return);
      assume (gold_accum.clear_active == gate_accum.clear_active);
      assume (gold_accum.clear_address == gate_accum.clear_address);
      assume (gold_accum.cleared == gate_accum.cleared);
      assume (gold_accum.port_b_even == gate_accum.port_b_even);
      assume (gold_accum.port_b_odd == gate_accum.port_b_odd);
      assume (gold_accum.port_b_address == gate_accum.port_b_address);
    end
  end

  // outputs of the pair, the memory ports included
  always_comb begin
    assert (gold_out == gate_out);
    assert (gold_even_a == gate_even_a);
    assert (gold_even_b == gate_even_b);
    assert (gold_odd_a == gate_odd_a);
    assert (gold_odd_b == gate_odd_b);
  end

  // Invariants for the induction. The sweep address of the two finders, and
  // its copies in the accumulator, may differ only while no sweep read is on
  // its way through them.
  always_comb begin
    assert (gold_finder.sweep_read == gate_finder.sweep_read);
    assert (gold_finder.word_index == gate_finder.word_index);
    assert (gold_finder.local_valid == gate_finder.local_valid);
    assert (gold_finder.pair_valid == gate_finder.pair_valid);
    assert (gold_finder.local_index == gate_finder.local_index);
    assert (gold_finder.local_count == gate_finder.local_count);
    assert (gold_finder.local_lane == gate_finder.local_lane);
    assert (gold_finder.local_word == gate_finder.local_word);
    assert (gold_finder.previous_top == gate_finder.previous_top);
    assert (gold_finder.best == gate_finder.best);
    assert (gold_finder.best_pending == gate_finder.best_pending);
    assert (gold_finder.center_valid == gate_finder.center_valid);
    assert (gold_finder.odd_waiting == gate_finder.odd_waiting);
    assert (gold_finder.center_count == gate_finder.center_count);
    assert (gold_finder.center_radius == gate_finder.center_radius);
    assert (gold_finder.odd_count == gate_finder.odd_count);
    assert (gold_finder.odd_radius == gate_finder.odd_radius);
    assert (gold_finder.count_line == gate_finder.count_line);
    assert (gold_finder.radius_line == gate_finder.radius_line);
    assert (gold_finder.shift_count == gate_finder.shift_count);
    assert (gold_finder.test_index == gate_finder.test_index);
    assert (gold_finder.found_count == gate_finder.found_count);
    assert (gold_finder.found_x == gate_finder.found_x);
    assert (gold_finder.found_y == gate_finder.found_y);
    assert (gold_finder.found_radius == gate_finder.found_radius);
    assert (gold_finder.found_weight == gate_finder.found_weight);
    assert (gold_finder.found_moment_x == gate_finder.found_moment_x);
    assert (gold_finder.found_moment_y == gate_finder.found_moment_y);
    assert (gold_finder.found_negative_x == gate_finder.found_negative_x);
    assert (gold_finder.found_negative_y == gate_finder.found_negative_y);
    assert (gold_finder.found_valid == gate_finder.found_valid);
    assert (gold_finder.ready == gate_finder.ready);
    assert (gold_finder.ready_valid == gate_finder.ready_valid);
    assert (gold_finder.slot == gate_finder.slot);
    assert (gold_finder.slot_valid == gate_finder.slot_valid);
    assert (gold_finder.state == gate_finder.state);
    assert (gold_finder.threshold_full == gate_finder.threshold_full);
    assert (gold_finder.threshold_half == gate_finder.threshold_half);
    assert (gold_finder.threshold_quarter == gate_finder.threshold_quarter);
    assert (gold_finder.emit_index == gate_finder.emit_index);
    assert (gold_finder.cand_valid == gate_finder.cand_valid);
    assert (gold_finder.done == gate_finder.done);
    assert (gold_finder.cand_center_u == gate_finder.cand_center_u);
    assert (gold_finder.cand_center_v == gate_finder.cand_center_v);
    assert (gold_finder.cand_radius == gate_finder.cand_radius);
    assert (gold_finder.cand_center_x_bin == gate_finder.cand_center_x_bin);
    assert (gold_finder.cand_center_y_bin == gate_finder.cand_center_y_bin);
    assert (gold_finder.cand_radius_bin == gate_finder.cand_radius_bin);
    assert (gold_accum.read_stage_valid == gate_accum.read_stage_valid);
    assert (gold_accum.wait_stage_valid == gate_accum.wait_stage_valid);
    assert (gold_accum.write_stage_valid == gate_accum.write_stage_valid);
    assert (gold_accum.read_stage == gate_accum.read_stage);
    assert (gold_accum.wait_stage == gate_accum.wait_stage);
    assert (gold_accum.write_stage == gate_accum.write_stage);
    assert (gold_accum.last_write_valid == gate_accum.last_write_valid);
    assert (gold_accum.older_write_valid == gate_accum.older_write_valid);
    assert (gold_accum.last_write == gate_accum.last_write);
    assert (gold_accum.older_write == gate_accum.older_write);
    assert (gold_accum.sweep_request == gate_accum.sweep_request);
    assert (gold_accum.sweep_clear == gate_accum.sweep_clear);
    assert (gold_accum.sweep_return == gate_accum.sweep_return);
    assert (gold_accum.clear_active == gate_accum.clear_active);
    assert (gold_accum.clear_address == gate_accum.clear_address);
    assert (gold_accum.cleared == gate_accum.cleared);
    assert (gold_accum.port_b_even == gate_accum.port_b_even);
    assert (gold_accum.port_b_odd == gate_accum.port_b_odd);
    assert (gold_accum.port_b_address == gate_accum.port_b_address);
    if (gold_finder.sweep_read) assert (gold_finder.sweep_addr == gate_finder.sweep_addr);
    if (gold_accum.sweep_request) assert (gold_accum.sweep_request_address == gate_accum.sweep_request_address);
    if (gold_accum.sweep_clear) assert (gold_accum.sweep_clear_address == gate_accum.sweep_clear_address);
  end

endmodule
