`timescale 1ns/1ps

// Self-checking testbench of the ring finder, written from its port specification
module rrf_tb;

  // register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h02;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h04;
  localparam logic [7:0] ADDR_EVENTS_IN = 8'h05;
  localparam logic [7:0] ADDR_EVENTS_OUT = 8'h06;
  localparam logic [7:0] ADDR_RINGS_OUT = 8'h07;
  localparam logic [7:0] ADDR_HITS_IN = 8'h08;
  localparam logic [7:0] ADDR_HITS_MASKED = 8'h09;
  localparam logic [7:0] ADDR_HITS_DROPPED = 8'h0A;
  localparam logic [7:0] ADDR_EVENTS_FLUSHED = 8'h0B;
  localparam logic [7:0] ADDR_PROTOCOL_ERRORS = 8'h0C;
  localparam logic [7:0] ADDR_TRIPLETS = 8'h0D;
  localparam logic [7:0] ADDR_VOTE_CYCLES = 8'h0E;
  localparam logic [31:0] ID_VALUE = 32'h5252_4603;
  localparam int THRESHOLD_DEFAULT = 8;
  localparam int SCAN_WIDTH = rrf_pkg::SCAN_CHAINS;

  // outcome of a closed event
  localparam int OUTCOME_OPEN = 0;
  localparam int OUTCOME_RINGS = 1;
  localparam int OUTCOME_EMPTY = 2;
  localparam int OUTCOME_DROPPED = 3;

  localparam real PI = 3.14159265358979;

  // Once the input has stopped for BIST, the output may still begin an event
  // this many cycles later, while the hold passes the controller.
  localparam int BIST_OUTPUT_STOP_CYCLES = 4;

  // The sequences drive the register port this long after an edge, so that
  // no simulator can order the drive against the flops sampling that edge.
  localparam real DRIVE_DELAY = 0.1;

  // events and records of the reference model, made by tests/cases/gen_model_events.py
  localparam string MODEL_IMAGE = "tests/cases/model_events.hex";
  localparam string MORE_IMAGE = "tests/cases/more_events.hex";
  localparam string BURSTS_IMAGE = "tests/cases/bursts_events.hex";
  localparam string WINDOW_IMAGE = "tests/cases/window_events.hex";
  localparam int MODEL_IMAGE_WORDS = 16384;

  // ports
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [31:0] hit_data = '0;
  logic hit_sop = 1'b0;
  logic hit_eop = 1'b0;
  logic hit_valid = 1'b0;
  wire hit_ready;
  wire [31:0] ring_data;
  wire ring_valid;
  logic ring_ready = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  wire reg_ack;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_WIDTH-1:0] scan_in = '0;
  wire [SCAN_WIDTH-1:0] scan_out;

  rrf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hit_data(hit_data),
    .hit_sop(hit_sop),
    .hit_eop(hit_eop),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .ring_data(ring_data),
    .ring_valid(ring_valid),
    .ring_ready(ring_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // generated ring
  class tb_ring;
    real x;
    real y;
    real r;
    int hits;
    bit promised;
  endclass

  // generated event, before it meets the port
  class tb_stimulus;
    logic [15:0] hits[$];
    int owner[$];
    tb_ring rings[$];
    bit line_check;
    bit order_check;
    bit exact_ring;
    bit alone_check;
    int same_key;
    bit has_expected;
    logic [31:0] expected[$];
  endclass

  // event as accepted at the port
  class tb_event;
    int id;
    logic [15:0] hits[$];
    int present;
    int stimulus_index[$];
    longint first_cycle;
    longint last_cycle;
    longint close_cycle;
    int words;
    int stall_cycles;
    int first_stall_word;
    int open_at_stall;
    bit complete;
    bit may_drop;
    bit measured;
    int threshold_low;
    logic [13:0] kept[4][$];
    longint triplets[4];
    int dropped_hits;
    int outcome;
  endclass

  typedef struct {
    logic [31:0] data;
    logic sop;
    logic eop;
    int stimulus;
  } word_t;

  // Scoreboard and stimulus generator. Kept in a class so that Verilator
  // builds its methods once instead of inlining them at every call.
  class tb_board;
    longint now = 0;
    int errors = 0;
    bit verbose = 1'b0;

    int unsigned stimulus_seed = 32'h1d2c_3b4a;
    int unsigned gap_seed = 32'h5e6f_7081;
    int unsigned ready_seed = 32'h9a8b_7c6d;

    tb_stimulus stimuli[$];
    word_t input_words[$];
    tb_event pending_events[$];
    tb_event closed_events[$];
    tb_event input_event;
    bit input_open = 1'b0;
    int next_event_id = 0;
    int reset_event_id = 0;
    logic [31:0] output_records[$];
    longint last_close_cycle = 0;
    longint first_measured_cycle = -1;
    bit measuring = 1'b0;

    // expected counter values
    longint expect_events_in = 0;
    longint expect_events_out = 0;
    longint expect_rings_out = 0;
    longint expect_hits_in = 0;
    longint expect_hits_masked = 0;
    longint expect_hits_dropped = 0;
    longint expect_events_flushed = 0;
    longint expect_protocol_errors = 0;
    int threshold_now = THRESHOLD_DEFAULT;
    int promised_rings = 0;
    int promised_found = 0;
    int more_set = 0;
    int more_checked = 0;
    int more_checked_eight = 0;

    // BIST bookkeeping
    bit bist_window = 1'b0;
    bit bist_requested = 1'b0;
    bit drain_seen = 1'b0;
    longint drain_cycle = 0;
    bit output_head_at_drain = 1'b0;
    int output_head_id = -1;
    longint bist_write_cycle = 0;
    longint bist_event_starts[$];

    // identical-event references
    logic [31:0] same_reference[8][$];
    bit same_reference_set[8];

    //--------------------------------------------------------------------------
    // reporting

    function void fail(string message);
      errors++;
      if (errors <= 60) begin
        $display("BENCH FAIL: [%0t cycle %0d] %s", $realtime, now, message);
      end
    endfunction

    function void note(string message);
      if (verbose) begin
        $display("[cycle %0d] %s", now, message);
      end
    endfunction

    //--------------------------------------------------------------------------
    // random numbers, independent of the simulator's own generator

    function int unsigned next_random(ref int unsigned state);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(next_random(stimulus_seed) % (high - low + 1));
    endfunction

    function real random_real();
      return real'(next_random(stimulus_seed) % 1000000) / 1000000.0;
    endfunction

    //--------------------------------------------------------------------------
    // plane geometry

    function bit in_area(int partition, int x, int y);
      bit east;
      bit north;
      east = partition[0];
      north = partition[1];
      if (east && x < 56) return 1'b0;
      if (!east && x > 71) return 1'b0;
      if (north && y < 56) return 1'b0;
      if (!north && y > 71) return 1'b0;
      return 1'b1;
    endfunction

    function int cell_of(int x, int y);
      return (y / 8) * 16 + (x / 8);
    endfunction

    function longint choose3(longint n);
      return n * (n - 1) * (n - 2) / 6;
    endfunction

    // Triplets fit in a 2 x 2 block of cells, so they are counted over blocks,
    // less those counted twice over dominoes, plus those in a single cell.
    function longint count_triplets(int cells[256]);
      longint total;
      int sum;
      total = 0;
      for (int cy = -1; cy < 16; cy++) begin
        for (int cx = -1; cx < 16; cx++) begin
          sum = 0;
          for (int dy = 0; dy < 2; dy++) begin
            for (int dx = 0; dx < 2; dx++) begin
              if (cx + dx >= 0 && cx + dx < 16 && cy + dy >= 0 && cy + dy < 16) begin
                sum += cells[(cy + dy) * 16 + cx + dx];
              end
            end
          end
          total += choose3(sum);
        end
      end
      for (int cy = 0; cy < 16; cy++) begin
        for (int cx = -1; cx < 16; cx++) begin
          sum = 0;
          if (cx >= 0) sum += cells[cy * 16 + cx];
          if (cx + 1 < 16) sum += cells[cy * 16 + cx + 1];
          total -= choose3(sum);
        end
      end
      for (int cy = -1; cy < 16; cy++) begin
        for (int cx = 0; cx < 16; cx++) begin
          sum = 0;
          if (cy >= 0) sum += cells[cy * 16 + cx];
          if (cy + 1 < 16) sum += cells[(cy + 1) * 16 + cx];
          total -= choose3(sum);
        end
      end
      for (int c = 0; c < 256; c++) begin
        total += choose3(cells[c]);
      end
      return total;
    endfunction

    // kept hits of each partition, fifth hits in a cell and triplets
    function void finalize_event(tb_event ev);
      int cells[256];
      int x;
      int y;
      int c;
      for (int p = 0; p < 4; p++) begin
        for (int i = 0; i < 256; i++) cells[i] = 0;
        foreach (ev.hits[i]) begin
          x = int'(ev.hits[i][6:0]);
          y = int'(ev.hits[i][13:7]);
          if (in_area(p, x, y)) begin
            c = cell_of(x, y);
            if (cells[c] < 4) begin
              cells[c]++;
              ev.kept[p].push_back(ev.hits[i][13:0]);
            end else begin
              ev.dropped_hits++;
            end
          end
        end
        ev.triplets[p] = count_triplets(cells);
      end
      expect_hits_dropped += ev.dropped_hits;
      ev.complete = 1'b1;
    endfunction

    function int recount(tb_event ev, int p, int x, int y, int r);
      int count;
      int dx;
      int dy;
      int d2;
      count = 0;
      for (int i = 0; i < ev.kept[p].size(); i++) begin
        dx = int'(ev.kept[p][i][6:0]) - x;
        dy = int'(ev.kept[p][i][13:7]) - y;
        d2 = dx * dx + dy * dy;
        if (d2 >= (r - 1) * (r - 1) && d2 <= (r + 1) * (r + 1)) count++;
      end
      return count > 255 ? 255 : count;
    endfunction

    //--------------------------------------------------------------------------
    // stimulus generation

    function tb_stimulus new_stimulus();
      tb_stimulus s;
      s = new;
      s.line_check = 1'b0;
      s.has_expected = 1'b0;
      s.order_check = 1'b0;
      s.exact_ring = 1'b0;
      s.alone_check = 1'b0;
      s.same_key = -1;
      return s;
    endfunction

    function bit hit_taken(tb_stimulus s, int x, int y);
      foreach (s.hits[i]) begin
        if (int'(s.hits[i][6:0]) == x && int'(s.hits[i][13:7]) == y) return 1'b1;
      end
      return 1'b0;
    endfunction

    // one hit, masked or not
    function void add_hit(tb_stimulus s, int x, int y, bit masked, int owner);
      logic [15:0] slot;
      slot = {masked, 1'b1, 7'(y), 7'(x)};
      s.hits.push_back(slot);
      s.owner.push_back(owner);
    endfunction

    // The ring the specification holds the core to, when it is alone in its
    // event: radius 8 to 12, 24 to 40 hits, inside one quadrant and at least
    // 12 pixels from both center lines.
    function void update_promise(tb_ring ring);
      ring.promised = ring.hits >= 24 && ring.hits <= 40 && ring.r >= 8.0 && ring.r <= 12.0 &&
                      ring.x - ring.r >= 0.0 && ring.x + ring.r <= 127.0 &&
                      ring.y - ring.r >= 0.0 && ring.y + ring.r <= 127.0 &&
                      (ring.x > 63.5 ? ring.x - 63.5 : 63.5 - ring.x) - ring.r >= 12.0 &&
                      (ring.y > 63.5 ? ring.y - 63.5 : 63.5 - ring.y) - ring.r >= 12.0;
    endfunction

    // Hits are spread evenly around the ring with a little jitter and rounded
    // to pixels. Two hits on one pixel count once.
    function tb_ring add_ring(tb_stimulus s, real x, real y, real r, int n);
      tb_ring ring;
      real step;
      real phase;
      real angle;
      int hx;
      int hy;
      ring = new;
      ring.x = x;
      ring.y = y;
      ring.r = r;
      ring.hits = 0;
      step = 2.0 * PI / n;
      phase = random_real() * 2.0 * PI;
      for (int i = 0; i < n; i++) begin
        angle = phase + i * step + (random_real() - 0.5) * 0.2 * step;
        hx = int'(x + r * $cos(angle));
        hy = int'(y + r * $sin(angle));
        if (hx < 0 || hx > 127 || hy < 0 || hy > 127) continue;
        if (hit_taken(s, hx, hy)) continue;
        add_hit(s, hx, hy, 1'b0, s.rings.size());
        ring.hits++;
      end
      update_promise(ring);
      s.rings.push_back(ring);
      return ring;
    endfunction

    // drop the last hit so that the event fills whole words
    function void make_even(tb_stimulus s);
      int owner;
      if (s.hits.size() % 2 == 1) begin
        owner = s.owner[$];
        void'(s.hits.pop_back());
        void'(s.owner.pop_back());
        if (owner >= 0 && owner < s.rings.size()) begin
          s.rings[owner].hits--;
          update_promise(s.rings[owner]);
        end
      end
    endfunction

    function void shuffle_hits(tb_stimulus s);
      int j;
      logic [15:0] hit;
      int owner;
      for (int i = s.hits.size() - 1; i > 0; i--) begin
        j = random_range(0, i);
        hit = s.hits[i];
        s.hits[i] = s.hits[j];
        s.hits[j] = hit;
        owner = s.owner[i];
        s.owner[i] = s.owner[j];
        s.owner[j] = owner;
      end
    endfunction

    // Words two hits each, slot 0 first. padding_percent leaves slots empty,
    // sop_word puts a second sop inside the event, and no_sop drops the first.
    function void emit(tb_stimulus s, int padding_percent = 0, int sop_word = -1, bit no_sop = 1'b0);
      int index;
      int taken;
      int total;
      word_t w;
      logic [15:0] slots[$];
      index = stimuli.size();
      stimuli.push_back(s);
      taken = 0;
      total = s.hits.size();
      while (taken < total) begin
        if (padding_percent > 0 && random_range(0, 99) < padding_percent) begin
          slots.push_back(16'h0000);
        end else begin
          slots.push_back(s.hits[taken]);
          taken++;
        end
      end
      if (slots.size() == 0) slots.push_back(16'h0000);
      if (slots.size() % 2 == 1) slots.push_back(16'h0000);
      for (int i = 0; i < slots.size(); i += 2) begin
        w.data = {slots[i + 1], slots[i]};
        w.sop = (i == 0 && !no_sop) || (i / 2 == sop_word);
        w.eop = (i + 2 >= slots.size());
        w.stimulus = index;
        input_words.push_back(w);
      end
    endfunction

    function word_t padding_word(logic sop, logic eop, int stimulus);
      word_t w;
      w.data = 32'h0;
      w.sop = sop;
      w.eop = eop;
      w.stimulus = stimulus;
      return w;
    endfunction

    // a single ring, emitted as its own event
    function void single_ring_event(real x, real y, real r, int n, bit line_check);
      tb_stimulus s;
      tb_ring ring;
      s = new_stimulus();
      ring = add_ring(s, x, y, r, n > 0 ? n : dense_hits(r));
      shuffle_hits(s);
      s.line_check = line_check;
      emit(s);
    endfunction

    // centers far enough apart that one ring's records are never near another's
    function bit center_free(tb_stimulus s, real x, real y);
      foreach (s.rings[i]) begin
        if ((s.rings[i].x - x) * (s.rings[i].x - x) + (s.rings[i].y - y) * (s.rings[i].y - y) < 400.0) return 1'b0;
      end
      return 1'b1;
    endfunction

    // Hits at most three pixels apart along the arc, so that neighbouring
    // hits share 2 x 2 blocks of cells and form triplets.
    function int dense_hits(real r);
      int n;
      n = int'($ceil(2.0 * PI * r / 3.0));
      return n < 24 ? 24 : n;
    endfunction

    // A ring in one quadrant, clear of the center lines and their halo strips,
    // so that all its hits go to that partition alone.
    function bit clear_ring(tb_stimulus s, int quadrant, real radius_low, real radius_high, int hits);
      real r;
      real x;
      real y;
      real low;
      real high;
      int tries;
      tries = 0;
      do begin
        r = radius_low + random_real() * (radius_high - radius_low);
        low = quadrant[0] ? 72.5 + r : r;
        high = quadrant[0] ? 127.0 - r : 54.5 - r;
        x = low + random_real() * (high - low);
        low = quadrant[1] ? 72.5 + r : r;
        high = quadrant[1] ? 127.0 - r : 54.5 - r;
        y = low + random_real() * (high - low);
        tries++;
      end while (!center_free(s, x, y) && tries < 50);
      if (tries >= 50) return 1'b0;
      void'(add_ring(s, x, y, r, hits > 0 ? hits : dense_hits(r)));
      return 1'b1;
    endfunction

    // rings in random quadrants
    function void clear_rings(tb_stimulus s, int rings);
      int placed;
      int tries;
      placed = 0;
      tries = 0;
      while (placed < rings && tries < 20) begin
        if (clear_ring(s, random_range(0, 3), 8.0, 14.0, 0)) placed++;
        tries++;
      end
    endfunction

    //--------------------------------------------------------------------------
    // input monitor

    function void accept_word(logic [31:0] data, logic sop, logic eop, int stimulus, bit output_valid);
      logic [15:0] slot;
      if (!input_open) begin
        input_event = new;
        input_event.id = next_event_id++;
        input_event.first_cycle = now;
        input_event.threshold_low = threshold_now;
        input_event.may_drop = bist_window && (now <= bist_write_cycle);
        input_event.measured = measuring;
        input_event.outcome = OUTCOME_OPEN;
        input_event.dropped_hits = 0;
        input_event.present = 0;
        input_event.words = 0;
        input_event.stall_cycles = 0;
        input_event.first_stall_word = -1;
        input_event.open_at_stall = 0;
        input_event.complete = 1'b0;
        pending_events.push_back(input_event);
        input_open = 1'b1;
        expect_events_in++;
        if (bist_requested) bist_event_starts.push_back(now);
        if (measuring && first_measured_cycle < 0) first_measured_cycle = now;
      end else if (sop) begin
        expect_protocol_errors++;
      end
      if (input_event.stimulus_index.size() == 0 || input_event.stimulus_index[$] != stimulus) begin
        input_event.stimulus_index.push_back(stimulus);
      end
      for (int k = 0; k < 2; k++) begin
        slot = data[16 * k +: 16];
        if (slot[14]) begin
          input_event.present++;
          expect_hits_in++;
          if (slot[15]) begin
            expect_hits_masked++;
          end else begin
            input_event.hits.push_back(slot);
          end
        end
      end
      input_event.words++;
      input_event.last_cycle = now;
      if (eop) begin
        input_open = 1'b0;
        finalize_event(input_event);
        if (bist_window && !drain_seen) mark_drain(output_valid);
      end
    endfunction

    //--------------------------------------------------------------------------
    // event checks

    function string record_text(logic [31:0] rec);
      string flags;
      flags = "";
      if (rec[28]) flags = {flags, " more"};
      if (rec[29]) flags = {flags, " empty"};
      if (rec[30]) flags = {flags, " dropped"};
      if (rec[31]) flags = {flags, " last"};
      return $sformatf("(%0d, %0d) r %0d count %0d%s", rec[6:0], rec[13:7], rec[19:14], rec[27:20], flags);
    endfunction

    function void sort_records(ref logic [31:0] records[$]);
      logic [31:0] swap;
      for (int i = 0; i < records.size(); i++) begin
        for (int j = i + 1; j < records.size(); j++) begin
          if (records[j] < records[i]) begin
            swap = records[i];
            records[i] = records[j];
            records[j] = swap;
          end
        end
      end
    endfunction

    function void check_same(tb_event ev, int key, logic [31:0] records[$]);
      logic [31:0] sorted[$];
      bit differ;
      sorted = records;
      sort_records(sorted);
      if (!same_reference_set[key]) begin
        same_reference[key] = sorted;
        same_reference_set[key] = 1'b1;
        return;
      end
      differ = sorted.size() != same_reference[key].size();
      if (!differ) begin
        foreach (sorted[i]) begin
          if (sorted[i] !== same_reference[key][i]) differ = 1'b1;
        end
      end
      if (differ) begin
        fail($sformatf("event %0d: identical input gave %0d records, first %s, where the first such event gave %0d, first %s",
                       ev.id, sorted.size(), record_text(sorted[0]), same_reference[key].size(),
                       record_text(same_reference[key][0])));
      end
    endfunction

    function real reported_distance2(logic [31:0] rec, tb_ring ring);
      real dx;
      real dy;
      dx = real'(rec[6:0]) - ring.x;
      dy = real'(rec[13:7]) - ring.y;
      return dx * dx + dy * dy;
    endfunction

    // A partition may report a center up to 4 pixels into its neighbour's
    // quadrant, so the count of a record near a center line can come from
    // either side.
    function bit may_report(int partition, int x, int y);
      if (partition[0] ? x < 60 : x > 67) return 1'b0;
      if (partition[1] ? y < 60 : y > 67) return 1'b0;
      return 1'b1;
    endfunction

    function void check_event(tb_event ev, logic [31:0] records[$]);
      int count;
      bit has_empty;
      bit has_dropped;
      bit line_check;
      bit exact_ring;
      bit alone_check;
      bit single;
      bit has_expected;
      logic expected_more;
      logic [31:0] expected[$];
      logic [31:0] got[$];
      bit order_check;
      int same_key;
      int x;
      int y;
      int r;
      int c;
      int want;
      int match_count;
      int near_count;
      int match_index;
      real dr;
      real d2;
      bit no_votes;
      bit counted;
      tb_ring rings[$];
      int ring_match[$];
      string name;
      string text;

      name = $sformatf("event %0d", ev.id);
      count = records.size();
      single = 1'b0;
      has_empty = 1'b0;
      has_dropped = 1'b0;
      line_check = 1'b0;
      exact_ring = 1'b0;
      alone_check = 1'b0;
      has_expected = 1'b0;
      expected_more = 1'b0;
      order_check = 1'b0;
      same_key = -1;
      foreach (ev.stimulus_index[i]) begin
        tb_stimulus s;
        s = stimuli[ev.stimulus_index[i]];
        foreach (s.rings[k]) rings.push_back(s.rings[k]);
        if (s.line_check) line_check = 1'b1;
        if (s.exact_ring) exact_ring = 1'b1;
        if (s.alone_check) alone_check = 1'b1;
        if (s.has_expected) begin
          has_expected = 1'b1;
          foreach (s.expected[k]) expected.push_back(s.expected[k]);
          if (s.expected.size() > 0) expected_more = s.expected[$][28];
        end
        if (s.order_check) order_check = 1'b1;
        if (s.same_key >= 0) same_key = s.same_key;
      end
      single = rings.size() == 1 && ev.hits.size() == rings[0].hits;

      if (verbose) begin
        $display("[cycle %0d] %s closed: %0d hits, %0d words taken in cycles %0d to %0d, triplets %0d %0d %0d %0d", now,
                 name, ev.hits.size(), ev.words, ev.first_cycle, ev.last_cycle, ev.triplets[0], ev.triplets[1],
                 ev.triplets[2], ev.triplets[3]);
        foreach (rings[k]) begin
          if (rings[k].promised && single) $display("    ring (%0.1f, %0.1f) r %0.1f hits %0d, promised", rings[k].x, rings[k].y, rings[k].r, rings[k].hits);
          else $display("    ring (%0.1f, %0.1f) r %0.1f hits %0d", rings[k].x, rings[k].y, rings[k].r, rings[k].hits);
        end
        foreach (records[i]) $display("    record %s", record_text(records[i]));
        text = "";
        foreach (ev.hits[i]) text = {text, $sformatf(" %0d,%0d", ev.hits[i][6:0], ev.hits[i][13:7])};
        $display("    threshold %0d hits%s", ev.threshold_low, text);
      end

      // framing
      if (count > 8) fail($sformatf("%s: %0d records, more than eight", name, count));
      foreach (records[i]) begin
        if (records[i][31] !== (i == count - 1)) fail($sformatf("%s: record %0d has last %0d", name, i, records[i][31]));
        if (records[i][30]) has_dropped = 1'b1;
        if (records[i][29]) has_empty = 1'b1;
      end

      // The more flag can only be set on the last of eight ring records.
      // Whether it must be set there depends on the candidates, so every
      // event that can reach eight records is sent with the model's records.
      foreach (records[i]) begin
        if (records[i][28] === 1'b1 && !(count == 8 && i == 7 && records[i][30:29] === 2'b00)) begin
          fail($sformatf("%s: more set in record %0d of %0d, %s", name, i, count, record_text(records[i])));
        end else if (records[i][28] !== 1'b0 && records[i][28] !== 1'b1) begin
          fail($sformatf("%s: more unknown in record %0d", name, i));
        end
      end
      if (count == 8 && records[7][28] === 1'b1) more_set++;
      if (count == 8 && !has_expected) fail($sformatf("bench: %s: eight records and no expected flag", name));

      // the reference model's records, in any order among equal counts, and its flag
      if (has_expected && !has_dropped) begin
        foreach (records[i]) got.push_back(records[i] & 32'h6fff_ffff);
        foreach (expected[i]) expected[i] &= 32'h6fff_ffff;
        sort_records(got);
        sort_records(expected);
        if (count > 0 && records[count - 1][28] !== expected_more) begin
          fail($sformatf("%s: more %b on the last of %0d records where the model gives %b", name,
                         records[count - 1][28], count, expected_more));
        end
        more_checked++;
        if (count == 8) more_checked_eight++;
        if (got != expected) begin
          fail($sformatf("%s: %0d records differ from the reference model's %0d, first %s where the model gives %s",
                         name, got.size(), expected.size(), record_text(records[0]),
                         expected.size() > 0 ? record_text(expected[0]) : "none"));
        end
      end

      if (has_dropped) begin
        ev.outcome = OUTCOME_DROPPED;
        if (count != 1 || records[0][29:0] !== '0) fail($sformatf("%s: dropped record not alone or with fields set", name));
        if (!ev.may_drop) fail($sformatf("%s: dropped with no BIST start while it was open", name));
        return;
      end

      if (has_empty) begin
        ev.outcome = OUTCOME_EMPTY;
        if (count != 1 || records[0][28:0] !== '0) fail($sformatf("%s: empty record not alone or with fields set", name));
        foreach (rings[k]) begin
          if (rings[k].promised && single) begin
            promised_rings++;
            fail($sformatf("%s: MISSED RING (%0.1f, %0.1f) r %0.1f with %0d hits, the event gave an empty record",
                           name, rings[k].x, rings[k].y, rings[k].r, rings[k].hits));
          end else if (line_check) begin
            fail($sformatf("%s: ring (%0.1f, %0.1f) r %0.1f near a center line lost, the event gave an empty record",
                           name, rings[k].x, rings[k].y, rings[k].r));
          end else if (exact_ring) begin
            fail($sformatf("%s: ring (%0.1f, %0.1f) r %0.1f with all %0d hits on it lost, the event gave an empty record",
                           name, rings[k].x, rings[k].y, rings[k].r, rings[k].hits));
          end
        end
        if (same_key >= 0) check_same(ev, same_key, records);
        return;
      end

      ev.outcome = OUTCOME_RINGS;

      // every ring record
      no_votes = 1'b1;
      for (int p = 0; p < 4; p++) begin
        if (ev.triplets[p] > 0 && ev.triplets[p] >= (ev.threshold_low + 3) / 4) no_votes = 1'b0;
      end
      if (no_votes) begin
        fail($sformatf("%s: ring record where no partition has the %0d triplets that a quarter of the threshold %0d needs",
                       name, (ev.threshold_low + 3) / 4, ev.threshold_low));
      end
      foreach (records[i]) begin
        x = int'(records[i][6:0]);
        y = int'(records[i][13:7]);
        r = int'(records[i][19:14]);
        c = int'(records[i][27:20]);
        if (r < 5 || r > 35) fail($sformatf("%s: radius out of range in %s", name, record_text(records[i])));
        counted = 1'b0;
        text = "";
        // A center at an edge pixel may have been fitted up to four pixels
        // past it, and its count is that of the fitted ring.
        for (int p = 0; p < 4; p++) begin
          if (!may_report(p, x, y)) continue;
          for (int dx = 0; dx <= ((x == 0 || x == 127) ? 4 : 0); dx++) begin
            for (int dy = 0; dy <= ((y == 0 || y == 127) ? 4 : 0); dy++) begin
              want = recount(ev, p, x == 127 ? x + dx : x - dx, y == 127 ? y + dy : y - dy, r);
              if (c == want) counted = 1'b1;
              text = {text, text == "" ? "" : " or ", $sformatf("%0d", want)};
            end
          end
        end
        if (!counted) fail($sformatf("%s: count %0d in %s, the kept hits give %s", name, c, record_text(records[i]), text));
        if (i > 0 && c > int'(records[i - 1][27:20])) fail($sformatf("%s: record %0d has a higher count than the one before", name, i));
      end

      // The promised ring gives exactly one record, within 2 pixels, and a
      // ring near a center line one record within 2 pixels and no other
      // within 4.
      foreach (rings[k]) begin
        match_count = 0;
        near_count = 0;
        match_index = -1;
        foreach (records[i]) begin
          d2 = reported_distance2(records[i], rings[k]);
          dr = real'(records[i][19:14]) - rings[k].r;
          if (d2 <= 4.0 && dr <= 2.0 && dr >= -2.0) begin
            match_count++;
            match_index = i;
          end else if (d2 <= 16.0 && dr <= 2.0 && dr >= -2.0) begin
            near_count++;
          end
        end
        ring_match.push_back(match_index);
        if (rings[k].promised && single) begin
          promised_rings++;
          if (match_count == 1 && count == 1) promised_found++;
          if (match_count == 0) begin
            fail($sformatf("%s: MISSED RING (%0.1f, %0.1f) r %0.1f with %0d hits, no record within 2 pixels",
                           name, rings[k].x, rings[k].y, rings[k].r, rings[k].hits));
          end else if (count != 1) begin
            fail($sformatf("%s: ring (%0.1f, %0.1f) r %0.1f gave %0d records, not exactly one", name, rings[k].x,
                           rings[k].y, rings[k].r, count));
          end
        end else if (line_check) begin
          if (match_count == 0) begin
            fail($sformatf("%s: ring (%0.1f, %0.1f) r %0.1f near a center line not reported within 2 pixels",
                           name, rings[k].x, rings[k].y, rings[k].r));
          end else if (match_count + near_count > 1) begin
            fail($sformatf("%s: ring (%0.1f, %0.1f) r %0.1f near a center line reported in %0d records", name,
                           rings[k].x, rings[k].y, rings[k].r, match_count + near_count));
          end
        end
      end

      // a single ring near a center line and nothing else in the event
      if (alone_check && single && count != 1) begin
        fail($sformatf("%s: ring (%0.1f, %0.1f) r %0.1f near a center line gave %0d records, first %s, second %s",
                       name, rings[0].x, rings[0].y, rings[0].r, count, record_text(records[0]),
                       record_text(records[1])));
      end

      // every hit exactly on the ring, so one record within a pixel that counts them all
      if (exact_ring) begin
        d2 = reported_distance2(records[0], rings[0]);
        if (count != 1 || d2 > 1.0 || real'(records[0][19:14]) != rings[0].r || int'(records[0][27:20]) != rings[0].hits) begin
          fail($sformatf("%s: ring (%0.1f, %0.1f) r %0.1f with all %0d hits on it gave %0d records, first %s",
                         name, rings[0].x, rings[0].y, rings[0].r, rings[0].hits, count, record_text(records[0])));
        end
      end

      // the ring with clearly more hits comes first
      if (order_check) begin
        foreach (rings[a]) begin
          foreach (rings[b]) begin
            if (rings[a].hits >= rings[b].hits + 8 && ring_match[a] >= 0 && ring_match[b] >= 0 && ring_match[a] > ring_match[b]) begin
              fail($sformatf("%s: ring of %0d hits sorted after one of %0d", name, rings[a].hits, rings[b].hits));
            end
          end
        end
      end

      if (same_key >= 0) check_same(ev, same_key, records);
    endfunction

    // the input has stopped for BIST; the output may finish the event it has begun
    function void mark_drain(bit output_valid);
      drain_seen = 1'b1;
      drain_cycle = now;
      output_head_at_drain = pending_events.size() > 0 && (output_records.size() > 0 || output_valid);
      output_head_id = pending_events.size() > 0 ? pending_events[0].id : -1;
    endfunction

    //--------------------------------------------------------------------------
    // output monitor

    function void take_record(logic [31:0] rec);
      tb_event ev;
      note($sformatf("record %s", record_text(rec)));
      output_records.push_back(rec);

      // once the input has stopped for BIST, the output finishes the event it has begun and starts no other
      if (bist_window && drain_seen && output_records.size() == 1 && !rec[30] && now > drain_cycle + BIST_OUTPUT_STOP_CYCLES &&
          !(output_head_at_drain && pending_events.size() > 0 && pending_events[0].id == output_head_id)) begin
        fail($sformatf("the output started event %0d after the input stopped for BIST",
                       pending_events.size() > 0 ? pending_events[0].id : -1));
      end
      if (rec[31]) begin
        expect_events_out++;
        if (rec[30]) expect_events_flushed++;
        if (!rec[29] && !rec[30]) expect_rings_out += output_records.size();
        if (pending_events.size() == 0) begin
          fail($sformatf("event closed at the output that was never accepted: %s", record_text(rec)));
        end else begin
          ev = pending_events.pop_front();
          if (!ev.complete) fail($sformatf("event %0d closed before its eop word was accepted", ev.id));
          ev.close_cycle = now;
          last_close_cycle = now;
          check_event(ev, output_records);
          closed_events.push_back(ev);
        end
        output_records.delete();
      end else if (output_records.size() == 8) begin
        fail("eight records without last");
      end
    endfunction

  endclass

  real period_ns = 8.62;
  real half_period = 4.31;
  longint cycle = 0;
  string test_name = "smoke";
  tb_board board = new;

  // input driver settings
  bit driving = 1'b0;
  int gap_left = 0;
  bit random_gaps = 1'b0;
  bit offer_in_reset = 1'b0;
  bit hold_input = 1'b0;
  word_t current_word;

  // output sink settings: 0 always ready, 1 random, 2 held low, 3 ready until
  // a record that is not the last of its event has been taken, then held low
  int sink_mode = 0;
  bit held_valid = 1'b0;
  logic [31:0] held_data = '0;
  bit ack_seen = 1'b0;
  bit request_seen = 1'b0;
  int edges_after_reset = 0;
  bit unknown_reported = 1'b0;

  //--------------------------------------------------------------------------
  // clocked processes

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // input driver
  always @(posedge clk) begin
    board.now = cycle;
    if (rst_n === 1'b1 && hit_valid === 1'b1 && hit_ready !== 1'b1 && board.input_open) begin
      if (board.input_event.stall_cycles == 0) begin
        board.input_event.first_stall_word = board.input_event.words;
        board.input_event.open_at_stall = board.pending_events.size() - 1;
      end
      board.input_event.stall_cycles++;
    end
    if (rst_n === 1'b1 && hit_valid === 1'b1 && hit_ready === 1'b1) begin
      board.accept_word(hit_data, hit_sop, hit_eop, current_word.stimulus, ring_valid === 1'b1);
      void'(board.input_words.pop_front());
      driving = 1'b0;
      if (random_gaps && board.next_random(board.gap_seed) % 100 < 30) gap_left = 1 + int'(board.next_random(board.gap_seed) % 4);
    end
    if (rst_n !== 1'b1 && !offer_in_reset) begin
      driving = 1'b0;
      gap_left = 0;
    end
    if (!driving) begin
      if (gap_left > 0) begin
        gap_left--;
      end else if (board.input_words.size() > 0 && !hold_input && (rst_n === 1'b1 || offer_in_reset)) begin
        current_word = board.input_words[0];
        driving = 1'b1;
      end
    end
    hit_valid <= driving;
    hit_data <= driving ? current_word.data : '0;
    hit_sop <= driving && current_word.sop;
    hit_eop <= driving && current_word.eop;
  end

  // output sink and port rules
  always @(posedge clk) begin
    board.now = cycle;
    if (rst_n !== 1'b1) begin
      held_valid = 1'b0;
      ack_seen = 1'b0;
      request_seen = 1'b0;
      edges_after_reset = 0;
    end else begin
      if (edges_after_reset < 1000) edges_after_reset++;
      if ($isunknown({hit_ready, ring_valid, reg_ack}) && !unknown_reported) begin
        board.fail("hit_ready, ring_valid or reg_ack unknown after reset");
        unknown_reported = 1'b1;
      end
      if (held_valid) begin
        if (ring_valid !== 1'b1) board.fail("ring_valid fell before its record was taken");
        else if (ring_data !== held_data) board.fail("ring_data changed while ring_ready was low");
      end
      if (ring_valid === 1'b1 && ring_ready === 1'b1) begin
        board.take_record(ring_data);
        if (sink_mode == 3 && ring_data[31] === 1'b0) sink_mode = 2;
      end
      held_valid = ring_valid === 1'b1 && ring_ready !== 1'b1;
      held_data = ring_data;

      if (reg_req === 1'b1 || reg_ack === 1'b1) begin
        board.note($sformatf("register port: req %b we %b addr 0x%02h ack %b rdata 0x%08h, edge %0d after reset", reg_req, reg_we, reg_addr, reg_ack, reg_rdata, edges_after_reset));
      end

      // one acknowledge for one request, in the cycle after it is accepted
      if (reg_ack === 1'b1) begin
        if (ack_seen) board.fail("reg_ack high for two cycles");
        if (!request_seen) board.fail("reg_ack with no request");
      end else if (request_seen && edges_after_reset > 3) begin
        board.fail("register request not acknowledged in the cycle after it was offered");
      end
      ack_seen = reg_ack === 1'b1;
      request_seen = reg_req === 1'b1 && reg_ack !== 1'b1;
    end
    case (sink_mode)
      0, 3: ring_ready <= 1'b1;
      1: ring_ready <= board.next_random(board.ready_seed) % 2 == 0;
      default: ring_ready <= 1'b0;
    endcase
  end

  // During reset every handshake output is low. The check starts at the
  // second edge in reset, because a flop whose synchronized reset is already
  // low at power-up sees no falling edge and keeps its start value until the
  // first edge. A reset asserted in operation is checked at once by
  // assert_reset.
  bit reset_acted = 1'b0;

  always @(posedge clk) begin
    if (rst_n === 1'b0) begin
      if (reset_acted && (hit_ready !== 1'b0 || ring_valid !== 1'b0 || reg_ack !== 1'b0)) begin
        board.fail($sformatf("in reset: hit_ready %b ring_valid %b reg_ack %b", hit_ready, ring_valid, reg_ack));
      end
      reset_acted = 1'b1;
    end else begin
      reset_acted = 1'b0;
    end
  end

  //--------------------------------------------------------------------------
  // sequences

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output longint accepted);
    int waited;
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = write ? data : 32'h0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 2000);
    rdata = reg_rdata;
    accepted = cycle - 1;
    if (waited >= 2000) board.fail($sformatf("register request to 0x%02h not acknowledged", address));
    if (write && rdata !== 32'h0) board.fail($sformatf("write to 0x%02h acknowledged with read data 0x%08h", address, rdata));
    if (write && address == ADDR_THRESHOLD) begin
      foreach (board.pending_events[i]) begin
        if (board.pending_events[i].threshold_low > int'(data[7:0])) board.pending_events[i].threshold_low = int'(data[7:0]);
      end
      board.threshold_now = int'(data[7:0]);
    end
    #(DRIVE_DELAY);
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    longint accepted;
    reg_access(1'b1, address, data, rdata, accepted);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] rdata);
    longint accepted;
    reg_access(1'b0, address, 32'h0, rdata, accepted);
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    reg_read(address, rdata);
    if (rdata !== value) board.fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, rdata, value));
  endtask

  task automatic check_counters(input string what);
    logic [7:0] addresses[$];
    longint values[$];
    string names[$];
    addresses = '{ADDR_EVENTS_IN, ADDR_EVENTS_OUT, ADDR_RINGS_OUT, ADDR_HITS_IN, ADDR_HITS_MASKED,
                   ADDR_HITS_DROPPED, ADDR_EVENTS_FLUSHED, ADDR_PROTOCOL_ERRORS};
    values = '{board.expect_events_in, board.expect_events_out, board.expect_rings_out, board.expect_hits_in,
               board.expect_hits_masked, board.expect_hits_dropped, board.expect_events_flushed,
               board.expect_protocol_errors};
    names = '{"EVENTS_IN", "EVENTS_OUT", "RINGS_OUT", "HITS_IN", "HITS_MASKED", "HITS_DROPPED",
              "EVENTS_FLUSHED", "PROTOCOL_ERRORS"};
    foreach (addresses[i]) expect_reg(addresses[i], 32'(values[i]), {what, " ", names[i]});
  endtask

  function automatic void clear_scoreboard();
    board.input_words.delete();
    board.pending_events.delete();
    board.output_records.delete();
    board.input_open = 1'b0;
    board.expect_events_in = 0;
    board.expect_events_out = 0;
    board.expect_rings_out = 0;
    board.expect_hits_in = 0;
    board.expect_hits_masked = 0;
    board.expect_hits_dropped = 0;
    board.expect_events_flushed = 0;
    board.expect_protocol_errors = 0;
    board.threshold_now = THRESHOLD_DEFAULT;
    board.bist_window = 1'b0;
    board.bist_requested = 1'b0;
    board.reset_event_id = board.next_event_id;
  endfunction

  // Reset is asserted and released between edges. The bench returns just
  // after the release, before the first edge.
  task automatic assert_reset(int cycles);
    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(0.1);
    if (hit_ready !== 1'b0 || ring_valid !== 1'b0 || reg_ack !== 1'b0) begin
      board.fail($sformatf("reset asserted: hit_ready %b ring_valid %b reg_ack %b", hit_ready, ring_valid, reg_ack));
    end
    clear_scoreboard();
    repeat (cycles) @(posedge clk);
  endtask

  task automatic release_reset();
    #(period_ns * 0.25);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready(int limit);
    int waited;
    waited = 0;
    while (hit_ready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) board.fail($sformatf("hit_ready still low %0d cycles after reset", limit));
  endtask

  task automatic reset_core();
    assert_reset(8);
    release_reset();
    @(posedge clk);
    wait_ready(2000);
    @(posedge clk);
  endtask

  task automatic wait_idle(int limit, input string what);
    int waited;
    waited = 0;
    while ((board.input_words.size() > 0 || driving || board.input_open || board.pending_events.size() > 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      board.fail($sformatf("%s: %0d words unsent and %0d events not closed after %0d cycles", what, board.input_words.size(),
                     board.pending_events.size(), limit));
    end
  endtask

  task automatic bench_done();
    $display("more: flag compared with the model's in %0d events, %0d of them of eight records",
             board.more_checked, board.more_checked_eight);
    if (board.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", board.errors);
    end
    $finish(0);
  endtask

  //--------------------------------------------------------------------------
  // smoke: registers after reset, single rings and framing

  task automatic test_smoke();
    logic [31:0] value;
    tb_stimulus s;
    assert_reset(8);
    release_reset();
    repeat (3) @(posedge clk);

    // reset values while the clearing pass runs
    expect_reg(ADDR_ID, ID_VALUE, "ID");
    expect_reg(ADDR_CONTROL, 32'h0, "CONTROL");
    expect_reg(ADDR_THRESHOLD, 32'(THRESHOLD_DEFAULT), "THRESHOLD");
    expect_reg(ADDR_STATUS, 32'h0, "STATUS during the clearing pass");
    expect_reg(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL");
    check_counters("after reset");
    expect_reg(ADDR_TRIPLETS, 32'h0, "TRIPLETS");
    expect_reg(ADDR_VOTE_CYCLES, 32'h0, "VOTE_CYCLES");
    expect_reg(8'h0F, 32'h0, "unmapped 0x0F");
    expect_reg(8'hFF, 32'h0, "unmapped 0xFF");
    wait_ready(2000);
    expect_reg(ADDR_STATUS, 32'h8, "STATUS when ready");

    // writes that must not stick
    reg_write(ADDR_ID, 32'hFFFF_FFFF);
    expect_reg(ADDR_ID, ID_VALUE, "ID after a write");
    reg_write(8'h40, 32'hA5A5_A5A5);
    expect_reg(8'h40, 32'h0, "unmapped 0x40 after a write");
    reg_write(ADDR_EVENTS_IN, 32'h1234);
    reg_write(ADDR_HITS_IN, 32'h1234);
    check_counters("after writes to counters");
    reg_write(ADDR_THRESHOLD, 32'hFFFF_FF5A);
    expect_reg(ADDR_THRESHOLD, 32'h5A, "THRESHOLD width");
    reg_write(ADDR_THRESHOLD, 32'(THRESHOLD_DEFAULT));
    expect_reg(ADDR_THRESHOLD, 32'(THRESHOLD_DEFAULT), "THRESHOLD");

    // one ring in each quadrant
    board.single_ring_event(96.0, 96.0, 10.0, 0, 1'b0);
    board.single_ring_event(30.0, 30.0, 12.0, 0, 1'b0);
    board.single_ring_event(100.0, 28.0, 9.0, 0, 1'b0);
    board.single_ring_event(28.0, 100.0, 12.0, 0, 1'b0);

    // no hit at all, then too few for a triplet
    s = board.new_stimulus();
    board.emit(s);
    s = board.new_stimulus();
    board.add_hit(s, 20, 20, 1'b0, -1);
    board.add_hit(s, 100, 100, 1'b0, -1);
    board.emit(s);

    // two rings in one event
    s = board.new_stimulus();
    void'(board.add_ring(s, 30.0, 96.0, 11.0, board.dense_hits(11.0)));
    void'(board.add_ring(s, 96.0, 30.0, 12.0, board.dense_hits(12.0)));
    board.shuffle_hits(s);
    board.emit(s);

    wait_idle(60000, "smoke");
    if (board.closed_events.size() != 7) board.fail($sformatf("smoke: %0d events closed, expected 7", board.closed_events.size()));
    if (board.closed_events.size() >= 6) begin
      if (board.closed_events[4].outcome != OUTCOME_EMPTY) board.fail("smoke: event with no hit did not give an empty record");
      if (board.closed_events[5].outcome != OUTCOME_EMPTY) board.fail("smoke: event with two hits did not give an empty record");
    end
    wait_cycles(10);
    check_counters("smoke");
    check_triplets("smoke");
    expect_reg(ADDR_STATUS, 32'h8, "STATUS after smoke");

    // run time of a fit that stays
    fit_timing();
  endtask

  // one hit a word, the other slot empty
  function automatic void emit_one_a_word(tb_stimulus s);
    word_t w;
    board.stimuli.push_back(s);
    foreach (s.hits[i]) begin
      w.data = {16'h0000, s.hits[i]};
      w.sop = i == 0;
      w.eop = i == s.hits.size() - 1;
      w.stimulus = board.stimuli.size() - 1;
      board.input_words.push_back(w);
    end
  endfunction

  // Twelve hits exactly on a radius-5 circle around local (30, 30), the
  // rounded middle of the center bin that takes all their votes, so the only
  // candidate is already its best ring and its fit ends after one walk. The
  // event goes again with six more hits, each alone in a cell far from the
  // ring, which add no triplet and no count. A walk reads one kept hit a
  // cycle, so the second event must take exactly six cycles more from its last
  // word to its record. The words carry one hit each, so that the hit store
  // keeps pace with the input.
  task automatic fit_timing();
    int circle[12][2];
    int lone[6][2];
    longint latency[2];
    tb_stimulus s;
    tb_event ev;
    circle = '{'{5, 0}, '{-5, 0}, '{0, 5}, '{0, -5}, '{3, 4}, '{3, -4}, '{-3, 4}, '{-3, -4},
               '{4, 3}, '{4, -3}, '{-4, 3}, '{-4, -3}};
    lone = '{'{75, 116}, '{91, 116}, '{107, 116}, '{123, 116}, '{115, 76}, '{115, 92}};
    for (int pass = 0; pass < 2; pass++) begin
      wait_idle(20000, "before the fit timing");
      wait_cycles(20);
      s = board.new_stimulus();
      foreach (circle[i]) board.add_hit(s, 86 + circle[i][0], 86 + circle[i][1], 1'b0, -1);
      if (pass == 1) begin
        foreach (lone[i]) board.add_hit(s, lone[i][0], lone[i][1], 1'b0, -1);
      end
      emit_one_a_word(s);
      wait_idle(20000, "fit timing");
      ev = board.closed_events[$];
      latency[pass] = ev.close_cycle - ev.last_cycle;
      if (ev.outcome != OUTCOME_RINGS) board.fail($sformatf("fit timing: event %0d gave no ring", ev.id));
    end
    $display("fit timing: the ring alone closed %0d cycles after its last word, with six lone hits %0d",
             latency[0], latency[1]);
    if (latency[1] - latency[0] != 6) begin
      board.fail($sformatf("fit timing: six more kept hits delayed the event by %0d cycles, one walk takes 6",
                           latency[1] - latency[0]));
    end
  endtask

  //--------------------------------------------------------------------------
  // workload: events back to back

  // triplets of the kept hits since reset
  function automatic longint bench_triplets();
    longint total;
    total = 0;
    foreach (board.closed_events[i]) begin
      if (board.closed_events[i].id >= board.reset_event_id) begin
        for (int p = 0; p < 4; p++) total += board.closed_events[i].triplets[p];
      end
    end
    return total;
  endfunction

  task automatic check_triplets(input string what);
    expect_reg(ADDR_TRIPLETS, 32'(bench_triplets()), {what, " TRIPLETS"});
  endtask

  // The events are offered back to back, as a link delivers them, so the
  // sustained rates are set by the core's per-event work. The rates span the
  // first measured word to the last record.
  task automatic test_workload();
    tb_stimulus s;
    tb_event ev;
    logic [31:0] triplets_read;
    logic [31:0] vote_cycles;
    longint hits;
    longint window;
    longint triplets;
    longint span;
    longint stalls;
    int events;
    int stalled;
    int load[4];
    real frequency_mhz;
    reset_core();
    for (int e = 0; e < 36; e++) begin
      s = board.new_stimulus();
      case (e % 3)
        0: board.clear_rings(s, board.random_range(2, 4));
        1: begin
          void'(board.clear_ring(s, e % 4, 8.0, 14.0, 0));
          if (board.random_range(0, 1) == 1) void'(board.clear_ring(s, e % 4, 8.0, 12.0, 0));
        end
        default: void'(board.clear_ring(s, (e / 3) % 4, 16.0, 17.0, 40));
      endcase
      board.make_even(s);
      board.shuffle_hits(s);
      board.emit(s);
    end
    board.measuring = 1'b1;
    wait_idle(100000, "workload");
    board.measuring = 1'b0;

    hits = 0;
    window = 0;
    triplets = 0;
    stalls = 0;
    events = 0;
    stalled = 0;
    foreach (board.closed_events[i]) begin
      ev = board.closed_events[i];
      if (!ev.measured) continue;
      hits += ev.present;
      window += ev.last_cycle - ev.first_cycle + 1;
      for (int p = 0; p < 4; p++) triplets += ev.triplets[p];
      stalls += ev.stall_cycles;
      events++;

      // hits per partition up to the first stall
      if (ev.stall_cycles > 0) begin
        stalled++;
        for (int p = 0; p < 4; p++) load[p] = 0;
        for (int h = 0; h < 2 * ev.first_stall_word && h < ev.hits.size(); h++) begin
          for (int p = 0; p < 4; p++) begin
            if (board.in_area(p, int'(ev.hits[h][6:0]), int'(ev.hits[h][13:7]))) load[p]++;
          end
        end
        $display("workload: event %0d stalled %0d cycles in %0d words, first after word %0d with %0d other events open, hits per partition until then %0d %0d %0d %0d",
                 ev.id, ev.stall_cycles, ev.words, ev.first_stall_word, ev.open_at_stall, load[0], load[1], load[2], load[3]);
      end
    end
    span = board.last_close_cycle - board.first_measured_cycle + 1;
    frequency_mhz = 1000.0 / period_ns;
    $display("workload: %0d events, %0d hits, %0d triplets, %0d input cycles within events with %0d stall cycles in %0d events, %0d cycles in all",
             events, hits, triplets, window, stalls, stalled, span);
    if (span > 0) begin
      $display("FIGURE event_rate_khz %0.2f", real'(events) * 1.0e6 / (real'(span) * period_ns));
      $display("FIGURE sustained_hit_rate_mhz %0.2f", real'(hits) * 1.0e3 / (real'(span) * period_ns));
      $display("FIGURE sustained_triplet_rate_mhz %0.2f", real'(triplets) * 1.0e3 / (real'(span) * period_ns));
    end

    wait_cycles(10);
    check_counters("workload");

    // solver rate within the voting phases, from the partitions' own counters
    reg_read(ADDR_TRIPLETS, triplets_read);
    reg_read(ADDR_VOTE_CYCLES, vote_cycles);
    $display("workload: TRIPLETS %0d, VOTE_CYCLES %0d", triplets_read, vote_cycles);
    if (longint'(triplets_read) != triplets) begin
      board.fail($sformatf("workload: TRIPLETS reads %0d, the kept hits give %0d", triplets_read, triplets));
    end
    if (vote_cycles < triplets_read) begin
      board.fail($sformatf("workload: VOTE_CYCLES %0d below TRIPLETS %0d, more than one triplet a cycle in a partition",
                           vote_cycles, triplets_read));
    end
    if (vote_cycles > 0) begin
      $display("FIGURE triplet_rate_mhz %0.2f", 4.0 * real'(triplets_read) / real'(vote_cycles) * frequency_mhz);
    end else begin
      board.fail("workload: VOTE_CYCLES reads 0");
    end
  endtask

  //--------------------------------------------------------------------------
  // rings on and across the center lines, and on bin edges

  task automatic test_center_lines();
    tb_stimulus s;
    tb_ring ring;
    int circle[12][2];
    reset_core();

    // vertical center line at x = 63.5: on, beside and across
    board.single_ring_event(63.5, 96.0, 12.0, 0, 1'b1);
    board.single_ring_event(63.0, 30.0, 10.0, 0, 1'b1);
    board.single_ring_event(64.0, 100.0, 12.0, 0, 1'b1);
    board.single_ring_event(61.0, 90.0, 11.0, 0, 1'b1);
    board.single_ring_event(66.0, 36.0, 12.0, 0, 1'b1);
    board.single_ring_event(56.0, 96.0, 20.0, 0, 1'b1);
    board.single_ring_event(72.0, 30.0, 22.0, 0, 1'b1);

    // horizontal center line at y = 63.5
    board.single_ring_event(96.0, 63.5, 12.0, 0, 1'b1);
    board.single_ring_event(30.0, 64.0, 10.0, 0, 1'b1);
    board.single_ring_event(100.0, 61.0, 11.0, 0, 1'b1);
    board.single_ring_event(34.0, 66.0, 12.0, 0, 1'b1);
    board.single_ring_event(96.0, 56.0, 20.0, 0, 1'b1);

    // the plane center
    board.single_ring_event(63.5, 63.5, 10.0, 0, 1'b1);
    board.single_ring_event(63.5, 63.5, 24.0, 0, 1'b1);
    board.single_ring_event(62.0, 65.0, 14.0, 0, 1'b1);
    board.single_ring_event(66.0, 60.0, 9.0, 0, 1'b1);

    // radius on a bin edge, 4 + 2k, alone in the event
    board.single_ring_event(96.0, 96.0, 12.0, 0, 1'b0);
    board.single_ring_event(32.0, 32.0, 10.0, 24, 1'b0);

    // bin corner and bin middle, alone and then together, where the ring
    // with more hits must come first
    board.single_ring_event(95.5, 95.5, 12.0, 40, 1'b0);
    board.single_ring_event(29.5, 29.5, 10.0, 24, 1'b0);
    s = board.new_stimulus();
    void'(board.add_ring(s, 95.5, 95.5, 12.0, 40));
    void'(board.add_ring(s, 29.5, 29.5, 10.0, 24));
    board.shuffle_hits(s);
    s.order_check = 1'b1;
    board.emit(s);

    // Twelve hits exactly on a radius-5 circle put every vote into one center
    // bin, so the refined center is the bin middle and only the ring fit can
    // bring the record onto the ring.
    circle = '{'{5, 0}, '{-5, 0}, '{0, 5}, '{0, -5}, '{3, 4}, '{3, -4}, '{-3, 4}, '{-3, -4},
               '{4, 3}, '{4, -3}, '{-4, 3}, '{-4, -3}};
    s = board.new_stimulus();
    foreach (circle[i]) board.add_hit(s, 84 + circle[i][0], 84 + circle[i][1], 1'b0, 0);
    ring = new;
    ring.x = 84.0;
    ring.y = 84.0;
    ring.r = 5.0;
    ring.hits = $size(circle);
    board.update_promise(ring);
    s.rings.push_back(ring);
    s.exact_ring = 1'b1;
    board.emit(s);

    weak_record_events();

    wait_idle(60000, "center lines");
    wait_cycles(10);
    check_counters("center lines");
    check_triplets("center lines");
  endtask

  // Rings of radius 15 with 40 hits on, across and beside the center lines.
  // A bin on a line passes at half the threshold, and triplets on the ring's
  // arc there vote for a smaller circle inside it, which must not come out as
  // a second record.
  task automatic weak_record_events();
    tb_stimulus s;
    real centers[7][2];
    centers = '{'{64.0, 96.0}, '{96.0, 64.0}, '{64.0, 64.0}, '{60.0, 96.0}, '{96.0, 60.0}, '{66.0, 96.0},
                '{96.0, 66.0}};
    for (int round = 0; round < 4; round++) begin
      foreach (centers[i]) begin
        s = board.new_stimulus();
        void'(board.add_ring(s, centers[i][0], centers[i][1], 15.0, 40));
        board.shuffle_hits(s);
        s.line_check = 1'b1;
        s.alone_check = 1'b1;
        board.emit(s);
      end
    end
  endtask

  //--------------------------------------------------------------------------
  // identical one-triplet events

  task automatic identical_events(int key, int count);
    tb_stimulus s;
    for (int e = 0; e < count; e++) begin
      s = board.new_stimulus();
      board.add_hit(s, 110, 100, 1'b0, -1);
      board.add_hit(s, 100, 110, 1'b0, -1);
      board.add_hit(s, 107, 107, 1'b0, -1);
      s.same_key = key;
      board.emit(s);
    end
  endtask

  // four hits in each of six cells of the north-east quadrant, half of them
  // in the lower half of their cell's rows, with the model's records
  task automatic dense_events(tb_stimulus window, int key, int count);
    tb_stimulus s;
    int offsets[4][2];
    offsets = '{'{1, 1}, '{5, 2}, '{2, 5}, '{6, 6}};
    for (int e = 0; e < count; e++) begin
      s = board.new_stimulus();
      for (int cy = 10; cy < 12; cy++) begin
        for (int cx = 10; cx < 13; cx++) begin
          foreach (offsets[h]) board.add_hit(s, 8 * cx + offsets[h][0], 8 * cy + offsets[h][1], 1'b0, -1);
        end
      end
      if (s.hits != window.hits) board.fail($sformatf("bench: the full window of %s differs from the planned one", WINDOW_IMAGE));
      s.expected = window.expected;
      s.has_expected = 1'b1;
      s.same_key = key;
      board.emit(s);
    end
  endtask

  // One hit in an anchor cell and one in each of two of the other cells of
  // its 2 x 2 block, with no cell holding two. Every L of the block is sent
  // once, in two north-east blocks two cells apart, one of them against the
  // vertical halo, so each event has exactly two north-east triplets.
  task automatic forward_pair_events();
    tb_stimulus s;
    int corners[2][4][2];
    corners = '{'{'{98, 98}, '{106, 99}, '{99, 106}, '{106, 106}},
                '{'{66, 106}, '{74, 107}, '{67, 114}, '{74, 114}}};
    for (int skip = 0; skip < 4; skip++) begin
      s = board.new_stimulus();
      foreach (corners[b]) begin
        foreach (corners[b][h]) begin
          if (h != skip) board.add_hit(s, corners[b][h][0], corners[b][h][1], 1'b0, -1);
        end
      end
      board.emit(s);
    end
  endtask

  // One triplet an event, each voting for a center in an odd column with a
  // radius of 28 to 35 pixels, the bins of the last of the four words that the
  // sweep reads for a center pair. At threshold 1 each vote is a ring.
  task automatic large_radius_events();
    int triplets[3][3][2];
    int first;
    tb_stimulus s;
    triplets = '{'{'{73, 102}, '{77, 95}, '{83, 89}},
                 '{'{81, 93}, '{81, 103}, '{82, 89}},
                 '{'{89, 116}, '{94, 115}, '{101, 112}}};
    reg_write(ADDR_THRESHOLD, 32'h1);
    first = board.closed_events.size();
    foreach (triplets[e]) begin
      s = board.new_stimulus();
      foreach (triplets[e][h]) board.add_hit(s, triplets[e][h][0], triplets[e][h][1], 1'b0, -1);
      board.emit(s);
    end
    wait_idle(20000, "large radius triplets");
    for (int i = first; i < board.closed_events.size(); i++) begin
      if (board.closed_events[i].outcome != OUTCOME_RINGS) begin
        board.fail($sformatf("event %0d: one triplet of radius 28 to 35 at threshold 1 gave no ring", board.closed_events[i].id));
      end
    end
    reg_write(ADDR_THRESHOLD, 32'(THRESHOLD_DEFAULT));
  endtask

  task automatic test_identical();
    int first;
    tb_stimulus windows[$];
    int thresholds[$];
    load_image(WINDOW_IMAGE, windows, thresholds);
    if (windows.size() != 1 || thresholds[0] != 1) begin
      board.fail($sformatf("bench: %s holds %0d events, planned one at threshold 1", WINDOW_IMAGE, windows.size()));
    end
    reset_core();

    // at the reset threshold a single vote gives no ring
    identical_events(0, 12);
    wait_idle(40000, "identical events, threshold 8");
    foreach (board.closed_events[i]) begin
      if (board.closed_events[i].outcome != OUTCOME_EMPTY) board.fail($sformatf("event %0d: one triplet gave a ring at threshold 8", board.closed_events[i].id));
    end

    // at threshold 1 the same vote every time
    reg_write(ADDR_THRESHOLD, 32'h1);
    first = board.closed_events.size();
    identical_events(1, 12);
    wait_idle(40000, "identical events, threshold 1");
    for (int i = first; i < board.closed_events.size(); i++) begin
      if (board.closed_events[i].outcome != OUTCOME_RINGS) board.fail($sformatf("event %0d: one triplet at threshold 1 gave no ring", board.closed_events[i].id));
    end
    reg_write(ADDR_THRESHOLD, 32'(THRESHOLD_DEFAULT));
    identical_events(2, 4);
    wait_idle(20000, "identical events, threshold 8 again");
    wait_cycles(10);
    check_counters("identical events");

    // one triplet an event, so every voting phase is one cycle long
    if (bench_triplets() != 28) board.fail($sformatf("bench: %0d triplets, planned one in each of 28 events", bench_triplets()));
    check_triplets("identical events");
    expect_reg(ADDR_VOTE_CYCLES, 32'(bench_triplets()), "identical events VOTE_CYCLES");

    // Full windows of 20 hits, repeated between one-triplet events so that
    // each window is fetched into different prefetch slots. At threshold 1
    // every voted bin is a candidate, so a slot that holds a wrong hit shows.
    reg_write(ADDR_THRESHOLD, 32'h1);
    dense_events(windows[0], 3, 2);
    identical_events(1, 1);
    dense_events(windows[0], 3, 1);
    identical_events(1, 2);
    dense_events(windows[0], 3, 1);
    wait_idle(60000, "full windows, threshold 1");
    reg_write(ADDR_THRESHOLD, 32'(THRESHOLD_DEFAULT));
    wait_cycles(10);
    check_counters("full windows");
    check_triplets("full windows");

    // single hits in three cells of a block
    first = board.closed_events.size();
    forward_pair_events();
    wait_idle(20000, "single hits in three cells");
    wait_cycles(10);
    check_counters("single hits in three cells");
    check_triplets("single hits in three cells");
    for (int i = first; i < board.closed_events.size(); i++) begin
      if (board.closed_events[i].triplets[3] != 2) board.fail($sformatf("bench: event %0d has %0d north-east triplets, planned two",
                                                                        board.closed_events[i].id, board.closed_events[i].triplets[3]));
    end

    // single votes at large radii
    large_radius_events();
    wait_cycles(10);
    check_counters("large radius triplets");
    check_triplets("large radius triplets");
  endtask

  //--------------------------------------------------------------------------
  // BIST with events in every stage

  // The polls are STATUS reads accepted at every second edge, the first at
  // the second edge after the one that accepts the write, or first_poll_delay
  // edges later. At ignored_write_poll a second start is written, at
  // release_poll the output sink takes records again, and at input_poll the
  // held input words go on. cycles counts from the edge that accepts the
  // write to the edge that accepts the first read returning STATUS [1] at 1.
  task automatic run_bist(output longint cycles, input int ignored_write_poll, input int release_poll,
                          input int input_poll, input int first_poll_delay = 0);
    logic [31:0] status;
    logic [31:0] rdata;
    longint write_edge;
    longint read_edge;
    longint last_running;
    int polls;

    // With input_poll below 0 the source offers from the edge that accepts
    // the write, with 0 from the edge after the acknowledge.
    if (input_poll < 0) begin
      fork
        begin
          #(DRIVE_DELAY);
          hold_input = 1'b0;
        end
      join_none
    end
    board.bist_event_starts.delete();
    board.bist_requested = 1'b1;
    reg_access(1'b1, ADDR_CONTROL, 32'h1, rdata, write_edge);
    if (input_poll == 0) hold_input = 1'b0;
    board.bist_write_cycle = write_edge;
    board.bist_window = 1'b1;
    board.drain_seen = 1'b0;
    if (!board.input_open) board.mark_drain(ring_valid === 1'b1);

    // only the events begun by the edge that accepts the write may be dropped
    foreach (board.pending_events[i]) begin
      if (board.pending_events[i].first_cycle <= write_edge) board.pending_events[i].may_drop = 1'b1;
    end
    last_running = write_edge;
    polls = 0;
    cycles = -1;
    repeat (first_poll_delay) @(posedge clk);
    forever begin
      reg_access(1'b0, ADDR_STATUS, 32'h0, status, read_edge);
      polls++;
      if (polls == ignored_write_poll) reg_write(ADDR_CONTROL, 32'h1);
      if (polls == release_poll) sink_mode = 0;
      if (polls == input_poll) hold_input = 1'b0;
      if (status[1]) begin
        cycles = read_edge - write_edge;
        break;
      end
      if (polls == 1 && status[3:0] !== 4'b0001) board.fail($sformatf("BIST: first STATUS read 0x%h, expected running only", status));
      if (status[0] !== 1'b1) board.fail($sformatf("BIST: STATUS 0x%h neither running nor done", status));
      if (status[3] !== 1'b0) board.fail($sformatf("BIST: STATUS 0x%h shows ready while running", status));
      last_running = read_edge;
      if (read_edge - write_edge > 40000) begin
        board.fail("BIST: not done 40000 cycles after the start");
        break;
      end
    end
    if (status[0] !== 1'b0 || status[2] !== 1'b0) board.fail($sformatf("BIST: STATUS 0x%h at done", status));
    expect_reg(ADDR_STATUS, 32'hA, "STATUS after BIST");
    expect_reg(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL");

    // no event starts after the edge that accepts the write until the run is over
    foreach (board.bist_event_starts[i]) begin
      if (board.bist_event_starts[i] > write_edge && board.bist_event_starts[i] <= last_running) begin
        board.fail($sformatf("BIST: event started at cycle %0d, %0d cycles after the edge that accepted the write",
                             board.bist_event_starts[i], board.bist_event_starts[i] - write_edge));
      end
    end
    board.bist_window = 1'b0;
    board.bist_requested = 1'b0;
  endtask

  // A with two rings at the output, its first record taken and ring_ready
  // low, B inside the partitions, and C half sent when the BIST write is
  // accepted. The output takes records again shortly after the write. The
  // rest of C follows at once, or after 1,500 cycles, when A has finished and
  // the output may have closed B. The output then finishes the event it is
  // in, if any, and every event not yet begun is dropped. D waits behind C
  // for the end of the run.
  task automatic loaded_bist(input bit pause);
    tb_stimulus s;
    longint cycles;
    int a_index;
    int closed_before;
    int half;
    word_t rest[$];
    a_index = board.next_event_id;
    s = board.new_stimulus();
    void'(board.add_ring(s, 96.0, 96.0, 12.0, board.dense_hits(12.0)));
    void'(board.add_ring(s, 30.0, 30.0, 10.0, board.dense_hits(10.0)));
    board.shuffle_hits(s);
    board.emit(s);
    sink_mode = 3;
    while (sink_mode != 2) begin
      @(posedge clk);
      if (board.closed_events.size() > 0 && board.closed_events[$].id == a_index) begin
        board.fail("BIST: event A closed with one record, no record left to hold");
        break;
      end
    end
    sink_mode = 2;

    board.single_ring_event(36.0, 92.0, 11.0, 0, 1'b0);
    s = board.new_stimulus();
    void'(board.add_ring(s, 92.0, 36.0, 12.0, board.dense_hits(12.0)));
    board.shuffle_hits(s);
    board.emit(s);
    half = board.input_words.size() / 2;
    for (int i = 0; i < half; i++) rest.push_front(board.input_words.pop_back());
    while (board.input_words.size() > 0 || driving) @(posedge clk);
    wait_cycles(30);
    if (ring_valid !== 1'b1) board.fail("BIST: no record held at the output");

    hold_input = 1'b1;
    foreach (rest[i]) board.input_words.push_back(rest[i]);
    board.single_ring_event(100.0, 100.0, 9.0, 0, 1'b0);
    closed_before = board.closed_events.size();
    run_bist(cycles, 4, 40, pause ? 750 : 0);
    if (pause) $display("BIST with events in every stage and a pause at the input: %0d cycles", cycles);
    else $display("BIST with events in every stage: %0d cycles", cycles);

    // STATUS[1] stays up, so the write during the run was ignored
    for (int i = 0; i < 20; i++) expect_reg(ADDR_STATUS, 32'hA, "STATUS after an ignored write");
    wait_idle(40000, "events after the loaded BIST");
    if (board.closed_events.size() != closed_before + 4) begin
      board.fail($sformatf("BIST: %0d events closed after the start, expected 4", board.closed_events.size() - closed_before));
    end else begin
      if (board.closed_events[closed_before].outcome != OUTCOME_RINGS) board.fail("BIST: event A at the output did not finish");
      if (!pause && board.closed_events[closed_before + 1].outcome != OUTCOME_DROPPED) board.fail("BIST: event B in the partitions was not dropped");
      if (board.closed_events[closed_before + 2].outcome != OUTCOME_DROPPED) board.fail("BIST: half-sent event C was not dropped");
      if (board.closed_events[closed_before + 3].outcome != OUTCOME_RINGS) board.fail("BIST: event D after the run was not processed");
    end
  endtask

  // A and B fill both hit buffers of the north-east partition, so C waits at
  // the input with its first words in the queue when the BIST write is
  // accepted. C can only end once A's candidates have left the partition, so
  // the output side must keep taking them until the input has stopped.
  task automatic stalled_bist();
    tb_stimulus s;
    longint cycles;
    int closed_before;
    int c_id;
    int x;
    int y;
    closed_before = board.closed_events.size();
    board.single_ring_event(96.0, 96.0, 12.0, 0, 1'b0);
    board.single_ring_event(100.0, 92.0, 10.0, 0, 1'b0);
    c_id = board.next_event_id + 2;
    s = board.new_stimulus();
    while (s.hits.size() < 50) begin
      x = board.random_range(73, 127);
      y = board.random_range(73, 127);
      if (!board.hit_taken(s, x, y)) board.add_hit(s, x, y, 1'b0, -1);
    end
    board.emit(s);
    while (!(board.input_open && board.input_event.id == c_id && hit_valid === 1'b1 && hit_ready !== 1'b1)) @(posedge clk);
    run_bist(cycles, 0, 0, 0);
    $display("BIST with the open event waiting for a hit buffer: %0d cycles", cycles);
    wait_idle(40000, "events after the stalled BIST");
    if (board.closed_events.size() != closed_before + 3) begin
      board.fail($sformatf("BIST: %0d events closed after the stalled start, expected 3", board.closed_events.size() - closed_before));
    end
  endtask

  // With ring_ready low, A waits at the output, B in the sorter, and B2 and
  // B3 in both hit buffers of the north-east partition, so C stalls with the
  // rest of its hits bound for that partition, at most four a cell, when the
  // BIST write is accepted. Once the output takes records again, C ends only
  // if the sorter goes on closing B and B2 while the input is still open.
  task automatic held_output_bist();
    tb_stimulus s;
    longint cycles;
    int cell_hits[256];
    int closed_before;
    int c_id;
    int x;
    int y;
    closed_before = board.closed_events.size();
    sink_mode = 2;
    board.single_ring_event(96.0, 96.0, 12.0, 0, 1'b0);
    board.single_ring_event(100.0, 92.0, 10.0, 0, 1'b0);
    board.single_ring_event(92.0, 100.0, 11.0, 0, 1'b0);
    board.single_ring_event(98.0, 98.0, 9.0, 0, 1'b0);
    c_id = board.next_event_id + 4;
    s = board.new_stimulus();
    for (int c = 0; c < 256; c++) cell_hits[c] = 0;
    while (s.hits.size() < 120) begin
      x = board.random_range(73, 127);
      y = board.random_range(73, 127);
      if (!board.hit_taken(s, x, y) && cell_hits[board.cell_of(x, y)] < 4) begin
        board.add_hit(s, x, y, 1'b0, -1);
        cell_hits[board.cell_of(x, y)]++;
      end
    end
    board.emit(s);
    while (!(board.input_open && board.input_event.id == c_id && hit_valid === 1'b1 && hit_ready !== 1'b1)) @(posedge clk);
    wait_cycles(400);
    if (ring_valid !== 1'b1) board.fail("BIST: no record held at the output");
    run_bist(cycles, 0, 20, 0);
    $display("BIST with the output held and the open event waiting for a hit buffer: %0d cycles", cycles);
    wait_idle(40000, "events after the BIST with the output held");
    if (board.closed_events.size() != closed_before + 5) begin
      board.fail($sformatf("BIST: %0d events closed after the start with the output held, expected 5",
                           board.closed_events.size() - closed_before));
    end else if (board.closed_events[closed_before].outcome != OUTCOME_RINGS) begin
      board.fail("BIST: event A held at the output did not finish");
    end
  endtask

  task automatic test_bist();
    tb_stimulus s;
    longint cycles;
    longint cycles_other_phase;
    reset_core();

    // Idle run, with an event offered from the edge that accepts the write.
    // No word of it may be taken until the run is over, and it is then
    // processed.
    hold_input = 1'b1;
    board.single_ring_event(90.0, 90.0, 12.0, 0, 1'b0);
    run_bist(cycles, 0, 0, -1);
    wait_idle(20000, "event after an idle BIST");
    wait_cycles(10);
    check_counters("after an idle BIST");

    // A second idle run reads STATUS in the other phase, one edge later. The
    // two runs between them read at every edge near the end, so the earlier
    // of their first reads returning [1] at 1 is the earliest edge that
    // accepts such a read whatever a program's poll phase, and the figure
    // ends one edge after it, where reg_ack returns that read.
    run_bist(cycles_other_phase, 0, 0, 0, 1);
    $display("BIST: first read returning done accepted %0d and %0d cycles after the write in the two poll phases",
             cycles, cycles_other_phase);
    if (cycles - cycles_other_phase != 1 && cycles_other_phase - cycles != 1) begin
      board.fail($sformatf("BIST: the two poll phases saw done %0d and %0d cycles after the write, not one edge apart",
                           cycles, cycles_other_phase));
    end
    if (cycles_other_phase < cycles) cycles = cycles_other_phase;
    cycles = cycles + 1;
    $display("FIGURE bist_cycles %0d", cycles);
    check_bist_figure(cycles);
    if (cycles > 25000) board.fail($sformatf("BIST took %0d cycles", cycles));
    wait_cycles(10);
    check_counters("after the second idle BIST");

    // events in every stage, the open event ending at once and then after a pause
    loaded_bist(1'b0);
    loaded_bist(1'b1);

    // the open event held up by full hit buffers
    stalled_bist();

    // the open event held up again, with the output stalled from before the start
    held_output_bist();

    // the core is in step afterwards
    board.single_ring_event(36.0, 96.0, 12.0, 0, 1'b0);
    board.single_ring_event(96.0, 36.0, 10.0, 0, 1'b0);
    s = board.new_stimulus();
    board.clear_rings(s, 3);
    board.shuffle_hits(s);
    board.emit(s);
    wait_idle(40000, "events after BIST");
    wait_cycles(10);
    check_counters("after BIST");
    expect_reg(ADDR_THRESHOLD, 32'(THRESHOLD_DEFAULT), "THRESHOLD after BIST");
  endtask

  //--------------------------------------------------------------------------
  // reset in mid-traffic, then an access in the first cycle after it

  task automatic reset_with_access(input string what);
    logic [31:0] rdata;
    int edges;
    bit acked;
    bit accepted;
    offer_in_reset = 1'b1;
    board.single_ring_event(92.0, 36.0, 12.0, 0, 1'b0);
    @(posedge clk);
    #(DRIVE_DELAY);
    reg_req = 1'b1;
    reg_we = 1'b0;
    reg_addr = ADDR_EVENTS_IN;
    reg_wdata = 32'h0;
    release_reset();
    edges = 0;
    acked = 1'b0;
    accepted = 1'b0;
    while (!accepted && edges < 3000) begin
      @(posedge clk);
      edges++;
      if (reg_ack === 1'b1 && !acked) begin
        acked = 1'b1;
        if (edges != 4) board.fail($sformatf("%s: request accepted at edge %0d after reset, expected the third", what, edges - 1));
        if (reg_rdata !== 32'h0) board.fail($sformatf("%s: EVENTS_IN reads %0d after reset", what, reg_rdata));
        reg_req = 1'b0;
      end
      if (!acked && edges > 6) begin
        board.fail($sformatf("%s: register request not served after reset", what));
        acked = 1'b1;
        reg_req = 1'b0;
      end
      if (hit_ready === 1'b1) begin
        if (edges <= 514) board.fail($sformatf("%s: hit_ready high at edge %0d, during the clearing pass", what, edges));
        accepted = 1'b1;
      end
    end
    offer_in_reset = 1'b0;
    if (!accepted) board.fail($sformatf("%s: word offered after reset never accepted", what));
  endtask

  // In test mode every flop takes rst_n directly, so a pulse that ends before
  // the next edge still clears the core. The pulse comes while a large ring
  // votes in the north-east partition, and no triplet may count after it.
  task automatic test_mode_reset();
    tb_stimulus s;
    logic [31:0] baseline;
    logic [31:0] triplets;
    int polls;
    test_mode = 1'b1;
    reg_read(ADDR_TRIPLETS, baseline);
    s = board.new_stimulus();
    void'(board.clear_ring(s, 3, 16.0, 17.0, 40));
    board.make_even(s);
    board.shuffle_hits(s);
    board.emit(s);
    while (board.input_words.size() > 0 || driving) @(posedge clk);
    polls = 0;
    do begin
      reg_read(ADDR_TRIPLETS, triplets);
      polls++;
    end while (triplets == baseline && polls < 1000);
    if (triplets == baseline) board.fail("test mode: no triplet before the reset pulse");

    @(posedge clk);
    #(period_ns * 0.3);
    rst_n = 1'b0;
    #(0.1);
    if (hit_ready !== 1'b0 || ring_valid !== 1'b0 || reg_ack !== 1'b0) begin
      board.fail($sformatf("test mode reset: hit_ready %b ring_valid %b reg_ack %b", hit_ready, ring_valid, reg_ack));
    end
    #(period_ns * 0.2);
    rst_n = 1'b1;
    clear_scoreboard();

    // a triplet counts three edges after it is issued
    wait_cycles(4);
    expect_reg(ADDR_TRIPLETS, 32'h0, "TRIPLETS after a reset pulse in test mode");
    expect_reg(ADDR_VOTE_CYCLES, 32'h0, "VOTE_CYCLES after a reset pulse in test mode");
    check_counters("after a reset pulse in test mode");
    wait_ready(2000);
    test_mode = 1'b0;

    board.single_ring_event(96.0, 96.0, 10.0, 0, 1'b0);
    wait_idle(20000, "event after a reset pulse in test mode");
    wait_cycles(10);
    check_counters("event after a reset pulse in test mode");
    check_triplets("event after a reset pulse in test mode");
  endtask

  task automatic test_resets();
    tb_stimulus s;
    reset_core();

    // traffic in every stage, then reset
    reg_write(ADDR_THRESHOLD, 32'h6);
    for (int e = 0; e < 6; e++) begin
      s = board.new_stimulus();
      board.clear_rings(s, 2);
      board.shuffle_hits(s);
      board.emit(s);
    end
    sink_mode = 1;
    while (board.closed_events.size() < 2) @(posedge clk);
    while (!(hit_valid === 1'b1 && board.input_open)) @(posedge clk);
    assert_reset(5);
    sink_mode = 0;
    reset_with_access("reset in mid-traffic");
    expect_reg(ADDR_THRESHOLD, 32'(THRESHOLD_DEFAULT), "THRESHOLD after reset");
    expect_reg(ADDR_STATUS, 32'h8, "STATUS after reset");
    wait_idle(20000, "event after reset");
    wait_cycles(10);
    check_counters("after reset in mid-traffic");

    // reset during a BIST run
    reg_write(ADDR_CONTROL, 32'h1);
    wait_cycles(3000);
    assert_reset(4);
    reset_with_access("reset during BIST");
    expect_reg(ADDR_STATUS, 32'h8, "STATUS after reset during BIST");
    expect_reg(ADDR_BIST_FAIL, 32'h0, "BIST_FAIL after reset during BIST");
    wait_idle(20000, "event after reset during BIST");
    wait_cycles(10);
    check_counters("after reset during BIST");

    // a short reset with no traffic
    assert_reset(1);
    release_reset();
    @(posedge clk);
    wait_ready(2000);
    check_counters("after a short reset");
    board.single_ring_event(30.0, 30.0, 10.0, 0, 1'b0);
    wait_idle(20000, "event after a short reset");

    // a pulse between two edges in test mode
    test_mode_reset();
  endtask

  //--------------------------------------------------------------------------
  // backpressure, gaps and protocol cases

  task automatic test_backpressure();
    tb_stimulus s;
    reset_core();
    sink_mode = 1;
    random_gaps = 1'b1;

    // rings with masked hits and empty slots
    s = board.new_stimulus();
    void'(board.add_ring(s, 96.0, 92.0, 12.0, board.dense_hits(12.0)));
    for (int i = 0; i < 6; i++) board.add_hit(s, board.random_range(0, 127), board.random_range(0, 127), 1'b1, -1);
    board.shuffle_hits(s);
    board.emit(s, 20);
    s = board.new_stimulus();
    board.clear_rings(s, 3);
    board.shuffle_hits(s);
    board.emit(s, 10);

    // fifth and sixth hits in a cell of one quadrant, and a fifth in the
    // cell at the plane center that all four partitions keep
    s = board.new_stimulus();
    void'(board.add_ring(s, 30.0, 30.0, 12.0, board.dense_hits(12.0)));
    for (int i = 0; i < 6; i++) board.add_hit(s, 96 + i, 97 + (i % 3), 1'b0, -1);
    for (int i = 0; i < 5; i++) board.add_hit(s, 57 + i, 58 + (i % 2), 1'b0, -1);
    board.emit(s);

    // sop inside an event, an event with no sop, and a one-word event
    s = board.new_stimulus();
    void'(board.add_ring(s, 36.0, 92.0, 11.0, board.dense_hits(11.0)));
    board.shuffle_hits(s);
    board.emit(s, 0, 5);
    s = board.new_stimulus();
    void'(board.add_ring(s, 92.0, 30.0, 12.0, board.dense_hits(12.0)));
    board.shuffle_hits(s);
    board.emit(s, 0, -1, 1'b1);
    s = board.new_stimulus();
    board.add_hit(s, 10, 10, 1'b0, -1);
    board.add_hit(s, 12, 11, 1'b0, -1);
    board.emit(s);

    // an event of padding only, two words long
    s = board.new_stimulus();
    board.emit(s);
    board.emit(s);
    board.input_words[board.input_words.size() - 2] = board.padding_word(1'b1, 1'b0, board.stimuli.size() - 1);
    board.input_words[board.input_words.size() - 1] = board.padding_word(1'b0, 1'b1, board.stimuli.size() - 1);

    // more rings under random backpressure
    for (int e = 0; e < 5; e++) begin
      s = board.new_stimulus();
      board.clear_rings(s, board.random_range(1, 3));
      board.shuffle_hits(s);
      board.emit(s, 5);
    end
    wait_idle(100000, "backpressure");

    // the highest threshold leaves a small ring unfound
    reg_write(ADDR_THRESHOLD, 32'hFF);
    s = board.new_stimulus();
    void'(board.add_ring(s, 96.0, 96.0, 10.0, 16));
    board.emit(s);
    wait_idle(20000, "threshold 255");
    reg_write(ADDR_THRESHOLD, 32'(THRESHOLD_DEFAULT));
    sink_mode = 0;
    random_gaps = 1'b0;

    wait_cycles(10);
    check_counters("backpressure");
    check_triplets("backpressure");
    if (board.expect_hits_dropped < 6) board.fail($sformatf("bench: %0d fifth hits expected, planned at least 6", board.expect_hits_dropped));
    if (board.expect_protocol_errors != 1) board.fail($sformatf("bench: %0d protocol errors expected, planned 1", board.expect_protocol_errors));
  endtask

  //--------------------------------------------------------------------------
  // bursts into one quadrant of an idle core

  // A 40-hit ring and a burst of 58 hits for one quadrant go in at two hits a
  // cycle. Larger bursts meet backpressure and lose no hit, which the
  // counters and the triplet count show.
  // With the output held, the south-west partition keeps two events in its
  // hit buffers, and a three-hit event fills its input queue and leaves its
  // port register empty. The next event brings one south-west hit a word, and
  // the port register and the quadrant queue take 31 of them before hit_ready
  // falls. Every event of the run comes from the bursts image, with the
  // model's records.
  task automatic blocked_quadrant(tb_stimulus events[$]);
    tb_stimulus s;
    tb_event ev;
    int cell_hits[256];
    int x;
    int y;
    int d_id;
    int misplaced;
    sink_mode = 2;
    board.emit(image_ring(events[5], 31.0, 31.0, 12.0));
    board.emit(image_ring(events[6], 27.0, 35.0, 10.0));
    while (board.input_words.size() > 0 || driving) @(posedge clk);
    wait_cycles(400);
    s = copy_stimulus(events[7]);
    if (s.hits.size() != 3) board.fail($sformatf("bench: %0d lone hits in %s, planned 3", s.hits.size(), BURSTS_IMAGE));
    board.emit(s);
    while (board.input_words.size() > 0 || driving) @(posedge clk);
    wait_cycles(50);

    d_id = board.next_event_id;
    s = copy_stimulus(events[8]);
    for (int c = 0; c < 256; c++) cell_hits[c] = 0;
    misplaced = 0;
    foreach (s.hits[i]) begin
      x = int'(s.hits[i][6:0]);
      y = int'(s.hits[i][13:7]);
      cell_hits[board.cell_of(x, y)]++;
      if (x > 54 || y > 54 || cell_hits[board.cell_of(x, y)] > 4) misplaced++;
    end
    if (s.hits.size() != 40 || misplaced > 0) begin
      board.fail($sformatf("bench: %0d south-west hits in %s, %0d outside the quadrant or past four a cell, planned 40",
                           s.hits.size(), BURSTS_IMAGE, misplaced));
    end
    emit_one_a_word(s);
    wait_cycles(200);
    sink_mode = 0;
    wait_idle(40000, "blocked quadrant");
    foreach (board.closed_events[i]) begin
      if (board.closed_events[i].id == d_id) begin
        ev = board.closed_events[i];
        $display("bursts: %0d words of one hit into a stalled quadrant before the first stall", ev.first_stall_word);
        if (ev.first_stall_word != 31) begin
          board.fail($sformatf("a stalled quadrant took %0d words of one hit before hit_ready fell, not 31", ev.first_stall_word));
        end
      end
    end
  endtask

  // a ring event of an image, held to the promise like the bench's own rings
  function automatic tb_stimulus image_ring(tb_stimulus from, real x, real y, real r);
    tb_stimulus s;
    tb_ring ring;
    s = copy_stimulus(from);
    ring = new;
    ring.x = x;
    ring.y = y;
    ring.r = r;
    ring.hits = s.hits.size();
    board.update_promise(ring);
    if (!ring.promised) board.fail($sformatf("bench: ring (%0.1f, %0.1f) r %0.1f of %0d hits outside the promise", x, y, r, ring.hits));
    s.rings.push_back(ring);
    return s;
  endfunction

  task automatic test_bursts();
    tb_stimulus events[$];
    int thresholds[$];
    tb_stimulus s;
    int sizes[5];
    int first;
    int stalls;
    int outside;
    sizes = '{40, 58, 60, 64, 120};
    load_image(BURSTS_IMAGE, events, thresholds);
    if (events.size() != 9) board.fail($sformatf("bench: %0d events in %s, planned 9", events.size(), BURSTS_IMAGE));
    foreach (thresholds[e]) begin
      if (thresholds[e] != THRESHOLD_DEFAULT) board.fail($sformatf("bench: event %0d of %s at threshold %0d", e, BURSTS_IMAGE, thresholds[e]));
    end
    reset_core();
    foreach (sizes[k]) begin
      first = board.next_event_id;
      s = copy_stimulus(events[k]);
      outside = 0;
      foreach (s.hits[i]) begin
        if (s.hits[i][6:0] < 73 || s.hits[i][13:7] < 73) outside++;
      end
      if (s.hits.size() != sizes[k] || outside > 0) begin
        board.fail($sformatf("bench: burst %0d of %s has %0d hits, %0d of them outside the north-east quadrant, planned %0d",
                             k, BURSTS_IMAGE, s.hits.size(), outside, sizes[k]));
      end
      board.emit(s);
      wait_idle(20000, "burst into one quadrant");
      foreach (board.closed_events[i]) begin
        if (board.closed_events[i].id == first) begin
          stalls = int'(board.closed_events[i].last_cycle - board.closed_events[i].first_cycle + 1) - board.closed_events[i].words;
          $display("bursts: %0d hits into one quadrant, %0d stall cycles", board.closed_events[i].present, stalls);
          if (board.closed_events[i].present != sizes[k]) begin
            board.fail($sformatf("bench: burst of %0d hits planned, %0d accepted", sizes[k], board.closed_events[i].present));
          end
          if (sizes[k] <= 58 && stalls != 0) begin
            board.fail($sformatf("a burst of %0d hits into one quadrant stalled %0d cycles", board.closed_events[i].present, stalls));
          end
          if (sizes[k] > 58 && stalls == 0) board.fail($sformatf("a burst of %0d hits into one quadrant met no backpressure", sizes[k]));
        end
      end
    end

    // one quadrant blocked
    blocked_quadrant(events);
    wait_cycles(10);
    check_counters("bursts");
    check_triplets("bursts");
  endtask

  //--------------------------------------------------------------------------
  // the promise of the interface over its whole range of radii and hits

  task automatic test_promise();
    real radii[3];
    int counts[3];
    real r;
    real x;
    real y;
    real low;
    radii = '{8.0, 10.0, 12.0};
    counts = '{24, 32, 40};
    reset_core();
    for (int quadrant = 0; quadrant < 4; quadrant++) begin
      foreach (radii[i]) begin
        foreach (counts[j]) begin
          r = radii[i];
          low = 75.5 + r;
          x = low + board.random_real() * (127.0 - r - low);
          y = low + board.random_real() * (127.0 - r - low);
          if (!quadrant[0]) x = 127.0 - x;
          if (!quadrant[1]) y = 127.0 - y;
          board.single_ring_event(x, y, r, counts[j], 1'b0);
        end
      end
    end
    wait_idle(150000, "promise");
    $display("promise: %0d of %0d promised rings reported as exactly one record within 2 pixels",
             board.promised_found, board.promised_rings);
    if (board.promised_rings != 36) board.fail($sformatf("bench: %0d rings within the promise, planned 36", board.promised_rings));
    wait_cycles(10);
    check_counters("promise");
    check_triplets("promise");
  endtask

  //--------------------------------------------------------------------------
  // events with the records of the reference model

  // Events of a model image as stimuli with their expected records, and
  // the vote threshold of each.
  task automatic load_image(input string file, output tb_stimulus events[$], output int thresholds[$]);
    logic [31:0] image[MODEL_IMAGE_WORDS];
    logic [31:0] data;
    int count;
    int index;
    int words;
    int records;
    tb_stimulus s;
    for (int i = 0; i < MODEL_IMAGE_WORDS; i++) image[i] = '0;
    $readmemh(file, image);
    count = int'(image[0]);
    if (count == 0) board.fail($sformatf("bench: no events in %s", file));
    index = 1;
    for (int e = 0; e < count; e++) begin
      words = int'(image[index][31:16]);
      thresholds.push_back(int'(image[index][15:8]));
      records = int'(image[index][7:0]);
      index++;
      s = board.new_stimulus();
      for (int w = 0; w < words; w++) begin
        data = image[index];
        index++;
        for (int k = 0; k < 2; k++) begin
          if (data[16 * k + 14]) begin
            s.hits.push_back(data[16 * k +: 16]);
            s.owner.push_back(-1);
          end
        end
      end
      for (int r = 0; r < records; r++) begin
        s.expected.push_back(image[index]);
        index++;
      end
      s.has_expected = 1'b1;
      events.push_back(s);
    end
  endtask

  task automatic test_model();
    tb_stimulus events[$];
    int thresholds[$];
    load_image(MODEL_IMAGE, events, thresholds);
    reset_core();
    foreach (events[e]) begin
      // a new threshold only once the events before it have closed
      if (thresholds[e] != board.threshold_now) begin
        wait_idle(150000, "model");
        reg_write(ADDR_THRESHOLD, 32'(thresholds[e]));
      end
      board.emit(events[e]);
    end
    wait_idle(150000, "model");
    reg_write(ADDR_THRESHOLD, 32'(THRESHOLD_DEFAULT));
    wait_cycles(10);
    check_counters("model");
    check_triplets("model");
  endtask

  //--------------------------------------------------------------------------
  // more: events at the limit of eight rings, the model's flag on each, and
  // the revision in ID

  function automatic tb_stimulus copy_stimulus(tb_stimulus from);
    tb_stimulus s;
    s = board.new_stimulus();
    s.hits = from.hits;
    s.owner = from.owner;
    s.expected = from.expected;
    s.has_expected = 1'b1;
    return s;
  endfunction

  task automatic test_more();
    tb_stimulus events[$];
    int thresholds[$];
    int closed_before;
    longint cycles;
    load_image(MORE_IMAGE, events, thresholds);
    foreach (thresholds[e]) begin
      if (thresholds[e] != THRESHOLD_DEFAULT) board.fail($sformatf("bench: event %0d of %s at threshold %0d", e, MORE_IMAGE, thresholds[e]));
    end
    reset_core();
    expect_reg(ADDR_ID, ID_VALUE, "more");

    // every event back to back, then again with a random ready at the output
    foreach (events[e]) board.emit(copy_stimulus(events[e]));
    wait_idle(100000, "more");
    sink_mode = 1;
    foreach (events[e]) board.emit(copy_stimulus(events[e]));
    wait_idle(100000, "more with a random ready");
    sink_mode = 0;
    if (board.more_checked != 2 * events.size()) begin
      board.fail($sformatf("bench: %0d events checked against the model's flag, sent %0d", board.more_checked, 2 * events.size()));
    end

    // A, nine rings, holds the output after its first record and B, twelve
    // rings, waits behind it when BIST starts. A must finish with its flag
    // and B must be dropped with a clear one.
    closed_before = board.closed_events.size();
    sink_mode = 3;
    board.emit(copy_stimulus(events[0]));
    while (sink_mode != 2) @(posedge clk);
    board.emit(copy_stimulus(events[1]));
    while (board.input_words.size() > 0 || driving || board.input_open) @(posedge clk);
    wait_cycles(400);
    if (ring_valid !== 1'b1) board.fail("more: no record held at the output");
    run_bist(cycles, 0, 20, 0);
    $display("BIST during an event of nine rings: %0d cycles", cycles);
    wait_idle(40000, "more after BIST");
    if (board.closed_events.size() != closed_before + 2) begin
      board.fail($sformatf("more: %0d events closed after the BIST start, expected 2", board.closed_events.size() - closed_before));
    end else begin
      if (board.closed_events[closed_before].outcome != OUTCOME_RINGS) board.fail("more: event A at the output did not finish");
      if (board.closed_events[closed_before + 1].outcome != OUTCOME_DROPPED) board.fail("more: event B behind it was not dropped");
    end

    // and both again after the run
    board.emit(copy_stimulus(events[0]));
    board.emit(copy_stimulus(events[1]));
    wait_idle(40000, "more after BIST");
    $display("more: %0d events checked against the model's flag, %0d last records with more set",
             board.more_checked, board.more_set);
    wait_cycles(10);
    check_counters("more");
    expect_reg(ADDR_ID, ID_VALUE, "more after BIST");
  endtask

  //--------------------------------------------------------------------------
  // directed: short events aimed at logic that the other runs leave weakly
  // checked, one group of tasks a file

`include "directed_control.svh"
`include "directed_recount.svh"
`include "directed_cluster.svh"
`include "directed_top.svh"

  task automatic test_directed();
    reset_core();
    directed_control();
    reset_core();
    directed_recount();
    reset_core();
    directed_cluster();
    reset_core();
    directed_top();
    wait_idle(40000, "directed");
    check_counters("directed");
  endtask

  //--------------------------------------------------------------------------
  // run control

  initial begin
    longint limit;
    for (int k = 0; k < 8; k++) board.same_reference_set[k] = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("period_ns=%f", period_ns));
    board.verbose = $test$plusargs("verbose");
    half_period = period_ns / 2.0;
    fork
      forever #(half_period) clk = ~clk;
    join_none
    case (test_name)
      "bist": limit = 200000;
      "promise": limit = 200000;
      "directed": limit = 250000;
      default: limit = 150000;
    endcase
    fork
      begin
        #(real'(limit) * period_ns);
        board.fail($sformatf("watchdog: %s still running after %0d cycles, %0d words unsent, %0d events open, hit_ready %b ring_valid %b",
                             test_name, limit, board.input_words.size(), board.pending_events.size(), hit_ready, ring_valid));
        bench_done();
      end
    join_none
    #1;
    rst_n = 1'b0;
    case (test_name)
      "smoke": test_smoke();
      "workload": test_workload();
      "center_lines": test_center_lines();
      "identical": test_identical();
      "bist": test_bist();
      "resets": test_resets();
      "backpressure": test_backpressure();
      "promise": test_promise();
      "model": test_model();
      "bursts": test_bursts();
      "more": test_more();
      "directed": test_directed();
      default: board.fail($sformatf("unknown test %s", test_name));
    endcase
    if (board.pending_events.size() != 0) board.fail($sformatf("%0d events never closed", board.pending_events.size()));
    bench_done();
  end

endmodule
