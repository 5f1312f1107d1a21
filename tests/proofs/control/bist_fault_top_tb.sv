`timescale 1ns/1ps

// Core BIST runs with a stuck bit or mask bit put into one macro of the kit's model, judged at the ports
module bist_fault_top_tb;

  localparam real PERIOD_NS = 8.62;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h03;
  localparam logic [7:0] ADDR_BIST_FAIL = 8'h04;
  localparam int BIST_READY_CYCLES = 14876;
  localparam int FAULT_WORD = 100;
  localparam int FAULT_BIT = 5;
  localparam string QUADS [4] = '{"sw", "se", "nw", "ne"};
  localparam string MACROS [3] = '{"hit store", "even bank", "odd bank"};

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire [31:0] reg_rdata;
  wire reg_ack;
  wire hit_ready;
  wire [31:0] ring_data;
  wire ring_valid;
  wire [rrf_pkg::SCAN_CHAINS-1:0] scan_out;

  rrf_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .hit_data(32'h0),
    .hit_sop(1'b0),
    .hit_eop(1'b0),
    .hit_valid(1'b0),
    .hit_ready(hit_ready),
    .ring_data(ring_data),
    .ring_valid(ring_valid),
    .ring_ready(1'b1),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .reg_ack(reg_ack),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in('0),
    .scan_out(scan_out)
  );

  always #(PERIOD_NS / 2.0) clk = ~clk;

  longint cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // Stuck-at fault. The bit is put back at every falling edge, after the
  // model's writes and before its next read, so every read of the word sees
  // it. The paths differ between the RTL and the draws' netlists, whose
  // escaped instance names a build passes in with FAULT_PATHS.
`ifdef FAULT_PATHS
  `include "fault_paths.svh"
`else
  `define FAULT_MODEL_0_0 dut.u_quad_sw.u_hit_ram.u_macro.i_SRAM_2P_behavioral_bm_bist
  `define FAULT_MODEL_0_2 dut.u_quad_sw.u_vote_odd_ram.u_macro.i_SRAM_2P_behavioral_bm_bist
  `define FAULT_MODEL_1_0 dut.u_quad_se.u_hit_ram.u_macro.i_SRAM_2P_behavioral_bm_bist
  `define FAULT_MODEL_2_0 dut.u_quad_nw.u_hit_ram.u_macro.i_SRAM_2P_behavioral_bm_bist
  `define FAULT_MODEL_3_0 dut.u_quad_ne.u_hit_ram.u_macro.i_SRAM_2P_behavioral_bm_bist
  `define FAULT_MODEL_3_1 dut.u_quad_ne.u_vote_even_ram.u_macro.i_SRAM_2P_behavioral_bm_bist
`endif

  bit fault_on = 1'b0;
  int fault_quad = 0;
  int fault_macro = 0;
  bit fault_value = 1'b1;
  int errors = 0;

  always @(negedge clk) begin
    if (fault_on) begin
      case ({fault_quad[1:0], fault_macro[1:0]})
        4'b00_00: `FAULT_MODEL_0_0.mem_arr[FAULT_WORD][FAULT_BIT] = fault_value;
        4'b00_10: `FAULT_MODEL_0_2.mem_arr[FAULT_WORD][FAULT_BIT] = fault_value;
        4'b01_00: `FAULT_MODEL_1_0.mem_arr[FAULT_WORD][FAULT_BIT] = fault_value;
        4'b10_00: `FAULT_MODEL_2_0.mem_arr[FAULT_WORD][FAULT_BIT] = fault_value;
        4'b11_00: `FAULT_MODEL_3_0.mem_arr[FAULT_WORD][FAULT_BIT] = fault_value;
        4'b11_01: `FAULT_MODEL_3_1.mem_arr[FAULT_WORD][FAULT_BIT] = fault_value;
        default: $fatal(1, "no fault path for partition %0d, macro %0d", fault_quad, fault_macro);
      endcase
    end
  end

  // Disturb coupling fault in word 0 of a hit store: a write of 0 into bit
  // 21 also clears bit 5 of the word. Full-word writes clear bit 5 anyway, so
  // only the high-half write of the mask elements leaves a wrong bit, which
  // only the read-only last element finds, and in word 0 only its first read.
  // The write is seen at the edge, before the pins move, and the bit is
  // cleared at the falling edge after it.
