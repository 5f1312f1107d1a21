// Quadrant partition. Beats from the distributor pass the port register and a
// short queue into the hit store, and each full buffer then runs through the
// voting phase, the cluster sweep and the recount before it is freed. A BIST
// start flushes every unit, runs the March engine with the functional RAM ports
// held idle, and ends with the clearing pass of the vote banks.
module rrf_quad (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  scan_en,
  input  logic                                  test_mode,
  input  logic [rrf_pkg::QUAD_SCAN_CHAINS-1:0]  scan_in,
  output logic [rrf_pkg::QUAD_SCAN_CHAINS-1:0]  scan_out,
  input  logic                                  in_valid,
  output logic                                  in_ready,
  input  logic [14:0]                           in_data,
  output logic                                  cand_valid,
  input  logic                                  cand_ready,
  output logic [40:0]                           cand_data,
  input  logic [7:0]                            threshold,
  input  logic                                  bist_start,
  output logic                                  bist_done,
  output logic [2:0]                            bist_fail,
  output logic                                  cleared,
  output logic                                  hit_dropped,
  output logic                                  triplet_issued,
  output logic                                  vote_done
);

  import rrf_pkg::*;

  localparam int QUEUE_DEPTH = 3;
  localparam logic [2:0] DRAIN_CYCLES = 3'd3;
  localparam logic [1:0] FLUSH_CYCLES = 2'd2;
  localparam logic [2:0] SETTLE_CYCLES = 3'd4;

  // reset
  logic rst_sync_n;

  rrf_reset_sync u_reset_sync (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .sync_rst_n(rst_sync_n)
  );

  // chains are stitched in layout
  assign scan_out = '0;

  // input port registers
  logic       in_valid_port;
  quad_in_t   in_beat_port;
  logic       in_ready_before;
  logic       cand_ready_port;
  logic [7:0] threshold_port;
  logic       bist_start_port;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      in_valid_port <= 1'b0;
      in_ready_before <= 1'b0;
      cand_ready_port <= 1'b0;
      threshold_port <= THRESHOLD_RESET;
      bist_start_port <= 1'b0;
    end else begin
      in_valid_port <= in_valid;
      in_ready_before <= in_ready;
      cand_ready_port <= cand_ready;
      threshold_port <= threshold;
      bist_start_port <= bist_start;
    end
  end

  always_ff @(posedge clk) begin
    in_beat_port <= in_data;
  end

  // sequencing state
  typedef enum logic [1:0] {
    BACK_IDLE,
    VOTE,
    DRAIN,
    BACK
  } back_state_t;

  typedef enum logic [2:0] {
    BIST_IDLE,
    BIST_FLUSH,
    BIST_RUN,
    BIST_SETTLE,
    BIST_CLEAR
  } bist_state_t;

  back_state_t back_state;
  back_state_t back_next;
  bist_state_t bist_state;
  logic        flush;
  logic        ram_quiet;
  logic        accum_cleared;
  logic        accept_enable;

  // Beat queue. A beat offered while in_ready is 1 lands one edge later in the
  // port register and one more edge later in the queue, so in_ready is only
  // raised when the queue has room for every beat that can still arrive.
  quad_in_t [QUEUE_DEPTH-1:0] queue;
  logic [1:0]                 queue_count;
  logic                       push;
  logic                       pop;
  logic [1:0]                 queue_next;
  logic                       store_ready;

  assign push = in_valid_port & in_ready_before & ~flush;
  assign pop = (queue_count != 2'd0) & store_ready & ~flush;
  assign queue_next = queue_count + 2'(push) - 2'(pop);
  assign accept_enable = accum_cleared & (bist_state == BIST_IDLE) & ~bist_start_port & ~flush;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      queue_count <= 2'd0;
      in_ready <= 1'b0;
    end else if (flush) begin
      queue_count <= 2'd0;
      in_ready <= 1'b0;
    end else begin
      queue_count <= queue_next;
      in_ready <= accept_enable & (3'(queue_next) + 3'(in_ready) <= 3'(QUEUE_DEPTH - 1));
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (pop) begin
        queue[e] <= (e == QUEUE_DEPTH - 1) ? queue[e] : queue[e + 1];
      end
      if (push && 2'(e) == queue_count - 2'(pop)) begin
        queue[e] <= in_beat_port;
      end
    end
  end

  // hit store
  sram_port_t                    hit_a;
  logic                          store_dropped;
  logic                          process_full;
  logic                          process_buffer;
  logic                          free;
  logic [CELLS-1:0][2:0]         process_counts;

  rrf_hit_store u_hit_store (
    .clk(clk),
    .rst_n(rst_sync_n),
    .flush(flush),
    .beat_valid(queue_count != 2'd0),
    .beat(queue[0]),
    .beat_ready(store_ready),
    .ram_a(hit_a),
    .hit_dropped(store_dropped),
    .read_full(process_full),
    .read_buffer(process_buffer),
    .free(free),
    .read_counts(process_counts)
  );

  // clock gates
  logic vote_clock_on;
  logic back_clock_on;
  logic bist_clock_on;
  logic vote_clk;
  logic back_clk;
  logic bist_clk;

  rrf_clock_gate u_vote_gate (
    .clk(clk),
    .enable(vote_clock_on),
    .scan_en(scan_en),
    .gated_clk(vote_clk)
  );

  rrf_clock_gate u_back_gate (
    .clk(clk),
    .enable(back_clock_on),
    .scan_en(scan_en),
    .gated_clk(back_clk)
  );

  rrf_clock_gate u_bist_gate (
    .clk(clk),
    .enable(bist_clock_on),
    .scan_en(scan_en),
    .gated_clk(bist_clk)
  );

  // triplet generator
  logic        vote_start;
  sram_port_t  generator_b;
  logic [31:0] hit_b_rdata;
  logic [31:0] hit_a_rdata;
  logic        triplet_valid;
  local_hit_t  triplet_hit0;
  local_hit_t  triplet_hit1;
  local_hit_t  triplet_hit2;
  logic        generator_done;

  rrf_triplet_gen u_triplet_gen (
    .clk(vote_clk),
    .rst_n(rst_sync_n),
    .flush(flush),
    .start(vote_start),
    .buffer(process_buffer),
    .counts(process_counts),
    .ram_b(generator_b),
    .ram_b_rdata(hit_b_rdata),
    .triplet_valid(triplet_valid),
    .triplet_hit0(triplet_hit0),
    .triplet_hit1(triplet_hit1),
    .triplet_hit2(triplet_hit2),
    .done(generator_done)
  );

  // circle solver
  logic       vote_valid;
  logic [3:0] vote_center_x;
  logic [3:0] vote_center_y;
  logic [3:0] vote_radius;
  logic       solver_busy;

  rrf_circle_solver u_solver (
    .clk(vote_clk),
    .rst_n(rst_sync_n),
    .flush(flush),
    .triplet_valid(triplet_valid),
    .triplet_hit0(triplet_hit0),
    .triplet_hit1(triplet_hit1),
    .triplet_hit2(triplet_hit2),
    .vote_valid(vote_valid),
    .vote_center_x(vote_center_x),
    .vote_center_y(vote_center_y),
    .vote_radius(vote_radius),
    .busy(solver_busy)
  );

  // vote accumulator
  logic        clear_start;
  logic        accum_idle;
  logic        sweep_read;
  logic [8:0]  sweep_addr;
  logic        sweep_data_valid;
  logic [31:0] sweep_even_word;
  logic [31:0] sweep_odd_word;
  sram_port_t  even_a;
  sram_port_t  even_b;
  sram_port_t  odd_a;
  sram_port_t  odd_b;
  logic [31:0] even_a_rdata;
  logic [31:0] even_b_rdata;
  logic [31:0] odd_a_rdata;
  logic [31:0] odd_b_rdata;

  rrf_vote_accum u_vote_accum (
    .clk(clk),
    .rst_n(rst_sync_n),
    .flush(flush),
    .vote_valid(vote_valid),
    .vote_center_x(vote_center_x),
    .vote_center_y(vote_center_y),
    .vote_radius(vote_radius),
    .clear_start(clear_start),
    .cleared(accum_cleared),
    .idle(accum_idle),
    .sweep_read(sweep_read),
    .sweep_addr(sweep_addr),
    .sweep_data_valid(sweep_data_valid),
    .sweep_even_word(sweep_even_word),
    .sweep_odd_word(sweep_odd_word),
    .even_a(even_a),
    .even_b(even_b),
    .odd_a(odd_a),
    .odd_b(odd_b),
    .even_a_rdata(even_a_rdata),
    .even_b_rdata(even_b_rdata),
    .odd_a_rdata(odd_a_rdata),
    .odd_b_rdata(odd_b_rdata)
  );

  // cluster finder
  logic       cluster_start;
  logic       found_valid;
  logic [6:0] found_center_u;
  logic [6:0] found_center_v;
  logic [5:0] found_radius;
  logic [3:0] found_center_x_bin;
  logic [3:0] found_center_y_bin;
  logic [3:0] found_radius_bin;
  logic       cluster_done;

  rrf_cluster u_cluster (
    .clk(back_clk),
    .rst_n(rst_sync_n),
    .flush(flush),
    .start(cluster_start),
    .threshold(threshold_port),
    .sweep_read(sweep_read),
    .sweep_addr(sweep_addr),
    .sweep_data_valid(sweep_data_valid),
    .sweep_even_word(sweep_even_word),
    .sweep_odd_word(sweep_odd_word),
    .cand_valid(found_valid),
    .cand_center_u(found_center_u),
    .cand_center_v(found_center_v),
    .cand_radius(found_radius),
    .cand_center_x_bin(found_center_x_bin),
    .cand_center_y_bin(found_center_y_bin),
    .cand_radius_bin(found_radius_bin),
    .done(cluster_done)
  );

  // recount
  sram_port_t recount_b;
  logic       beat_valid;
  quad_cand_t beat;
  logic       beat_taken;
  logic       recount_done;

  rrf_recount u_recount (
    .clk(back_clk),
    .rst_n(rst_sync_n),
    .flush(flush),
    .cand_valid(found_valid),
    .cand_center_u(found_center_u),
    .cand_center_v(found_center_v),
    .cand_radius(found_radius),
    .cand_center_x_bin(found_center_x_bin),
    .cand_center_y_bin(found_center_y_bin),
    .cand_radius_bin(found_radius_bin),
    .cluster_done(cluster_done),
    .buffer(process_buffer),
    .counts(process_counts),
    .ram_b(recount_b),
    .ram_b_rdata(hit_b_rdata),
    .beat_valid(beat_valid),
    .beat(beat),
    .beat_taken(beat_taken),
    .done(recount_done)
  );

  // BIST engine
  logic                  engine_start;
  logic                  engine_active;
  logic                  engine_done;
  logic [2:0]            engine_fail;
  bist_port_t [2:0]      ram_bist;

  rrf_quad_bist u_bist (
    .clk(bist_clk),
    .rst_n(rst_sync_n),
    .start(engine_start),
    .active(engine_active),
    .done(engine_done),
    .fail(engine_fail),
    .ram_bist(ram_bist),
    .ram_a_rdata({odd_a_rdata, even_a_rdata, hit_a_rdata}),
    .ram_b_rdata({odd_b_rdata, even_b_rdata, hit_b_rdata})
  );

  // Memories. Port B of the hit RAM belongs to the recount in the back-end
  // phase and to the generator otherwise. MEN is held low on every functional
  // port from the flush to the end of BIST, so no access comes near a BIST_EN
  // change.
  sram_port_t hit_b;

  assign hit_b = (back_state == BACK) ? recount_b : generator_b;

  rrf_sram_2p512x32 u_hit_ram (
    .clk(clk),
    .rst_n(rst_sync_n),
    .a_men(hit_a.men & ~ram_quiet),
    .a_wen(hit_a.wen),
    .a_ren(hit_a.ren),
    .a_addr(hit_a.addr),
    .a_din(hit_a.din),
    .a_half_mask(hit_a.half_mask),
    .a_rdata(hit_a_rdata),
    .b_men(hit_b.men & ~ram_quiet),
    .b_wen(hit_b.wen),
    .b_ren(hit_b.ren),
    .b_addr(hit_b.addr),
    .b_din(hit_b.din),
    .b_half_mask(hit_b.half_mask),
    .b_rdata(hit_b_rdata),
    .bist_en(ram_bist[0].en),
    .a_bist_men(ram_bist[0].a_men),
    .a_bist_wen(ram_bist[0].a_wen),
    .a_bist_ren(ram_bist[0].a_ren),
    .a_bist_addr(ram_bist[0].a_addr),
    .a_bist_pattern(ram_bist[0].a_pattern),
    .a_bist_half_mask(ram_bist[0].a_half_mask),
    .b_bist_men(ram_bist[0].b_men),
    .b_bist_wen(ram_bist[0].b_wen),
    .b_bist_ren(ram_bist[0].b_ren),
    .b_bist_addr(ram_bist[0].b_addr),
    .b_bist_pattern(ram_bist[0].b_pattern),
    .b_bist_half_mask(ram_bist[0].b_half_mask)
  );

  rrf_sram_2p512x32 u_vote_even_ram (
    .clk(clk),
    .rst_n(rst_sync_n),
    .a_men(even_a.men & ~ram_quiet),
    .a_wen(even_a.wen),
    .a_ren(even_a.ren),
    .a_addr(even_a.addr),
    .a_din(even_a.din),
    .a_half_mask(even_a.half_mask),
    .a_rdata(even_a_rdata),
    .b_men(even_b.men & ~ram_quiet),
    .b_wen(even_b.wen),
    .b_ren(even_b.ren),
    .b_addr(even_b.addr),
    .b_din(even_b.din),
    .b_half_mask(even_b.half_mask),
    .b_rdata(even_b_rdata),
    .bist_en(ram_bist[1].en),
    .a_bist_men(ram_bist[1].a_men),
    .a_bist_wen(ram_bist[1].a_wen),
    .a_bist_ren(ram_bist[1].a_ren),
    .a_bist_addr(ram_bist[1].a_addr),
    .a_bist_pattern(ram_bist[1].a_pattern),
    .a_bist_half_mask(ram_bist[1].a_half_mask),
    .b_bist_men(ram_bist[1].b_men),
    .b_bist_wen(ram_bist[1].b_wen),
    .b_bist_ren(ram_bist[1].b_ren),
    .b_bist_addr(ram_bist[1].b_addr),
    .b_bist_pattern(ram_bist[1].b_pattern),
    .b_bist_half_mask(ram_bist[1].b_half_mask)
  );

  rrf_sram_2p512x32 u_vote_odd_ram (
    .clk(clk),
    .rst_n(rst_sync_n),
    .a_men(odd_a.men & ~ram_quiet),
    .a_wen(odd_a.wen),
    .a_ren(odd_a.ren),
    .a_addr(odd_a.addr),
    .a_din(odd_a.din),
    .a_half_mask(odd_a.half_mask),
    .a_rdata(odd_a_rdata),
    .b_men(odd_b.men & ~ram_quiet),
    .b_wen(odd_b.wen),
    .b_ren(odd_b.ren),
    .b_addr(odd_b.addr),
    .b_din(odd_b.din),
    .b_half_mask(odd_b.half_mask),
    .b_rdata(odd_b_rdata),
    .bist_en(ram_bist[2].en),
    .a_bist_men(ram_bist[2].a_men),
    .a_bist_wen(ram_bist[2].a_wen),
    .a_bist_ren(ram_bist[2].a_ren),
    .a_bist_addr(ram_bist[2].a_addr),
    .a_bist_pattern(ram_bist[2].a_pattern),
    .a_bist_half_mask(ram_bist[2].a_half_mask),
    .b_bist_men(ram_bist[2].b_men),
    .b_bist_wen(ram_bist[2].b_wen),
    .b_bist_ren(ram_bist[2].b_ren),
    .b_bist_addr(ram_bist[2].b_addr),
    .b_bist_pattern(ram_bist[2].b_pattern),
    .b_bist_half_mask(ram_bist[2].b_half_mask)
  );

  // Event sequence. The drain waits for the solver and the accumulator to be
  // quiet for a few cycles in a row, so that no vote between the two is still
  // on its way when the sweep starts. The gates stay open while reset is
  // asserted, so that the gated units also see clock edges with their reset low.
  logic [2:0] drain_count;
  logic       drain_quiet;

  assign drain_quiet = ~solver_busy & accum_idle & ~vote_valid;
  assign free = (back_state == BACK) & recount_done;

  always_comb begin
    back_next = back_state;
    case (back_state)
      BACK_IDLE: begin
        if (process_full && accum_cleared && bist_state == BIST_IDLE && !bist_start_port) begin
          back_next = VOTE;
        end
      end
      VOTE: begin
        if (generator_done) begin
          back_next = DRAIN;
        end
      end
      DRAIN: begin
        if (drain_quiet && drain_count == DRAIN_CYCLES) begin
          back_next = BACK;
        end
      end
      BACK: begin
        if (recount_done) begin
          back_next = BACK_IDLE;
        end
      end
      default: begin
        back_next = BACK_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      back_state <= BACK_IDLE;
      drain_count <= 3'd0;
      vote_start <= 1'b0;
      cluster_start <= 1'b0;
      vote_clock_on <= 1'b1;
      back_clock_on <= 1'b1;
    end else if (flush) begin
      back_state <= BACK_IDLE;
      drain_count <= 3'd0;
      vote_start <= 1'b0;
      cluster_start <= 1'b0;
      vote_clock_on <= 1'b0;
      back_clock_on <= 1'b0;
    end else begin
      back_state <= back_next;
      vote_start <= (back_state == BACK_IDLE) & (back_next == VOTE);
      cluster_start <= (back_state == DRAIN) & (back_next == BACK);
      if (back_state == DRAIN && drain_quiet) begin
        drain_count <= drain_count + 3'd1;
      end else begin
        drain_count <= 3'd0;
      end
      // the gates open for the flush cycle too
      vote_clock_on <= (back_next == VOTE) | (back_next == DRAIN) | bist_start_port;
      back_clock_on <= (back_next == BACK) | bist_start_port;
    end
  end

  // BIST sequence
  logic [2:0] bist_wait;
  logic       clear_busy_seen;
  logic       bist_finish;

  // The clearing pass counts as started once cleared has been seen low, and at
  // the latest three cycles after clear_start.
  assign bist_finish = (bist_state == BIST_CLEAR) & (clear_busy_seen | (bist_wait == 3'd0)) & accum_cleared;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      bist_state <= BIST_IDLE;
      bist_wait <= 3'd0;
      flush <= 1'b0;
      ram_quiet <= 1'b0;
      bist_clock_on <= 1'b1;
      engine_start <= 1'b0;
      clear_start <= 1'b0;
      clear_busy_seen <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 3'd0;
    end else begin
      flush <= 1'b0;
      engine_start <= 1'b0;
      clear_start <= 1'b0;
      case (bist_state)
        BIST_IDLE: begin
          if (bist_start_port) begin
            bist_state <= BIST_FLUSH;
            bist_wait <= 3'(FLUSH_CYCLES);
            flush <= 1'b1;
            ram_quiet <= 1'b1;
            bist_clock_on <= 1'b1;
            bist_done <= 1'b0;
            bist_fail <= 3'd0;
          end else begin
            bist_clock_on <= 1'b0;
          end
        end

        BIST_FLUSH: begin
          bist_wait <= bist_wait - 3'd1;
          if (bist_wait == 3'd0) begin
            bist_state <= BIST_RUN;
            engine_start <= 1'b1;
          end
        end

        BIST_RUN: begin
          if (engine_done) begin
            bist_state <= BIST_SETTLE;
            bist_wait <= SETTLE_CYCLES;
            bist_fail <= engine_fail;
          end
        end

        // the engine drops BIST_EN before done, so a few idle cycles after
        // active falls keep the functional ports clear of that edge
        BIST_SETTLE: begin
          if (bist_wait != 3'd0) begin
            bist_wait <= bist_wait - 3'd1;
          end else if (!engine_active) begin
            bist_state <= BIST_CLEAR;
            ram_quiet <= 1'b0;
            bist_clock_on <= 1'b0;
            clear_start <= 1'b1;
            clear_busy_seen <= 1'b0;
            bist_wait <= 3'd3;
          end
        end

        BIST_CLEAR: begin
          if (!accum_cleared) begin
            clear_busy_seen <= 1'b1;
          end
          if (bist_wait != 3'd0) begin
            bist_wait <= bist_wait - 3'd1;
          end
          if (bist_finish) begin
            bist_state <= BIST_IDLE;
            bist_done <= 1'b1;
          end
        end

        default: begin
          bist_state <= BIST_IDLE;
        end
      endcase
    end
  end

  // Candidate output. cand_ready is registered at the port, so a beat is shown
  // for one cycle and the next cycle tells whether the sorter took it; a beat
  // not taken is shown again.
  logic cand_shown;

  assign beat_taken = cand_shown & cand_ready_port;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      cand_valid <= 1'b0;
      cand_shown <= 1'b0;
    end else if (flush) begin
      cand_valid <= 1'b0;
      cand_shown <= 1'b0;
    end else if (cand_valid) begin
      cand_valid <= 1'b0;
      cand_shown <= 1'b1;
    end else if (cand_shown) begin
      cand_shown <= 1'b0;
      cand_valid <= ~cand_ready_port;
    end else begin
      cand_valid <= beat_valid & (back_state == BACK);
    end
  end

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      cand_data <= '0;
    end else if (!cand_valid && !cand_shown) begin
      cand_data <= beat;
    end
  end

  // status outputs
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      cleared <= 1'b0;
      hit_dropped <= 1'b0;
      triplet_issued <= 1'b0;
      vote_done <= 1'b0;
    end else begin
      cleared <= accum_cleared & (((bist_state == BIST_IDLE) & ~bist_start_port) | bist_finish);
      hit_dropped <= store_dropped;
      triplet_issued <= triplet_valid;
      vote_done <= generator_done;
    end
  end

endmodule
