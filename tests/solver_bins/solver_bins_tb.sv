// The circle solver alone, against the reference model's exact bins.
//
// Reads one triplet a line from +triplets=FILE (six hex fields: u and v of
// the first, second and third hit in local pixels), offers one a cycle to
// rrf_circle_solver at RECIP_BITS, and writes one line a triplet to
// +votes=FILE: "1 cx cy k" for a vote, "0" for a drop. model/solver_bins.py
// writes the triplets and compares the votes with the model.
//
// A triplet's vote is on the outputs a fixed number of edges after the edge
// that takes it. The bench measures that delay first, on a triplet that votes
// (hits at (30,30), (38,30) and (30,38), center (34,34)), and stops if no vote
// comes within 32 edges.
module solver_bins_tb #(
  parameter int RECIP_BITS = 10
);
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic triplet_valid = 1'b0;
  rrf_pkg::local_hit_t hit0 = '0;
  rrf_pkg::local_hit_t hit1 = '0;
  rrf_pkg::local_hit_t hit2 = '0;
  logic vote_valid;
  logic [3:0] vote_center_x;
  logic [3:0] vote_center_y;
  logic [3:0] vote_radius;
  logic busy;

  rrf_circle_solver #(.RECIP_BITS(RECIP_BITS)) dut (
    .clk(clk), .rst_n(rst_n), .flush(1'b0),
    .triplet_valid(triplet_valid), .triplet_hit0(hit0), .triplet_hit1(hit1), .triplet_hit2(hit2),
    .vote_valid(vote_valid), .vote_center_x(vote_center_x), .vote_center_y(vote_center_y),
    .vote_radius(vote_radius), .busy(busy)
  );

  always #5 clk = ~clk;

  longint edges = 0;
  always @(posedge clk) edges <= edges + 1;

  string triplet_path;
  string vote_path;
  int triplet_file;
  int vote_file;
  int delay;
  int fields;
  int u0, v0, u1, v1, u2, v2;
  longint taken[$];
  longint offered;
  longint written;
  bit more;

  function automatic rrf_pkg::local_hit_t hit(input int u, input int v);
    rrf_pkg::local_hit_t value;
    value.u = 7'(u);
    value.v = 7'(v);
    return value;
  endfunction

  initial begin
    if (!$value$plusargs("triplets=%s", triplet_path) || !$value$plusargs("votes=%s", vote_path)) begin
      $fatal(1, "solver_bins_tb needs +triplets=FILE and +votes=FILE");
    end
    triplet_file = $fopen(triplet_path, "r");
    if (triplet_file == 0) $fatal(1, "cannot read %s", triplet_path);
    vote_file = $fopen(vote_path, "w");
    if (vote_file == 0) $fatal(1, "cannot write %s", vote_path);
    repeat (4) @(posedge clk);
    #1 rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // delay of one vote, in edges after the edge that takes the triplet
    #1;
    triplet_valid = 1'b1;
    hit0 = hit(30, 30);
    hit1 = hit(38, 30);
    hit2 = hit(30, 38);
    @(posedge clk);
    #1 triplet_valid = 1'b0;
    delay = 0;
    while (vote_valid !== 1'b1 && delay < 32) begin
      @(posedge clk);
      #1 delay++;
    end
    if (vote_valid !== 1'b1) $fatal(1, "no vote within 32 edges of the calibration triplet");
    $display("solver_bins_tb: RECIP_BITS %0d, a vote %0d edges after the edge that takes its triplet",
             RECIP_BITS, delay);
    repeat (4) @(posedge clk);
    #1;

    // One triplet a cycle. Between two edges the next triplet goes on the
    // inputs and the vote of the triplet taken `delay` edges ago is read.
    offered = 0;
    written = 0;
    more = 1'b1;
    while (more || taken.size() > 0) begin
      if (taken.size() > 0 && taken[0] + delay == edges) begin
        void'(taken.pop_front());
        if (vote_valid === 1'b1) begin
          $fdisplay(vote_file, "1 %0d %0d %0d", vote_center_x, vote_center_y, vote_radius);
        end else if (vote_valid === 1'b0) begin
          $fdisplay(vote_file, "0");
        end else begin
          $fatal(1, "vote_valid unknown for triplet %0d", written + 1);
        end
        written++;
      end else if (vote_valid !== 1'b0) begin
        $fatal(1, "a vote at edge %0d that no triplet is due for", edges);
      end
      triplet_valid = 1'b0;
      if (more) begin
        fields = $fscanf(triplet_file, "%h %h %h %h %h %h\n", u0, v0, u1, v1, u2, v2);
        if (fields == 6) begin
          triplet_valid = 1'b1;
          hit0 = hit(u0, v0);
          hit1 = hit(u1, v1);
          hit2 = hit(u2, v2);
          offered++;
          // taken at the next edge, whose number the counter shows after it
          taken.push_back(edges + 1);
        end else begin
          if (fields > 0) $fatal(1, "line %0d of %s: %0d fields, expected 6", offered + 1, triplet_path, fields);
          more = 1'b0;
        end
      end
      @(posedge clk);
      #1;
    end
    $fclose(vote_file);
    $display("solver_bins_tb: %0d triplets offered, %0d lines written", offered, written);
    $finish;
  end
endmodule
