package rrf_pkg;

  // scan chains per level, fixed from the first synthesis
  localparam int QUAD_SCAN_CHAINS = 11;
  localparam int TOP_SCAN_CHAINS = 10;
  localparam int SCAN_CHAINS = TOP_SCAN_CHAINS + 4 * QUAD_SCAN_CHAINS;

  // local grid of one partition
  localparam int CELL_COLS = 9;
  localparam int CELLS = 81;
  localparam int CELL_HITS = 4;

  // vote space
  localparam int CENTER_BINS = 16;
  localparam int RADIUS_BINS = 16;
  localparam int RADIUS_MIN = 4;
  localparam int RADIUS_BIN_WIDTH = 2;
  localparam int MAX_CANDIDATES = 8;

  localparam logic [7:0] THRESHOLD_RESET = 8'd8;

  // a hit in local coordinates
  typedef struct packed {
    logic [6:0] v;
    logic [6:0] u;
  } local_hit_t;

  // distributor to partition, one beat
  typedef struct packed {
    logic       last;
    local_hit_t hit;
  } quad_in_t;

  // partition to sorter, one beat
  typedef struct packed {
    logic       last;
    logic [3:0] center_x_bin;
    logic [3:0] center_y_bin;
    logic [3:0] radius_bin;
    logic [7:0] count;
    logic [5:0] radius;
    logic [6:0] center_v;
    logic [6:0] center_u;
  } quad_cand_t;

  // functional port of a memory wrapper
  typedef struct packed {
    logic        men;
    logic        wen;
    logic        ren;
    logic [8:0]  addr;
    logic [31:0] din;
    logic [1:0]  half_mask;
  } sram_port_t;

  // BIST pins of a memory wrapper
  typedef struct packed {
    logic       en;
    logic       a_men;
    logic       a_wen;
    logic       a_ren;
    logic [8:0] a_addr;
    logic [1:0] a_pattern;
    logic [1:0] a_half_mask;
    logic       b_men;
    logic       b_wen;
    logic       b_ren;
    logic [8:0] b_addr;
    logic [1:0] b_pattern;
    logic [1:0] b_half_mask;
  } bist_port_t;

  // ring record at the output
  typedef struct packed {
    logic       last;
    logic       dropped;
    logic       empty;
    logic       more;
    logic [7:0] count;
    logic [5:0] radius;
    logic [6:0] center_y;
    logic [6:0] center_x;
  } ring_record_t;

  // register map, word addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_THRESHOLD = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h03;
  localparam logic [7:0] REG_BIST_FAIL = 8'h04;
  localparam logic [7:0] REG_EVENTS_IN = 8'h05;
  localparam logic [7:0] REG_EVENTS_OUT = 8'h06;
  localparam logic [7:0] REG_RINGS_OUT = 8'h07;
  localparam logic [7:0] REG_HITS_IN = 8'h08;
  localparam logic [7:0] REG_HITS_MASKED = 8'h09;
  localparam logic [7:0] REG_HITS_DROPPED = 8'h0A;
  localparam logic [7:0] REG_EVENTS_FLUSHED = 8'h0B;
  localparam logic [7:0] REG_PROTOCOL_ERRORS = 8'h0C;
  localparam logic [7:0] REG_TRIPLETS = 8'h0D;
  localparam logic [7:0] REG_VOTE_CYCLES = 8'h0E;

  // ID [7:0] is the revision: 0x01 for releases 1.0 and 1.1, 0x02 for
  // releases 1.2 and 1.3, 0x03 from release 1.4.
  localparam logic [31:0] CORE_ID = 32'h5252_4603;

endpackage
