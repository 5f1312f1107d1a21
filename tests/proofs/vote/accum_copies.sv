  // copies of the mutant's accumulator, even bank wrapper and BIST engine
  sram_port_t       copy_even_a;
  sram_port_t       copy_even_b;
  sram_port_t       copy_odd_a;
  sram_port_t       copy_odd_b;
  logic             copy_cleared;
  logic             copy_idle;
  logic             copy_sweep_data_valid;
  logic [31:0]      copy_sweep_even_word;
  logic [31:0]      copy_sweep_odd_word;
  logic [31:0]      copy_even_a_rdata;
  logic [31:0]      copy_even_b_rdata;
  logic             copy_engine_active;
  logic             copy_engine_done;
  logic [2:0]       copy_engine_fail;
  bist_port_t [2:0] copy_ram_bist;
  logic             mask_held;

  rrf_vote_accum_mutant u_vote_accum_copy (
    .clk(clk),
    .rst_n(rst_sync_n),
    .flush(flush),
    .vote_valid(vote_valid),
    .vote_center_x(vote_center_x),
    .vote_center_y(vote_center_y),
    .vote_radius(vote_radius),
    .clear_start(clear_start),
    .cleared(copy_cleared),
    .idle(copy_idle),
    .sweep_read(sweep_read),
    .sweep_addr(sweep_addr),
    .sweep_data_valid(copy_sweep_data_valid),
    .sweep_even_word(copy_sweep_even_word),
    .sweep_odd_word(copy_sweep_odd_word),
    .even_a(copy_even_a),
    .even_b(copy_even_b),
    .odd_a(copy_odd_a),
    .odd_b(copy_odd_b),
    .even_a_rdata(even_a_rdata),
    .even_b_rdata(copy_even_b_rdata),
    .odd_a_rdata(odd_a_rdata),
    .odd_b_rdata(odd_b_rdata)
  );

  // Port A of the copied bank stays idle. The bank has no array in the model,
  // and its port B word is tied to the original bank's word after flattening.
  rrf_sram_2p512x32 u_vote_even_copy (
    .clk(clk),
    .rst_n(rst_sync_n),
    .a_men(1'b0),
    .a_wen(1'b0),
    .a_ren(1'b0),
    .a_addr(9'd0),
    .a_din(32'd0),
    .a_half_mask(2'b00),
    .a_rdata(copy_even_a_rdata),
    .b_men(copy_even_b.men & ~ram_quiet),
    .b_wen(copy_even_b.wen),
    .b_ren(copy_even_b.ren),
    .b_addr(copy_even_b.addr),
    .b_din(copy_even_b.din),
    .b_half_mask(copy_even_b.half_mask),
    .b_rdata(copy_even_b_rdata),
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

  rrf_quad_bist u_bist_copy (
    .clk(bist_clk),
    .rst_n(rst_sync_n),
    .start(engine_start),
    .active(copy_engine_active),
    .done(copy_engine_done),
    .fail(copy_engine_fail),
    .ram_bist(copy_ram_bist),
    .ram_a_rdata({odd_a_rdata, even_a_rdata, hit_a_rdata}),
    .ram_b_rdata({odd_b_rdata, copy_even_b_rdata, hit_b_rdata})
  );

  // readers of the copies
  assign mask_held = ((copy_even_a == even_a) | ~(even_a.men & ~ram_quiet))
                   & ((copy_odd_a == odd_a) | ~(odd_a.men & ~ram_quiet))
                   & ((copy_sweep_even_word == sweep_even_word) | ~sweep_data_valid)
                   & (copy_engine_fail == engine_fail);
