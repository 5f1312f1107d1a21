// Register port, control, status and event counters.
module rrf_regs (
  input  logic        clk,
  input  logic        rst_n,

  // register port
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic [31:0] reg_rdata,
  output logic        reg_ack,

  // control
  output logic [7:0]  threshold,
  output logic        bist_start,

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
  input  logic [3:0]  quad_hit_dropped
);

  assign reg_rdata = '0;
  assign reg_ack = 1'b0;
  assign threshold = rrf_pkg::THRESHOLD_RESET;
  assign bist_start = 1'b0;

endmodule
