// Register port, control, status and event counters.
module rrf_regs (
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] reg_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // control
  output logic [7:0]  threshold,
  output logic        bist_start,
  output logic        bist_request,

  // status from the BIST controller
  input  logic        bist_busy,
  input  logic        bist_done,
  input  logic [11:0] bist_fail,
  input  logic        core_ready,

  // counter increments from the distributor
  input  logic        event_accepted,
  input  logic [1:0]  hits_accepted,
  input  logic [1:0]  hits_masked,
  input  logic        protocol_error,

  // counter increments from the sorter
  input  logic        event_closed,
  input  logic        ring_record_sent,
  input  logic        dropped_record_sent,

  // hit_dropped of each partition, index q
  input  logic [3:0]  quad_hit_dropped,
  input  logic [3:0]  quad_triplet_issued,
  input  logic [3:0]  quad_vote_done
);

  import rrf_pkg::*;

  logic        accept;
  logic        write;
  logic        read;
  logic [31:0] status;
  logic [31:0] read_word;

  logic [31:0] events_in;
  logic [31:0] events_out;
  logic [31:0] rings_out;
  logic [31:0] hits_in;
  logic [31:0] hits_masked_count;
  logic [31:0] hits_dropped_count;
  logic [31:0] events_flushed;
  logic [31:0] protocol_errors;
  logic [31:0] triplets;
  logic [31:0] vote_cycles;
  logic [3:0]  triplet_q;
  logic [3:0]  vote_done_q;
  logic [3:0]  first_triplet;
  logic [3:0][15:0] since_triplet;
  logic [3:0][15:0] phase_step;
  logic [2:0]  triplet_count_q;
  logic [17:0] phase_sum;

  logic [3:0]  hit_dropped_q;
  logic [2:0]  hit_dropped_sum;

  // request handshake
  assign accept = reg_req & ~reg_ack;
  assign write = accept & reg_we;
  assign read = accept & ~reg_we;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_ack <= 1'b0;
    end else begin
      reg_ack <= accept;
    end
  end

  // read data
  assign status = {28'd0, core_ready, |bist_fail, bist_done, bist_busy};

  always_comb begin
    case (reg_addr)
      REG_ID: read_word = CORE_ID;
      REG_THRESHOLD: read_word = {24'd0, threshold};
      REG_STATUS: read_word = status;
      REG_BIST_FAIL: read_word = {20'd0, bist_fail};
      REG_EVENTS_IN: read_word = events_in;
      REG_EVENTS_OUT: read_word = events_out;
      REG_RINGS_OUT: read_word = rings_out;
      REG_HITS_IN: read_word = hits_in;
      REG_HITS_MASKED: read_word = hits_masked_count;
      REG_HITS_DROPPED: read_word = hits_dropped_count;
      REG_EVENTS_FLUSHED: read_word = events_flushed;
      REG_PROTOCOL_ERRORS: read_word = protocol_errors;
      REG_TRIPLETS: read_word = triplets;
      REG_VOTE_CYCLES: read_word = vote_cycles;
      default: read_word = 32'd0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reg_rdata <= 32'd0;
    end else if (read) begin
      reg_rdata <= read_word;
    end else begin
      reg_rdata <= 32'd0;
    end
  end

  // control and threshold
  assign bist_request = write & (reg_addr == REG_CONTROL) & reg_wdata[0] & ~bist_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      threshold <= THRESHOLD_RESET;
      bist_start <= 1'b0;
    end else begin
      if (write && reg_addr == REG_THRESHOLD) begin
        threshold <= reg_wdata[7:0];
      end
      bist_start <= bist_request;
    end
  end

  // partition pulses cross the partition boundary, so they are registered first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hit_dropped_q <= 4'd0;
    end else begin
      hit_dropped_q <= quad_hit_dropped;
    end
  end

  // voting-phase meter
  // Each partition's phase runs from its first triplet of an event to its
  // last. At every triplet we add the cycles since the one before, or 1 for
  // the first of an event, so the sum is last minus first plus one.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triplet_q <= 4'd0;
      vote_done_q <= 4'd0;
    end else begin
      triplet_q <= quad_triplet_issued;
      vote_done_q <= quad_vote_done;
    end
  end

  for (genvar quad = 0; quad < 4; quad++) begin : g_meter
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        first_triplet[quad] <= 1'b1;
        since_triplet[quad] <= 16'd1;
        phase_step[quad] <= 16'd0;
      end else begin
        if (vote_done_q[quad]) begin
          first_triplet[quad] <= 1'b1;
        end else if (triplet_q[quad]) begin
          first_triplet[quad] <= 1'b0;
        end
        if (triplet_q[quad]) begin
          since_triplet[quad] <= 16'd1;
        end else if (since_triplet[quad] != 16'hffff) begin
          since_triplet[quad] <= since_triplet[quad] + 16'd1;
        end
        if (!triplet_q[quad]) begin
          phase_step[quad] <= 16'd0;
        end else if (first_triplet[quad]) begin
          phase_step[quad] <= 16'd1;
        end else begin
          phase_step[quad] <= since_triplet[quad];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      triplet_count_q <= 3'd0;
      phase_sum <= 18'd0;
    end else begin
      triplet_count_q <= 3'(triplet_q[0]) + 3'(triplet_q[1]) + 3'(triplet_q[2]) + 3'(triplet_q[3]);
      phase_sum <= 18'(phase_step[0]) + 18'(phase_step[1]) + 18'(phase_step[2]) + 18'(phase_step[3]);
    end
  end

  assign hit_dropped_sum = 3'(hit_dropped_q[0]) + 3'(hit_dropped_q[1]) + 3'(hit_dropped_q[2]) + 3'(hit_dropped_q[3]);

  // counters
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events_in <= 32'd0;
      events_out <= 32'd0;
      rings_out <= 32'd0;
      hits_in <= 32'd0;
      hits_masked_count <= 32'd0;
      hits_dropped_count <= 32'd0;
      events_flushed <= 32'd0;
      protocol_errors <= 32'd0;
      triplets <= 32'd0;
      vote_cycles <= 32'd0;
    end else begin
      events_in <= events_in + 32'(event_accepted);
      events_out <= events_out + 32'(event_closed);
      rings_out <= rings_out + 32'(ring_record_sent);
      hits_in <= hits_in + 32'(hits_accepted);
      hits_masked_count <= hits_masked_count + 32'(hits_masked);
      hits_dropped_count <= hits_dropped_count + 32'(hit_dropped_sum);
      events_flushed <= events_flushed + 32'(dropped_record_sent);
      protocol_errors <= protocol_errors + 32'(protocol_error);
      triplets <= triplets + 32'(triplet_count_q);
      vote_cycles <= vote_cycles + 32'(phase_sum);
    end
  end

endmodule
