// The two-port macro as the miters see it. Its BIST multiplexer picks the
// functional or the BIST pins, and a port acts on an edge only with MEN high,
// writing data under the mask with WEN and reading with REN, as the kit's
// model does. The array behind it is cut out: macro_access takes what an
// access uses, which the miter compares, and gives back read data that the
// miter feeds to both designs alike.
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
  logic        a_wen;
  logic        a_ren;
  logic [8:0]  a_addr;
  logic [31:0] a_din;
  logic [31:0] a_bm;
  logic        b_men;
  logic        b_wen;
  logic        b_ren;
  logic [8:0]  b_addr;
  logic [31:0] b_din;
  logic [31:0] b_bm;

  // BIST multiplexer
  assign a_men = A_BIST_EN ? A_BIST_MEN : A_MEN;
  assign a_wen = a_men & (A_BIST_EN ? A_BIST_WEN : A_WEN);
  assign a_ren = a_men & (A_BIST_EN ? A_BIST_REN : A_REN);
  assign a_addr = (a_wen | a_ren) ? (A_BIST_EN ? A_BIST_ADDR : A_ADDR) : 9'd0;
  assign a_din = a_wen ? (A_BIST_EN ? A_BIST_DIN : A_DIN) : 32'd0;
  assign a_bm = a_wen ? (A_BIST_EN ? A_BIST_BM : A_BM) : 32'd0;
  assign b_men = B_BIST_EN ? B_BIST_MEN : B_MEN;
  assign b_wen = b_men & (B_BIST_EN ? B_BIST_WEN : B_WEN);
  assign b_ren = b_men & (B_BIST_EN ? B_BIST_REN : B_REN);
  assign b_addr = (b_wen | b_ren) ? (B_BIST_EN ? B_BIST_ADDR : B_ADDR) : 9'd0;
  assign b_din = b_wen ? (B_BIST_EN ? B_BIST_DIN : B_DIN) : 32'd0;
  assign b_bm = b_wen ? (B_BIST_EN ? B_BIST_BM : B_BM) : 32'd0;

  macro_access u_access (
    .a_wen(a_wen), .a_ren(a_ren), .a_addr(a_addr), .a_din(a_din), .a_bm(a_bm), .a_dout(A_DOUT),
    .b_wen(b_wen), .b_ren(b_ren), .b_addr(b_addr), .b_din(b_din), .b_bm(b_bm), .b_dout(B_DOUT)
  );

endmodule

(* blackbox *)
module macro_access (
  input  logic        a_wen,
  input  logic        a_ren,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,
  input  logic [31:0] a_bm,
  output logic [31:0] a_dout,
  input  logic        b_wen,
  input  logic        b_ren,
  input  logic [8:0]  b_addr,
  input  logic [31:0] b_din,
  input  logic [31:0] b_bm,
  output logic [31:0] b_dout
);
endmodule
