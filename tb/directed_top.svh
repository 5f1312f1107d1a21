  // Directed events of the top group. A pattern is written in local
  // coordinates and sent once into every quadrant, mirrored, at each of the
  // three prefetch slot phases of the triplet generator. The four partitions
  // are identical and see the same local hits, so every copy must give the
  // same local records and add the same TRIPLETS and VOTE_CYCLES.

  // records at the output while a pattern runs
  logic [31:0] top_records[$];
  bit top_capture = 1'b0;

  // prefetch slot of the next window, the same in every partition between patterns
  int top_slot_phase = 0;

  always @(posedge clk) begin
    if (top_capture && rst_n === 1'b1 && ring_valid === 1'b1 && ring_ready === 1'b1) top_records.push_back(ring_data);
  end

  function automatic int top_plane_x(int quadrant, int u);
    return quadrant[0] ? u + 56 : 71 - u;
  endfunction

  function automatic int top_plane_y(int quadrant, int v);
    return quadrant[1] ? v + 56 : 71 - v;
  endfunction

  // a ring record with its center in the local coordinates of the quadrant
  function automatic logic [31:0] top_local_record(int quadrant, logic [31:0] rec);
    int x;
    int y;
    if (rec[30:29] != 2'b00) return rec;
    x = int'(rec[6:0]);
    y = int'(rec[13:7]);
    return {rec[31:14], 7'(quadrant[1] ? y - 56 : 71 - y), 7'(quadrant[0] ? x - 56 : 71 - x)};
  endfunction

  // Anchor windows of a pattern, by the anchor rule of the generator, so the
  // bench knows how far each copy moves the prefetch slot.
  function automatic int top_anchors(int u[$], int v[$]);
    int cells[81];
    int n[5];
    int row;
    int column;
    int anchors;
    bit some_one;
    bit some_two;
    bit pair;
    for (int c = 0; c < 81; c++) cells[c] = 0;
    foreach (u[i]) cells[(v[i] / 8) * 9 + u[i] / 8]++;
    anchors = 0;
    for (int a = 0; a < 81; a++) begin
      row = a / 9;
      column = a % 9;
      n[0] = cells[a];
      n[1] = column < 8 ? cells[a + 1] : 0;
      n[2] = row < 8 && column > 0 ? cells[a + 8] : 0;
      n[3] = row < 8 ? cells[a + 9] : 0;
      n[4] = row < 8 && column < 8 ? cells[a + 10] : 0;
      some_one = n[1] + n[2] + n[3] + n[4] > 0;
      some_two = n[1] >= 2 || n[2] >= 2 || n[3] >= 2 || n[4] >= 2;
      pair = (n[1] > 0 && n[3] > 0) || (n[1] > 0 && n[4] > 0) || (n[3] > 0 && n[4] > 0) || (n[2] > 0 && n[3] > 0);
      if (n[0] >= 3 || (n[0] == 2 && some_one) || (n[0] == 1 && (some_two || pair))) anchors++;
    end
    return anchors;
  endfunction

`include "directed_top_records.svh"

  // one copy of a pattern, with the reference model's records
  function automatic void top_emit_local(int pattern, int quadrant, int u[$], int v[$]);
    tb_stimulus s;
    s = board.new_stimulus();
    foreach (u[i]) board.add_hit(s, top_plane_x(quadrant, u[i]), top_plane_y(quadrant, v[i]), 1'b0, -1);
    top_model_records(pattern, quadrant, s.expected);
    if (s.expected.size() == 0) board.fail($sformatf("bench: no model records for directed pattern %0d", pattern));
    s.has_expected = 1'b1;
    board.emit(s);
  endfunction

  // one triplet in local cells (5, 6), (6, 5) and (6, 6), one anchor window
  function automatic void top_emit_shift(int quadrant);
    int u[$];
    int v[$];
    u = '{54, 44, 51};
    v = '{44, 54, 51};
    top_emit_local(board.threshold_now == 1 ? 6 : 7, quadrant, u, v);
  endfunction

  // The pattern goes into each quadrant once, or three times with one-triplet
  // events before each copy so that its windows start at slot phases 0, 1
  // and 2.
  task automatic top_pattern(input int pattern, input string name, input int u[$], input int v[$], input int threshold, input int copies);
    int order[4];
    int windows;
    int phase;
    int first;
    int events;
    bit is_copy[$];
    logic [31:0] copy_records[$];
    int copy_of[$];
    logic [31:0] first_copy[$];
    logic [31:0] this_copy[$];
    int event_index;
    int copy_index;
    logic [31:0] triplets_before;
    logic [31:0] cycles_before;
    logic [31:0] triplets_after;
    logic [31:0] cycles_after;
    longint triplets_want;
    logic [31:0] reference[$];
    longint reference_triplets;
    longint reference_cycles;
    logic [31:0] got[$];
    string what;
    order = '{3, 0, 1, 2};
    windows = top_anchors(u, v);
    if (threshold != board.threshold_now) reg_write(ADDR_THRESHOLD, 32'(threshold));
    foreach (order[k]) begin
      what = $sformatf("%s in partition %0d", name, order[k]);
      reg_read(ADDR_TRIPLETS, triplets_before);
      reg_read(ADDR_VOTE_CYCLES, cycles_before);
      first = board.closed_events.size();
      events = 0;
      phase = top_slot_phase;
      is_copy.delete();
      top_records.delete();
      top_capture = 1'b1;
      for (int copy = 0; copy < copies; copy++) begin
        while (copies > 1 && phase % 3 != copy) begin
          top_emit_shift(order[k]);
          is_copy.push_back(1'b0);
          phase++;
          events++;
        end
        top_emit_local(pattern, order[k], u, v);
        is_copy.push_back(1'b1);
        phase += windows;
        events++;
      end
      wait_idle(60000, what);
      top_capture = 1'b0;
      wait_cycles(10);
      reg_read(ADDR_TRIPLETS, triplets_after);
      reg_read(ADDR_VOTE_CYCLES, cycles_after);

      // the triplets the bench counts for the copies
      triplets_want = 0;
      for (int i = first; i < board.closed_events.size(); i++) triplets_want += board.closed_events[i].triplets[order[k]];
      if (board.closed_events.size() - first != events) board.fail($sformatf("%s: %0d events closed, sent %0d", what, board.closed_events.size() - first, events));
      if (longint'(triplets_after - triplets_before) != triplets_want) begin
        board.fail($sformatf("%s: TRIPLETS went up by %0d, the kept hits give %0d", what, triplets_after - triplets_before, triplets_want));
      end

      got.delete();
      foreach (top_records[i]) got.push_back(top_local_record(order[k], top_records[i]));

      // the three copies of the pattern, each at another slot phase
      event_index = 0;
      copy_index = 0;
      copy_records.delete();
      copy_of.delete();
      foreach (got[i]) begin
        if (event_index < is_copy.size() && is_copy[event_index]) begin
          copy_records.push_back(got[i]);
          copy_of.push_back(copy_index);
        end
        if (got[i][31]) begin
          if (event_index < is_copy.size() && is_copy[event_index]) copy_index++;
          event_index++;
        end
      end
      first_copy.delete();
      foreach (copy_records[i]) if (copy_of[i] == 0) first_copy.push_back(copy_records[i]);
      for (int c = 1; c < copies; c++) begin
        this_copy.delete();
        foreach (copy_records[i]) if (copy_of[i] == c) this_copy.push_back(copy_records[i]);
        if (this_copy != first_copy) begin
          board.fail($sformatf("%s: copy %0d gave %0d local records, first %s, where copy 0 gave %0d, first %s", what, c,
                               this_copy.size(), this_copy.size() > 0 ? board.record_text(this_copy[0]) : "none",
                               first_copy.size(), first_copy.size() > 0 ? board.record_text(first_copy[0]) : "none"));
        end
      end
      if (k == 0) begin
        reference = got;
        reference_triplets = longint'(triplets_after - triplets_before);
        reference_cycles = longint'(cycles_after - cycles_before);
        $display("directed top: %s, %0d windows, %0d records, %0d triplets in %0d voting cycles", what, windows,
                 got.size(), reference_triplets, reference_cycles);
      end else begin
        if (got != reference) begin
          board.fail($sformatf("%s: %0d local records where partition 3 gave %0d, first %s where partition 3 gave %s", what,
                               got.size(), reference.size(), got.size() > 0 ? board.record_text(got[0]) : "none",
                               reference.size() > 0 ? board.record_text(reference[0]) : "none"));
          for (int i = 0; i < got.size() || i < reference.size(); i++) begin
            if (i >= got.size() || i >= reference.size() || got[i] !== reference[i]) begin
              board.fail($sformatf("%s: local record %0d is %s, partition 3 gave %s", what, i,
                                   i < got.size() ? board.record_text(got[i]) : "none",
                                   i < reference.size() ? board.record_text(reference[i]) : "none"));
              break;
            end
          end
        end
        if (longint'(cycles_after - cycles_before) != reference_cycles) begin
          board.fail($sformatf("%s: VOTE_CYCLES went up by %0d, partition 3 took %0d for the same triplets", what,
                               cycles_after - cycles_before, reference_cycles));
        end
      end
      if (k == 3) top_slot_phase = phase % 3;
    end
  endtask

  // Two rings of radius 5, twelve hits exactly on each, centered 9 pixels
  // apart on either side of the vertical center line: (57, y) in the west,
  // center bin 1, and (66, y) in the east, center bin 0 on the line. Neither
  // partition can vote for the other's center, which lies outside its bins.
  // The plane bins 14 and 16 are within the reach of a bin on the line, and
  // the radii are equal, so the sorter's second rule takes them as one ring
  // and only one of them may be reported. The cross triplets also give a
  // weak ring of radius 10 further out, which is left alone.
  task automatic top_bin_merge();
    int circle[12][2];
    int centers[2];
    tb_stimulus s;
    logic [31:0] rec;
    int x;
    int y;
    int reported;
    circle = '{'{5, 0}, '{-5, 0}, '{0, 5}, '{0, -5}, '{3, 4}, '{3, -4}, '{-3, 4}, '{-3, -4},
               '{4, 3}, '{4, -3}, '{-4, 3}, '{-4, -3}};
    centers = '{57, 66};
    for (int m = 0; m < 2; m++) begin
      y = m == 0 ? 96 : 31;
      s = board.new_stimulus();
      foreach (centers[c]) begin
        foreach (circle[i]) begin
          if (!board.hit_taken(s, centers[c] + circle[i][0], y + circle[i][1])) begin
            board.add_hit(s, centers[c] + circle[i][0], y + circle[i][1], 1'b0, -1);
          end
        end
      end
      top_records.delete();
      top_capture = 1'b1;
      board.emit(s);
      wait_idle(20000, "rings on either side of a center line");
      top_capture = 1'b0;
      reported = 0;
      foreach (top_records[r]) begin
        rec = top_records[r];
        x = int'(rec[6:0]);
        if (rec[30:29] == 2'b00 && int'(rec[19:14]) >= 3 && int'(rec[19:14]) <= 7 && int'(rec[13:7]) >= y - 2 &&
            int'(rec[13:7]) <= y + 2 && (x inside {[55:59], [64:68]})) begin
          reported++;
        end
      end
      if (reported != 1) begin
        board.fail($sformatf("rings at (57, %0d) and (66, %0d) in center bins 1 and 0 gave %0d records of radius 5 near them, not one",
                             y, y, reported));
      end
    end
  endtask

  // Pattern 10 goes into every partition, mirrored. The sorter must keep one
  // record for the ring across the line, as the model does, and not also the
  // weak half that the neighbour reports 7 pixels away. The three rings ahead
  // of it make it the fourth kept ring, so the weak half is compared with
  // kept slots 0 to 3 and merges only in slot 3.
  task automatic top_ring_across_line();
    int order[4];
    int u[$];
    int v[$];
    logic [31:0] expected[$];
    string what;
    order = '{3, 0, 1, 2};
    top_pattern_hits(10, u, v);
    foreach (order[k]) begin
      what = $sformatf("a ring across the vertical center line in partition %0d", order[k]);
      top_model_records(10, order[k], expected);
      top_records.delete();
      top_capture = 1'b1;
      top_emit_local(10, order[k], u, v);
      wait_idle(20000, what);
      top_capture = 1'b0;
      if (top_records.size() != expected.size()) begin
        board.fail($sformatf("%s: %0d records, first %s, last %s, where the model keeps %0d", what, top_records.size(),
                             top_records.size() > 0 ? board.record_text(top_records[0]) : "none",
                             top_records.size() > 0 ? board.record_text(top_records[$]) : "none", expected.size()));
      end
    end
  endtask

  // Patterns 14 and 15 hold the part inside the plane of a ring whose center
  // lies 0.2 pixels past an edge, which the fit carries further out. Mirrored
  // into every partition they reach all four edges twice. The center must be
  // reported at the edge pixel on its own side, as the model gives it, never
  // wrapped to the opposite edge.
  task automatic top_edge_rings();
    int order[4];
    int u[$];
    int v[$];
    logic [31:0] expected[$];
    string what;
    string edge_names[2];
    order = '{3, 0, 1, 2};
    edge_names = '{"north", "east"};
    for (int pattern = 14; pattern < 16; pattern++) begin
      top_pattern_hits(pattern, u, v);
      foreach (order[k]) begin
        what = $sformatf("a ring fitted past the %s edge in partition %0d", edge_names[pattern - 14], order[k]);
        top_model_records(pattern, order[k], expected);
        top_records.delete();
        top_capture = 1'b1;
        top_emit_local(pattern, order[k], u, v);
        wait_idle(20000, what);
        top_capture = 1'b0;
        if (top_records.size() != expected.size()) begin
          board.fail($sformatf("%s: %0d records where the model gives %0d", what, top_records.size(), expected.size()));
        end
        foreach (top_records[i]) begin
          if (i < expected.size() && top_records[i][27:0] !== expected[i][27:0]) begin
            board.fail($sformatf("%s: record %0d is %s, the model gives %s", what, i, board.record_text(top_records[i]),
                                 board.record_text(expected[i])));
          end
        end
      end
    end
  endtask

  // The eight records of event A wait behind the held output, six of them
  // still in the sorter. Partition 3, which finishes event B long before
  // partition 0 finishes A, then has the first candidate of B in the sorter's
  // capture register and offers the second, which the sorter may not take
  // while A's lists are open. The BIST write comes with both waiting, and the
  // output takes records again delay cycles later, so the flush follows the
  // end of A by one cycle with the candidate still offered. B is dropped, and
  // event C, sent to partition 3 after the run, must give the model's records
  // and none of B's. Each run starts from reset, so delays 1 and 2 put the
  // flush in both phases of the partition's two-cycle offer.
  localparam int TOP_CANDIDATE_WAIT = 1000;

  task automatic top_flush_held_candidate(input int delay);
    int u[$];
    int v[$];
    logic [31:0] dropped[$];
    logic [31:0] rec;
    longint cycles;
    int closed_before;
    string what;
    what = $sformatf("BIST with a candidate held in partition 3, output released after %0d cycles", delay);
    closed_before = board.closed_events.size();
    sink_mode = 2;
    top_pattern_hits(11, u, v);
    top_emit_local(11, 0, u, v);
    top_pattern_hits(12, u, v);
    top_emit_local(12, 3, u, v);
    for (int waited = 0; ring_valid !== 1'b1 && waited < 40000; waited++) @(posedge clk);
    if (ring_valid !== 1'b1) board.fail($sformatf("%s: no record held at the output", what));
    wait_cycles(TOP_CANDIDATE_WAIT);

    // the sink reads sink_mode at the edge, so it changes just after one
    fork
      begin
        wait_cycles(delay);
        #(DRIVE_DELAY);
        sink_mode = 0;
      end
    join_none
    run_bist(cycles, 0, 0, 0);

    top_pattern_hits(13, u, v);
    top_records.delete();
    top_capture = 1'b1;
    top_emit_local(13, 3, u, v);
    wait_idle(20000, what);
    top_capture = 1'b0;
    $display("directed top: %s, %0d cycles to done", what, cycles);

    if (board.closed_events.size() != closed_before + 3) begin
      board.fail($sformatf("%s: %0d events closed, sent 3", what, board.closed_events.size() - closed_before));
      return;
    end
    if (board.closed_events[closed_before].outcome != OUTCOME_RINGS) board.fail($sformatf("%s: event A at the output did not finish", what));
    if (board.closed_events[closed_before + 1].outcome != OUTCOME_DROPPED) board.fail($sformatf("%s: event B was not dropped", what));
    top_model_records(12, 3, dropped);
    foreach (top_records[i]) begin
      rec = top_records[i];
      foreach (dropped[k]) begin
        if (rec[30:29] == 2'b00 && rec[19:0] == dropped[k][19:0]) begin
          board.fail($sformatf("%s: the event after the run reports %s, a ring of the dropped event", what, board.record_text(rec)));
        end
      end
    end
  endtask

  task automatic directed_top();
    int u[$];
    int v[$];
    int offsets[4][2];
    int anchors[3][2];
    top_slot_phase = 0;
    anchors = '{'{2, 3}, '{2, 6}, '{5, 3}};

    // full windows of 20 hits, four hits in each of six cells, at threshold 1
    offsets = '{'{1, 1}, '{5, 2}, '{2, 5}, '{6, 6}};
    u.delete();
    v.delete();
    for (int row = 3; row < 5; row++) begin
      for (int column = 3; column < 6; column++) begin
        foreach (offsets[h]) begin
          u.push_back(8 * column + offsets[h][0]);
          v.push_back(8 * row + offsets[h][1]);
        end
      end
    end
    top_pattern(0, "full windows", u, v, 1, 1);

    // Two windows of 18 hits, anchored in cells (3, 4) and (3, 5), fetched
    // while the window of (3, 3) still issues. Each has the single hit of
    // its last word at position 17, from another place in its cell. Row 3
    // holds four hits in columns 3 to 6, row 4 three, four, three and three.
    u.delete();
    v.delete();
    for (int column = 3; column < 7; column++) begin
      for (int row = 3; row < 5; row++) begin
        foreach (offsets[h]) begin
          if (row == 4 && column != 4 && h == (column == 6 ? 1 : 3)) continue;
          u.push_back(8 * column + offsets[h][0]);
          v.push_back(8 * row + offsets[h][1]);
        end
      end
    end
    top_pattern(1, "windows of 18 hits behind one of 15", u, v, 1, 3);

    // Anchors whose only forward hits lie in the SW cell, or in SW and S: two
    // hits in cell (7, 4) and one in (8, 3), then one hit in each of (7, 4),
    // (8, 3) and (8, 4). Every such event has one triplet.
    u = '{33, 36, 28};
    v = '{58, 61, 66};
    top_pattern(2, "two hits and one in the SW cell", u, v, THRESHOLD_DEFAULT, 1);
    u = '{34, 29, 35};
    v = '{59, 67, 68};
    top_pattern(3, "one hit each in an anchor, its SW and S cells", u, v, THRESHOLD_DEFAULT, 1);

    // two hits in cell (4, 6) and a full cell SE of it, with nothing in E, SW or S
    u = '{50, 53, 57, 61, 58, 62};
    v = '{34, 37, 41, 42, 45, 46};
    top_pattern(4, "two hits and a full SE cell", u, v, THRESHOLD_DEFAULT, 1);

    // Three one-triplet windows in one event. Each takes three fetch cycles
    // and issues one triplet, so the voting phase has gaps.
    u.delete();
    v.delete();
    foreach (anchors[a]) begin
      u.push_back(8 * anchors[a][1] + 3);
      v.push_back(8 * anchors[a][0] + 2);
      u.push_back(8 * anchors[a][1] - 3);
      v.push_back(8 * anchors[a][0] + 12);
      u.push_back(8 * anchors[a][1] + 4);
      v.push_back(8 * anchors[a][0] + 14);
    end
    top_pattern(5, "three one-triplet windows", u, v, THRESHOLD_DEFAULT, 1);

    // The center of this triplet lies 0.015 pixels below a row edge of the
    // vote bins with a negative y quotient, where the solver must not round up.
    u = '{28, 32, 39};
    v = '{28, 33, 25};
    top_pattern(8, "a center just below a row edge", u, v, 1, 1);

    // no triplet, so no window and no TRIPLETS
    u = '{50, 51};
    v = '{34, 42};
    top_pattern(9, "one hit in an anchor and one in its S cell", u, v, THRESHOLD_DEFAULT, 1);

    reg_write(ADDR_THRESHOLD, 32'(THRESHOLD_DEFAULT));
    top_bin_merge();

    // the plane-bin merge of one ring's halves across a center line
    top_ring_across_line();

    // ring centers fitted past the plane's edges
    top_edge_rings();
    check_triplets("directed top");

    // a BIST flush while a partition offers a candidate that the sorter has not taken
    for (int delay = 1; delay < 3; delay++) begin
      reset_core();
      top_flush_held_candidate(delay);
      check_triplets("directed top after a flush");
    end
  endtask
