`timescale 1ns/1ps

// Unknown values at the control outputs of the RTL, from an unknown start state
// through reset, the clearing pass, register accesses, events and one BIST run
module xcheck_tb;

  localparam real PERIOD_NS = 8.62;
  localparam int TIMEOUT_CYCLES = 40000;

  logic        clk;
  logic        rst_n;
  logic [31:0] hit_data;
  logic        hit_sop;
  logic        hit_eop;
  logic        hit_valid;
  logic        hit_ready;
  logic [31:0] ring_data;
  logic        ring_valid;
  logic        ring_ready;
  logic        reg_req;
  logic        reg_we;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic [31:0] reg_rdata;
  logic        reg_ack;
  logic        scan_en;
  logic        test_mode;
  logic [rrf_pkg::SCAN_CHAINS-1:0] scan_in;
  logic [rrf_pkg::SCAN_CHAINS-1:0] scan_out;

  rrf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hit_data(hit_data),
    .hit_sop(hit_sop),
    .hit_eop(hit_eop),
    .hit_valid(hit_valid),
    .hit_ready(hit_ready),
    .ring_data(ring_data),
    .ring_valid(ring_valid),
    .ring_ready(ring_ready),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // The clock starts only once reset is asserted, because the memory
  // wrappers' assertions would fire on edges with unknown state.
  bit clock_on;

  initial begin
    clk = 1'b0;
    wait (clock_on);
    forever begin
      #(PERIOD_NS / 2) clk = ~clk;
    end
  end

  // unknown outputs, counted at every rising edge once reset has been asserted
  typedef enum int {HIT_READY, RING_VALID, REG_ACK, RING_DATA, REG_RDATA, OUTPUTS} output_t;
  string output_names [OUTPUTS] = '{"hit_ready", "ring_valid", "reg_ack", "ring_data", "reg_rdata"};
  int unknown [OUTPUTS];
  int samples [OUTPUTS];
  bit reset_seen;
  int cycle;

  function automatic void sample(output_t which, logic known);
    samples[which]++;
    if (!known) begin
      unknown[which]++;
      if (unknown[which] <= 3) begin
        $display("cycle %0d: %s is unknown", cycle, output_names[which]);
      end
    end
  endfunction

  always @(negedge rst_n) begin
    reset_seen = 1'b1;
  end

  always @(posedge clk) begin
    cycle++;
    if (reset_seen) begin
      sample(HIT_READY, !$isunknown(hit_ready));
      sample(RING_VALID, !$isunknown(ring_valid));
      sample(REG_ACK, !$isunknown(reg_ack));
      if (ring_valid === 1'b1) begin
        sample(RING_DATA, !$isunknown(ring_data));
      end
      if (reg_ack === 1'b1) begin
        sample(REG_RDATA, !$isunknown(reg_rdata));
      end
    end
  end

  // ring output with back-pressure
  int records;
  int events_closed;
  int events_sent;
  int events_missing;
  int rings;
  logic [31:0] stall_state;

  always @(negedge clk) begin
    stall_state = stall_state ^ (stall_state << 13);
    stall_state = stall_state ^ (stall_state >> 17);
    stall_state = stall_state ^ (stall_state << 5);
    ring_ready = stall_state[2:0] != 3'd0;
    if (ring_valid === 1'b1 && ring_ready === 1'b1) begin
      records++;
      if (ring_data[31] === 1'b1) begin
        events_closed++;
      end
      if (ring_data[30:29] === 2'b00) begin
        rings++;
      end
    end
  end

  // Every driver changes at the falling edge, where the core's registered
  // outputs already hold the values that the next rising edge sees.
  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(negedge clk);
    end while (reg_ack !== 1'b1);
    read_data = reg_rdata;
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic send_word(input logic [15:0] slot0, input logic [15:0] slot1, input logic sop, input logic eop);
    hit_data = {slot1, slot0};
    hit_sop = sop;
    hit_eop = eop;
    hit_valid = 1'b1;
    while (hit_ready !== 1'b1) begin
      @(negedge clk);
    end
    @(negedge clk);
    hit_valid = 1'b0;
    hit_sop = 1'b0;
    hit_eop = 1'b0;
  endtask

  function automatic logic [15:0] hit(int x, int y, logic masked = 1'b0);
    return {masked, 1'b1, 7'(y), 7'(x)};
  endfunction

  // hits of a ring, taken evenly around it, as one event
  task automatic send_ring(int center_x, int center_y, int radius, int count, int masked_every = 0);
    logic [15:0] slots [$];
    real angle;
    int x;
    int y;
    for (int index = 0; index < count; index++) begin
      angle = 6.283185307 * index / count;
      x = center_x + $rtoi($floor(radius * $cos(angle) + 0.5));
      y = center_y + $rtoi($floor(radius * $sin(angle) + 0.5));
      slots.push_back(hit(x, y, masked_every > 0 && index % masked_every == 0));
    end
    if (slots.size() % 2 == 1) begin
      slots.push_back(16'd0);
    end
    for (int word = 0; word < slots.size() / 2; word++) begin
      send_word(slots[2 * word], slots[2 * word + 1], word == 0, word == slots.size() / 2 - 1);
    end
  endtask

  task automatic wait_closed(int expected);
    int waited;
    waited = 0;
    while (events_closed < expected && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (events_closed < expected) begin
      $display("only %0d of %0d events closed within %0d cycles", events_closed, expected, TIMEOUT_CYCLES);
      events_missing = expected - events_closed;
      summary();
    end
  endtask

  task automatic summary();
    int passed;
    int failed;
    $display("%0d events, %0d records, %0d with a ring, %0d cycles", events_sent, records, rings, cycle);
    passed = 0;
    failed = 0;
    for (int which = 0; which < OUTPUTS; which++) begin
      if (unknown[which] == 0 && samples[which] > 0) begin
        passed++;
        $display("%s: %0d samples, known, pass", output_names[which], samples[which]);
      end else begin
        failed++;
        $display("%s: %0d samples, %0d unknown, FAIL", output_names[which], samples[which], unknown[which]);
      end
    end
    if (events_missing == 0) begin
      passed++;
      $display("events: %0d of %0d closed, pass", events_closed, events_sent);
    end else begin
      failed++;
      $display("events: %0d of %0d closed, FAIL", events_closed, events_sent);
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed > 0) begin
      $fatal(1, "xcheck failed on %0d of %0d checks", failed, passed + failed);
    end
    $finish;
  endtask

  // a stalled handshake ends the run as a failure
  initial begin
    #(4 * TIMEOUT_CYCLES * PERIOD_NS);
    $display("run stopped after %0d cycles", cycle);
    events_missing = events_sent > events_closed ? events_sent - events_closed : 1;
    summary();
  end

  logic [31:0] value;
  int waited;

  initial begin
    stall_state = 32'h1234_5678;
    rst_n = 1'b1;
    hit_data = '0;
    hit_sop = 1'b0;
    hit_eop = 1'b0;
    hit_valid = 1'b0;
    ring_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    events_sent = 0;
    events_missing = 0;

    // reset asserted with the clock stopped, then released between edges
    #(2 * PERIOD_NS) rst_n = 1'b0;
    #(PERIOD_NS / 4) clock_on = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // clearing pass
    waited = 0;
    while (hit_ready !== 1'b1 && waited < TIMEOUT_CYCLES) begin
      @(negedge clk);
      waited++;
    end
    if (hit_ready !== 1'b1) begin
      $fatal(1, "hit_ready did not rise after reset");
    end
    $display("hit_ready rose %0d cycles after reset", waited);

    // register accesses
    register_access(1'b0, rrf_pkg::REG_ID, '0, value);
    if (value !== 32'h5252_4603) begin
      $error("ID reads %h", value);
    end
    register_access(1'b1, rrf_pkg::REG_THRESHOLD, 32'd6, value);
    register_access(1'b0, rrf_pkg::REG_THRESHOLD, '0, value);
    register_access(1'b0, rrf_pkg::REG_STATUS, '0, value);
    register_access(1'b0, 8'hF0, '0, value);

    // events: rings in two quadrants, one with masked hits, an empty one and
    // one with a stray hit_sop
    send_ring(30, 30, 10, 32);
    send_ring(96, 98, 9, 28, 7);
    send_word(16'd0, 16'd0, 1'b1, 1'b1);
    send_ring(97, 28, 11, 36);
    send_word(hit(20, 100), hit(21, 101), 1'b1, 1'b0);
    send_word(hit(22, 102), hit(23, 103), 1'b1, 1'b1);
    events_sent = 5;
    wait_closed(events_sent);

    // counters
    for (int address = rrf_pkg::REG_EVENTS_IN; address <= rrf_pkg::REG_VOTE_CYCLES; address++) begin
      register_access(1'b0, 8'(address), '0, value);
    end

    // BIST with one event in flight, then one more event
    send_ring(40, 90, 8, 24);
    events_sent++;
    register_access(1'b1, rrf_pkg::REG_CONTROL, 32'd1, value);
    waited = 0;
    do begin
      register_access(1'b0, rrf_pkg::REG_STATUS, '0, value);
      waited++;
    end while (value[1] !== 1'b1 && waited < TIMEOUT_CYCLES / 4);
    if (value[1] !== 1'b1) begin
      $fatal(1, "BIST did not finish");
    end
    register_access(1'b0, rrf_pkg::REG_BIST_FAIL, '0, value);
    send_ring(88, 40, 10, 30);
    events_sent++;
    wait_closed(events_sent);
    repeat (20) @(negedge clk);

    summary();
  end

endmodule
