`timescale 1ns/1ps

// One BIST run of a partition, with at most one macro fault from the model's plusargs
module bist_fault_tb;

  localparam real PERIOD_NS = 8.62;
  localparam int CHAINS = rrf_pkg::QUAD_SCAN_CHAINS;
  localparam int CLEAR_TIMEOUT = 2000;
  localparam int BIST_TIMEOUT = 40000;

  logic       clk;
  logic       rst_n;
  logic       bist_start;
  logic       bist_done;
  logic [2:0] bist_fail;
  logic       cleared;

  rrf_quad u_quad (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in({CHAINS{1'b0}}),
    .scan_out(),
    .in_valid(1'b0),
    .in_ready(),
    .in_data(15'd0),
    .cand_valid(),
    .cand_ready(1'b1),
    .cand_data(),
    .threshold(8'd8),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .cleared(cleared),
    .hit_dropped(),
    .triplet_issued(),
    .vote_done()
  );

  initial begin
    clk = 1'b0;
    forever #(PERIOD_NS / 2.0) clk = ~clk;
  end

  // macros in BIST_FAIL bit order
  string macros [3] = '{"u_hit_ram", "u_vote_even_ram", "u_vote_odd_ram"};

  string case_name;
  string fault;
  string fault_macro;
  logic [2:0] expected;
  int matched;
  int cycles;
  int events;
  int passed;
  int failed;

  initial begin
    rst_n = 1'b0;
    bist_start = 1'b0;
    passed = 0;
    failed = 0;

    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "unnamed";
    end
    if (!$value$plusargs("fault=%s", fault)) begin
      fault = "none";
    end
    if (!$value$plusargs("fault_macro=%s", fault_macro)) begin
      fault_macro = "";
    end

    // A faulty macro must show as its own fail bit, whatever the fault.
    expected = 3'b000;
    matched = 0;
    for (int m = 0; m < 3; m++) begin
      if (fault != "none" && fault_macro == $sformatf("%m.u_quad.%s.u_macro", macros[m])) begin
        expected[m] = 1'b1;
        matched++;
      end
    end
    if (fault != "none" && matched == 0) begin
      $fatal(1, "+fault_macro=%s names no macro of the partition", fault_macro);
    end

    // reset and the clearing pass
    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    cycles = 0;
    while (!cleared && cycles < CLEAR_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (!cleared) begin
      $fatal(1, "no clearing pass end within %0d cycles of reset", CLEAR_TIMEOUT);
    end

    // BIST run
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
    cycles = 0;
    while (!bist_done && cycles < BIST_TIMEOUT) begin
      @(posedge clk);
      cycles++;
    end
    if (!bist_done) begin
      $fatal(1, "no bist_done within %0d cycles of bist_start", BIST_TIMEOUT);
    end

    events = u_quad.u_hit_ram.u_macro.fault_events
           + u_quad.u_vote_even_ram.u_macro.fault_events
           + u_quad.u_vote_odd_ram.u_macro.fault_events;

    if (bist_fail === expected) begin
      passed++;
    end else begin
      failed++;
    end
    $display("CASE %s  fault %s  expected %03b got %03b  %0d cycles  %0d fault events  %s",
             case_name, fault, expected, bist_fail, cycles, events,
             (bist_fail === expected) ? "PASS" : "FAIL");
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("case %s: bist_fail %03b, the faulty macro must be reported as %03b", case_name, bist_fail, expected);
    end
    $finish;
  end

endmodule
