// Cluster finder: sweeps the vote banks after the voting phase and picks up to eight rings.
// Every four reads return the sixteen radius counts of two centers, and we keep each
// center's best radius with the counts beside it. The centers then pass in raster order
// through two rows of line buffer, where a 3 x 3 window finds the local maxima. The eight
// strongest are kept sorted, with center and radius refined to a whole pixel.
module rrf_cluster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        start,
  input  logic [7:0]  threshold,

  // sweep through the accumulator
  output logic        sweep_read,
  output logic [8:0]  sweep_addr,
  input  logic        sweep_data_valid,
  input  logic [31:0] sweep_even_word,
  input  logic [31:0] sweep_odd_word,

  output logic        cand_valid,
  output logic [6:0]  cand_center_u,
  output logic [6:0]  cand_center_v,
  output logic [5:0]  cand_radius,
  output logic [3:0]  cand_center_x_bin,
  output logic [3:0]  cand_center_y_bin,
  output logic [3:0]  cand_radius_bin,
  output logic        done
);

  localparam int CENTERS = 256;
  localparam int ROW = 16;
  localparam int LAG = ROW + 1;
  localparam int LINE = 2 * ROW + 2;
  localparam int SLOTS = 8;

  typedef enum logic [1:0] {
    IDLE,
    SWEEP,
    FINISH,
    EMIT
  } state_t;

  // best radius of one center and the counts beside it
  typedef struct packed {
    logic [7:0] count;
    logic [3:0] bin;
    logic [7:0] below;
    logic [7:0] above;
  } profile_t;

  // best radius bin and the pixel step from its center 5 + 2k
  typedef struct packed {
    logic [3:0] bin;
    logic       up;
    logic       down;
  } radius_t;

  typedef struct packed {
    logic [7:0] count;
    logic [3:0] center_x;
    logic [3:0] center_y;
    radius_t    radius;
    logic [3:0] offset_x;
    logic [3:0] offset_y;
  } candidate_t;

  state_t state;
  logic begin_event;
  assign begin_event = (state == IDLE) & start;

  // sweep requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_read <= 1'b0;
      sweep_addr <= '0;
    end else if (flush) begin
      sweep_read <= 1'b0;
      sweep_addr <= '0;
    end else if (begin_event) begin
      sweep_read <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_read) begin
      sweep_addr <= sweep_addr + 9'd1;
      if (sweep_addr == 9'h1FF) begin
        sweep_read <= 1'b0;
      end
    end
  end

  // word position within its center
  logic [1:0] word_index;
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
    end else if (flush || begin_event) begin
      word_index <= '0;
    end else if (sweep_data_valid) begin
      word_index <= word_index + 2'd1;
    end
  end

  // best lane of each word, then the running best over the four words of a center
  logic local_valid;
  logic [1:0] local_index;
  logic pair_valid;
  logic [1:0][7:0] local_count;
  logic [1:0][1:0] local_lane;
  logic [1:0][31:0] local_word;
  logic [1:0][7:0] previous_top;
  profile_t [1:0] best;
  logic [1:0] best_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      local_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else if (flush) begin
      local_valid <= 1'b0;
      pair_valid <= 1'b0;
    end else begin
      local_valid <= sweep_data_valid;
      pair_valid <= local_valid & (local_index == 2'd3);
    end
  end

  always_ff @(posedge clk) begin
    local_index <= word_index;
  end

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic [31:0] counts_in;
    assign counts_in = (bank == 0) ? sweep_even_word : sweep_odd_word;

    // a tie keeps the smaller radius
    logic pick_lane1;
    logic pick_lane3;
    logic pick_upper;
    logic [7:0] lower_count;
    logic [7:0] upper_count;
    assign pick_lane1 = counts_in[15:8] > counts_in[7:0];
    assign pick_lane3 = counts_in[31:24] > counts_in[23:16];
    assign lower_count = pick_lane1 ? counts_in[15:8] : counts_in[7:0];
    assign upper_count = pick_lane3 ? counts_in[31:24] : counts_in[23:16];
    assign pick_upper = upper_count > lower_count;

    always_ff @(posedge clk) begin
      if (sweep_data_valid) begin
        local_count[bank] <= pick_upper ? upper_count : lower_count;
        local_lane[bank] <= pick_upper ? {1'b1, pick_lane3} : {1'b0, pick_lane1};
        local_word[bank] <= counts_in;
      end
      if (local_valid) begin
        previous_top[bank] <= local_word[bank][31:24];
      end
    end

    // neighbours of the word's best lane
    logic [1:0] lane;
    logic [31:0] counts;
    profile_t word_best;
    logic word_best_pending;
    assign lane = local_lane[bank];
    assign counts = local_word[bank];
    assign word_best.count = local_count[bank];
    assign word_best.bin = {local_index, lane};

    always_comb begin
      case (lane)
        2'd0: word_best.below = (local_index == 2'd0) ? 8'd0 : previous_top[bank];
        2'd1: word_best.below = counts[7:0];
        2'd2: word_best.below = counts[15:8];
        default: word_best.below = counts[23:16];
      endcase
    end

    always_comb begin
      case (lane)
        2'd0: word_best.above = counts[15:8];
        2'd1: word_best.above = counts[23:16];
        2'd2: word_best.above = counts[31:24];
        default: word_best.above = 8'd0;
      endcase
    end

    // a best in the top lane learns its upper neighbour from the next word
    assign word_best_pending = (lane == 2'd3) & (local_index != 2'd3);

    logic take_word_best;
    assign take_word_best = (local_index == 2'd0) | (word_best.count > best[bank].count);

    always_ff @(posedge clk) begin
      if (local_valid) begin
        if (take_word_best) begin
          best[bank] <= word_best;
          best_pending[bank] <= word_best_pending;
        end else if (best_pending[bank]) begin
          best[bank].above <= counts[7:0];
          best_pending[bank] <= 1'b0;
        end
      end
    end
  end

  // Radius refinement: the weighted mean 5 + 2k + 2(above - below) / sum moves by at most
  // one bin, so rounding it to a pixel takes two compares and no division.
  radius_t [1:0] refined_radius;
  for (genvar bank = 0; bank < 2; bank++) begin : g_radius
    logic [9:0] profile_sum;
    logic [11:0] up_left;
    logic [11:0] up_right;
    logic [11:0] down_left;
    logic [11:0] down_right;
    assign profile_sum = 10'(best[bank].count) + 10'(best[bank].below) + 10'(best[bank].above);
    assign up_left = {2'b00, best[bank].above, 2'b00};
    assign up_right = 12'(profile_sum) + {2'b00, best[bank].below, 2'b00};
    assign down_left = {2'b00, best[bank].below, 2'b00};
    assign down_right = 12'(profile_sum) + {2'b00, best[bank].above, 2'b00};
    assign refined_radius[bank].bin = best[bank].bin;
    assign refined_radius[bank].up = up_left >= up_right;
    assign refined_radius[bank].down = down_left > down_right;
  end

  // one center a cycle, even column first
  logic center_valid;
  logic odd_waiting;
  logic [7:0] center_count;
  radius_t center_radius;
  logic [7:0] odd_count;
  radius_t odd_radius;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      center_valid <= 1'b0;
      odd_waiting <= 1'b0;
    end else if (flush) begin
      center_valid <= 1'b0;
      odd_waiting <= 1'b0;
    end else begin
      center_valid <= pair_valid | odd_waiting;
      odd_waiting <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    center_count <= pair_valid ? best[0].count : odd_count;
    center_radius <= pair_valid ? refined_radius[0] : odd_radius;
    if (pair_valid) begin
      odd_count <= best[1].count;
      odd_radius <= refined_radius[1];
    end
  end

  // line buffer: the newest center is position 0, the one under test position LAG
  logic [8:0] shift_count;
  logic [7:0] test_index;
  logic tail;
  logic shift;
  logic test;
  assign tail = (state == FINISH) & (shift_count >= 9'(CENTERS)) & (shift_count < 9'(CENTERS + LAG));
  assign shift = center_valid | tail;
  assign test = shift & (shift_count >= 9'(LAG));

  logic [LINE:1][7:0] count_line;
  radius_t [LAG:1] radius_line;

  always_ff @(posedge clk) begin
    if (shift) begin
      count_line <= {count_line[LINE-1:1], center_count};
      radius_line <= {radius_line[LAG-1:1], center_radius};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_count <= '0;
      test_index <= '0;
    end else if (flush || begin_event) begin
      shift_count <= '0;
      test_index <= '0;
    end else if (shift) begin
      shift_count <= shift_count + 9'd1;
      if (test) begin
        test_index <= test_index + 8'd1;
      end
    end
  end

  // 3 x 3 window, rows top to bottom and columns left to right, zero outside the grid
  logic [3:0] test_x;
  logic [3:0] test_y;
  assign test_x = test_index[3:0];
  assign test_y = test_index[7:4];

  logic [2:0][2:0][7:0] window;
  always_comb begin
    window[0][0] = count_line[2 * ROW + 2];
    window[0][1] = count_line[2 * ROW + 1];
    window[0][2] = count_line[2 * ROW];
    window[1][0] = count_line[ROW + 2];
    window[1][1] = count_line[ROW + 1];
    window[1][2] = count_line[ROW];
    window[2][0] = count_line[2];
    window[2][1] = count_line[1];
    window[2][2] = center_count;
    for (int column = 0; column < 3; column++) begin
      if (test_y == 4'd0) begin
        window[0][column] = 8'd0;
      end
      if (test_y == 4'd15) begin
        window[2][column] = 8'd0;
      end
    end
    for (int row = 0; row < 3; row++) begin
      if (test_x == 4'd0) begin
        window[row][0] = 8'd0;
      end
      if (test_x == 4'd15) begin
        window[row][2] = 8'd0;
      end
    end
  end

  // A maximum beats its neighbours earlier in scan order and at least equals the later
  // ones, so a plateau gives exactly one. Bins on a center line need half the threshold,
  // and the corner bin on both lines a quarter, since a ring centered there splits four ways.
  logic [7:0] threshold_full;
  logic [7:0] threshold_half;
  logic [7:0] threshold_quarter;
  logic [7:0] peak;
  logic beats_earlier;
  logic holds_later;
  logic on_center_line;
  logic on_center_corner;
  logic [7:0] threshold_here;
  logic above_threshold;
  logic maximum;
  assign peak = window[1][1];
  assign beats_earlier = (peak > window[0][0]) & (peak > window[0][1]) & (peak > window[0][2]) & (peak > window[1][0]);
  assign holds_later = (peak >= window[1][2]) & (peak >= window[2][0]) & (peak >= window[2][1]) & (peak >= window[2][2]);
  assign on_center_line = (test_x == 4'd0) | (test_y == 4'd0);
  assign on_center_corner = (test_x == 4'd0) & (test_y == 4'd0);
  assign threshold_here = on_center_corner ? threshold_quarter : (on_center_line ? threshold_half : threshold_full);
  assign above_threshold = (peak != 8'd0) & (peak >= threshold_here);
  assign maximum = test & beats_earlier & holds_later & above_threshold;

  // window weight and first moments
  logic [11:0] weight_sum;
  logic [9:0] left_sum;
  logic [9:0] right_sum;
  logic [9:0] top_sum;
  logic [9:0] bottom_sum;
  always_comb begin
    weight_sum = '0;
    left_sum = '0;
    right_sum = '0;
    top_sum = '0;
    bottom_sum = '0;
    for (int row = 0; row < 3; row++) begin
      for (int column = 0; column < 3; column++) begin
        weight_sum = weight_sum + 12'(window[row][column]);
      end
      left_sum = left_sum + 10'(window[row][0]);
      right_sum = right_sum + 10'(window[row][2]);
      top_sum = top_sum + 10'(window[0][row]);
      bottom_sum = bottom_sum + 10'(window[2][row]);
    end
  end

  logic found_valid;
  logic [7:0] found_count;
  logic [3:0] found_x;
  logic [3:0] found_y;
  radius_t found_radius;
  logic [11:0] found_weight;
  logic [9:0] found_moment_x;
  logic [9:0] found_moment_y;
  logic found_negative_x;
  logic found_negative_y;

  always_ff @(posedge clk) begin
    found_count <= peak;
    found_x <= test_x;
    found_y <= test_y;
    found_radius <= radius_line[LAG];
    found_weight <= weight_sum;
    found_moment_x <= (right_sum >= left_sum) ? right_sum - left_sum : left_sum - right_sum;
    found_moment_y <= (bottom_sum >= top_sum) ? bottom_sum - top_sum : top_sum - bottom_sum;
    found_negative_x <= right_sum < left_sum;
    found_negative_y <= bottom_sum < top_sum;
  end

  // Rounding the centroid to a pixel gives floor(10 + 4 * bin + 4 * moment / weight), where
  // the quotient lies in -4 to 4. A positive one counts the multiples of the weight that
  // 4 * moment reaches, a negative one those it exceeds.
  logic [4:0][13:0] multiple;
  assign multiple[0] = 14'd0;
  assign multiple[1] = 14'(found_weight);
  assign multiple[2] = {1'b0, found_weight, 1'b0};
  assign multiple[3] = 14'(found_weight) + {1'b0, found_weight, 1'b0};
  assign multiple[4] = {found_weight, 2'b00};

  logic [13:0] scaled_x;
  logic [13:0] scaled_y;
  assign scaled_x = {2'b00, found_moment_x, 2'b00};
  assign scaled_y = {2'b00, found_moment_y, 2'b00};

  logic [3:0] offset_x;
  logic [3:0] offset_y;
  always_comb begin
    offset_x = '0;
    offset_y = '0;
    for (int step = 0; step < 4; step++) begin
      if (found_negative_x) begin
        if (scaled_x > multiple[step]) begin
          offset_x = offset_x - 4'd1;
        end
      end else if (scaled_x >= multiple[step + 1]) begin
        offset_x = offset_x + 4'd1;
      end
      if (found_negative_y) begin
        if (scaled_y > multiple[step]) begin
          offset_y = offset_y - 4'd1;
        end
      end else if (scaled_y >= multiple[step + 1]) begin
        offset_y = offset_y + 4'd1;
      end
    end
  end

  logic ready_valid;
  candidate_t ready;

  always_ff @(posedge clk) begin
    ready.count <= found_count;
    ready.center_x <= found_x;
    ready.center_y <= found_y;
    ready.radius <= found_radius;
    ready.offset_x <= offset_x;
    ready.offset_y <= offset_y;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      found_valid <= 1'b0;
      ready_valid <= 1'b0;
    end else if (flush) begin
      found_valid <= 1'b0;
      ready_valid <= 1'b0;
    end else begin
      found_valid <= maximum;
      ready_valid <= found_valid;
    end
  end

  // Sorted list of the eight strongest. A newcomer goes behind every entry of equal count,
  // so of equal counts the earlier one in scan order stays.
  candidate_t [SLOTS-1:0] slot;
  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] ahead;
  logic [SLOTS-1:0] take_ready;
  logic [SLOTS-1:0] take_previous;
  always_comb begin
    for (int index = 0; index < SLOTS; index++) begin
      ahead[index] = slot_valid[index] & (slot[index].count >= ready.count);
    end
    for (int index = 0; index < SLOTS; index++) begin
      take_ready[index] = ready_valid & ~ahead[index] & ((index == 0) | ahead[(index + SLOTS - 1) % SLOTS]);
      take_previous[index] = ready_valid & ~ahead[index] & ~take_ready[index];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_valid <= '0;
    end else if (flush || begin_event) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid | take_ready | (take_previous & {slot_valid[SLOTS-2:0], 1'b0});
    end
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SLOTS; index++) begin
      if (take_ready[index]) begin
        slot[index] <= ready;
      end else if (take_previous[index]) begin
        slot[index] <= slot[(index + SLOTS - 1) % SLOTS];
      end
    end
  end

  // control
  logic [3:0] emit_index;
  candidate_t emitted;
  logic emitted_valid;
  assign emitted = slot[emit_index[2:0]];
  assign emitted_valid = slot_valid[emit_index[2:0]] & ~emit_index[3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      threshold_full <= '0;
      threshold_half <= '0;
      threshold_quarter <= '0;
      emit_index <= '0;
      cand_valid <= 1'b0;
      done <= 1'b0;
    end else if (flush) begin
      state <= IDLE;
      emit_index <= '0;
      cand_valid <= 1'b0;
      done <= 1'b0;
    end else begin
      cand_valid <= 1'b0;
      done <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= SWEEP;
            threshold_full <= threshold;
            threshold_half <= 8'((9'(threshold) + 9'd1) >> 1);
            threshold_quarter <= 8'((9'(threshold) + 9'd3) >> 2);
          end
        end
        SWEEP: begin
          if (shift_count >= 9'(CENTERS)) begin
            state <= FINISH;
          end
        end
        FINISH: begin
          if (shift_count == 9'(CENTERS + LAG) && !found_valid && !ready_valid) begin
            state <= EMIT;
            emit_index <= '0;
          end
        end
        default: begin
          if (emitted_valid) begin
            cand_valid <= 1'b1;
            emit_index <= emit_index + 4'd1;
          end else begin
            done <= 1'b1;
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // refined center and radius of the beat
  always_ff @(posedge clk) begin
    cand_center_u <= {1'b0, emitted.center_x, 2'b00} + 7'd10 + 7'(signed'(emitted.offset_x));
    cand_center_v <= {1'b0, emitted.center_y, 2'b00} + 7'd10 + 7'(signed'(emitted.offset_y));
    cand_radius <= {1'b0, emitted.radius.bin, 1'b0} + 6'd5 + 6'(emitted.radius.up) - 6'(emitted.radius.down);
    cand_center_x_bin <= emitted.center_x;
    cand_center_y_bin <= emitted.center_y;
    cand_radius_bin <= emitted.radius.bin;
  end

  // the sweep arrives while the finder waits for it
  sweep_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    sweep_data_valid |-> state == SWEEP);

endmodule
