// Triplet generator. We walk the anchor cells of the full buffer in raster order,
// skip every cell whose counts give no triplet, and fetch the hits of the anchor
// and its E, SW, S and SE cells into one of three prefetch slots, packed in the
// order A, SW, S, E, SE, while the current window issues one triplet a cycle.
// A triplet is an index triple i < j < k with i in the anchor cell. When j is in
// SW, k stops at the end of S, and the last SW hit is never taken as j while S is
// empty, because it has no partner there.
module rrf_triplet_gen (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             flush,

  input  logic                             start,
  input  logic                             buffer,
  input  logic [rrf_pkg::CELLS-1:0][2:0]   counts,

  output rrf_pkg::sram_port_t              ram_b,
  input  logic [31:0]                      ram_b_rdata,

  output logic                             triplet_valid,
  output rrf_pkg::local_hit_t              triplet_hit0,
  output rrf_pkg::local_hit_t              triplet_hit1,
  output rrf_pkg::local_hit_t              triplet_hit2,
  output logic                             done
);

  import rrf_pkg::*;

  // window cells in packing order
  localparam int WINDOW_CELLS = 5;
  localparam int POSITIONS = 20;
  localparam int SLOTS = 3;
  localparam int SLOT_BITS = 2;
  localparam int CELL_A = 0;
  localparam int CELL_SW = 1;
  localparam int CELL_S = 2;
  localparam int CELL_E = 3;
  localparam int CELL_SE = 4;

  typedef logic [POSITIONS-1:0] position_mask_t;

  function automatic logic [SLOT_BITS-1:0] next_slot(input logic [SLOT_BITS-1:0] slot);
    return (slot == SLOT_BITS'(SLOTS - 1)) ? '0 : slot + 1'b1;
  endfunction

  function automatic position_mask_t below(input logic [4:0] bound);
    position_mask_t mask;
    for (int p = 0; p < POSITIONS; p++) begin
      mask[p] = (5'(p) < bound);
    end
    return mask;
  endfunction

  // neighbour counts, zero outside the grid
  logic [CELLS-1:0][WINDOW_CELLS-1:0][2:0] window_counts;
  logic [CELLS-1:0]                        anchor_cells;

  always_comb begin
    for (int r = 0; r < CELL_COLS; r++) begin
      for (int c = 0; c < CELL_COLS; c++) begin
        int a;
        logic [2:0] n_a;
        logic [2:0] n_sw;
        logic [2:0] n_s;
        logic [2:0] n_e;
        logic [2:0] n_se;
        logic some_one;
        logic some_two;
        logic pair;
        a = r * CELL_COLS + c;
        n_a = counts[a];
        n_e = (c < CELL_COLS - 1) ? counts[a + 1] : 3'd0;
        n_sw = (r < CELL_COLS - 1 && c > 0) ? counts[a + CELL_COLS - 1] : 3'd0;
        n_s = (r < CELL_COLS - 1) ? counts[a + CELL_COLS] : 3'd0;
        n_se = (r < CELL_COLS - 1 && c < CELL_COLS - 1) ? counts[a + CELL_COLS + 1] : 3'd0;
        window_counts[a][CELL_A] = n_a;
        window_counts[a][CELL_SW] = n_sw;
        window_counts[a][CELL_S] = n_s;
        window_counts[a][CELL_E] = n_e;
        window_counts[a][CELL_SE] = n_se;

        // an anchor gives a triplet when it holds three hits, two and any
        // neighbour hit, or one hit and either two in one neighbour or one in
        // each of two neighbours that are adjacent to each other
        some_one = (|n_e) | (|n_sw) | (|n_s) | (|n_se);
        some_two = (|n_e[2:1]) | (|n_sw[2:1]) | (|n_s[2:1]) | (|n_se[2:1]);
        pair = ((|n_e) & (|n_s)) | ((|n_e) & (|n_se)) | ((|n_s) & (|n_se)) | ((|n_sw) & (|n_s));
        anchor_cells[a] = (n_a >= 3'd3) | ((n_a == 3'd2) & some_one) | ((n_a == 3'd1) & (some_two | pair));
      end
    end
  end

  // anchor scan
  logic                  running;
  logic [CELLS-1:0]      remaining;
  logic [CELLS-1:0]      remaining_seen;
  logic [CELLS-1:0]      anchor_lowest;

  always_comb begin
    remaining_seen = remaining;
    for (int s = 1; s < CELLS; s = s * 2) begin
      remaining_seen = remaining_seen | (remaining_seen << s);
    end
    anchor_lowest = remaining & ~(remaining_seen << 1);
  end

  // scanned anchor, one-hot
  logic                  scan_valid;
  logic [CELLS-1:0]      scan_cell;
  logic                  scan_load;

  // picked anchor
  logic                                pick_valid;
  logic [3:0]                          pick_row;
  logic [3:0]                          pick_column;
  logic [6:0]                          pick_cell;
  logic [WINDOW_CELLS-1:0][2:0]        pick_counts;
  logic                                pick_load;

  logic [3:0]                          scan_row;
  logic [3:0]                          scan_column;
  logic [6:0]                          scan_index;
  logic [WINDOW_CELLS-1:0][2:0]        scan_counts;

  always_comb begin
    scan_row = 4'd0;
    scan_column = 4'd0;
    scan_index = 7'd0;
    scan_counts = '0;
    for (int a = 0; a < CELLS; a++) begin
      scan_row = scan_row | ({4{scan_cell[a]}} & 4'(a / CELL_COLS));
      scan_column = scan_column | ({4{scan_cell[a]}} & 4'(a % CELL_COLS));
      scan_index = scan_index | ({7{scan_cell[a]}} & 7'(a));
      scan_counts = scan_counts | ({(3 * WINDOW_CELLS){scan_cell[a]}} & window_counts[a]);
    end
  end

  // window fetch
  logic                                fetch_active;
  logic [SLOT_BITS-1:0]                fetch_slot;
  logic [WINDOW_CELLS-1:0][6:0]        fetch_cell;
  logic [WINDOW_CELLS-1:0][2:0]        fetch_counts;
  logic [WINDOW_CELLS-1:0][4:0]        fetch_base;
  logic [2*WINDOW_CELLS-1:0]           fetch_words;
  logic                                fetch_load;
  logic                                fetch_final;

  logic [2*WINDOW_CELLS-1:0]           words_seen;
  logic [2*WINDOW_CELLS-1:0]           word_lowest;
  logic [6:0]                          read_cell;
  logic                                read_half;
  logic [4:0]                          read_base;
  logic                                read_two;

  logic [WINDOW_CELLS:0][4:0]          pick_base;

  // prefetch slots
  logic [SLOT_BITS-1:0]                slots_used;
  logic [SLOT_BITS-1:0]                alloc_slot;
  logic [SLOT_BITS-1:0]                head_slot;
  logic [SLOTS-1:0]                    slot_ready;
  logic [SLOTS-1:0][3:0]               slot_row;
  logic [SLOTS-1:0][3:0]               slot_column;
  logic [SLOTS-1:0][WINDOW_CELLS:1][4:0] slot_base;
  logic [SLOTS-1:0][POSITIONS-1:0][5:0] slot_hits;

  // read tags, one per RAM pipeline stage
  logic                                tag0_valid;
  logic [SLOT_BITS-1:0]                tag0_slot;
  logic [4:0]                          tag0_position;
  logic                                tag0_two;
  logic                                tag0_last;
  logic                                tag1_valid;
  logic [SLOT_BITS-1:0]                tag1_slot;
  logic [4:0]                          tag1_position;
  logic                                tag1_two;
  logic                                tag1_last;
  logic                                tag2_valid;
  logic [SLOT_BITS-1:0]                tag2_slot;
  logic                                tag2_last;
  position_mask_t                      tag2_first;
  position_mask_t                      tag2_second;

  // current window
  logic                                current_active;
  logic [3:0]                          current_row;
  logic [3:0]                          current_row_below;
  logic [3:0]                          current_column;
  logic [3:0]                          current_column_left;
  logic [3:0]                          current_column_right;
  logic [POSITIONS-1:0][5:0]           current_hits;
  logic [3:0]                          anchor_mask;
  position_mask_t                      full_mask;
  position_mask_t                      sw_mask;
  position_mask_t                      sw_limit;
  position_mask_t                      right_mask;
  position_mask_t                      down_mask;
  position_mask_t                      skip_mask;
  logic [3:0]                          index_i;
  position_mask_t                      index_j;
  position_mask_t                      index_k;
  logic                                j_in_sw;

  logic                                swap;
  logic                                current_final;

  // Every anchor with a triplet takes at least two words, so a fetch lasts two
  // cycles or more, and the scan and pick registers may each refill one cycle
  // after they empty.
  assign scan_load = running & (|remaining) & ~scan_valid;
  assign pick_load = scan_valid & ~pick_valid;
  assign fetch_load = pick_valid & (~fetch_active | fetch_final) & (slots_used < SLOT_BITS'(SLOTS));

  // bases of the packed cells
  assign pick_base[0] = 5'd0;
  assign pick_base[1] = 5'(pick_counts[CELL_A]);
  assign pick_base[2] = 5'(pick_counts[CELL_A]) + 5'(pick_counts[CELL_SW]);
  assign pick_base[3] = pick_base[2] + 5'(pick_counts[CELL_S]);
  assign pick_base[4] = pick_base[3] + 5'(pick_counts[CELL_E]);
  assign pick_base[5] = pick_base[4] + 5'(pick_counts[CELL_SE]);

  // next word of the window being fetched
  always_comb begin
    words_seen = fetch_words;
    for (int s = 1; s < 2 * WINDOW_CELLS; s = s * 2) begin
      words_seen = words_seen | (words_seen << s);
    end
    word_lowest = fetch_words & ~(words_seen << 1);
    fetch_final = ~|(fetch_words & ~word_lowest);

    read_cell = 7'd0;
    read_base = 5'd0;
    read_half = 1'b0;
    read_two = 1'b0;
    for (int x = 0; x < WINDOW_CELLS; x++) begin
      logic here;
      here = word_lowest[2 * x] | word_lowest[2 * x + 1];
      read_cell = read_cell | ({7{here}} & fetch_cell[x]);
      read_base = read_base | ({5{here}} & fetch_base[x]);
      read_half = read_half | word_lowest[2 * x + 1];
      read_two = read_two | (word_lowest[2 * x] & (fetch_counts[x] >= 3'd2))
                          | (word_lowest[2 * x + 1] & (fetch_counts[x] == 3'd4));
    end
  end

  // anchor scan, pick and fetch
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      remaining <= '0;
      scan_valid <= 1'b0;
      pick_valid <= 1'b0;
      fetch_active <= 1'b0;
      fetch_words <= '0;
      alloc_slot <= '0;
      done <= 1'b0;
    end else if (flush) begin
      running <= 1'b0;
      remaining <= '0;
      scan_valid <= 1'b0;
      pick_valid <= 1'b0;
      fetch_active <= 1'b0;
      fetch_words <= '0;
      alloc_slot <= '0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      if (start) begin
        running <= 1'b1;
        remaining <= anchor_cells;
      end else begin
        if (scan_load) begin
          remaining <= remaining & ~anchor_lowest;
        end
        if (running && !(|remaining) && !scan_valid && !pick_valid && !fetch_active && slots_used == '0
            && !current_active) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end

      if (scan_load) begin
        scan_valid <= 1'b1;
      end else if (pick_load) begin
        scan_valid <= 1'b0;
      end

      if (pick_load) begin
        pick_valid <= 1'b1;
      end else if (fetch_load) begin
        pick_valid <= 1'b0;
      end

      if (fetch_load) begin
        fetch_active <= 1'b1;
        alloc_slot <= next_slot(alloc_slot);
        for (int x = 0; x < WINDOW_CELLS; x++) begin
          fetch_words[2 * x] <= (pick_counts[x] != 3'd0);
          fetch_words[2 * x + 1] <= (pick_counts[x] > 3'd2);
        end
      end else if (fetch_active) begin
        fetch_words <= fetch_words & ~word_lowest;
        if (fetch_final) begin
          fetch_active <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (scan_load) begin
      scan_cell <= anchor_lowest;
    end
    if (pick_load) begin
      pick_row <= scan_row;
      pick_column <= scan_column;
      pick_cell <= scan_index;
      pick_counts <= scan_counts;
    end
    if (fetch_load) begin
      fetch_slot <= alloc_slot;
      fetch_counts <= pick_counts;
      fetch_cell[CELL_A] <= pick_cell;
      fetch_cell[CELL_SW] <= pick_cell + 7'(CELL_COLS - 1);
      fetch_cell[CELL_S] <= pick_cell + 7'(CELL_COLS);
      fetch_cell[CELL_E] <= pick_cell + 7'd1;
      fetch_cell[CELL_SE] <= pick_cell + 7'(CELL_COLS + 1);
      for (int x = 0; x < WINDOW_CELLS; x++) begin
        fetch_base[x] <= pick_base[x];
      end
    end
  end

  // Port B read, then the tag follows the word through the macro and the
  // wrapper capture register, so the word lands in its slot three edges later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_b <= '0;
      tag0_valid <= 1'b0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      ram_b.men <= fetch_active & ~flush;
      ram_b.ren <= fetch_active & ~flush;
      ram_b.wen <= 1'b0;
      ram_b.addr <= {buffer, read_cell, read_half};
      ram_b.din <= '0;
      ram_b.half_mask <= 2'b00;
      tag0_valid <= fetch_active & ~flush;
      tag1_valid <= tag0_valid & ~flush;
      tag2_valid <= tag1_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    tag0_slot <= fetch_slot;
    tag0_position <= read_base + {3'b000, read_half, 1'b0};
    tag0_two <= read_two;
    tag0_last <= fetch_final;
    tag1_slot <= tag0_slot;
    tag1_position <= tag0_position;
    tag1_two <= tag0_two;
    tag1_last <= tag0_last;
    tag2_slot <= tag1_slot;
    tag2_last <= tag1_last;
    for (int p = 0; p < POSITIONS; p++) begin
      tag2_first[p] <= (tag1_position == 5'(p));
      tag2_second[p] <= tag1_two & (tag1_position + 5'd1 == 5'(p));
    end
  end

  // slot bookkeeping
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slots_used <= '0;
      head_slot <= '0;
      slot_ready <= '0;
    end else if (flush) begin
      slots_used <= '0;
      head_slot <= '0;
      slot_ready <= '0;
    end else begin
      slots_used <= slots_used + SLOT_BITS'(fetch_load) - SLOT_BITS'(swap);
      for (int s = 0; s < SLOTS; s++) begin
        if (tag2_valid && tag2_last && tag2_slot == SLOT_BITS'(s)) begin
          slot_ready[s] <= 1'b1;
        end
      end
      if (swap) begin
        head_slot <= next_slot(head_slot);
        for (int s = 0; s < SLOTS; s++) begin
          if (head_slot == SLOT_BITS'(s)) begin
            slot_ready[s] <= 1'b0;
          end
        end
      end
    end
  end

  // slot contents; the captured word goes straight into the slot registers
  always_ff @(posedge clk) begin
    for (int s = 0; s < SLOTS; s++) begin
      if (fetch_load && alloc_slot == SLOT_BITS'(s)) begin
        slot_row[s] <= pick_row;
        slot_column[s] <= pick_column;
        for (int x = 1; x <= WINDOW_CELLS; x++) begin
          slot_base[s][x] <= pick_base[x];
        end
      end
      for (int p = 0; p < POSITIONS; p++) begin
        if (tag2_valid && tag2_slot == SLOT_BITS'(s) && tag2_first[p]) begin
          slot_hits[s][p] <= {ram_b_rdata[9:7], ram_b_rdata[2:0]};
        end
        if (tag2_valid && tag2_slot == SLOT_BITS'(s) && tag2_second[p]) begin
          slot_hits[s][p] <= {ram_b_rdata[25:23], ram_b_rdata[18:16]};
        end
      end
    end
  end

  // masks of the head slot, ready for the swap
  position_mask_t head_below_a;
  position_mask_t head_below_sw;
  position_mask_t head_below_s;
  position_mask_t head_below_e;
  position_mask_t head_full;
  position_mask_t head_sw_mask;
  position_mask_t head_skip;
  position_mask_t head_j;
  logic           head_j_in_sw;

  // head slot, selected by compare because the slot count is not a power of two
  logic                            head_slot_ready;
  logic [3:0]                      head_row;
  logic [3:0]                      head_column;
  logic [WINDOW_CELLS:1][4:0]      head_base;
  logic [POSITIONS-1:0][5:0]       head_slot_hits;

  always_comb begin
    head_slot_ready = 1'b0;
    head_row = '0;
    head_column = '0;
    head_base = '0;
    head_slot_hits = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (head_slot == SLOT_BITS'(s)) begin
        head_slot_ready = slot_ready[s];
        head_row = slot_row[s];
        head_column = slot_column[s];
        head_base = slot_base[s];
        head_slot_hits = slot_hits[s];
      end
    end
  end

  always_comb begin
    head_below_a = below(head_base[CELL_A + 1]);
    head_below_sw = below(head_base[CELL_SW + 1]);
    head_below_s = below(head_base[CELL_S + 1]);
    head_below_e = below(head_base[CELL_E + 1]);
    head_full = below(head_base[CELL_SE + 1]);
    head_sw_mask = head_below_sw & ~head_below_a;
    head_skip = head_sw_mask & ~(head_sw_mask >> 1) & {POSITIONS{head_below_s == head_below_sw}};
    head_j = head_skip[1] ? position_mask_t'(4) : position_mask_t'(2);
    head_j_in_sw = |(head_j & head_sw_mask);
  end

  // enumeration step
  position_mask_t k_step;
  logic           k_more;
  position_mask_t j_step;
  position_mask_t j_next;
  logic           j_skip;
  logic           j_more;
  logic           j_next_in_sw;
  logic [3:0]     i_step;
  position_mask_t i_j;
  position_mask_t i_j_next;
  logic           i_skip;
  logic           i_more;
  logic           i_j_next_in_sw;

  always_comb begin
    k_step = index_k << 1;
    k_more = j_in_sw ? |(k_step & sw_limit) : |(k_step & full_mask);

    // both choices of j are decoded side by side, then picked by the skip
    j_step = index_j << 1;
    j_skip = |(j_step & skip_mask);
    j_next = j_skip ? (index_j << 2) : j_step;
    j_more = j_skip ? |((index_j << 3) & full_mask) : |((index_j << 2) & full_mask);
    j_next_in_sw = j_skip ? |((index_j << 2) & sw_mask) : |(j_step & sw_mask);

    i_step = index_i << 1;
    i_j = position_mask_t'(index_i) << 2;
    i_skip = |(i_j & skip_mask);
    i_j_next = i_skip ? (i_j << 1) : i_j;
    i_more = (|(i_step & anchor_mask))
           & (i_skip ? |((i_j << 2) & full_mask) : |((i_j << 1) & full_mask));
    i_j_next_in_sw = i_skip ? |((i_j << 1) & sw_mask) : |(i_j & sw_mask);

    current_final = current_active & ~k_more & ~j_more & ~i_more;
  end

  // The head slot can be taken at the edge its last word lands, with that word
  // passed around the slot, which saves a cycle on every short anchor.
  logic           head_landing;
  logic           head_ready;
  logic [POSITIONS-1:0][5:0] head_hits;

  assign head_landing = tag2_valid & (tag2_slot == head_slot);
  assign head_ready = head_slot_ready | (head_landing & tag2_last);
  assign swap = head_ready & (~current_active | current_final);

  always_comb begin
    head_hits = head_slot_hits;
    for (int p = 0; p < POSITIONS; p++) begin
      if (head_landing && tag2_first[p]) begin
        head_hits[p] = {ram_b_rdata[9:7], ram_b_rdata[2:0]};
      end
      if (head_landing && tag2_second[p]) begin
        head_hits[p] = {ram_b_rdata[25:23], ram_b_rdata[18:16]};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      current_active <= 1'b0;
    end else if (flush) begin
      current_active <= 1'b0;
    end else if (swap) begin
      current_active <= 1'b1;
    end else if (current_final) begin
      current_active <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (swap) begin
      current_row <= head_row;
      current_row_below <= head_row + 4'd1;
      current_column <= head_column;
      current_column_left <= head_column - 4'd1;
      current_column_right <= head_column + 4'd1;
      current_hits <= head_hits;
      anchor_mask <= head_below_a[3:0];
      full_mask <= head_full;
      sw_mask <= head_sw_mask;
      sw_limit <= head_below_s;
      right_mask <= head_full & ~head_below_s;
      down_mask <= (head_below_s & ~head_below_a) | (head_full & ~head_below_e);
      skip_mask <= head_skip;
      index_i <= 4'b0001;
      index_j <= head_j;
      index_k <= head_j << 1;
      j_in_sw <= head_j_in_sw;
    end else if (current_active) begin
      if (k_more) begin
        index_k <= k_step;
      end else if (j_more) begin
        index_j <= j_next;
        index_k <= j_next << 1;
        j_in_sw <= j_next_in_sw;
      end else if (i_more) begin
        index_i <= i_step;
        index_j <= i_j_next;
        index_k <= i_j_next << 1;
        j_in_sw <= i_j_next_in_sw;
      end
    end
  end

  // triplet register
  logic [5:0] low_i;
  logic [5:0] low_j;
  logic [5:0] low_k;

  always_comb begin
    low_i = 6'd0;
    low_j = 6'd0;
    low_k = 6'd0;
    for (int p = 0; p < 4; p++) begin
      low_i = low_i | ({6{index_i[p]}} & current_hits[p]);
    end
    for (int p = 0; p < POSITIONS; p++) begin
      low_j = low_j | ({6{index_j[p]}} & current_hits[p]);
      low_k = low_k | ({6{index_k[p]}} & current_hits[p]);
    end
  end

  function automatic local_hit_t place(input logic [5:0] low, input position_mask_t index);
    local_hit_t hit;
    logic [3:0] column;
    logic [3:0] row;
    if (|(index & sw_mask)) begin
      column = current_column_left;
    end else if (|(index & right_mask)) begin
      column = current_column_right;
    end else begin
      column = current_column;
    end
    row = (|(index & down_mask)) ? current_row_below : current_row;
    hit.u = {column, low[2:0]};
    hit.v = {row, low[5:3]};
    return hit;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triplet_valid <= 1'b0;
    end else begin
      triplet_valid <= current_active & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    triplet_hit0 <= '{v: {current_row, low_i[5:3]}, u: {current_column, low_i[2:0]}};
    triplet_hit1 <= place(low_j, index_j);
    triplet_hit2 <= place(low_k, index_k);
  end

endmodule
