// Behavioral model of the two-port 512x32 macro with one injectable fault, for BIST tests only
`timescale 1ns/1ps
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input             A_CLK,
  input             A_MEN,
  input             A_WEN,
  input             A_REN,
  input      [8:0]  A_ADDR,
  input      [31:0] A_DIN,
  input             A_DLY,
  output reg [31:0] A_DOUT,
  input      [31:0] A_BM,
  input             A_BIST_CLK,
  input             A_BIST_EN,
  input             A_BIST_MEN,
  input             A_BIST_WEN,
  input             A_BIST_REN,
  input      [8:0]  A_BIST_ADDR,
  input      [31:0] A_BIST_DIN,
  input      [31:0] A_BIST_BM,
  input             B_CLK,
  input             B_MEN,
  input             B_WEN,
  input             B_REN,
  input      [8:0]  B_ADDR,
  input      [31:0] B_DIN,
  input             B_DLY,
  output reg [31:0] B_DOUT,
  input      [31:0] B_BM,
  input             B_BIST_CLK,
  input             B_BIST_EN,
  input             B_BIST_MEN,
  input             B_BIST_WEN,
  input             B_BIST_REN,
  input      [8:0]  B_BIST_ADDR,
  input      [31:0] B_BIST_DIN,
  input      [31:0] B_BIST_BM
);

  // Defaults of the fault, each overridden by its plusarg (+fault, +fault_macro,
  // +fault_word, +fault_victim, +fault_bit, +fault_value, +fault_port). FAULT is
  // none, stuck, coupling or mask. The coupled word defaults to the one above
  // the aggressor. A mask fault holds bit fault_bit of the write mask at
  // fault_value on port a, b or ab, 1 for stuck at enabled and 0 for stuck at
  // disabled.
  //
  // The array starts unknown, or with random words with +memory_start=random.
  // A bit that a stuck-at-disabled mask never lets the BIST write keeps its
  // start value, which only a known start lets a compare see.
  parameter FAULT = "none";
  parameter FAULT_MACRO = "";
  parameter FAULT_WORD = 100;
  parameter FAULT_VICTIM = -1;
  parameter FAULT_BIT = 5;
  parameter FAULT_VALUE = 1;
  parameter FAULT_PORT = "ab";

  reg [31:0] memory [0:511];

  // fault selection
  reg [8*16-1:0]  kind;
  reg [8*256-1:0] target;
  reg [8*256-1:0] name;
  integer         fault_word;
  integer         fault_victim;
  integer         fault_bit;
  integer         fault_value;
  reg             stuck;
  reg             coupling;
  reg             mask_stuck;
  reg [8*16-1:0]  port;
  reg             mask_a;
  reg             mask_b;
  reg [31:0]      stuck_mask;
  reg             mask_value;
  integer         fault_events;
  reg [8*16-1:0]  start;

  // The instance takes the fault only when its own path equals +fault_macro,
  // so one model serves every macro of the design.
  initial begin
    kind = FAULT;
    target = FAULT_MACRO;
    fault_word = FAULT_WORD;
    fault_victim = FAULT_VICTIM;
    fault_bit = FAULT_BIT;
    fault_value = FAULT_VALUE;
    port = FAULT_PORT;
    if ($value$plusargs("fault=%s", kind)) begin
    end
    if ($value$plusargs("fault_macro=%s", target)) begin
    end
    if ($value$plusargs("fault_word=%d", fault_word)) begin
    end
    if ($value$plusargs("fault_victim=%d", fault_victim)) begin
    end
    if ($value$plusargs("fault_bit=%d", fault_bit)) begin
    end
    if ($value$plusargs("fault_value=%d", fault_value)) begin
    end
    if ($value$plusargs("fault_port=%s", port)) begin
    end
    if (fault_victim < 0) begin
      fault_victim = fault_word + 1;
    end
    $sformat(name, "%m");

    start = "unknown";
    if ($value$plusargs("memory_start=%s", start)) begin
    end
    if (start == "random") begin
      for (integer w = 0; w < 512; w = w + 1) begin
        memory[w] = $urandom;
      end
    end else if (start != "unknown") begin
      $display("FAULT %m: unknown memory start %0s", start);
    end

    stuck = 1'b0;
    coupling = 1'b0;
    mask_stuck = 1'b0;
    mask_a = 1'b0;
    mask_b = 1'b0;
    stuck_mask = 32'd0;
    mask_value = 1'b1;
    fault_events = 0;
    if (name == target) begin
      stuck = (kind == "stuck");
      coupling = (kind == "coupling");
      mask_stuck = (kind == "mask");
      mask_a = mask_stuck && (port == "a" || port == "ab");
      mask_b = mask_stuck && (port == "b" || port == "ab");
      stuck_mask[fault_bit] = mask_stuck;
      mask_value = fault_value[0];
      if (stuck) begin
        $display("FAULT %m: word %0d bit %0d stuck at %0d", fault_word, fault_bit, fault_value);
      end
      if (coupling) begin
        $display("FAULT %m: a 0-to-1 write of word %0d bit %0d sets that bit of word %0d", fault_word, fault_bit, fault_victim);
      end
      if (mask_stuck) begin
        $display("FAULT %m: write mask bit %0d stuck at %0d on port %0s", fault_bit, mask_value, port);
        if (!mask_a && !mask_b) begin
          $display("FAULT %m: unknown port %0s", port);
        end
      end
      if (!stuck && !coupling && !mask_stuck) begin
        $display("FAULT %m: unknown fault kind %0s", kind);
      end
    end
  end

  // BIST multiplexer
  wire        a_clock;
  wire        a_enable;
  wire        a_write;
  wire        a_read;
  wire [8:0]  a_address;
  wire [31:0] a_data;
  wire [31:0] a_port_mask;
  wire [31:0] a_mask;
  wire        b_clock;
  wire        b_enable;
  wire        b_write;
  wire        b_read;
  wire [8:0]  b_address;
  wire [31:0] b_data;
  wire [31:0] b_port_mask;
  wire [31:0] b_mask;

  assign a_clock = A_BIST_EN ? A_BIST_CLK : A_CLK;
  assign a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write = A_BIST_EN ? A_BIST_WEN : A_WEN;
  assign a_read = A_BIST_EN ? A_BIST_REN : A_REN;
  assign a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_data = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_port_mask = A_BIST_EN ? A_BIST_BM : A_BM;
  assign a_mask = mask_a ? (mask_value ? (a_port_mask | stuck_mask) : (a_port_mask & ~stuck_mask)) : a_port_mask;

  assign b_clock = B_BIST_EN ? B_BIST_CLK : B_CLK;
  assign b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write = B_BIST_EN ? B_BIST_WEN : B_WEN;
  assign b_read = B_BIST_EN ? B_BIST_REN : B_REN;
  assign b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_data = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_port_mask = B_BIST_EN ? B_BIST_BM : B_BM;
  assign b_mask = mask_b ? (mask_value ? (b_port_mask | stuck_mask) : (b_port_mask & ~stuck_mask)) : b_port_mask;

  // word as the sense amplifiers see it
  function [31:0] sensed;
    input [8:0]  address;
    input [31:0] word;
    begin
      sensed = word;
      if (stuck && address == fault_word) begin
        sensed[fault_bit] = fault_value[0];
      end
    end
  endfunction

  // port A
  reg [31:0] a_old;
  reg [31:0] a_new;

  always @(posedge a_clock) begin
    if (a_enable && a_write) begin
      a_old = memory[a_address];
      a_new = (a_old & ~a_mask) | (a_data & a_mask);
      memory[a_address] <= a_new;
      if (a_read) begin
        A_DOUT <= sensed(a_address, a_new);
      end
      if (mask_a && a_port_mask[fault_bit] !== mask_value) begin
        fault_events = fault_events + 1;
      end
      if (coupling && a_address == fault_word && a_old[fault_bit] === 1'b0 && a_new[fault_bit] === 1'b1) begin
        memory[fault_victim][fault_bit] <= 1'b1;
        fault_events = fault_events + 1;
      end
    end else if (a_enable && a_read) begin
      A_DOUT <= sensed(a_address, memory[a_address]);
      if (stuck && a_address == fault_word && memory[a_address][fault_bit] !== fault_value[0]) begin
        fault_events = fault_events + 1;
      end
    end
  end

  // port B
  reg [31:0] b_old;
  reg [31:0] b_new;

  always @(posedge b_clock) begin
    if (b_enable && b_write) begin
      b_old = memory[b_address];
      b_new = (b_old & ~b_mask) | (b_data & b_mask);
      memory[b_address] <= b_new;
      if (b_read) begin
        B_DOUT <= sensed(b_address, b_new);
      end
      if (mask_b && b_port_mask[fault_bit] !== mask_value) begin
        fault_events = fault_events + 1;
      end
      if (coupling && b_address == fault_word && b_old[fault_bit] === 1'b0 && b_new[fault_bit] === 1'b1) begin
        memory[fault_victim][fault_bit] <= 1'b1;
        fault_events = fault_events + 1;
      end
    end else if (b_enable && b_read) begin
      B_DOUT <= sensed(b_address, memory[b_address]);
      if (stuck && b_address == fault_word && memory[b_address][fault_bit] !== fault_value[0]) begin
        fault_events = fault_events + 1;
      end
    end
  end

endmodule
