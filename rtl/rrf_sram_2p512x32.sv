// Two-port 512x32 SRAM with its read capture registers and BIST pins.
// Each DOUT bit feeds exactly one capture flop, which both the function and the
// BIST compare read, so nothing else loads the slow clock-to-output path.
module rrf_sram_2p512x32 (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        a_men,
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [1:0]  a_half_mask,
  output logic [31:0] a_rdata,

  input  logic        b_men,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [1:0]  b_half_mask,
  output logic [31:0] b_rdata,

  input  logic        bist_en,
  input  logic        a_bist_men,
  input  logic        a_bist_wen,
  input  logic        a_bist_ren,
  input  logic [8:0]  a_bist_addr,
  input  logic [1:0]  a_bist_pattern,
  input  logic [1:0]  a_bist_half_mask,
  input  logic        b_bist_men,
  input  logic        b_bist_wen,
  input  logic        b_bist_ren,
  input  logic [8:0]  b_bist_addr,
  input  logic [1:0]  b_bist_pattern,
  input  logic [1:0]  b_bist_half_mask
);

  logic [31:0] a_dout;
  logic [31:0] b_dout;

  // the data background is two nets a port, repeated over the word
  logic [31:0] a_bist_din;
  logic [31:0] b_bist_din;
  assign a_bist_din = {16{a_bist_pattern}};
  assign b_bist_din = {16{b_bist_pattern}};

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_men),
    .A_WEN(a_wen),
    .A_REN(a_ren),
    .A_ADDR(a_addr),
    .A_DIN(a_din),
    .A_DLY(1'b1),
    .A_DOUT(a_dout),
    .A_BM({{16{a_half_mask[1]}}, {16{a_half_mask[0]}}}),
    .A_BIST_CLK(clk),
    .A_BIST_EN(bist_en),
    .A_BIST_MEN(a_bist_men),
    .A_BIST_WEN(a_bist_wen),
    .A_BIST_REN(a_bist_ren),
    .A_BIST_ADDR(a_bist_addr),
    .A_BIST_DIN(a_bist_din),
    .A_BIST_BM({{16{a_bist_half_mask[1]}}, {16{a_bist_half_mask[0]}}}),
    .B_CLK(clk),
    .B_MEN(b_men),
    .B_WEN(b_wen),
    .B_REN(b_ren),
    .B_ADDR(b_addr),
    .B_DIN(b_din),
    .B_DLY(1'b1),
    .B_DOUT(b_dout),
    .B_BM({{16{b_half_mask[1]}}, {16{b_half_mask[0]}}}),
    .B_BIST_CLK(clk),
    .B_BIST_EN(bist_en),
    .B_BIST_MEN(b_bist_men),
    .B_BIST_WEN(b_bist_wen),
    .B_BIST_REN(b_bist_ren),
    .B_BIST_ADDR(b_bist_addr),
    .B_BIST_DIN(b_bist_din),
    .B_BIST_BM({{16{b_bist_half_mask[1]}}, {16{b_bist_half_mask[0]}}})
  );

  // read capture
  always_ff @(posedge clk) begin
    a_rdata <= a_dout;
    b_rdata <= b_dout;
  end

  // port rules of the macro, checked in every simulation
  logic       a_write;
  logic       a_read;
  logic       b_write;
  logic       b_read;
  logic [8:0] a_word;
  logic [8:0] b_word;
  logic       access;
  assign a_write = bist_en ? (a_bist_men & a_bist_wen) : (a_men & a_wen);
  assign a_read = bist_en ? (a_bist_men & a_bist_ren) : (a_men & a_ren);
  assign b_write = bist_en ? (b_bist_men & b_bist_wen) : (b_men & b_wen);
  assign b_read = bist_en ? (b_bist_men & b_bist_ren) : (b_men & b_ren);
  assign a_word = bist_en ? a_bist_addr : a_addr;
  assign b_word = bist_en ? b_bist_addr : b_addr;
  assign access = a_men | a_bist_men | b_men | b_bist_men;

  // the macro has no collision handling
  no_write_a_read_b : assert property (@(posedge clk) disable iff (!rst_n)
    !(a_write && b_read && a_word == b_word));
  no_write_b_read_a : assert property (@(posedge clk) disable iff (!rst_n)
    !(b_write && a_read && a_word == b_word));
  no_write_write : assert property (@(posedge clk) disable iff (!rst_n)
    !(a_write && b_write && a_word == b_word));

  // no access in the cycle before or after a BIST_EN change
  quiet_before_bist_en : assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en != $past(bist_en)) |-> !$past(access));
  quiet_at_bist_en : assert property (@(posedge clk) disable iff (!rst_n)
    (bist_en != $past(bist_en)) |-> !access);
  quiet_after_bist_en : assert property (@(posedge clk) disable iff (!rst_n)
    ($past(bist_en) != $past(bist_en, 2)) |-> !access);

endmodule
