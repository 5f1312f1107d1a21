// The two-port macro as the vote proofs see it. Its BIST multiplexer picks the
// functional or the BIST pins, a port writes under the mask with MEN and WEN,
// and DOUT takes a word on a read with MEN and REN and holds it otherwise, as
// the kit's model does. The array is left out. The word a read returns comes
// from a black box, which the miter removes, so that a_word and b_word become
// free inputs that the original and the mutant share.
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic        A_CLK,
  input  logic        A_MEN,
  input  logic        A_WEN,
  input  logic        A_REN,
  input  logic [8:0]  A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic        A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic        A_BIST_CLK,
  input  logic        A_BIST_EN,
  input  logic        A_BIST_MEN,
  input  logic        A_BIST_WEN,
  input  logic        A_BIST_REN,
  input  logic [8:0]  A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic        B_CLK,
  input  logic        B_MEN,
  input  logic        B_WEN,
  input  logic        B_REN,
  input  logic [8:0]  B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic        B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic        B_BIST_CLK,
  input  logic        B_BIST_EN,
  input  logic        B_BIST_MEN,
  input  logic        B_BIST_WEN,
  input  logic        B_BIST_REN,
  input  logic [8:0]  B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic        a_men;
  logic        a_write;
  logic        a_read;
  logic [8:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic [31:0] a_word;
  logic [31:0] a_hold;
  logic        b_men;
  logic        b_write;
  logic        b_read;
  logic [8:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;
  logic [31:0] b_word;
  logic [31:0] b_hold;

  macro_word u_a_word (.word(a_word));
  macro_word u_b_word (.word(b_word));

  // BIST multiplexer
  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_write = a_men & (A_BIST_EN ? A_BIST_WEN : A_WEN);
  assign a_read = a_men & (A_BIST_EN ? A_BIST_REN : A_REN);
  assign a_addr = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  assign a_din = A_BIST_EN ? A_BIST_DIN : A_DIN;
  assign a_bm = A_BIST_EN ? A_BIST_BM : A_BM;
  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_write = b_men & (B_BIST_EN ? B_BIST_WEN : B_WEN);
  assign b_read = b_men & (B_BIST_EN ? B_BIST_REN : B_REN);
  assign b_addr = B_BIST_EN ? B_BIST_ADDR : B_ADDR;
  assign b_din = B_BIST_EN ? B_BIST_DIN : B_DIN;
  assign b_bm = B_BIST_EN ? B_BIST_BM : B_BM;

  // output latches
  always_ff @(posedge A_CLK) begin
    if (a_read) a_hold <= a_word;
  end

  always_ff @(posedge B_CLK) begin
    if (b_read) b_hold <= b_word;
  end

  assign A_DOUT = a_hold;
  assign B_DOUT = b_hold;

endmodule

module macro_word (
  output logic [31:0] word
);
endmodule
