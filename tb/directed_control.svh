  // Control paths, with exact cycle counts at the ports. The specification
  // fixes the two-edge reset release, the 512-cycle clearing pass and the
  // BIST figure of 14,876 cycles, counted as the interface's Memory BIST
  // counts it: from the edge that accepts the write to the edge at which
  // reg_ack returns the earliest read of STATUS with [1] at 1. The edge at which
  // hit_ready rises after a reset or a BIST run, and the voting phase of a
  // fixed event, it leaves open. Those are the bench's own expectations,
  // measured on the design, which follow from the state machines because no
  // random input reaches them.
  localparam int CONTROL_BIST_DONE_CYCLES = 14876;
  localparam int CONTROL_RESET_READY_EDGES = 517;
  localparam int CONTROL_BIST_READY_CYCLES = 14876;
  localparam int CONTROL_VOTE_CYCLES = 3;

  // the figure of the idle run in test_bist
  function automatic void check_bist_figure(longint cycles);
    if (cycles != CONTROL_BIST_DONE_CYCLES) begin
      board.fail($sformatf("BIST: the earliest read returning done returned %0d cycles after the write, the specification gives %0d",
                           cycles, CONTROL_BIST_DONE_CYCLES));
    end
  endfunction

  // Partitions and spine release two edges after rst_n rises, the clearing
  // pass follows, and the distributor registers every partition's cleared.
  task automatic control_reset_ready();
    int edges;
    assert_reset(8);
    release_reset();
    edges = 0;
    do begin
      @(posedge clk);
      #(DRIVE_DELAY);
      edges++;
    end while (hit_ready !== 1'b1 && edges < 2000);
    $display("control: hit_ready rose at edge %0d after the reset release", edges);
    if (edges != CONTROL_RESET_READY_EDGES) begin
      board.fail($sformatf("control: hit_ready rose at edge %0d after the reset release, expected %0d",
                           edges, CONTROL_RESET_READY_EDGES));
    end
  endtask

  // Idle BIST run. hit_ready falls while the controller drains and rises
  // again once every partition has finished its clearing pass, which shows
  // the end of the slowest partition to the cycle without register polls.
  task automatic control_bist_ready();
    logic [31:0] rdata;
    longint write_edge;
    longint cycles;
    int waited;
    reg_access(1'b1, ADDR_CONTROL, 32'h1, rdata, write_edge);
    waited = 0;
    while (hit_ready === 1'b1 && waited < 20) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      waited++;
    end
    if (hit_ready === 1'b1) board.fail("control: hit_ready still high 20 cycles after the BIST write");
    waited = 0;
    while (hit_ready !== 1'b1 && waited < 30000) begin
      @(posedge clk);
      #(DRIVE_DELAY);
      waited++;
    end
    cycles = cycle - write_edge;
    $display("control: hit_ready rose %0d cycles after the BIST write", cycles);
    if (cycles != CONTROL_BIST_READY_CYCLES) begin
      board.fail($sformatf("control: hit_ready rose %0d cycles after the BIST write, expected %0d",
                           cycles, CONTROL_BIST_READY_CYCLES));
    end
    expect_reg(ADDR_STATUS, 32'hA, "control: STATUS after an idle BIST");
    expect_reg(ADDR_BIST_FAIL, 32'h0, "control: BIST_FAIL after an idle BIST");
  endtask

  // Two groups of three hits in the north-east partition, outside the
  // others' halos, one triplet each. The phase counts from the first triplet
  // to the last, both included, so the scan from one anchor to the other
  // makes it longer than the two triplets.
  task automatic control_vote_cycles();
    tb_stimulus s;
    logic [31:0] triplets;
    logic [31:0] vote_cycles;
    longint expected;
    s = board.new_stimulus();
    board.add_hit(s, 76, 76, 1'b0, -1);
    board.add_hit(s, 78, 77, 1'b0, -1);
    board.add_hit(s, 77, 79, 1'b0, -1);
    board.add_hit(s, 116, 116, 1'b0, -1);
    board.add_hit(s, 118, 117, 1'b0, -1);
    board.add_hit(s, 117, 119, 1'b0, -1);
    board.emit(s);
    wait_idle(20000, "control: one event in the north-east partition");
    wait_cycles(10);
    expected = bench_triplets();
    reg_read(ADDR_TRIPLETS, triplets);
    reg_read(ADDR_VOTE_CYCLES, vote_cycles);
    $display("control: TRIPLETS %0d, VOTE_CYCLES %0d", triplets, vote_cycles);
    if (longint'(triplets) != expected) begin
      board.fail($sformatf("control: TRIPLETS reads %0d, the kept hits give %0d", triplets, expected));
    end
    if (vote_cycles != 32'(CONTROL_VOTE_CYCLES)) begin
      board.fail($sformatf("control: VOTE_CYCLES reads %0d after one event, expected %0d", vote_cycles,
                           CONTROL_VOTE_CYCLES));
    end
    if (vote_cycles <= triplets) begin
      board.fail($sformatf("control: VOTE_CYCLES %0d not above TRIPLETS %0d", vote_cycles, triplets));
    end
  endtask

  task automatic directed_control();
    control_reset_ready();
    control_vote_cycles();
    control_bist_ready();
  endtask
