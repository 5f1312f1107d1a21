// Candidate port of one partition, read at its pins. window_broken rises when
// a candidate is offered from the third cycle after bist_start until in_valid
// next rises. cleared_broken rises when cleared is low after a candidate was
// offered outside the three cycles that begin with bist_start, with no
// bist_start since. Neither rises while rst_n is low, and rst_n low ends both.
module offer_watch (
  input  logic clk,
  input  logic rst_n,
  input  logic bist_start,
  input  logic in_valid,
  input  logic cand_valid,
  input  logic cleared,
  output logic window_broken,
  output logic cleared_broken
);

  logic [1:0] started = 2'b00;
  logic       quiet = 1'b0;
  logic       offered = 1'b0;
  logic       starting;

  assign starting = bist_start | started[0] | started[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 2'b00;
      quiet <= 1'b0;
      offered <= 1'b0;
    end else begin
      started <= {started[0], bist_start};
      quiet <= bist_start | (quiet & ~in_valid);
      offered <= ~bist_start & (offered | (cand_valid & ~starting));
    end
  end

  assign window_broken = rst_n & quiet & ~started[0] & ~started[1] & cand_valid;
  assign cleared_broken = rst_n & offered & ~cleared;

endmodule
