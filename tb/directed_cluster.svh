  // Cluster finder, partition input queue and candidate output

  // begin of the events written by tests/proofs/cluster/directed_events.py
  localparam int CLUSTER_EVENTS = 7;

  function automatic void cluster_event_data(input int index, output string name, output int threshold,
                                             output int points[$], output logic [31:0] records[$]);
    case (index)
      // ten lone triplets, eight of them kept in scan order
      0: begin
        name = "NW_CROWD";
        threshold = 1;
        points = '{
          54, 73, 48, 73, 54, 79, 38, 73, 32, 73, 38, 79, 22, 73, 16, 73,
          22, 79, 6, 73, 0, 73, 6, 79, 54, 89, 48, 89, 54, 95, 38, 89,
          32, 89, 38, 95, 22, 89, 16, 89, 22, 95, 6, 89, 0, 89, 6, 95,
          54, 105, 48, 105, 54, 111, 38, 105, 32, 105, 38, 111
        };
        records = '{32'h003166b2, 32'h003166a2, 32'h00316692, 32'h00316682, 32'h00316eb2, 32'h00316ea2, 32'h00316e92, 32'h80316e82};
      end
      // a later stronger maximum pushes an odd x offset from slot 4 to slot 5
      1: begin
        name = "NE_SLOT_SHIFT";
        threshold = 1;
        points = '{
          76, 85, 67, 88, 76, 94, 92, 71, 95, 72, 87, 80, 77, 94, 69, 94,
          69, 97, 72, 91, 66, 89, 75, 91, 73, 64, 72, 69, 66, 67, 85, 80,
          89, 88, 91, 80, 88, 82, 96, 88, 96, 87, 107, 91, 111, 92, 107, 92,
          106, 94, 104, 93
        };
        records = '{32'h0082ed56, 32'h0073e7cc, 32'h006563ed, 32'h00516e47, 32'h00516adc, 32'h0051ace6, 32'h0051a5d9, 32'h905322d3};
      end
      // odd column, radius mean within two counts of rounding up
      2: begin
        name = "SW_ODD_RADIUS";
        threshold = 8;
        points = '{
          10, 36, 7, 34, 5, 31, 3, 28, 3, 25, 2, 22, 2, 19, 2, 16,
          3, 13, 4, 10, 6, 7, 8, 5, 11, 3, 14, 2, 17, 1, 20, 0,
          23, 0, 26, 1, 29, 2, 32, 3, 35, 5, 37, 7, 39, 10, 40, 13,
          41, 16, 41, 19, 41, 22, 40, 26, 39, 29, 38, 31, 36, 34, 33, 36,
          31, 37, 28, 39, 25, 39, 21, 40, 18, 40, 15, 39, 12, 37
        };
        records = '{32'h82650a16};
      end
      // even column, best radius bin 3 waits for the bin above
      3: begin
        name = "SE_EVEN_TOP_LANE";
        threshold = 8;
        points = '{
          96, 9, 97, 10, 97, 12, 98, 14, 98, 16, 98, 18, 97, 20, 96, 21,
          95, 23, 94, 24, 92, 25, 90, 26, 88, 26, 86, 26, 85, 26, 83, 25,
          81, 24, 80, 23, 79, 21, 77, 20, 77, 18, 77, 16, 76, 14, 77, 12,
          78, 11, 79, 9, 80, 8, 82, 7, 83, 5, 85, 5, 87, 5, 89, 5,
          91, 5, 93, 6, 95, 7
        };
        records = '{32'h8202c7d8};
      end
      // odd column, best radius bin in the top lane of a word
      4: begin
        name = "NE_ODD_TOP_LANE";
        threshold = 8;
        points = '{
          107, 91, 109, 92, 112, 93, 114, 94, 116, 95, 118, 97, 119, 99, 120, 102,
          121, 104, 121, 107, 122, 109, 121, 112, 120, 114, 119, 117, 118, 119, 116, 121,
          114, 122, 112, 123, 109, 125, 107, 125, 104, 125, 101, 124, 99, 124, 96, 123,
          94, 122, 92, 120, 91, 118, 90, 115, 88, 113, 88, 111, 88, 108, 88, 105,
          88, 103, 90, 101, 91, 98, 92, 96, 94, 94, 96, 93, 99, 92, 101, 91,
          104, 91
        };
        records = '{32'h00f3f567, 32'h809338e6};
      end
      // weak candidate in center row 1 inside a strong ring
      5: begin
        name = "SE_ROW_ONE";
        threshold = 8;
        points = '{
          115, 60, 111, 63, 106, 64, 101, 63, 97, 60, 94, 56, 93, 51, 94, 46,
          97, 42, 101, 39, 106, 38, 111, 39, 115, 42, 118, 46, 119, 51, 118, 56,
          102, 64, 99, 64, 96, 63, 94, 61, 91, 59, 90, 56, 89, 53, 89, 50,
          89, 47, 91, 44, 93, 42, 96, 39, 99, 38, 102, 38, 105, 38, 108, 39,
          111, 41, 113, 43, 115, 46, 116, 49, 115, 53, 115, 56, 114, 59, 111, 61,
          109, 63
        };
        records = '{32'h01b359e6, 32'h00615c5e, 32'h805155e1};
      end
      // window's right column above 255
      6: begin
        name = "NE_HEAVY_RIGHT";
        threshold = 8;
        points = '{
          98, 100, 99, 101, 100, 102, 101, 102, 102, 103, 102, 104, 103, 105, 103, 106,
          104, 107, 104, 108, 104, 109, 103, 110, 103, 111, 103, 112, 102, 113, 101, 114,
          101, 115, 100, 116, 99, 116, 97, 116, 97, 117, 95, 117, 94, 117, 93, 116,
          92, 116, 91, 116, 90, 115, 89, 114, 89, 113, 88, 112, 88, 111, 87, 110,
          87, 109, 87, 108, 87, 107, 88, 106, 88, 105, 88, 104, 89, 103, 90, 102,
          91, 102, 92, 101, 93, 100, 94, 100, 95, 100, 96, 100, 97, 101
        };
        records = '{32'h81b236df};
      end
      default: begin
        name = "none";
        threshold = 0;
        points.delete();
        records.delete();
      end
    endcase
  endfunction
  // end of the written events

  // Cycles from the last word of each event above to its last record, measured
  // on the unmutated design after reset. The specification fixes only one cycle
  // per kept hit and walk of the fit, so these pin the bench's own expectation.
  int cluster_latency[CLUSTER_EVENTS] = '{1612, 1761, 1389, 1340, 1439, 1729, 2221};

  // one event of the table, alone in the core, with the model's records
  task automatic cluster_model_event(input int index, output longint latency);
    string name;
    int threshold;
    int points[$];
    logic [31:0] records[$];
    tb_stimulus s;
    tb_event ev;
    cluster_event_data(index, name, threshold, points, records);
    wait_idle(20000, {"before ", name});
    if (threshold != board.threshold_now) reg_write(ADDR_THRESHOLD, 32'(threshold));
    s = board.new_stimulus();
    for (int i = 0; i + 1 < points.size(); i += 2) board.add_hit(s, points[i], points[i + 1], 1'b0, -1);
    s.expected = records;
    s.has_expected = 1'b1;
    board.emit(s);
    wait_idle(20000, name);
    ev = board.closed_events[$];
    latency = ev.close_cycle - ev.last_cycle;
    $display("directed cluster: %s closed %0d cycles after its last word", name, latency);
    if (cluster_latency[index] >= 0 && latency != longint'(cluster_latency[index])) begin
      board.fail($sformatf("%s: last record %0d cycles after the last word, expected %0d", name, latency,
                           cluster_latency[index]));
    end
  endtask

  // The south-east partition keeps two events with the output held, and a
  // three-hit event fills its input queue and leaves its port register empty.
  // The next event brings one south-east hit a word, and exactly 31 of them
  // must be taken before hit_ready falls, as in the south-west partition's
  // case of the bursts run.
  task automatic cluster_stalled_queue();
    tb_stimulus s;
    tb_event ev;
    int cell_hits[256];
    int x;
    int y;
    int d_id;
    sink_mode = 2;
    board.single_ring_event(96.0, 31.0, 12.0, 0, 1'b0);
    board.single_ring_event(100.0, 35.0, 10.0, 0, 1'b0);
    while (board.input_words.size() > 0 || driving) @(posedge clk);
    wait_cycles(400);
    s = board.new_stimulus();
    board.add_hit(s, 80, 7, 1'b0, -1);
    board.add_hit(s, 120, 47, 1'b0, -1);
    board.add_hit(s, 100, 27, 1'b0, -1);
    board.emit(s);
    while (board.input_words.size() > 0 || driving) @(posedge clk);
    wait_cycles(50);

    d_id = board.next_event_id;
    s = board.new_stimulus();
    for (int c = 0; c < 256; c++) cell_hits[c] = 0;
    while (s.hits.size() < 40) begin
      x = board.random_range(73, 127);
      y = board.random_range(0, 54);
      if (!board.hit_taken(s, x, y) && cell_hits[board.cell_of(x, y)] < 4) begin
        board.add_hit(s, x, y, 1'b0, -1);
        cell_hits[board.cell_of(x, y)]++;
      end
    end
    emit_one_a_word(s);
    wait_cycles(200);
    sink_mode = 0;
    wait_idle(40000, "stalled south-east queue");
    foreach (board.closed_events[i]) begin
      if (board.closed_events[i].id == d_id) begin
        ev = board.closed_events[i];
        $display("directed cluster: %0d words of one hit into the stalled south-east partition before the first stall",
                 ev.first_stall_word);
        if (ev.first_stall_word != 31) begin
          board.fail($sformatf("the stalled south-east partition took %0d words of one hit before hit_ready fell, not 31",
                               ev.first_stall_word));
        end
      end
    end
    wait_cycles(10);
    check_counters("stalled south-east queue");
    check_triplets("stalled south-east queue");
  endtask

  task automatic directed_cluster();
    longint latency[CLUSTER_EVENTS];
    board.stimulus_seed = 32'h4c75_7374;
    for (int index = 0; index < CLUSTER_EVENTS; index++) cluster_model_event(index, latency[index]);
    reg_write(ADDR_THRESHOLD, 32'(THRESHOLD_DEFAULT));
    wait_cycles(10);
    check_counters("directed cluster events");
    check_triplets("directed cluster events");

    cluster_stalled_queue();
  endtask
