// Recount and ring fit. We keep the candidates of the event and fit each one by
// a hill climb: a walk reads every kept hit of the buffer once, one hit a cycle,
// and counts the hits on each of the 27 rings that lie within one pixel of the
// current center and radius. The candidate then moves to the ring with the
// highest count and walks again, for at most four walks, and the candidates
// leave in descending count, followed by the end beat.
module rrf_recount (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             flush,

  input  logic                             cand_valid,
  input  logic [6:0]                       cand_center_u,
  input  logic [6:0]                       cand_center_v,
  input  logic [5:0]                       cand_radius,
  input  logic [3:0]                       cand_center_x_bin,
  input  logic [3:0]                       cand_center_y_bin,
  input  logic [3:0]                       cand_radius_bin,
  input  logic                             cluster_done,

  input  logic                             buffer,
  input  logic [rrf_pkg::CELLS-1:0][2:0]   counts,

  output rrf_pkg::sram_port_t              ram_b,
  input  logic [31:0]                      ram_b_rdata,

  output logic                             beat_valid,
  output rrf_pkg::quad_cand_t              beat,
  input  logic                             beat_taken,
  output logic                             done
);

  import rrf_pkg::*;

  localparam int RINGS = 27;
  localparam int FIT_WALKS = 4;
  localparam int FIT_RADIUS_LOW = 5;
  localparam int FIT_RADIUS_HIGH = 35;

  // A hit further than this from the current center in u or v is off every
  // ring, because (FAR_DISTANCE - 1)^2 exceeds (FIT_RADIUS_HIGH + 1)^2.
  localparam int FAR_DISTANCE = 38;

  typedef enum logic [3:0] {
    COLLECT,
    CLEAR,
    SETUP,
    WALK,
    DRAIN,
    SELECT,
    DECIDE,
    RANK,
    LOAD,
    SEND
  } state_t;

  state_t state;

  // candidate store
  logic [3:0]                             stored;
  logic [MAX_CANDIDATES-1:0][6:0]         center_u;
  logic [MAX_CANDIDATES-1:0][6:0]         center_v;
  logic [MAX_CANDIDATES-1:0][5:0]         radius;
  logic [MAX_CANDIDATES-1:0][11:0]        bin_fields;
  logic [MAX_CANDIDATES-1:0][7:0]         recount;
  logic [MAX_CANDIDATES-1:0][2:0]         rank;

  // fit sequence
  logic [2:0]       fit_candidate;
  logic [1:0]       walk_index;
  logic [3:0]       step;
  logic [6:0]       walk_u;
  logic [6:0]       walk_v;
  logic [5:0]       walk_r;
  logic [2:0]       radius_ok;
  logic [4:0][10:0] threshold;

  // Step codes 0, 1 and 2 stand for -1, 0 and +1. A ring counter's index is
  // 9 du + 3 dv + dr in codes, so the current ring is counter 13.
  logic [RINGS-1:0][7:0] ring_count;
  logic [1:0]            select_du;
  logic [1:0]            select_dv;
  logic [7:0]            best_count;
  logic [1:0]            best_du;
  logic [1:0]            best_dv;
  logic [1:0]            best_dr;
  logic                  moved;
  logic                  fit_end;
  logic                  last_candidate;

  assign moved = (best_du != 2'd1) | (best_dv != 2'd1) | (best_dr != 2'd1);
  assign fit_end = ~moved | (walk_index == 2'(FIT_WALKS - 1));
  assign last_candidate = (4'(fit_candidate) == stored - 4'd1);

  // Cell walk. The lowest occupied cell is taken into a one-hot register, then
  // decoded into its index and count, and its one or two words are read. A
  // word with two hits stays a second cycle, so the hits leave one a cycle.
  logic [CELLS-1:0] occupied;
  logic [CELLS-1:0] remaining;
  logic [CELLS-1:0] remaining_seen;
  logic [CELLS-1:0] remaining_lowest;

  logic             scan_valid;
  logic [CELLS-1:0] scan_cell;
  logic             scan_load;
  logic [6:0]       scan_index;
  logic [2:0]       scan_count;

  logic             word_valid;
  logic [6:0]       word_cell;
  logic [2:0]       word_count;
  logic             word_half;
  logic             word_second;
  logic             word_two;
  logic             word_stay;
  logic             word_last;
  logic             word_load;
  logic             walk_issued;

  always_comb begin
    for (int c = 0; c < CELLS; c++) begin
      occupied[c] = (counts[c] != 3'd0);
    end
    remaining_seen = remaining;
    for (int s = 1; s < CELLS; s = s * 2) begin
      remaining_seen = remaining_seen | (remaining_seen << s);
    end
    remaining_lowest = remaining & ~(remaining_seen << 1);
    scan_index = 7'd0;
    scan_count = 3'd0;
    for (int c = 0; c < CELLS; c++) begin
      scan_index = scan_index | ({7{scan_cell[c]}} & 7'(c));
      scan_count = scan_count | ({3{scan_cell[c]}} & counts[c]);
    end
  end

  assign word_two = word_half ? (word_count == 3'd4) : (word_count >= 3'd2);
  assign word_stay = word_two & ~word_second;
  assign word_last = ~word_stay & (word_half | (word_count <= 3'd2));
  assign word_load = scan_valid & (~word_valid | word_last);
  assign scan_load = (state == WALK) & (|remaining) & (~scan_valid | word_load);
  assign walk_issued = ~(|remaining) & ~scan_valid & ~word_valid;

  // hit pipeline valids
  logic tag0_valid;
  logic tag1_valid;
  logic tag2_valid;
  logic near_valid;
  logic second_valid;
  logic offset_valid;
  logic square_valid;
  logic gap_valid;
  logic ring_valid;
  logic pipe_busy;

  assign pipe_busy = tag0_valid | tag1_valid | tag2_valid | near_valid | second_valid | offset_valid
                   | square_valid | gap_valid | ring_valid;

  // sequence
  logic [3:0] send_index;
  logic       send_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= COLLECT;
      stored <= 4'd0;
      remaining <= '0;
      fit_candidate <= 3'd0;
      walk_index <= 2'd0;
      step <= 4'd0;
      scan_valid <= 1'b0;
      word_valid <= 1'b0;
      send_index <= 4'd0;
      done <= 1'b0;
    end else if (flush) begin
      state <= COLLECT;
      stored <= 4'd0;
      remaining <= '0;
      fit_candidate <= 3'd0;
      walk_index <= 2'd0;
      step <= 4'd0;
      scan_valid <= 1'b0;
      word_valid <= 1'b0;
      send_index <= 4'd0;
      done <= 1'b0;
    end else begin
      done <= 1'b0;
      case (state)
        COLLECT: begin
          if (cand_valid && stored != 4'(MAX_CANDIDATES)) begin
            stored <= stored + 4'd1;
          end
          if (cluster_done) begin
            fit_candidate <= 3'd0;
            walk_index <= 2'd0;
            step <= 4'd0;
            if (stored == 4'd0 && !cand_valid) begin
              state <= RANK;
            end else if (~|occupied) begin
              state <= RANK;
            end else begin
              state <= CLEAR;
            end
          end
        end

        // the counters may hold a walk cut short by a flush
        CLEAR: begin
          step <= step + 4'd1;
          if (step == 4'd8) begin
            step <= 4'd0;
            state <= SETUP;
          end
        end

        SETUP: begin
          step <= step + 4'd1;
          if (step == 4'd5) begin
            step <= 4'd0;
            remaining <= occupied;
            state <= WALK;
          end
        end

        WALK: begin
          if (scan_load) begin
            remaining <= remaining & ~remaining_lowest;
          end

          if (scan_load) begin
            scan_valid <= 1'b1;
          end else if (word_load) begin
            scan_valid <= 1'b0;
          end

          if (word_load) begin
            word_valid <= 1'b1;
          end else if (word_last) begin
            word_valid <= 1'b0;
          end

          if (walk_issued) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!pipe_busy) begin
            step <= 4'd0;
            state <= SELECT;
          end
        end

        SELECT: begin
          step <= step + 4'd1;
          if (step == 4'd8) begin
            step <= 4'd0;
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (!fit_end) begin
            walk_index <= walk_index + 2'd1;
            state <= SETUP;
          end else if (last_candidate) begin
            state <= RANK;
          end else begin
            fit_candidate <= fit_candidate + 3'd1;
            walk_index <= 2'd0;
            state <= SETUP;
          end
        end

        RANK: begin
          state <= LOAD;
        end

        LOAD: begin
          state <= SEND;
          send_index <= 4'd0;
        end

        SEND: begin
          if (beat_taken) begin
            if (send_end) begin
              state <= COLLECT;
              stored <= 4'd0;
              done <= 1'b1;
            end else begin
              send_index <= send_index + 4'd1;
            end
          end
        end

        default: begin
          state <= COLLECT;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (scan_load) begin
      scan_cell <= remaining_lowest;
    end
    if (word_load) begin
      word_cell <= scan_index;
      word_count <= scan_count;
      word_half <= 1'b0;
      word_second <= 1'b0;
    end else if (word_stay) begin
      word_second <= 1'b1;
    end else begin
      word_half <= 1'b1;
      word_second <= 1'b0;
    end
  end

  // Candidate store. The entry of the candidate being fitted moves to the best
  // ring after every walk, so it holds the fitted ring once the fit ends.
  always_ff @(posedge clk) begin
    if (state == COLLECT && cand_valid && stored != 4'(MAX_CANDIDATES)) begin
      center_u[stored[2:0]] <= cand_center_u;
      center_v[stored[2:0]] <= cand_center_v;
      radius[stored[2:0]] <= cand_radius;
      bin_fields[stored[2:0]] <= {cand_center_x_bin, cand_center_y_bin, cand_radius_bin};
    end else if (state == DECIDE) begin
      center_u[fit_candidate] <= walk_u + 7'(best_du) - 7'd1;
      center_v[fit_candidate] <= walk_v + 7'(best_dv) - 7'd1;
      radius[fit_candidate] <= walk_r + 6'(best_dr) - 6'd1;
    end
  end

  // Walk setup. The current ring is taken from the store, then the ring
  // limits (r - 2)^2 to (r + 2)^2 are squared one a cycle and shifted in from
  // the top.
  logic [5:0]  square_root;
  logic [10:0] square_next;

  assign square_root = walk_r + 6'(step) - 6'd3;
  assign square_next = 11'(square_root) * 11'(square_root);

  always_ff @(posedge clk) begin
    if (state == SETUP && step == 4'd0) begin
      walk_u <= center_u[fit_candidate];
      walk_v <= center_v[fit_candidate];
      walk_r <= radius[fit_candidate];
    end
    if (state == SETUP && step != 4'd0) begin
      threshold <= {square_next, threshold[4:1]};
    end
    if (state == SETUP && step == 4'd1) begin
      for (int d = 0; d < 3; d++) begin
        radius_ok[d] <= (7'(walk_r) + 7'(d) >= 7'(FIT_RADIUS_LOW + 1))
                      & (7'(walk_r) + 7'(d) <= 7'(FIT_RADIUS_HIGH + 1));
      end
    end
  end

  // Port B read of the next occupied word, then its tag follows the word
  // through the macro and the wrapper capture register.
  logic tag0_two;
  logic tag1_two;
  logic tag2_two;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_b <= '0;
      tag0_valid <= 1'b0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      ram_b.men <= word_valid & ~word_second & ~flush;
      ram_b.ren <= word_valid & ~word_second & ~flush;
      ram_b.wen <= 1'b0;
      ram_b.addr <= {buffer, word_cell, word_half};
      ram_b.din <= '0;
      ram_b.half_mask <= 2'b00;
      tag0_valid <= word_valid & ~word_second & ~flush;
      tag1_valid <= tag0_valid & ~flush;
      tag2_valid <= tag1_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    tag0_two <= word_two;
    tag1_two <= tag0_two;
    tag2_two <= tag1_two;
  end

  // Hit pipeline. The second hit of a word is taken from the held word in
  // the cycle after the first, which the walk leaves free.
  local_hit_t near_hit0;
  local_hit_t near_hit1;
  logic       near_two;
  local_hit_t hit;

  always_ff @(posedge clk) begin
    if (tag2_valid) begin
      near_hit0 <= ram_b_rdata[13:0];
      near_hit1 <= ram_b_rdata[29:16];
      near_two <= tag2_two;
    end
  end

  assign hit = second_valid ? near_hit1 : near_hit0;

  // offsets from the current center, as sign and size
  logic [7:0] offset_u;
  logic [7:0] offset_v;
  logic [6:0] size_u;
  logic [6:0] size_v;
  logic       offset_negative_u;
  logic       offset_negative_v;
  logic [5:0] offset_size_u;
  logic [5:0] offset_size_v;
  logic       offset_far;

  assign offset_u = 8'(hit.u) - 8'(walk_u);
  assign offset_v = 8'(hit.v) - 8'(walk_v);
  assign size_u = offset_u[7] ? 7'(walk_u - hit.u) : offset_u[6:0];
  assign size_v = offset_v[7] ? 7'(walk_v - hit.v) : offset_v[6:0];

  // squared distance from the current center
  logic [11:0] square_sum;
  logic        square_negative_u;
  logic        square_negative_v;
  logic [5:0]  square_size_u;
  logic [5:0]  square_size_v;

  // Gaps from each ring limit to the squared distance, saturated to nine bits.
  // A step of the center by one pixel in u adds 1 - 2 du (hu - u) to the
  // squared distance, which always fits in nine bits, so the ring test
  // compares that sum of steps against the gaps.
  logic [4:0][12:0] gap_full;
  logic [4:0][8:0]  gap;
  logic [1:0][7:0]  step_u;
  logic [1:0][7:0]  step_v;
  logic [2:0][7:0]  step_table_u;
  logic [2:0][7:0]  step_table_v;

  assign step_table_u = {step_u[1], 8'd0, step_u[0]};
  assign step_table_v = {step_v[1], 8'd0, step_v[0]};

  always_comb begin
    for (int k = 0; k < 5; k++) begin
      gap_full[k] = 13'(threshold[k]) - 13'(square_sum);
    end
  end

  // ring test of every step and radius
  logic [2:0][2:0][8:0] step_sum;
  logic [RINGS-1:0]     ring_hit;

  always_comb begin
    for (int a = 0; a < 3; a++) begin
      for (int b = 0; b < 3; b++) begin
        step_sum[a][b] = {step_table_u[a][7], step_table_u[a]} + {step_table_v[b][7], step_table_v[b]};
        for (int d = 0; d < 3; d++) begin
          ring_hit[9 * a + 3 * b + d] = radius_ok[d]
                                      & ($signed(step_sum[a][b]) >= $signed(gap[d]))
                                      & ($signed(step_sum[a][b]) <= $signed(gap[d + 2]));
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      near_valid <= 1'b0;
      offset_valid <= 1'b0;
      square_valid <= 1'b0;
      gap_valid <= 1'b0;
      ring_valid <= 1'b0;
    end else begin
      near_valid <= tag2_valid & ~flush;
      second_valid <= near_valid & near_two & ~flush;
      offset_valid <= (near_valid | second_valid) & ~flush;
      square_valid <= offset_valid & ~offset_far & ~flush;
      gap_valid <= square_valid & ~flush;
      ring_valid <= gap_valid & ~flush;
    end
  end

  logic [RINGS-1:0] ring_flags;

  always_ff @(posedge clk) begin
    offset_negative_u <= offset_u[7];
    offset_negative_v <= offset_v[7];
    offset_size_u <= size_u[5:0];
    offset_size_v <= size_v[5:0];
    offset_far <= (size_u >= 7'(FAR_DISTANCE)) | (size_v >= 7'(FAR_DISTANCE));

    square_sum <= 12'(offset_size_u) * 12'(offset_size_u) + 12'(offset_size_v) * 12'(offset_size_v);
    square_negative_u <= offset_negative_u;
    square_negative_v <= offset_negative_v;
    square_size_u <= offset_size_u;
    square_size_v <= offset_size_v;

    for (int k = 0; k < 5; k++) begin
      if ($signed(gap_full[k]) > 13'sd255) begin
        gap[k] <= 9'd255;
      end else if ($signed(gap_full[k]) < -13'sd256) begin
        gap[k] <= 9'h100;
      end else begin
        gap[k] <= gap_full[k][8:0];
      end
    end
    step_u[0] <= square_negative_u ? 8'd1 - 8'({square_size_u, 1'b0}) : 8'({square_size_u, 1'b1});
    step_u[1] <= square_negative_u ? 8'({square_size_u, 1'b1}) : 8'd1 - 8'({square_size_u, 1'b0});
    step_v[0] <= square_negative_v ? 8'd1 - 8'({square_size_v, 1'b0}) : 8'({square_size_v, 1'b1});
    step_v[1] <= square_negative_v ? 8'({square_size_v, 1'b1}) : 8'd1 - 8'({square_size_v, 1'b0});

    ring_flags <= ring_hit;
  end

  // Ring counters. In the select phase they shift down by one row of three
  // radii a cycle, so they end the phase cleared. They need no saturation at
  // 255, because four hits a cell allow at most 130 kept hits on any ring of
  // radius 5 to 35 in the 72 x 72 grid.
  logic select_shift;

  assign select_shift = (state == SELECT) | (state == CLEAR);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_count <= '0;
    end else if (select_shift) begin
      ring_count <= {24'd0, ring_count[RINGS-1:3]};
    end else if (ring_valid) begin
      for (int i = 0; i < RINGS; i++) begin
        if (ring_flags[i]) begin
          ring_count[i] <= ring_count[i] + 8'd1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ring_valid && !select_shift) begin
      for (int i = 0; i < RINGS; i++) begin
        assert (!(ring_flags[i] && ring_count[i] == 8'd255));
      end
    end
  end

  // Best ring. The current ring starts as the best, and a ring replaces it
  // only with a higher count, so the earlier ring wins a tie. The three rings
  // of a row are compared in parallel against the best and each other.
  logic [2:0] above_best;
  logic       second_over_first;
  logic       third_over_first;
  logic       third_over_second;
  logic       take_first;
  logic       take_second;
  logic       take_third;
  logic       row_better;
  logic [7:0] row_count;
  logic [1:0] row_dr;

  always_comb begin
    for (int d = 0; d < 3; d++) begin
      above_best[d] = ring_count[d] > best_count;
    end
  end

  assign second_over_first = ring_count[1] > ring_count[0];
  assign third_over_first = ring_count[2] > ring_count[0];
  assign third_over_second = ring_count[2] > ring_count[1];
  assign take_first = above_best[0];
  assign take_second = take_first ? second_over_first : above_best[1];
  assign take_third = take_second ? third_over_second : (take_first ? third_over_first : above_best[2]);
  assign row_better = take_first | take_second | take_third;
  assign row_count = take_third ? ring_count[2] : (take_second ? ring_count[1] : ring_count[0]);
  assign row_dr = take_third ? 2'd2 : (take_second ? 2'd1 : 2'd0);

  always_ff @(posedge clk) begin
    if (state == DRAIN) begin
      best_count <= ring_count[13];
      best_du <= 2'd1;
      best_dv <= 2'd1;
      best_dr <= 2'd1;
      select_du <= 2'd0;
      select_dv <= 2'd0;
    end else if (state == SELECT) begin
      if (row_better) begin
        best_count <= row_count;
        best_du <= select_du;
        best_dv <= select_dv;
        best_dr <= row_dr;
      end
      if (select_dv == 2'd2) begin
        select_dv <= 2'd0;
        select_du <= select_du + 2'd1;
      end else begin
        select_dv <= select_dv + 2'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recount <= '0;
    end else if (flush || (state == COLLECT && cluster_done)) begin
      recount <= '0;
    end else if (state == DECIDE && fit_end) begin
      recount[fit_candidate] <= best_count;
    end
  end

  // rank in descending recount, ties by arrival
  always_ff @(posedge clk) begin
    if (state == RANK) begin
      for (int c = 0; c < MAX_CANDIDATES; c++) begin
        logic [2:0] ahead;
        ahead = 3'd0;
        for (int d = 0; d < MAX_CANDIDATES; d++) begin
          if (d != c && 4'(d) < stored) begin
            if (recount[d] > recount[c] || (recount[d] == recount[c] && d < c)) begin
              ahead = ahead + 3'd1;
            end
          end
        end
        rank[c] <= ahead;
      end
    end
  end

  // output beat
  quad_cand_t ranked;
  logic [3:0] next_index;

  assign next_index = (state == LOAD) ? 4'd0 : send_index + 4'd1;
  assign send_end = beat.last;

  always_comb begin
    ranked = '0;
    for (int c = 0; c < MAX_CANDIDATES; c++) begin
      if (4'(c) < stored && 4'(rank[c]) == next_index) begin
        ranked.center_u = center_u[c];
        ranked.center_v = center_v[c];
        ranked.radius = radius[c];
        ranked.count = recount[c];
        {ranked.center_x_bin, ranked.center_y_bin, ranked.radius_bin} = bin_fields[c];
      end
    end
    ranked.last = (next_index == stored);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat <= '0;
    end else if (flush) begin
      beat_valid <= 1'b0;
      beat <= '0;
    end else if (state == SEND && beat_taken && send_end) begin
      beat_valid <= 1'b0;
      beat <= '0;
    end else if ((state == SEND && beat_taken) || state == LOAD) begin
      beat_valid <= 1'b1;
      beat <= ranked;
    end
  end

endmodule
