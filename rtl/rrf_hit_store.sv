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

  output logic [1:0]                            buffer_full,
  input  logic                                  read_buffer,
  input  logic                                  free,
  output logic [rrf_pkg::CELLS-1:0][2:0]        read_counts
);

  import rrf_pkg::*;

  logic [1:0][CELLS-1:0][2:0] counts;
  logic                       fill_buffer;

  logic                       take;
  logic                       take_hit;
  logic [8:0]                 row_select;
  logic [8:0]                 column_select;
  logic [CELLS-1:0]           cell_select;
  logic [2:0]                 cell_count;
  logic                       keep;
  logic [2:0]                 next_count;
  logic [6:0]                 cell_index;

  assign beat_ready = ~buffer_full[fill_buffer];
  assign take = beat_valid & beat_ready;
  assign take_hit = take & ~beat.last;

  // cell of the hit, one-hot from row and column
  always_comb begin
    for (int i = 0; i < CELL_COLS; i++) begin
      row_select[i] = (beat.hit.v[6:3] == 4'(i));
      column_select[i] = (beat.hit.u[6:3] == 4'(i));
    end
    for (int r = 0; r < CELL_COLS; r++) begin
      for (int c = 0; c < CELL_COLS; c++) begin
        cell_select[r * CELL_COLS + c] = row_select[r] & column_select[c];
      end
    end
  end

  assign cell_index = 7'({beat.hit.v[6:3], 3'b000}) + 7'(beat.hit.v[6:3]) + 7'(beat.hit.u[6:3]);

  // count of the selected cell in the filling buffer
  always_comb begin
    cell_count = 3'd0;
    for (int i = 0; i < CELLS; i++) begin
      cell_count = cell_count | (counts[fill_buffer][i] & {3{cell_select[i]}});
    end
  end

  assign keep = ~cell_count[2];
  assign next_count = cell_count + 3'd1;

  // counts and buffer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      counts <= '0;
      buffer_full <= 2'b00;
      fill_buffer <= 1'b0;
    end else if (flush) begin
      counts <= '0;
      buffer_full <= 2'b00;
      fill_buffer <= 1'b0;
    end else begin
      if (free) begin
        counts[read_buffer] <= '0;
        buffer_full[read_buffer] <= 1'b0;
      end
      if (take && beat.last) begin
        buffer_full[fill_buffer] <= 1'b1;
        fill_buffer <= ~fill_buffer;
      end
      if (take_hit && keep) begin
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
      ram_a.men <= take_hit & keep & ~flush;
      ram_a.wen <= take_hit & keep & ~flush;
      ram_a.ren <= 1'b0;
      ram_a.addr <= {fill_buffer, cell_index, cell_count[1]};
      ram_a.din <= {2'b00, beat.hit, 2'b00, beat.hit};
      ram_a.half_mask <= cell_count[0] ? 2'b10 : 2'b01;
      hit_dropped <= take_hit & ~keep & ~flush;
    end
  end

  always_comb begin
    for (int i = 0; i < CELLS; i++) begin
      read_counts[i] = counts[read_buffer][i];
    end
  end

  // local coordinates stay inside the 9 x 9 cell grid
  hit_in_grid : assert property (@(posedge clk) disable iff (!rst_n)
    take_hit |-> (beat.hit.u < 7'd72) && (beat.hit.v < 7'd72));

endmodule
