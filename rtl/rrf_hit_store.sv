// Hit store: cell slots in the hit RAM and per-cell hit counts for two event buffers.
module rrf_hit_store (
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  flush,

  input  logic                                  beat_valid,
  input  rrf_pkg::quad_in_t                     beat,
  output logic                                  beat_ready,

  output rrf_pkg::sram_port_t                   ram_a,
  output logic                                  hit_dropped,

  output logic                                  read_full,
  output logic                                  read_buffer,
  input  logic                                  free,
  output logic [rrf_pkg::CELLS-1:0][2:0]        read_counts
);

  import rrf_pkg::*;

  logic [1:0][CELLS-1:0][2:0] counts;
  logic [1:0]                 buffer_full;
  logic                       fill_buffer;

  // The read pointer has one copy per row of cells, so that no flop selects
  // more than 27 of the counts that the back end reads.
  logic [CELL_COLS-1:0]       read_select;

  // beat held with its decoded cell
  logic                       held_valid;
  logic                       held_last;
  local_hit_t                 held_hit;
  logic [CELL_COLS-1:0]       held_row;
  logic [CELL_COLS-1:0]       held_column;
  logic [6:0]                 held_cell;
  logic                       held_done;

  logic                       store_hit;
  logic [CELLS-1:0]           cell_select;
  logic [1:0][2:0]            selected_count;
  logic [2:0]                 cell_count;
  logic                       keep;
  logic [2:0]                 next_count;

  // A held beat waits while its buffer is still taken, and the queue refills
  // the register in the cycle that the held beat is done.
  assign held_done = held_valid & ~buffer_full[fill_buffer];
  assign beat_ready = ~held_valid | held_done;
  assign store_hit = held_done & ~held_last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
    end else if (flush) begin
      held_valid <= 1'b0;
    end else if (beat_valid && beat_ready) begin
      held_valid <= 1'b1;
    end else if (held_done) begin
      held_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_ready) begin
      held_last <= beat.last;
      held_hit <= beat.hit;
      for (int i = 0; i < CELL_COLS; i++) begin
        held_row[i] <= (beat.hit.v[6:3] == 4'(i));
        held_column[i] <= (beat.hit.u[6:3] == 4'(i));
      end
      held_cell <= 7'({beat.hit.v[6:3], 3'b000}) + 7'(beat.hit.v[6:3]) + 7'(beat.hit.u[6:3]);
    end
  end

  // count of the held cell, chosen by buffer after the cell select
  always_comb begin
    for (int r = 0; r < CELL_COLS; r++) begin
      for (int c = 0; c < CELL_COLS; c++) begin
        cell_select[r * CELL_COLS + c] = held_row[r] & held_column[c];
      end
    end
    selected_count = '0;
    for (int b = 0; b < 2; b++) begin
      for (int i = 0; i < CELLS; i++) begin
        selected_count[b] = selected_count[b] | (counts[b][i] & {3{cell_select[i]}});
      end
    end
    cell_count = selected_count[fill_buffer];
  end

  assign keep = ~cell_count[2];
  assign next_count = cell_count + 3'd1;

  // counts and buffer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts <= '0;
      buffer_full <= 2'b00;
      fill_buffer <= 1'b0;
      read_select <= '0;
    end else if (flush) begin
      counts <= '0;
      buffer_full <= 2'b00;
      fill_buffer <= 1'b0;
      read_select <= '0;
    end else begin
      if (free) begin
        counts[read_buffer] <= '0;
        buffer_full[read_buffer] <= 1'b0;
        read_select <= ~read_select;
      end
      if (held_done && held_last) begin
        buffer_full[fill_buffer] <= 1'b1;
        fill_buffer <= ~fill_buffer;
      end
      if (store_hit && keep) begin
        for (int i = 0; i < CELLS; i++) begin
          if (cell_select[i]) begin
            counts[fill_buffer][i] <= next_count;
          end
        end
      end
    end
  end

  // Port A write of one 16-bit half. Slot s of a cell is half s[0] of word s[1].
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ram_a <= '0;
      hit_dropped <= 1'b0;
    end else begin
      ram_a.men <= store_hit & keep & ~flush;
      ram_a.wen <= store_hit & keep & ~flush;
      ram_a.ren <= 1'b0;
      ram_a.addr <= {fill_buffer, held_cell, cell_count[1]};
      ram_a.din <= {2'b00, held_hit, 2'b00, held_hit};
      ram_a.half_mask <= cell_count[0] ? 2'b10 : 2'b01;
      hit_dropped <= store_hit & ~keep & ~flush;
    end
  end

  // counts of the buffer in the back end
  assign read_buffer = read_select[0];
  assign read_full = buffer_full[read_buffer];

  always_comb begin
    for (int r = 0; r < CELL_COLS; r++) begin
      for (int c = 0; c < CELL_COLS; c++) begin
        read_counts[r * CELL_COLS + c] = counts[read_select[r]][r * CELL_COLS + c];
      end
    end
  end

  // local coordinates stay inside the 9 x 9 cell grid
  hit_in_grid : assert property (@(posedge clk) disable iff (!rst_n)
    (beat_valid && beat_ready && !beat.last) |-> (beat.hit.u < 7'd72) && (beat.hit.v < 7'd72));

endmodule
