// Recount. We keep the candidates of the event, then read every occupied word
// of its buffer once per candidate, two hits a cycle, and count the hits whose
// squared distance from the refined center lies between (r - 1)^2 and (r + 1)^2.
// The candidates then leave in descending recount, followed by the end beat.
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

  typedef enum logic [2:0] {
    COLLECT,
    COUNT,
    DRAIN,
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

  // Cell walk. The lowest occupied cell is taken into a one-hot register, then
  // decoded into its index and count, and its one or two words are read.
  logic [CELLS-1:0] occupied;
  logic [CELLS-1:0] remaining;
  logic [CELLS-1:0] remaining_seen;
  logic [CELLS-1:0] remaining_lowest;
  logic [2:0]       walk_candidate;
  logic             walk_done;

  logic             scan_valid;
  logic [CELLS-1:0] scan_cell;
  logic [2:0]       scan_candidate;
  logic             scan_load;
  logic [6:0]       scan_index;
  logic [2:0]       scan_count;

  logic             word_valid;
  logic [6:0]       word_cell;
  logic [2:0]       word_count;
  logic             word_half;
  logic [2:0]       word_candidate;
  logic             word_last;
  logic             word_load;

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

  assign word_last = word_half | (word_count <= 3'd2);
  assign word_load = scan_valid & (~word_valid | word_last);
  assign scan_load = (state == COUNT) & (|remaining) & (~scan_valid | word_load);

  // distance pipeline valids
  logic       tag0_valid;
  logic       tag1_valid;
  logic       tag2_valid;
  logic       near_valid;
  logic       delta_valid;
  logic       square_valid;
  logic       hit_valid;
  logic       pipe_busy;

  assign pipe_busy = tag0_valid | tag1_valid | tag2_valid | near_valid | delta_valid | square_valid
                   | hit_valid;

  // sequence
  logic [3:0] send_index;
  logic       send_end;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= COLLECT;
      stored <= 4'd0;
      remaining <= '0;
      walk_candidate <= 3'd0;
      walk_done <= 1'b0;
      scan_valid <= 1'b0;
      word_valid <= 1'b0;
      send_index <= 4'd0;
      done <= 1'b0;
    end else if (flush) begin
      state <= COLLECT;
      stored <= 4'd0;
      remaining <= '0;
      walk_candidate <= 3'd0;
      walk_done <= 1'b0;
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
            walk_candidate <= 3'd0;
            walk_done <= 1'b0;
            remaining <= occupied;
            if (stored == 4'd0 && !cand_valid) begin
              state <= RANK;
            end else if (~|occupied) begin
              state <= RANK;
            end else begin
              state <= COUNT;
            end
          end
        end

        // the walk of the next candidate starts one cycle after the last
        // cell of the one before has been scanned
        COUNT: begin
          if (scan_load) begin
            remaining <= remaining & ~remaining_lowest;
          end else if (!(|remaining) && !walk_done) begin
            if (4'(walk_candidate) == stored - 4'd1) begin
              walk_done <= 1'b1;
            end else begin
              walk_candidate <= walk_candidate + 3'd1;
              remaining <= occupied;
            end
          end

          if (scan_load) begin
            scan_valid <= 1'b1;
          end else if (word_load) begin
            scan_valid <= 1'b0;
          end

          if (word_load) begin
            word_valid <= 1'b1;
          end else if (word_valid && word_last) begin
            word_valid <= 1'b0;
          end

          if (walk_done && !scan_valid && !word_valid) begin
            state <= DRAIN;
          end
        end

        DRAIN: begin
          if (!pipe_busy) begin
            state <= RANK;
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
      scan_candidate <= walk_candidate;
    end
    if (word_load) begin
      word_cell <= scan_index;
      word_count <= scan_count;
      word_half <= 1'b0;
      word_candidate <= scan_candidate;
    end else if (word_valid) begin
      word_half <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (state == COLLECT && cand_valid && stored != 4'(MAX_CANDIDATES)) begin
      center_u[stored[2:0]] <= cand_center_u;
      center_v[stored[2:0]] <= cand_center_v;
      radius[stored[2:0]] <= cand_radius;
      bin_fields[stored[2:0]] <= {cand_center_x_bin, cand_center_y_bin, cand_radius_bin};
    end
  end

  // Port B read of the next occupied word, then its tag follows the word
  // through the macro and the wrapper capture register.
  logic [2:0] tag0_candidate;
  logic       tag0_two;
  logic [2:0] tag1_candidate;
  logic       tag1_two;
  logic [2:0] tag2_candidate;
  logic       tag2_two;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_b <= '0;
      tag0_valid <= 1'b0;
      tag1_valid <= 1'b0;
      tag2_valid <= 1'b0;
    end else begin
      ram_b.men <= word_valid & ~flush;
      ram_b.ren <= word_valid & ~flush;
      ram_b.wen <= 1'b0;
      ram_b.addr <= {buffer, word_cell, word_half};
      ram_b.din <= '0;
      ram_b.half_mask <= 2'b00;
      tag0_valid <= word_valid & ~flush;
      tag1_valid <= tag0_valid & ~flush;
      tag2_valid <= tag1_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    tag0_candidate <= word_candidate;
    tag0_two <= word_half ? (word_count == 3'd4) : (word_count >= 3'd2);
    tag1_candidate <= tag0_candidate;
    tag1_two <= tag0_two;
    tag2_candidate <= tag1_candidate;
    tag2_two <= tag1_two;
  end

  // distance pipeline
  local_hit_t      near_hit0;
  local_hit_t      near_hit1;
  logic            near_two;
  logic [6:0]      near_u;
  logic [6:0]      near_v;
  logic [5:0]      near_radius;
  logic [2:0]      near_candidate;

  logic [3:0][6:0] delta;
  logic            delta_two;
  logic [5:0]      delta_radius;
  logic [6:0]      inner_radius;
  logic [6:0]      outer_radius;
  logic [2:0]      delta_candidate;

  logic [3:0][13:0] square;
  logic             square_two;
  logic [12:0]      square_inner;
  logic [12:0]      square_outer;
  logic [2:0]       square_candidate;

  logic [1:0]       hit_count;
  logic [2:0]       hit_candidate;

  // ring limits, squared next to the distances
  assign inner_radius = (delta_radius == 6'd0) ? 7'd1 : 7'(delta_radius) - 7'd1;
  assign outer_radius = 7'(delta_radius) + 7'd1;

  function automatic logic [6:0] distance(input logic [6:0] a, input logic [6:0] b);
    return (a >= b) ? a - b : b - a;
  endfunction

  logic [14:0] radius_square0;
  logic [14:0] radius_square1;
  logic        ring0;
  logic        ring1;

  assign radius_square0 = 15'(square[0]) + 15'(square[1]);
  assign radius_square1 = 15'(square[2]) + 15'(square[3]);
  assign ring0 = (radius_square0 >= 15'(square_inner)) & (radius_square0 <= 15'(square_outer));
  assign ring1 = (radius_square1 >= 15'(square_inner)) & (radius_square1 <= 15'(square_outer));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      near_valid <= 1'b0;
      delta_valid <= 1'b0;
      square_valid <= 1'b0;
      hit_valid <= 1'b0;
    end else begin
      near_valid <= tag2_valid & ~flush;
      delta_valid <= near_valid & ~flush;
      square_valid <= delta_valid & ~flush;
      hit_valid <= square_valid & ~flush;
    end
  end

  always_ff @(posedge clk) begin
    near_hit0 <= ram_b_rdata[13:0];
    near_hit1 <= ram_b_rdata[29:16];
    near_two <= tag2_two;
    near_u <= center_u[tag2_candidate];
    near_v <= center_v[tag2_candidate];
    near_radius <= radius[tag2_candidate];
    near_candidate <= tag2_candidate;

    delta[0] <= distance(near_hit0.u, near_u);
    delta[1] <= distance(near_hit0.v, near_v);
    delta[2] <= distance(near_hit1.u, near_u);
    delta[3] <= distance(near_hit1.v, near_v);
    delta_two <= near_two;
    delta_radius <= near_radius;
    delta_candidate <= near_candidate;

    for (int d = 0; d < 4; d++) begin
      square[d] <= delta[d] * delta[d];
    end
    square_two <= delta_two;
    square_inner <= 13'(inner_radius * inner_radius);
    square_outer <= 13'(outer_radius * outer_radius);
    square_candidate <= delta_candidate;

    hit_count <= 2'(ring0) + 2'(ring1 & square_two);
    hit_candidate <= square_candidate;
  end

  // saturating counts
  logic [MAX_CANDIDATES-1:0][8:0] sum;

  always_comb begin
    for (int c = 0; c < MAX_CANDIDATES; c++) begin
      sum[c] = 9'(recount[c]) + 9'(hit_count);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recount <= '0;
    end else if (flush || (state == COLLECT && cluster_done)) begin
      recount <= '0;
    end else if (hit_valid) begin
      for (int c = 0; c < MAX_CANDIDATES; c++) begin
        if (hit_candidate == 3'(c)) begin
          recount[c] <= sum[c][8] ? 8'd255 : sum[c][7:0];
        end
      end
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
