// Vote accumulator: read-increment-write of 8-bit counts in the two vote banks.
// A vote reads its word on port B, the wrapper captures the word at the next edge, and
// the incremented word goes from that register to port A at the edge after. The two
// writes before that edge are forwarded, so back-to-back votes to one word count right.
// The same port pair serves the clearing pass and the cluster sweep, which reads every
// word on port B and writes it to zero on port A one edge later.
module rrf_vote_accum (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                flush,

  input  logic                vote_valid,
  input  logic [3:0]          vote_center_x,
  input  logic [3:0]          vote_center_y,
  input  logic [3:0]          vote_radius,

  input  logic                clear_start,
  output logic                cleared,
  output logic                idle,

  // sweep from the cluster finder
  input  logic                sweep_read,
  input  logic [8:0]          sweep_addr,
  output logic                sweep_data_valid,
  output logic [31:0]         sweep_even_word,
  output logic [31:0]         sweep_odd_word,

  output rrf_pkg::sram_port_t even_a,
  output rrf_pkg::sram_port_t even_b,
  output rrf_pkg::sram_port_t odd_a,
  output rrf_pkg::sram_port_t odd_b,
  input  logic [31:0]         even_a_rdata,
  input  logic [31:0]         even_b_rdata,
  input  logic [31:0]         odd_a_rdata,
  input  logic [31:0]         odd_b_rdata
);

  // a vote on its way to the write port
  typedef struct packed {
    logic       bank;
    logic [8:0] address;
    logic [1:0] lane;
  } vote_t;

  // a word written at one edge
  typedef struct packed {
    logic        bank;
    logic [8:0]  address;
    logic [31:0] data;
  } write_t;

  vote_t incoming;
  assign incoming.bank = vote_center_x[0];
  assign incoming.address = {vote_center_y, vote_center_x[3:1], vote_radius[3:2]};
  assign incoming.lane = vote_radius[1:0];

  vote_t read_stage;
  vote_t wait_stage;
  vote_t write_stage;
  write_t last_write;
  write_t older_write;
  logic read_stage_valid;
  logic wait_stage_valid;
  logic write_stage_valid;
  logic last_write_valid;
  logic older_write_valid;

  logic sweep_request;
  logic [8:0] sweep_request_address;
  logic sweep_clear;
  logic [8:0] sweep_clear_address;
  logic sweep_return;

  logic clear_active;
  logic [8:0] clear_address;

  logic port_b_even;
  logic port_b_odd;
  logic [8:0] port_b_address;

  // Skip the read when the vote two ahead writes the same word at the read edge. The
  // macro has no collision handling, and the word is forwarded from that write anyway.
  logic read_collides;
  assign read_collides = wait_stage_valid & (wait_stage.bank == incoming.bank) & (wait_stage.address == incoming.address);

  // vote pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_stage_valid <= 1'b0;
      wait_stage_valid <= 1'b0;
      write_stage_valid <= 1'b0;
    end else if (flush) begin
      read_stage_valid <= 1'b0;
      wait_stage_valid <= 1'b0;
      write_stage_valid <= 1'b0;
    end else begin
      read_stage_valid <= vote_valid;
      wait_stage_valid <= read_stage_valid;
      write_stage_valid <= wait_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_stage <= incoming;
    wait_stage <= read_stage;
    write_stage <= wait_stage;
  end

  // sweep pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sweep_request <= 1'b0;
      sweep_clear <= 1'b0;
      sweep_return <= 1'b0;
    end else if (flush) begin
      sweep_request <= 1'b0;
      sweep_clear <= 1'b0;
      sweep_return <= 1'b0;
    end else begin
      sweep_request <= sweep_read;
      sweep_clear <= sweep_request;
      sweep_return <= sweep_clear;
    end
  end

  always_ff @(posedge clk) begin
    sweep_request_address <= sweep_addr;
    sweep_clear_address <= sweep_request_address;
  end

  assign sweep_data_valid = sweep_return;
  assign sweep_even_word = even_b_rdata;
  assign sweep_odd_word = odd_b_rdata;

  // read port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      port_b_even <= 1'b0;
      port_b_odd <= 1'b0;
    end else if (flush) begin
      port_b_even <= 1'b0;
      port_b_odd <= 1'b0;
    end else begin
      port_b_even <= sweep_read | (vote_valid & ~incoming.bank & ~read_collides);
      port_b_odd <= sweep_read | (vote_valid & incoming.bank & ~read_collides);
    end
  end

  always_ff @(posedge clk) begin
    port_b_address <= sweep_read ? sweep_addr : incoming.address;
  end

  // increment from the captured word or a forwarded one
  logic forward_last;
  logic forward_older;
  assign forward_last = last_write_valid & (last_write.bank == write_stage.bank) & (last_write.address == write_stage.address);
  assign forward_older = older_write_valid & (older_write.bank == write_stage.bank) & (older_write.address == write_stage.address);

  logic [31:0] stored_word;
  logic [31:0] current_word;
  assign stored_word = write_stage.bank ? odd_b_rdata : even_b_rdata;
  assign current_word = forward_last ? last_write.data : (forward_older ? older_write.data : stored_word);

  logic [7:0] current_count;
  logic [7:0] next_count;
  assign current_count = current_word[8 * write_stage.lane +: 8];
  assign next_count = (current_count == 8'hFF) ? current_count : current_count + 8'd1;

  // The lane is picked by compare, not by a variable part-select write. Yosys writes
  // that back as a part-select with a negative base, which Verilator gets wrong, so
  // the mutant runs on the Yosys view would lose votes in lanes 1 to 3.
  logic [31:0] next_word;
  always_comb begin
    for (int n = 0; n < 4; n++) begin
      next_word[8 * n +: 8] = (write_stage.lane == 2'(n)) ? next_count : current_word[8 * n +: 8];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_write_valid <= 1'b0;
      older_write_valid <= 1'b0;
    end else if (flush) begin
      last_write_valid <= 1'b0;
      older_write_valid <= 1'b0;
    end else begin
      last_write_valid <= write_stage_valid;
      older_write_valid <= last_write_valid;
    end
  end

  always_ff @(posedge clk) begin
    last_write.bank <= write_stage.bank;
    last_write.address <= write_stage.address;
    last_write.data <= next_word;
    older_write <= last_write;
  end

  // clearing pass
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_address <= '0;
      cleared <= 1'b0;
    end else if (flush) begin
      clear_active <= 1'b0;
      clear_address <= '0;
      cleared <= 1'b0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_address <= '0;
      cleared <= 1'b0;
    end else if (clear_active) begin
      clear_address <= clear_address + 9'd1;
      if (clear_address == 9'h1FF) begin
        clear_active <= 1'b0;
        cleared <= 1'b1;
      end
    end
  end

  assign idle = ~(read_stage_valid | wait_stage_valid | write_stage_valid | sweep_request | sweep_clear | sweep_return);

  // write port: clearing pass, sweep clear, or vote
  logic zero_write;
  logic [8:0] zero_address;
  assign zero_write = clear_active | sweep_clear;
  assign zero_address = clear_active ? clear_address : sweep_clear_address;

  always_comb begin
    even_a.men = zero_write | (write_stage_valid & ~write_stage.bank);
    even_a.wen = even_a.men;
    even_a.ren = 1'b0;
    even_a.addr = zero_write ? zero_address : write_stage.address;
    even_a.din = zero_write ? 32'd0 : next_word;
    even_a.half_mask = 2'b11;
    odd_a.men = zero_write | (write_stage_valid & write_stage.bank);
    odd_a.wen = odd_a.men;
    odd_a.ren = 1'b0;
    odd_a.addr = even_a.addr;
    odd_a.din = even_a.din;
    odd_a.half_mask = 2'b11;
  end

  always_comb begin
    even_b.men = port_b_even;
    even_b.wen = 1'b0;
    even_b.ren = port_b_even;
    even_b.addr = port_b_address;
    even_b.din = 32'd0;
    even_b.half_mask = 2'b11;
    odd_b.men = port_b_odd;
    odd_b.wen = 1'b0;
    odd_b.ren = port_b_odd;
    odd_b.addr = port_b_address;
    odd_b.din = 32'd0;
    odd_b.half_mask = 2'b11;
  end

  // phases never overlap
  vote_outside_clear : assert property (@(posedge clk) disable iff (!rst_n)
    vote_valid |-> !clear_active && !sweep_read && !sweep_request && !sweep_clear);
  sweep_outside_clear : assert property (@(posedge clk) disable iff (!rst_n)
    sweep_read |-> !clear_active && !read_stage_valid && !wait_stage_valid && !write_stage_valid);
  forwarded_collision : assert property (@(posedge clk) disable iff (!rst_n)
    ($past(vote_valid && read_collides, 3) && write_stage_valid) |-> (forward_last || forward_older));

endmodule
