// Hit distributor. Each accepted word is held in the input register, its kept
// hits are mapped to their own quadrant and to every neighbour whose halo holds
// them, and up to two entries a cycle go into each quadrant's 32-entry queue,
// slot 0 first. Every queue gives one beat a cycle to its partition and an end
// beat after the hits of the event's eop word. hit_ready is a flop, so we set
// it one word ahead from the space left in every queue after the words still
// in flight.
module rrf_distributor (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [31:0]      hit_data,
  input  logic             hit_sop,
  input  logic             hit_eop,
  input  logic             hit_valid,
  output logic             hit_ready,

  output logic [3:0]       quad_valid,
  input  logic [3:0]       quad_ready,
  output logic [3:0][14:0] quad_data,
  input  logic [3:0]       quad_cleared,

  input  logic             drain,
  output logic             drained,
  input  logic             flush,

  output logic             event_accepted,
  output logic [1:0]       hits_accepted,
  output logic [1:0]       hits_masked,
  output logic             protocol_error
);

  import rrf_pkg::*;

  localparam int QUEUE_DEPTH = 32;
  localparam int POINTER_BITS = $clog2(QUEUE_DEPTH);

  // A queue entry is a hit, a hit followed by the end beat, or a bare end beat,
  // so an eop word never needs more than two entries in one queue. A bare end
  // beat is marked by u = 127, which no hit can have.
  typedef struct packed {
    logic       end_after;
    local_hit_t hit;
  } entry_t;

  localparam logic [6:0] END_MARK = 7'h7f;

  // input register
  logic        word_valid;
  logic [31:0] word_data;
  logic        word_sop;
  logic        word_eop;
  logic        accept;

  assign accept = hit_valid & hit_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (hit_ready) begin
      word_data <= hit_data;
      word_sop <= hit_sop;
      word_eop <= hit_eop;
    end
  end

  // event framing
  logic event_open;
  logic open_now;
  logic open_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_open <= 1'b0;
    end else if (word_valid) begin
      event_open <= !word_eop;
    end
  end

  assign open_now = word_valid ? !word_eop : event_open;
  assign open_next = accept ? !hit_eop : open_now;

  // slot decode and quadrant mapping
  logic [1:0]      present;
  logic [1:0]      masked;
  logic [1:0]      kept;
  logic [1:0][3:0] copy;
  logic [1:0][6:0] east_u;
  logic [1:0][6:0] west_u;
  logic [1:0][6:0] north_v;
  logic [1:0][6:0] south_v;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [6:0] x;
      logic [6:0] y;
      logic       halo_x;
      logic       halo_y;
      x = word_data[16*s +: 7];
      y = word_data[16*s+7 +: 7];
      present[s] = word_data[16*s+14];
      masked[s] = word_data[16*s+15];
      kept[s] = word_valid & present[s] & !masked[s];
      halo_x = (x[6:3] == 4'd7) || (x[6:3] == 4'd8);
      halo_y = (y[6:3] == 4'd7) || (y[6:3] == 4'd8);
      for (int q = 0; q < 4; q++) begin
        copy[s][q] = kept[s] & ((x[6] == q[0]) | halo_x) & ((y[6] == q[1]) | halo_y);
      end

      // x - 56 and 71 - x are both a 72 added modulo 128, to x or to ~x
      east_u[s] = {x[6:3] + 4'd9, x[2:0]};
      west_u[s] = {~x[6:3] + 4'd9, ~x[2:0]};
      north_v[s] = {y[6:3] + 4'd9, y[2:0]};
      south_v[s] = {~y[6:3] + 4'd9, ~y[2:0]};
    end
  end

  // queue writes of this cycle
  entry_t [3:0]     first_entry;
  entry_t [3:0]     second_entry;
  logic   [3:0][1:0] push_count;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      local_hit_t hit0;
      local_hit_t hit1;
      hit0.u = q[0] ? east_u[0] : west_u[0];
      hit0.v = q[1] ? north_v[0] : south_v[0];
      hit1.u = q[0] ? east_u[1] : west_u[1];
      hit1.v = q[1] ? north_v[1] : south_v[1];

      second_entry[q].end_after = word_eop;
      second_entry[q].hit = hit1;

      unique case ({copy[1][q], copy[0][q]})
        2'b00: begin
          first_entry[q].end_after = 1'b0;
          first_entry[q].hit = {7'd0, END_MARK};
          push_count[q] = {1'b0, word_valid & word_eop};
        end
        2'b01: begin
          first_entry[q].end_after = word_eop;
          first_entry[q].hit = hit0;
          push_count[q] = 2'd1;
        end
        2'b10: begin
          first_entry[q].end_after = word_eop;
          first_entry[q].hit = hit1;
          push_count[q] = 2'd1;
        end
        default: begin
          first_entry[q].end_after = 1'b0;
          first_entry[q].hit = hit0;
          push_count[q] = 2'd2;
        end
      endcase
    end
  end

  // quadrant queues and partition port registers
  logic [3:0] room;

  for (genvar q = 0; q < 4; q++) begin : g_queue
    logic [POINTER_BITS-1:0] write_pointer;
    logic [POINTER_BITS-1:0] read_pointer;
    logic [POINTER_BITS:0]   fill;
    logic                    pending_end;
    entry_t                  head;
    logic                    head_end;
    logic                    load;
    logic                    pop;

    // Even and odd entries sit in two banks. The two entries of one cycle
    // always land in different banks, so every bank row has a single data
    // source and only needs a write enable.
    localparam int ROWS = QUEUE_DEPTH / 2;

    entry_t [1:0]    bank_data;
    logic   [1:0]    bank_write;
    logic [ROWS-1:0] row_select;
    logic [ROWS-1:0] next_row_select;

    entry_t even_bank [ROWS];
    entry_t odd_bank [ROWS];

    assign row_select = ROWS'(1) << write_pointer[POINTER_BITS-1:1];
    assign next_row_select = {row_select[ROWS-2:0], row_select[ROWS-1]};

    always_comb begin
      if (write_pointer[0]) begin
        bank_data[0] = second_entry[q];
        bank_data[1] = first_entry[q];
        bank_write[0] = push_count[q] == 2'd2;
        bank_write[1] = push_count[q] != 2'd0;
      end else begin
        bank_data[0] = first_entry[q];
        bank_data[1] = second_entry[q];
        bank_write[0] = push_count[q] != 2'd0;
        bank_write[1] = push_count[q] == 2'd2;
      end
    end

    // an even write after an odd first entry goes to the next row
    always_ff @(posedge clk) begin
      for (int i = 0; i < ROWS; i++) begin
        if (bank_write[0] && (write_pointer[0] ? next_row_select[i] : row_select[i])) begin
          even_bank[i] <= bank_data[0];
        end
        if (bank_write[1] && row_select[i]) begin
          odd_bank[i] <= bank_data[1];
        end
      end
    end

    assign head = read_pointer[0] ? odd_bank[read_pointer[POINTER_BITS-1:1]] : even_bank[read_pointer[POINTER_BITS-1:1]];
    assign head_end = head.hit.u == END_MARK;
    assign load = !quad_valid[q] | quad_ready[q];
    assign pop = load & !pending_end & (fill != '0);

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
      end else if (flush) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fill <= '0;
      end else begin
        write_pointer <= write_pointer + POINTER_BITS'(push_count[q]);
        read_pointer <= read_pointer + POINTER_BITS'(pop);
        fill <= fill + (POINTER_BITS+1)'(push_count[q]) - (POINTER_BITS+1)'(pop);
      end
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        quad_valid[q] <= 1'b0;
        pending_end <= 1'b0;
      end else if (flush) begin
        quad_valid[q] <= 1'b0;
        pending_end <= 1'b0;
      end else if (load) begin
        if (pending_end) begin
          quad_valid[q] <= 1'b1;
          pending_end <= 1'b0;
        end else begin
          quad_valid[q] <= fill != '0;
          pending_end <= (fill != '0) & head.end_after;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (load) begin
        if (pending_end) begin
          quad_data[q] <= {1'b1, 14'd0};
        end else begin
          quad_data[q] <= head_end ? {1'b1, 14'd0} : {1'b0, head.hit};
        end
      end
    end

    // Entries that can still arrive before a lowered hit_ready takes effect:
    // this cycle's push, the word taken at the next edge and the one after it.
    // Only the pop at the next edge is certain, so later pops are not counted.
    // The fill is compared against every possible limit ahead of the late
    // push and pop terms, which then only select the result.
    logic [5:0] fill_at_most;
    logic [2:0] limit_index;

    for (genvar k = 0; k < 6; k++) begin : g_limit
      assign fill_at_most[k] = fill <= (POINTER_BITS+1)'(QUEUE_DEPTH - 6 + k);
    end

    assign limit_index = 3'd4 - (hit_ready ? 3'd2 : 3'd0) - 3'(push_count[q]) + 3'(pop);
    assign room[q] = fill_at_most[limit_index];
  end

  // partition status, captured at the boundary
  logic [3:0] cleared;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cleared <= '0;
    end else begin
      cleared <= quad_cleared;
    end
  end

  // input handshake and BIST drain
  logic stop;

  assign stop = drain & !open_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_ready <= 1'b0;
      drained <= 1'b0;
    end else begin
      hit_ready <= (&room) & (&cleared) & !stop;
      drained <= drain & !hit_ready & !word_valid & !event_open;
    end
  end

  // counter pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      event_accepted <= 1'b0;
      hits_accepted <= '0;
      hits_masked <= '0;
      protocol_error <= 1'b0;
    end else begin
      event_accepted <= word_valid & !event_open;
      protocol_error <= word_valid & event_open & word_sop;
      hits_accepted <= word_valid ? 2'(present[0]) + 2'(present[1]) : 2'd0;
      hits_masked <= word_valid ? 2'(present[0] & masked[0]) + 2'(present[1] & masked[1]) : 2'd0;
    end
  end

endmodule
