// Circle solver: circumcircle of three hits, binned into a center and radius vote.
// We solve relative to the first hit, so every product stays small, and divide by the
// determinant through a seed table and one Newton step. A positive quotient uses the
// reciprocal plus two LSBs and a negative one the plain reciprocal, so a center or radius
// exactly on a bin edge lands in the upper bin as the floor rule says. One triplet enters
// per cycle and its vote leaves 11 cycles later.
module rrf_circle_solver #(
  parameter int RECIP_BITS = 10
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  input  logic                triplet_valid,
  input  rrf_pkg::local_hit_t triplet_hit0,
  input  rrf_pkg::local_hit_t triplet_hit1,
  input  rrf_pkg::local_hit_t triplet_hit2,

  output logic                vote_valid,
  output logic [3:0]          vote_center_x,
  output logic [3:0]          vote_center_y,
  output logic [3:0]          vote_radius,
  output logic                busy
);

  // number formats
  localparam int SEED_INDEX = (RECIP_BITS + 1) / 2;
  localparam int SEED_WIDTH = SEED_INDEX + 3;
  localparam int SEED_ENTRIES = 1 << SEED_INDEX;
  localparam int ERROR_WIDTH = SEED_WIDTH - SEED_INDEX + 9;
  localparam int NEWTON_SHIFT = 8 + 2 * SEED_WIDTH - RECIP_BITS;
  localparam int FRACTION = RECIP_BITS - 4;
  localparam int PRODUCT_WIDTH = 14 + RECIP_BITS;
  localparam int MAGNITUDE_WIDTH = 7 + FRACTION;
  localparam int OFFSET_WIDTH = 9 + FRACTION;
  localparam int RADIUS_WIDTH = 6 + FRACTION;
  localparam int SQUARE_WIDTH = 2 * RADIUS_WIDTH;
  localparam int STAGES = 11;

  localparam logic [OFFSET_WIDTH-1:0] EDGE_OFFSET = OFFSET_WIDTH'(15 << (FRACTION - 1));
  localparam logic [MAGNITUDE_WIDTH-1:0] RADIUS_LIMIT = MAGNITUDE_WIDTH'(36 << FRACTION);

  // Seed i is 2 / (m_low + m_high) over its mantissa interval, rounded to SEED_WIDTH
  // fraction bits. Every seed lies between 1/2 and 1, so its leading one is implied.
  typedef logic [SEED_ENTRIES-1:0][SEED_WIDTH-2:0] seed_table_t;

  function automatic seed_table_t seed_table();
    longint unsigned numerator;
    longint unsigned denominator;
    longint unsigned seed;
    seed_table_t table_value;
    numerator = 64'd1 << (SEED_WIDTH + SEED_INDEX + 1);
    for (int index = 0; index < SEED_ENTRIES; index++) begin
      denominator = (64'd1 << (SEED_INDEX + 1)) + 64'(2 * index + 1);
      seed = (2 * numerator + denominator) / (2 * denominator);
      table_value[index] = seed[SEED_WIDTH-2:0];
    end
    return table_value;
  endfunction

  localparam seed_table_t SEEDS = seed_table();

  // stage valid bits, drops folded in
  logic [STAGES:1] stage_valid;
  logic [STAGES:1] stage_next;

  // stage 1: deltas to the first hit, the input register
  logic [7:0] diff_ax;
  logic [7:0] diff_ay;
  logic [7:0] diff_bx;
  logic [7:0] diff_by;
  assign diff_ax = {1'b0, triplet_hit1.u} - {1'b0, triplet_hit0.u};
  assign diff_ay = {1'b0, triplet_hit1.v} - {1'b0, triplet_hit0.v};
  assign diff_bx = {1'b0, triplet_hit2.u} - {1'b0, triplet_hit0.u};
  assign diff_by = {1'b0, triplet_hit2.v} - {1'b0, triplet_hit0.v};

  logic signed [4:0] ax;
  logic signed [4:0] ay;
  logic signed [4:0] bx;
  logic signed [4:0] by;
  logic [6:0] origin_u1;
  logic [6:0] origin_v1;

  always_ff @(posedge clk) begin
    ax <= diff_ax[4:0];
    ay <= diff_ay[4:0];
    bx <= diff_bx[4:0];
    by <= diff_by[4:0];
    origin_u1 <= triplet_hit0.u;
    origin_v1 <= triplet_hit0.v;
  end

  // stage 2: cross products and squared lengths
  logic signed [9:0] cross_ab;
  logic signed [9:0] cross_ba;
  logic signed [9:0] square_ax;
  logic signed [9:0] square_ay;
  logic signed [9:0] square_bx;
  logic signed [9:0] square_by;
  logic signed [9:0] length_a_full;
  logic signed [9:0] length_b_full;
  assign square_ax = ax * ax;
  assign square_ay = ay * ay;
  assign square_bx = bx * bx;
  assign square_by = by * by;
  assign length_a_full = square_ax + square_ay;
  assign length_b_full = square_bx + square_by;

  logic signed [9:0] cross_ab2;
  logic signed [9:0] cross_ba2;
  logic [8:0] length_a;
  logic [8:0] length_b;
  logic signed [4:0] ax2;
  logic signed [4:0] ay2;
  logic signed [4:0] bx2;
  logic signed [4:0] by2;
  logic [6:0] origin_u2;
  logic [6:0] origin_v2;
  assign cross_ab = ax * by;
  assign cross_ba = ay * bx;

  always_ff @(posedge clk) begin
    cross_ab2 <= cross_ab;
    cross_ba2 <= cross_ba;
    length_a <= length_a_full[8:0];
    length_b <= length_b_full[8:0];
    ax2 <= ax;
    ay2 <= ay;
    bx2 <= bx;
    by2 <= by;
    origin_u2 <= origin_u1;
    origin_v2 <= origin_v1;
  end

  // stage 3: determinant and numerator products
  logic signed [9:0] length_a_signed;
  logic signed [9:0] length_b_signed;
  assign length_a_signed = signed'({1'b0, length_a});
  assign length_b_signed = signed'({1'b0, length_b});

  logic signed [13:0] term_by_la;
  logic signed [13:0] term_ay_lb;
  logic signed [13:0] term_ax_lb;
  logic signed [13:0] term_bx_la;
  logic signed [9:0] determinant;
  assign term_by_la = by2 * length_a_signed;
  assign term_ay_lb = ay2 * length_b_signed;
  assign term_ax_lb = ax2 * length_b_signed;
  assign term_bx_la = bx2 * length_a_signed;
  assign determinant = cross_ab2 - cross_ba2;

  logic signed [13:0] term_by_la3;
  logic signed [13:0] term_ay_lb3;
  logic signed [13:0] term_ax_lb3;
  logic signed [13:0] term_bx_la3;
  logic signed [9:0] determinant3;
  logic [6:0] origin_u3;
  logic [6:0] origin_v3;

  always_ff @(posedge clk) begin
    term_by_la3 <= term_by_la;
    term_ay_lb3 <= term_ay_lb;
    term_ax_lb3 <= term_ax_lb;
    term_bx_la3 <= term_bx_la;
    determinant3 <= determinant;
    origin_u3 <= origin_u2;
    origin_v3 <= origin_v2;
  end

  // stage 4: numerators and determinant magnitude
  logic signed [14:0] numerator_x;
  logic signed [14:0] numerator_y;
  logic signed [9:0] determinant_negated;
  assign numerator_x = 15'(term_by_la3) - 15'(term_ay_lb3);
  assign numerator_y = 15'(term_ax_lb3) - 15'(term_bx_la3);
  assign determinant_negated = -determinant3;

  logic signed [14:0] numerator_x4;
  logic signed [14:0] numerator_y4;
  logic [8:0] determinant_abs;
  logic determinant_negative;
  logic collinear;
  logic [6:0] origin_u4;
  logic [6:0] origin_v4;
  assign collinear = determinant3 == '0;

  always_ff @(posedge clk) begin
    numerator_x4 <= numerator_x;
    numerator_y4 <= numerator_y;
    determinant_abs <= determinant3[9] ? determinant_negated[8:0] : determinant3[8:0];
    determinant_negative <= determinant3[9];
    origin_u4 <= origin_u3;
    origin_v4 <= origin_v3;
  end

  // stage 5: normalize the determinant and look up its seed, quotient signs and magnitudes
  logic [3:0] exponent;
  always_comb begin
    exponent = 4'd0;
    for (int bit_index = 1; bit_index < 9; bit_index++) begin
      if (determinant_abs[bit_index]) begin
        exponent = 4'(bit_index);
      end
    end
  end

  logic [8:0] mantissa;
  assign mantissa = determinant_abs << (4'd8 - exponent);

  logic signed [14:0] numerator_x_negated;
  logic signed [14:0] numerator_y_negated;
  assign numerator_x_negated = -numerator_x4;
  assign numerator_y_negated = -numerator_y4;

  logic [SEED_INDEX-1:0] seed_index;
  assign seed_index = mantissa[7 -: SEED_INDEX];

  logic [SEED_WIDTH-1:0] seed5;
  logic [7:0] mantissa5;
  logic [3:0] exponent5;
  logic [13:0] magnitude_x5;
  logic [13:0] magnitude_y5;
  logic negative_x5;
  logic negative_y5;
  logic [6:0] origin_u5;
  logic [6:0] origin_v5;

  always_ff @(posedge clk) begin
    seed5 <= {1'b1, SEEDS[seed_index]};
    mantissa5 <= mantissa[7:0];
    exponent5 <= exponent;
    magnitude_x5 <= numerator_x4[14] ? numerator_x_negated[13:0] : numerator_x4[13:0];
    magnitude_y5 <= numerator_y4[14] ? numerator_y_negated[13:0] : numerator_y4[13:0];
    negative_x5 <= numerator_x4[14] ^ determinant_negative;
    negative_y5 <= numerator_y4[14] ^ determinant_negative;
    origin_u5 <= origin_u4;
    origin_v5 <= origin_v4;
  end

  // stage 6: Newton residual, 1 - m * y0 scaled
  logic [SEED_WIDTH+8:0] seed_product;
  logic [SEED_WIDTH+9:0] residual_full;
  assign seed_product = {1'b1, mantissa5} * seed5;
  assign residual_full = (SEED_WIDTH + 10)'(1) << (SEED_WIDTH + 8);

  logic [SEED_WIDTH+9:0] residual_difference;
  assign residual_difference = residual_full - {1'b0, seed_product};

  logic signed [ERROR_WIDTH-1:0] residual6;
  logic [SEED_WIDTH-1:0] seed6;
  logic [3:0] exponent6;
  logic [13:0] magnitude_x6;
  logic [13:0] magnitude_y6;
  logic negative_x6;
  logic negative_y6;
  logic [6:0] origin_u6;
  logic [6:0] origin_v6;

  always_ff @(posedge clk) begin
    residual6 <= residual_difference[ERROR_WIDTH-1:0];
    seed6 <= seed5;
    exponent6 <= exponent5;
    magnitude_x6 <= magnitude_x5;
    magnitude_y6 <= magnitude_y5;
    negative_x6 <= negative_x5;
    negative_y6 <= negative_y5;
    origin_u6 <= origin_u5;
    origin_v6 <= origin_v5;
  end

  // stage 7: reciprocal y0 + y0 * residual, truncated to RECIP_BITS fraction bits
  logic signed [SEED_WIDTH:0] seed_signed;
  logic signed [SEED_WIDTH+ERROR_WIDTH:0] correction;
  logic signed [SEED_WIDTH+ERROR_WIDTH:0] correction_shifted;
  logic [RECIP_BITS-1:0] reciprocal;
  assign seed_signed = signed'({1'b0, seed6});
  assign correction = seed_signed * residual6;
  assign correction_shifted = correction >>> NEWTON_SHIFT;
  assign reciprocal = (RECIP_BITS'(seed6) << (RECIP_BITS - SEED_WIDTH)) + correction_shifted[RECIP_BITS-1:0];

  logic [RECIP_BITS-1:0] reciprocal7;
  logic [3:0] exponent7;
  logic [13:0] magnitude_x7;
  logic [13:0] magnitude_y7;
  logic negative_x7;
  logic negative_y7;
  logic [6:0] origin_u7;
  logic [6:0] origin_v7;

  always_ff @(posedge clk) begin
    reciprocal7 <= reciprocal;
    exponent7 <= exponent6;
    magnitude_x7 <= magnitude_x6;
    magnitude_y7 <= magnitude_y6;
    negative_x7 <= negative_x6;
    negative_y7 <= negative_y6;
    origin_u7 <= origin_u6;
    origin_v7 <= origin_v6;
  end

  // stage 8: quotient products
  logic [PRODUCT_WIDTH-1:0] product_x8;
  logic [PRODUCT_WIDTH-1:0] product_y8;
  logic [3:0] exponent8;
  logic [13:0] magnitude_x8;
  logic [13:0] magnitude_y8;
  logic negative_x8;
  logic negative_y8;
  logic [6:0] origin_u8;
  logic [6:0] origin_v8;

  always_ff @(posedge clk) begin
    product_x8 <= magnitude_x7 * reciprocal7;
    product_y8 <= magnitude_y7 * reciprocal7;
    exponent8 <= exponent7;
    magnitude_x8 <= magnitude_x7;
    magnitude_y8 <= magnitude_y7;
    negative_x8 <= negative_x7;
    negative_y8 <= negative_y7;
    origin_u8 <= origin_u7;
    origin_v8 <= origin_v7;
  end

  // stage 9: rounded-up product, scaling by the exponent
  logic [PRODUCT_WIDTH-1:0] raised_x;
  logic [PRODUCT_WIDTH-1:0] raised_y;
  assign raised_x = product_x8 + PRODUCT_WIDTH'({magnitude_x8, 1'b0});
  assign raised_y = product_y8 + PRODUCT_WIDTH'({magnitude_y8, 1'b0});

  logic [4:0] scale;
  logic [PRODUCT_WIDTH-1:0] lost_mask;
  assign scale = {1'b0, exponent8} + 5'd5;
  assign lost_mask = ~({PRODUCT_WIDTH{1'b1}} << scale);

  logic [PRODUCT_WIDTH-1:0] low_x;
  logic [PRODUCT_WIDTH-1:0] low_y;
  logic [PRODUCT_WIDTH-1:0] high_x;
  logic [PRODUCT_WIDTH-1:0] high_y;
  assign low_x = product_x8 >> scale;
  assign low_y = product_y8 >> scale;
  assign high_x = raised_x >> scale;
  assign high_y = raised_y >> scale;

  logic [MAGNITUDE_WIDTH-1:0] low_x9;
  logic [MAGNITUDE_WIDTH-1:0] low_y9;
  logic [MAGNITUDE_WIDTH-1:0] high_x9;
  logic [MAGNITUDE_WIDTH-1:0] high_y9;
  logic low_big_x9;
  logic low_big_y9;
  logic high_big_x9;
  logic high_big_y9;
  logic sticky_x9;
  logic sticky_y9;
  logic negative_x9;
  logic negative_y9;
  logic [6:0] origin_u9;
  logic [6:0] origin_v9;

  always_ff @(posedge clk) begin
    low_x9 <= low_x[MAGNITUDE_WIDTH-1:0];
    low_y9 <= low_y[MAGNITUDE_WIDTH-1:0];
    high_x9 <= high_x[MAGNITUDE_WIDTH-1:0];
    high_y9 <= high_y[MAGNITUDE_WIDTH-1:0];
    low_big_x9 <= (low_x >> MAGNITUDE_WIDTH) != '0;
    low_big_y9 <= (low_y >> MAGNITUDE_WIDTH) != '0;
    high_big_x9 <= (high_x >> MAGNITUDE_WIDTH) != '0;
    high_big_y9 <= (high_y >> MAGNITUDE_WIDTH) != '0;
    sticky_x9 <= (product_x8 & lost_mask) != '0;
    sticky_y9 <= (product_y8 & lost_mask) != '0;
    negative_x9 <= negative_x8;
    negative_y9 <= negative_y8;
    origin_u9 <= origin_u8;
    origin_v9 <= origin_v8;
  end

  // stage 10: center offsets from the first bin edge, radius range
  // A negative quotient is the floor of -low, that is ~low plus one unless bits were lost.
  logic [OFFSET_WIDTH-1:0] base_x;
  logic [OFFSET_WIDTH-1:0] base_y;
  assign base_x = (OFFSET_WIDTH'(origin_u9) << FRACTION) - EDGE_OFFSET;
  assign base_y = (OFFSET_WIDTH'(origin_v9) << FRACTION) - EDGE_OFFSET;

  logic [OFFSET_WIDTH-1:0] term_x;
  logic [OFFSET_WIDTH-1:0] term_y;
  logic [OFFSET_WIDTH-1:0] carry_x;
  logic [OFFSET_WIDTH-1:0] carry_y;
  assign term_x = negative_x9 ? ~OFFSET_WIDTH'(low_x9) : OFFSET_WIDTH'(high_x9);
  assign term_y = negative_y9 ? ~OFFSET_WIDTH'(low_y9) : OFFSET_WIDTH'(high_y9);
  logic exact_x;
  logic exact_y;
  assign exact_x = negative_x9 & ~sticky_x9;
  assign exact_y = negative_y9 & ~sticky_y9;
  assign carry_x = OFFSET_WIDTH'(exact_x);
  assign carry_y = OFFSET_WIDTH'(exact_y);

  logic center_fits;
  logic radius_fits;
  assign center_fits = (negative_x9 ? ~low_big_x9 : ~high_big_x9) & (negative_y9 ? ~low_big_y9 : ~high_big_y9);
  assign radius_fits = ~high_big_x9 & ~high_big_y9 & (high_x9 < RADIUS_LIMIT) & (high_y9 < RADIUS_LIMIT);

  logic [OFFSET_WIDTH-1:0] offset_x;
  logic [OFFSET_WIDTH-1:0] offset_y;
  assign offset_x = base_x + term_x + carry_x;
  assign offset_y = base_y + term_y + carry_y;

  logic [OFFSET_WIDTH-1:FRACTION+2] offset_x10;
  logic [OFFSET_WIDTH-1:FRACTION+2] offset_y10;
  logic [RADIUS_WIDTH-1:0] radius_x10;
  logic [RADIUS_WIDTH-1:0] radius_y10;

  always_ff @(posedge clk) begin
    offset_x10 <= offset_x[OFFSET_WIDTH-1:FRACTION+2];
    offset_y10 <= offset_y[OFFSET_WIDTH-1:FRACTION+2];
    radius_x10 <= high_x9[RADIUS_WIDTH-1:0];
    radius_y10 <= high_y9[RADIUS_WIDTH-1:0];
  end

  // stage 11: center bins, squared radius terms
  logic center_inside;
  assign center_inside = (offset_x10[OFFSET_WIDTH-1:FRACTION+6] == '0) & (offset_y10[OFFSET_WIDTH-1:FRACTION+6] == '0);

  logic [SQUARE_WIDTH-1:0] square_x11;
  logic [SQUARE_WIDTH-1:0] square_y11;
  logic [3:0] center_x11;
  logic [3:0] center_y11;

  always_ff @(posedge clk) begin
    square_x11 <= radius_x10 * radius_x10;
    square_y11 <= radius_y10 * radius_y10;
    center_x11 <= offset_x10[FRACTION+5:FRACTION+2];
    center_y11 <= offset_y10[FRACTION+5:FRACTION+2];
  end

  // stage 12: squared radius against the bin edges (4 + 2k)^2, the vote register
  logic [SQUARE_WIDTH:0] radius_square;
  logic [12:0] radius_square_whole;
  assign radius_square = {1'b0, square_x11} + {1'b0, square_y11};
  assign radius_square_whole = radius_square[SQUARE_WIDTH -: 13];

  logic [16:0] above_edge;
  always_comb begin
    for (int edge_index = 0; edge_index < 17; edge_index++) begin
      above_edge[edge_index] = radius_square_whole >= 13'((4 + 2 * edge_index) * (4 + 2 * edge_index));
    end
  end

  logic radius_inside;
  assign radius_inside = above_edge[0] & ~above_edge[16];

  logic [3:0] radius_bin;
  always_comb begin
    radius_bin = 4'd0;
    for (int level = 1; level < 16; level++) begin
      if (above_edge[level]) begin
        radius_bin = 4'(level);
      end
    end
  end

  always_ff @(posedge clk) begin
    vote_center_x <= center_x11;
    vote_center_y <= center_y11;
    vote_radius <= radius_bin;
  end

  // valid pipeline with drops
  logic vote_next;
  always_comb begin
    stage_next = {stage_valid[STAGES-1:1], triplet_valid};
    stage_next[4] = stage_valid[3] & ~collinear;
    stage_next[10] = stage_valid[9] & center_fits & radius_fits;
    stage_next[11] = stage_valid[10] & center_inside;
  end
  assign vote_next = stage_valid[11] & radius_inside;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      vote_valid <= 1'b0;
      busy <= 1'b0;
    end else if (flush) begin
      stage_valid <= '0;
      vote_valid <= 1'b0;
      busy <= 1'b0;
    end else begin
      stage_valid <= stage_next;
      vote_valid <= vote_next;
      busy <= (stage_next != '0) | vote_next;
    end
  end

  // a triplet fits in a 2 x 2 block of cells
  logic [3:0] delta_high;
  assign delta_high = {diff_ax[7:4] == {4{diff_ax[4]}}, diff_ay[7:4] == {4{diff_ay[4]}},
                       diff_bx[7:4] == {4{diff_bx[4]}}, diff_by[7:4] == {4{diff_by[4]}}};

  delta_range : assert property (@(posedge clk) disable iff (!rst_n)
    triplet_valid |-> (delta_high == 4'hF));

  // The trigger's latency budget is sized to 16 cycles from the triplet
  // register to the vote. The triplet register loads at the edge that samples
  // triplet_valid and the vote register STAGES edges later, so a vote seen at
  // an edge traces back to a triplet STAGES + 1 edges before it.
  latency_budget : assert property (@(posedge clk) disable iff (!rst_n)
    vote_valid |-> (STAGES <= 16) && $past(triplet_valid, STAGES + 1));

endmodule
