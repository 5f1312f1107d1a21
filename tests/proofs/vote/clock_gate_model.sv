// The clock gate as the vote proofs see it. The proof engines take one clock,
// so the gated units are clocked at every edge and the enable is left unused.
module rrf_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
