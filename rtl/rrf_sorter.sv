// Ring sorter. The candidate beats of the four partitions are captured into
// one table per partition until all four have closed the event. We then merge
// the lists, which already come in descending count, by taking the strongest
// head each round and dropping it when it is the same ring as one already
// kept, or a weak record inside one. Up to eight kept rings leave as records
// in plane pixels, or one empty record, and a flush closes every open event
// with a dropped record. The last record of an event that was cut at eight
// kept rings carries the more flag when a list still held a candidate that
// had not been taken.
module rrf_sorter (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [3:0]       cand_valid,
  output logic [3:0]       cand_ready,
  input  logic [3:0][40:0] cand_data,

  input  logic             event_accepted,

  input  logic             hold,
  output logic             at_boundary,
  input  logic             flush,

  output logic             ring_valid,
  input  logic             ring_ready,
  output logic [31:0]      ring_data,

  output logic             event_closed,
  output logic             ring_record_sent,
  output logic             dropped_record_sent
);

  import rrf_pkg::*;

  // a candidate without its last flag
  typedef struct packed {
    logic [3:0] center_x_bin;
    logic [3:0] center_y_bin;
    logic [3:0] radius_bin;
    logic [7:0] count;
    logic [5:0] radius;
    logic [6:0] center_v;
    logic [6:0] center_u;
  } candidate_t;

  // what a kept ring is compared by
  typedef struct packed {
    logic [1:0] quad;
    logic [3:0] center_x_bin;
    logic [3:0] center_y_bin;
    logic [6:0] center_x;
    logic [6:0] center_y;
    logic [5:0] radius;
    logic [7:0] count;
  } footprint_t;

  typedef enum logic [2:0] {
    S_COLLECT,
    S_HEADS,
    S_PICK,
    S_CHECK,
    S_INSIDE,
    S_ACT,
    S_EMIT,
    S_DROP
  } state_t;

  state_t state;

  logic         event_done;
  logic         record_valid;
  ring_record_t record;
  logic         record_ready;
  logic         record_take;

  assign record_take = record_valid & record_ready;

  // capture registers at the partition ports
  logic [3:0]       capture_valid;
  quad_cand_t [3:0] capture;
  logic [3:0]       end_seen;
  logic [3:0]       consume;
  logic [3:0]       end_next;
  logic             flushed;

  for (genvar q = 0; q < 4; q++) begin : g_capture
    assign consume[q] = capture_valid[q] & !end_seen[q];
    assign end_next[q] = end_seen[q] | (capture_valid[q] & capture[q].last);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        capture_valid[q] <= 1'b0;
      end else if (flush) begin
        capture_valid[q] <= 1'b0;
      end else if (cand_valid[q] & cand_ready[q]) begin
        capture_valid[q] <= 1'b1;
      end else if (consume[q]) begin
        capture_valid[q] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (cand_valid[q] & cand_ready[q]) begin
        capture[q] <= cand_data[q];
      end
    end

    // A beat taken while the event's list is closed waits in the capture
    // register, so ready is only raised when that register is sure to be free.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        cand_ready[q] <= 1'b0;
      end else begin
        cand_ready[q] <= !flush & !flushed & !(capture_valid[q] & end_seen[q]) & !(cand_ready[q] & end_next[q]);
      end
    end
  end

  // A partition sees the flush a few cycles late and can still show a beat of
  // a dropped event, so no beat is taken from the flush until hold falls.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flushed <= 1'b0;
    end else if (flush) begin
      flushed <= 1'b1;
    end else if (!hold) begin
      flushed <= 1'b0;
    end
  end

  // candidate tables, one list of eight per partition
  candidate_t           candidates [4][8];
  logic [3:0][3:0]      list_length;
  logic [3:0][3:0]      list_pointer;

  for (genvar q = 0; q < 4; q++) begin : g_table
    always_ff @(posedge clk) begin
      if (consume[q] & !capture[q].last) begin
        candidates[q][list_length[q][2:0]] <= capture[q][39:0];
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        end_seen[q] <= 1'b0;
        list_length[q] <= '0;
      end else if (flush | event_done) begin
        end_seen[q] <= 1'b0;
        list_length[q] <= '0;
      end else if (consume[q]) begin
        if (capture[q].last) begin
          end_seen[q] <= 1'b1;
        end else begin
          list_length[q] <= list_length[q] + 4'd1;
        end
      end
    end
  end

  // counts at the list heads
  logic [3:0]      head_valid;
  logic [3:0][7:0] head_count;

  always_ff @(posedge clk) begin
    if (state == S_HEADS) begin
      for (int q = 0; q < 4; q++) begin
        head_valid[q] <= list_pointer[q] != list_length[q];
        head_count[q] <= candidates[q][list_pointer[q][2:0]].count;
      end
    end
  end

  // Strongest head, the lower partition index on a tie. All six pairs are
  // compared at once, so the pick is one comparator deep.
  logic [3:0][3:0] beats;
  logic [3:0]      pick;
  logic            pick_valid;
  logic [1:0]      pick_quad;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (i == j) begin
          beats[i][j] = head_valid[i];
        end else if (i < j) begin
          beats[i][j] = head_valid[i] & (!head_valid[j] | (head_count[i] >= head_count[j]));
        end else begin
          beats[i][j] = head_valid[i] & (!head_valid[j] | (head_count[i] > head_count[j]));
        end
      end
      pick[i] = &beats[i];
    end
    pick_valid = |pick;
    pick_quad = '0;
    for (int i = 0; i < 4; i++) begin
      if (pick[i]) begin
        pick_quad = 2'(i);
      end
    end
  end

  logic       winner_valid;
  logic [1:0] winner_quad;
  candidate_t winner;

  always_ff @(posedge clk) begin
    if (state == S_PICK) begin
      winner_valid <= pick_valid;
      winner_quad <= pick_quad;
      winner <= candidates[pick_quad][list_pointer[pick_quad][2:0]];
    end
  end

  // merge test against the rings already kept
  footprint_t [6:0] kept;
  logic [3:0]       kept_count;
  footprint_t       challenger;
  logic [6:0]       kept_match;
  logic             duplicate;

  function automatic logic close_by(input logic [6:0] a, input logic [6:0] b, input logic [2:0] reach);
    logic [7:0] difference;
    difference = {1'b0, a} - {1'b0, b};
    return ($signed(difference) <= $signed({5'd0, reach})) && ($signed(difference) >= -$signed({5'd0, reach}));
  endfunction

  // Bins of the same half are within one. Across a center line the plane bins
  // are 15 - a and 16 + b, and a bin on the line reaches two across it, so the
  // pair is near when a + b is at most one.
  function automatic logic bins_near(input logic same_half, input logic [3:0] a, input logic [3:0] b);
    if (same_half) begin
      return close_by({3'd0, a}, {3'd0, b}, 3'd1);
    end
    return ({1'b0, a} + {1'b0, b}) <= 5'd1;
  endfunction

  // The same ring: radii within 2 pixels, and centers within 4 pixels, or
  // from different partitions with near plane bins.
  function automatic logic merges(input footprint_t a, input footprint_t b);
    logic radius_near;
    logic center_near;
    logic bin_near;
    radius_near = close_by({1'b0, a.radius}, {1'b0, b.radius}, 3'd2);
    center_near = close_by(a.center_x, b.center_x, 3'd4) && close_by(a.center_y, b.center_y, 3'd4);
    bin_near = (a.quad != b.quad)
             && bins_near(a.quad[0] == b.quad[0], a.center_x_bin, b.center_x_bin)
             && bins_near(a.quad[1] == b.quad[1], a.center_y_bin, b.center_y_bin);
    return radius_near && (center_near || bin_near);
  endfunction

  // A weak candidate from a bin on a center line also goes when it runs along
  // the inside of a kept ring. Its count is at most two thirds of the ring's,
  // its square (center plus and minus radius) lies inside the ring's square
  // widened by 3 pixels, and one of its edges lies within 3 pixels of the
  // ring's. The edge offsets are the center offset plus or minus the radius
  // difference.
  function automatic logic runs_inside(input footprint_t outer, input footprint_t inner);
    logic       count_low;
    logic [7:0] step_x;
    logic [7:0] step_y;
    logic [7:0] growth;
    logic [8:0] east;
    logic [8:0] west;
    logic [8:0] north;
    logic [8:0] south;
    logic       bounded;
    logic       touching;
    count_low = ({2'b00, inner.count} + {1'b0, inner.count, 1'b0}) <= {1'b0, outer.count, 1'b0};
    step_x = {1'b0, inner.center_x} - {1'b0, outer.center_x};
    step_y = {1'b0, inner.center_y} - {1'b0, outer.center_y};
    growth = {2'b00, inner.radius} - {2'b00, outer.radius};
    east = {step_x[7], step_x} + {growth[7], growth};
    west = {step_x[7], step_x} - {growth[7], growth};
    north = {step_y[7], step_y} + {growth[7], growth};
    south = {step_y[7], step_y} - {growth[7], growth};
    bounded = ($signed(east) <= 9'sd3) && ($signed(west) >= -9'sd3)
           && ($signed(north) <= 9'sd3) && ($signed(south) >= -9'sd3);
    touching = ($signed(east) >= -9'sd3) || ($signed(west) <= 9'sd3)
            || ($signed(north) >= -9'sd3) || ($signed(south) <= 9'sd3);
    return count_low && bounded && touching;
  endfunction

  // Local pixel u lies at plane u + 56 in an east or north partition and at
  // 71 - u in the others. The fit can carry a center up to four pixels past
  // the plane's edge (local 72 and up), and we report it at the edge pixel on
  // its own side, so that neither the record nor the merge tests wrap.
  function automatic logic [6:0] plane_pixel(input logic high_side, input logic [6:0] local_pixel);
    if (local_pixel[6] && local_pixel[5:3] != 3'd0) begin
      return high_side ? 7'd127 : 7'd0;
    end
    if (high_side) begin
      return {local_pixel[6:3] + 4'd7, local_pixel[2:0]};
    end
    return {~local_pixel[6:3] + 4'd9, ~local_pixel[2:0]};
  endfunction

  // winner in plane pixels
  ring_record_t ring;

  always_comb begin
    ring = '0;
    ring.center_x = plane_pixel(winner_quad[0], winner.center_u);
    ring.center_y = plane_pixel(winner_quad[1], winner.center_v);
    ring.radius = winner.radius;
    ring.count = winner.count;
  end

  assign challenger.quad = winner_quad;
  assign challenger.center_x_bin = winner.center_x_bin;
  assign challenger.center_y_bin = winner.center_y_bin;
  assign challenger.center_x = ring.center_x;
  assign challenger.center_y = ring.center_y;
  assign challenger.radius = winner.radius;
  assign challenger.count = winner.count;

  always_comb begin
    for (int i = 0; i < 7; i++) begin
      kept_match[i] = (kept_count > 4'(i)) && merges(challenger, kept[i]);
    end
  end

  // Inside test, one kept ring a cycle. Only a candidate from a bin on a
  // center line that no kept ring merges takes it, so the other candidates
  // keep their four cycles and the test needs one comparator, not seven. The
  // kept ring is selected one-hot to keep a decoder off the compare path.
  logic       on_line;
  logic       inside_start;
  logic [6:0] inside_select;
  footprint_t inside_ring;
  logic [6:0] held_x;
  logic [6:0] held_y;
  footprint_t held_challenger;

  assign on_line = (winner.center_x_bin == 4'd0) || (winner.center_y_bin == 4'd0);
  assign inside_start = winner_valid && on_line && !(|kept_match) && (kept_count != 4'd0);

  always_ff @(posedge clk) begin
    if (state == S_CHECK) begin
      inside_select <= 7'd1;
      held_x <= ring.center_x;
      held_y <= ring.center_y;
    end else if (state == S_INSIDE) begin
      inside_select <= {inside_select[5:0], 1'b0};
    end
  end

  always_comb begin
    inside_ring = '0;
    for (int i = 0; i < 7; i++) begin
      if (inside_select[i]) begin
        inside_ring = inside_ring | kept[i];
      end
    end
  end

  always_comb begin
    held_challenger = challenger;
    held_challenger.center_x = held_x;
    held_challenger.center_y = held_y;
  end

  always_ff @(posedge clk) begin
    if (state == S_CHECK) begin
      duplicate <= |kept_match;
    end else if (state == S_INSIDE && runs_inside(inside_ring, held_challenger)) begin
      duplicate <= 1'b1;
    end
  end

  // Each kept ring waits in the pending register until the next one is found
  // or the lists run out, because only then is it known to be the last.
  logic         pending_valid;
  ring_record_t pending;
  ring_record_t outgoing;
  logic [7:0]   open_count;
  logic [7:0]   drop_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= S_COLLECT;
      pending_valid <= 1'b0;
      kept_count <= '0;
      list_pointer <= '0;
    end else if (flush) begin
      state <= S_COLLECT;
      pending_valid <= 1'b0;
      kept_count <= '0;
      list_pointer <= '0;
    end else begin
      unique case (state)
        S_COLLECT: begin
          if (drop_count != '0) begin
            state <= S_DROP;
          end else if ((&end_seen) && !hold) begin
            state <= S_HEADS;
          end
        end
        S_HEADS: begin
          state <= S_PICK;
        end
        S_PICK: begin
          state <= S_CHECK;
        end
        S_CHECK: begin
          if (inside_start) begin
            state <= S_INSIDE;
          end else begin
            state <= S_ACT;
          end
        end
        S_INSIDE: begin
          if (inside_select[kept_count[2:0] - 3'd1]) begin
            state <= S_ACT;
          end
        end
        S_ACT: begin
          if (!winner_valid) begin
            state <= S_EMIT;
          end else begin
            list_pointer[winner_quad] <= list_pointer[winner_quad] + 4'd1;
            if (duplicate) begin
              state <= S_HEADS;
            end else begin
              kept_count <= kept_count + 4'd1;
              pending_valid <= 1'b1;
              if (pending_valid) begin
                state <= S_EMIT;
              end else begin
                state <= S_HEADS;
              end
            end
          end
        end
        S_EMIT: begin
          if (record_take) begin
            if (outgoing.last) begin
              state <= S_COLLECT;
              pending_valid <= 1'b0;
              kept_count <= '0;
              list_pointer <= '0;
            end else if (kept_count == 4'd8) begin
              state <= S_EMIT;
            end else begin
              state <= S_HEADS;
            end
          end
        end
        S_DROP: begin
          if (record_take && drop_count == 8'd1) begin
            state <= S_COLLECT;
          end
        end
        default: begin
          state <= S_COLLECT;
        end
      endcase
    end
  end

  // A list still holds a candidate that has not been taken. The pointers
  // stand still from the eighth kept ring to the end of the event.
  logic [3:0] list_left;
  logic       candidates_left;

  for (genvar q = 0; q < 4; q++) begin : g_left
    assign list_left[q] = list_pointer[q] != list_length[q];
  end

  assign candidates_left = |list_left;

  ring_record_t outgoing_next;

  always_comb begin
    outgoing_next = outgoing;
    if (state == S_ACT && !winner_valid) begin
      if (pending_valid) begin
        outgoing_next = pending;
      end else begin
        outgoing_next = '0;
        outgoing_next.empty = 1'b1;
      end
      outgoing_next.last = 1'b1;
    end else if (state == S_ACT && !duplicate) begin
      outgoing_next = pending;
    end else if (state == S_EMIT && record_take && kept_count == 4'd8) begin
      outgoing_next = pending;
      outgoing_next.last = 1'b1;
      outgoing_next.more = candidates_left;
    end
  end

  always_ff @(posedge clk) begin
    outgoing <= outgoing_next;
    if (state == S_ACT && winner_valid && !duplicate) begin
      pending <= ring;
      if (kept_count < 4'd7) begin
        kept[kept_count[2:0]] <= challenger;
      end
    end
  end

  assign event_done = (state == S_EMIT) & record_take & outgoing.last;
  assign at_boundary = (state == S_COLLECT) | (state == S_DROP);

  // open and dropped events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open_count <= '0;
      drop_count <= '0;
    end else if (flush) begin
      open_count <= '0;
      drop_count <= drop_count + open_count + 8'(event_accepted) - 8'(state == S_DROP && record_take);
    end else begin
      open_count <= open_count + 8'(event_accepted) - 8'(event_done);
      drop_count <= drop_count - 8'(state == S_DROP && record_take);
    end
  end

  // record to the output slice
  always_comb begin
    record = outgoing;
    record_valid = state == S_EMIT;
    if (state == S_DROP) begin
      record = '0;
      record.last = 1'b1;
      record.dropped = 1'b1;
      record_valid = 1'b1;
    end
  end

  // Output register slice. The skid register takes the record offered while
  // the output register is stalled, so the ready toward the sorter is a flop.
  logic         skid_valid;
  ring_record_t skid;
  logic         output_load;

  assign record_ready = !skid_valid;
  assign output_load = !ring_valid | ring_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_load) begin
      ring_valid <= skid_valid | record_valid;
      skid_valid <= 1'b0;
    end else if (record_take) begin
      skid_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (output_load) begin
      ring_data <= skid_valid ? skid : record;
    end else if (record_take) begin
      skid <= record;
    end
  end

  // counter pulses at the output port
  logic transfer;
  logic sent_last;
  logic sent_dropped;
  logic sent_empty;

  assign transfer = ring_valid & ring_ready;
  assign {sent_last, sent_dropped, sent_empty} = ring_data[31:29];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_closed <= 1'b0;
      ring_record_sent <= 1'b0;
      dropped_record_sent <= 1'b0;
    end else begin
      event_closed <= transfer & sent_last;
      ring_record_sent <= transfer & !sent_empty & !sent_dropped;
      dropped_record_sent <= transfer & sent_dropped;
    end
  end

endmodule
