// Core-wide BIST sequence. A start first stops the input at an event boundary
// and lets the output finish a half-sent event, then flushes the distributor and
// sorter and starts the four partition engines in the same cycle. We then wait
// for every partition to report done after its clearing pass and collect the
// twelve fail bits.
module rrf_bist_ctrl (
  input  logic        clk,
  input  logic        rst_n,

  // register side
  input  logic        start,
  input  logic        request,
  output logic        busy,
  output logic        done,
  output logic [11:0] fail,
  output logic        core_ready,

  // distributor and sorter
  output logic        drain,
  input  logic        drained,
  output logic        hold,
  input  logic        at_boundary,
  output logic        flush,

  // partitions, index q (bits 3q + m for the fail vector)
  output logic        quad_bist_start,
  input  logic [3:0]  quad_bist_done,
  input  logic [11:0] quad_bist_fail,
  input  logic [3:0]  quad_cleared
);

  typedef enum logic [1:0] {
    IDLE,
    DRAIN,
    WAIT_LOW,
    WAIT_DONE
  } state_t;

  state_t      state;
  logic [3:0]  bist_done_q;
  logic [11:0] bist_fail_q;
  logic [3:0]  cleared_q;
  logic        quiet;

  // partition outputs cross the partition boundary, so they are registered first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_done_q <= 4'd0;
      bist_fail_q <= 12'd0;
      cleared_q <= 4'd0;
    end else begin
      bist_done_q <= quad_bist_done;
      bist_fail_q <= quad_bist_fail;
      cleared_q <= quad_cleared;
    end
  end

  // The flush also waits for the clearing pass after reset, so a start that
  // comes early never cuts into it.
  assign quiet = drained & at_boundary & (&cleared_q);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      busy <= 1'b0;
      done <= 1'b0;
      fail <= 12'd0;
      flush <= 1'b0;
    end else begin
      flush <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= DRAIN;
            busy <= 1'b1;
            done <= 1'b0;
            fail <= 12'd0;
          end
        end

        DRAIN: begin
          if (quiet) begin
            state <= WAIT_LOW;
            flush <= 1'b1;
          end
        end

        // done of the previous run is still seen for a few cycles
        WAIT_LOW: begin
          if (bist_done_q == 4'd0) begin
            state <= WAIT_DONE;
          end
        end

        WAIT_DONE: begin
          if (&bist_done_q) begin
            state <= IDLE;
            busy <= 1'b0;
            done <= 1'b1;
            fail <= bist_fail_q;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // The input stops from the edge that accepts the start, two edges ahead of
  // busy, so no word is taken after it. Hold spans the run, as busy does.
  assign drain = busy | start | request;
  assign hold = busy;
  assign quad_bist_start = flush;
  assign core_ready = (&cleared_q) & ~busy;

endmodule