`define DISTURBING_WRITE(model) \
  ((model.A_MEN_MUX && model.A_WEN_MUX && model.A_ADDR_MUX == 9'd0 && model.A_BM_MUX[21] && !model.A_DIN_MUX[21]) || \
   (model.B_MEN_MUX && model.B_WEN_MUX && model.B_ADDR_MUX == 9'd0 && model.B_BM_MUX[21] && !model.B_DIN_MUX[21]))

  bit coupling_on = 1'b0;
  int coupling_quad = 0;
  bit coupling_due = 1'b0;

  always @(posedge clk) begin
    case (coupling_quad)
      0: coupling_due <= coupling_on && `DISTURBING_WRITE(`FAULT_MODEL_0_0);
      1: coupling_due <= coupling_on && `DISTURBING_WRITE(`FAULT_MODEL_1_0);
      2: coupling_due <= coupling_on && `DISTURBING_WRITE(`FAULT_MODEL_2_0);
      default: coupling_due <= coupling_on && `DISTURBING_WRITE(`FAULT_MODEL_3_0);
    endcase
  end

  always @(negedge clk) begin
    if (coupling_due) begin
      case (coupling_quad)
        0: `FAULT_MODEL_0_0.mem_arr[0][5] = 1'b0;
        1: `FAULT_MODEL_1_0.mem_arr[0][5] = 1'b0;
        2: `FAULT_MODEL_2_0.mem_arr[0][5] = 1'b0;
        default: `FAULT_MODEL_3_0.mem_arr[0][5] = 1'b0;
      endcase
    end
  end

  function automatic void fail(string message);
    $display("BENCH FAIL: [cycle %0d] %s", cycle, message);
    errors++;
  endfunction

  // register port, driven just after an edge
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] rdata, output longint accepted);
    int waited = 0;
    #0.1;
    reg_req = 1'b1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge clk);
      waited++;
    end while (reg_ack !== 1'b1 && waited < 100);
    rdata = reg_rdata;
    accepted = cycle - 1;
    if (reg_ack !== 1'b1) fail($sformatf("register 0x%02h not acknowledged", address));
    #0.1;
    reg_req = 1'b0;
    reg_we = 1'b0;
  endtask

  task automatic expect_reg(input logic [7:0] address, input logic [31:0] value, input string what);
    logic [31:0] rdata;
    longint accepted;
    reg_access(1'b0, address, 32'h0, rdata, accepted);
    if (rdata !== value) fail($sformatf("%s: register 0x%02h reads 0x%08h, expected 0x%08h", what, address, rdata, value));
  endtask

  task automatic wait_hit_ready(input int limit, input string what);
    int waited = 0;
    while (hit_ready !== 1'b1 && waited < limit) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    if (hit_ready !== 1'b1) fail($sformatf("%s: hit_ready low after %0d cycles", what, limit));
  endtask

  task automatic reset_core();
    @(posedge clk);
    #(PERIOD_NS * 0.3);
    rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(PERIOD_NS * 0.25);
    rst_n = 1'b1;
    wait_hit_ready(2000, "reset");
    @(posedge clk);
  endtask

  // One BIST run. hit_ready falls for the run and rises once every
  // partition has ended its clearing pass, at the same cycle with or
  // without a fault. BIST_FAIL holds bit 3q + m for macro m of partition q.
  task automatic bist_run(input logic [11:0] expected, input string what);
    logic [31:0] rdata;
    longint write_edge;
    longint cycles;
    int waited = 0;
    reg_access(1'b1, ADDR_CONTROL, 32'h1, rdata, write_edge);
    while (hit_ready === 1'b1 && waited < 20) begin
      @(posedge clk);
      #0.1;
      waited++;
    end
    wait_hit_ready(30000, what);
    cycles = cycle - write_edge;
    if (cycles != BIST_READY_CYCLES) begin
      fail($sformatf("%s: hit_ready rose %0d cycles after the BIST write, expected %0d", what, cycles, BIST_READY_CYCLES));
    end
    expect_reg(ADDR_STATUS, {28'h0, 1'b1, |expected, 2'b10}, {what, ", STATUS"});
    expect_reg(ADDR_BIST_FAIL, {20'h0, expected}, {what, ", BIST_FAIL"});
    $display("%s: BIST_FAIL 0x%03h expected, %0d cycles", what, expected, cycles);
  endtask

  // A faulty run, a run after the fault has gone, and a faulty run again,
  // so that a fail bit neither goes missing nor outlives its run.
  task automatic fault_case(input int quad, input int macro, input bit value);
    string name;
    logic [11:0] bit_of_fault;
    name = $sformatf("%s %s word %0d bit %0d stuck at %0d", QUADS[quad], MACROS[macro], FAULT_WORD, FAULT_BIT, value);
    bit_of_fault = 12'(1) << (3 * quad + macro);
    fault_quad = quad;
    fault_macro = macro;
    fault_value = value;
    fault_on = 1'b1;
    bist_run(bit_of_fault, {name, ", first run"});
    fault_on = 1'b0;
    bist_run(12'h0, {name, ", fault gone"});
    fault_on = 1'b1;
    bist_run(bit_of_fault, {name, ", fault back"});
    fault_on = 1'b0;
  endtask

  // A write mask bit of the south-west hit store stuck at enabled on one
  // port, forced on the mask that the array sees. Each pass writes the
  // masked elements on one port, so only the pass of that port finds it.
  // Bit 21 is in the high half and bit 8 in the low one.
  task automatic mask_case(input bit port_b, input bit high);
    string name;
    name = $sformatf("sw hit store mask bit %0d stuck at enabled on port %s", high ? 21 : 8, port_b ? "B" : "A");
    case ({port_b, high})
      2'b00: force `FAULT_MODEL_0_0.A_BM_MUX[8] = 1'b1;
      2'b01: force `FAULT_MODEL_0_0.A_BM_MUX[21] = 1'b1;
      2'b10: force `FAULT_MODEL_0_0.B_BM_MUX[8] = 1'b1;
      2'b11: force `FAULT_MODEL_0_0.B_BM_MUX[21] = 1'b1;
    endcase
    bist_run(12'h001, name);
    case ({port_b, high})
      2'b00: release `FAULT_MODEL_0_0.A_BM_MUX[8];
      2'b01: release `FAULT_MODEL_0_0.A_BM_MUX[21];
      2'b10: release `FAULT_MODEL_0_0.B_BM_MUX[8];
      2'b11: release `FAULT_MODEL_0_0.B_BM_MUX[21];
    endcase
    bist_run(12'h000, {name, ", fault gone"});
  endtask

  task automatic coupling_case(input int quad);
    string name;
    name = $sformatf("%s hit store word 0 bit 5 cleared by a write of 0 into bit 21", QUADS[quad]);
    coupling_quad = quad;
    coupling_on = 1'b1;
    bist_run(12'(1) << (3 * quad), name);
    coupling_on = 1'b0;
    bist_run(12'h000, {name, ", fault gone"});
  endtask

  initial begin
    fork
      begin
        #(PERIOD_NS * 600000);
        fail("watchdog");
        $finish;
      end
    join_none
    reset_core();
    bist_run(12'h0, "no fault");
    fault_case(0, 0, 1'b1);
    fault_case(1, 0, 1'b0);
    fault_case(2, 0, 1'b1);
    fault_case(3, 0, 1'b0);
    fault_case(3, 1, 1'b1);
    fault_case(0, 2, 1'b0);
    mask_case(1'b0, 1'b1);
    mask_case(1'b1, 1'b1);
    mask_case(1'b0, 1'b0);
    mask_case(1'b1, 1'b0);
    for (int quad = 0; quad < 4; quad++) coupling_case(quad);

    // a reset leaves the arrays as they are, and the next run finds the fault
    fault_on = 1'b1;
    fault_quad = 1;
    fault_macro = 0;
    fault_value = 1'b1;
    reset_core();
    bist_run(12'h008, "se hit store stuck at 1 after a reset");
    fault_on = 1'b0;

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
