// The original cluster finder against a copy with one change, from one common
// start state and a reset. Sweep data comes only while the original is in
// SWEEP, which the partition gives and quad_sweep_order.sv proves there.
module cluster_miter (
  input logic        clk,
  input logic        rst_n,
  input logic        flush,
  input logic        start,
  input logic [7:0]  threshold,
  input logic        sweep_data_valid,
  input logic [31:0] sweep_even_word,
  input logic [31:0] sweep_odd_word
);

  logic [43:0] gold_out;
  logic [43:0] gate_out;

  rrf_cluster gold (
    .clk(clk), .rst_n(rst_n), .flush(flush), .start(start), .threshold(threshold),
    .sweep_read(gold_out[0]), .sweep_addr(gold_out[9:1]), .sweep_data_valid(sweep_data_valid),
    .sweep_even_word(sweep_even_word), .sweep_odd_word(sweep_odd_word),
    .cand_valid(gold_out[10]), .cand_center_u(gold_out[17:11]), .cand_center_v(gold_out[24:18]),
    .cand_radius(gold_out[30:25]), .cand_center_x_bin(gold_out[34:31]), .cand_center_y_bin(gold_out[38:35]),
    .cand_radius_bin(gold_out[42:39]), .done(gold_out[43])
  );

  rrf_cluster_mutant gate (
    .clk(clk), .rst_n(rst_n), .flush(flush), .start(start), .threshold(threshold),
    .sweep_read(gate_out[0]), .sweep_addr(gate_out[9:1]), .sweep_data_valid(sweep_data_valid),
    .sweep_even_word(sweep_even_word), .sweep_odd_word(sweep_odd_word),
    .cand_valid(gate_out[10]), .cand_center_u(gate_out[17:11]), .cand_center_v(gate_out[24:18]),
    .cand_radius(gate_out[30:25]), .cand_center_x_bin(gate_out[34:31]), .cand_center_y_bin(gate_out[38:35]),
    .cand_radius_bin(gate_out[42:39]), .done(gate_out[43])
  );


  // one common start state of every register, with reset asserted
  logic first = 1'b1;
  always_ff @(posedge clk) first <= 1'b0;

  always_comb begin
    if (first) begin
      assume (!rst_n);
      assume (gold.sweep_read == gate.sweep_read);
      assume (gold.sweep_addr == gate.sweep_addr);
      assume (gold.word_index == gate.word_index);
      assume (gold.local_valid == gate.local_valid);
      assume (gold.pair_valid == gate.pair_valid);
      assume (gold.local_index == gate.local_index);
      assume (gold.local_count == gate.local_count);
      assume (gold.local_lane == gate.local_lane);
      assume (gold.local_word == gate.local_word);
      assume (gold.previous_top == gate.previous_top);
      assume (gold.best == gate.best);
      assume (gold.best_pending == gate.best_pending);
      assume (gold.center_valid == gate.center_valid);
      assume (gold.odd_waiting == gate.odd_waiting);
      assume (gold.center_count == gate.center_count);
      assume (gold.center_radius == gate.center_radius);
      assume (gold.odd_count == gate.odd_count);
      assume (gold.odd_radius == gate.odd_radius);
      assume (gold.count_line == gate.count_line);
      assume (gold.radius_line == gate.radius_line);
      assume (gold.shift_count == gate.shift_count);
      assume (gold.test_index == gate.test_index);
      assume (gold.found_count == gate.found_count);
      assume (gold.found_x == gate.found_x);
      assume (gold.found_y == gate.found_y);
      assume (gold.found_radius == gate.found_radius);
      assume (gold.found_weight == gate.found_weight);
      assume (gold.found_moment_x == gate.found_moment_x);
      assume (gold.found_moment_y == gate.found_moment_y);
      assume (gold.found_negative_x == gate.found_negative_x);
      assume (gold.found_negative_y == gate.found_negative_y);
      assume (gold.found_valid == gate.found_valid);
      assume (gold.ready == gate.ready);
      assume (gold.ready_valid == gate.ready_valid);
      assume (gold.slot == gate.slot);
      assume (gold.slot_valid == gate.slot_valid);
      assume (gold.state == gate.state);
      assume (gold.threshold_full == gate.threshold_full);
      assume (gold.threshold_half == gate.threshold_half);
      assume (gold.threshold_quarter == gate.threshold_quarter);
      assume (gold.emit_index == gate.emit_index);
      assume (gold.cand_valid == gate.cand_valid);
      assume (gold.done == gate.done);
      assume (gold.cand_center_u == gate.cand_center_u);
      assume (gold.cand_center_v == gate.cand_center_v);
      assume (gold.cand_radius == gate.cand_radius);
      assume (gold.cand_center_x_bin == gate.cand_center_x_bin);
      assume (gold.cand_center_y_bin == gate.cand_center_y_bin);
      assume (gold.cand_radius_bin == gate.cand_radius_bin);
    end
  end

  // sweep data only in SWEEP, as in the partition
  always_comb begin
    if (rst_n) assume (!sweep_data_valid || gold.state == 2'd1);
  end

  always_comb assert (gold_out == gate_out);

  // every register equal, the invariant of the induction
  always_comb begin
    assert (gold.sweep_read == gate.sweep_read);
    assert (gold.sweep_addr == gate.sweep_addr);
    assert (gold.word_index == gate.word_index);
    assert (gold.local_valid == gate.local_valid);
    assert (gold.pair_valid == gate.pair_valid);
    assert (gold.local_index == gate.local_index);
    assert (gold.local_count == gate.local_count);
    assert (gold.local_lane == gate.local_lane);
    assert (gold.local_word == gate.local_word);
    assert (gold.previous_top == gate.previous_top);
    assert (gold.best == gate.best);
    assert (gold.best_pending == gate.best_pending);
    assert (gold.center_valid == gate.center_valid);
    assert (gold.odd_waiting == gate.odd_waiting);
    assert (gold.center_count == gate.center_count);
    assert (gold.center_radius == gate.center_radius);
    assert (gold.odd_count == gate.odd_count);
    assert (gold.odd_radius == gate.odd_radius);
    assert (gold.count_line == gate.count_line);
    assert (gold.radius_line == gate.radius_line);
    assert (gold.shift_count == gate.shift_count);
    assert (gold.test_index == gate.test_index);
    assert (gold.found_count == gate.found_count);
    assert (gold.found_x == gate.found_x);
    assert (gold.found_y == gate.found_y);
    assert (gold.found_radius == gate.found_radius);
    assert (gold.found_weight == gate.found_weight);
    assert (gold.found_moment_x == gate.found_moment_x);
    assert (gold.found_moment_y == gate.found_moment_y);
    assert (gold.found_negative_x == gate.found_negative_x);
    assert (gold.found_negative_y == gate.found_negative_y);
    assert (gold.found_valid == gate.found_valid);
    assert (gold.ready == gate.ready);
    assert (gold.ready_valid == gate.ready_valid);
    assert (gold.slot == gate.slot);
    assert (gold.slot_valid == gate.slot_valid);
    assert (gold.state == gate.state);
    assert (gold.threshold_quarter == gate.threshold_quarter);
    assert (gold.emit_index == gate.emit_index);
    assert (gold.cand_valid == gate.cand_valid);
    assert (gold.done == gate.done);
    assert (gold.cand_center_u == gate.cand_center_u);
    assert (gold.cand_center_v == gate.cand_center_v);
    assert (gold.cand_radius == gate.cand_radius);
    assert (gold.cand_center_x_bin == gate.cand_center_x_bin);
    assert (gold.cand_center_y_bin == gate.cand_center_y_bin);
    assert (gold.cand_radius_bin == gate.cand_radius_bin);
    if (gold.state != 2'd0) begin
      assert (gold.threshold_full == gate.threshold_full);
      assert (gold.threshold_half == gate.threshold_half);
    end
  end

  // The thresholds may differ only in IDLE, where the window tests nothing.
  // The pipeline has drained a few centers into FINISH, and FINISH lasts at
  // least 16 cycles.
  logic pipeline_empty;
  assign pipeline_empty = !gold.local_valid && !gold.pair_valid && !gold.center_valid && !gold.odd_waiting &&
                          !gold.found_valid && !gold.ready_valid;

  always_comb begin
    if (rst_n) begin
      if (gold.state == 2'd0 || gold.state == 2'd3) assert (pipeline_empty);
      if (gold.state == 2'd2) begin
        if (gold.shift_count >= 9'd258) assert (!gold.local_valid);
        if (gold.shift_count >= 9'd259) assert (!gold.pair_valid);
        if (gold.shift_count >= 9'd260) assert (!gold.odd_waiting);
        if (gold.shift_count >= 9'd261) assert (!gold.center_valid);
        assert (gold.shift_count >= 9'd256);
      end
    end
  end

endmodule
