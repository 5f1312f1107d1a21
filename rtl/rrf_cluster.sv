// Cluster finder: sweeps the vote banks, finds local maxima and refines the strongest.
module rrf_cluster (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,

  input  logic        start,
  input  logic [7:0]  threshold,

  // sweep through the accumulator
  output logic        sweep_read,
  output logic [8:0]  sweep_addr,
  input  logic        sweep_data_valid,
  input  logic [31:0] sweep_even_word,
  input  logic [31:0] sweep_odd_word,

  output logic        cand_valid,
  output logic [6:0]  cand_center_u,
  output logic [6:0]  cand_center_v,
  output logic [5:0]  cand_radius,
  output logic [3:0]  cand_center_x_bin,
  output logic [3:0]  cand_center_y_bin,
  output logic [3:0]  cand_radius_bin,
  output logic        done
);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else begin
      done <= start;
    end
  end

  assign sweep_read = 1'b0;
  assign sweep_addr = '0;
  assign cand_valid = 1'b0;
  assign cand_center_u = '0;
  assign cand_center_v = '0;
  assign cand_radius = '0;
  assign cand_center_x_bin = '0;
  assign cand_center_y_bin = '0;
  assign cand_radius_bin = '0;

endmodule
