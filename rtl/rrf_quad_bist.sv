// March C- engine for the three macros of a partition, driven through their BIST
// pins, with two masked-write elements after it that test the half-word masks.
// All three macros run at once on a solid background, first writing on port A
// and reading on port B, then with the ports swapped. In a read-write element a
// word gets its read and then its write before the next word is read, so a write
// that disturbs a neighbour is seen by that neighbour's read. The compare takes
// the word the wrapper captures one edge after the read.
module rrf_quad_bist (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        start,
  output logic                        active,
  output logic                        done,
  output logic [2:0]                  fail,
  output rrf_pkg::bist_port_t [2:0]   ram_bist,
  input  logic [2:0][31:0]            ram_a_rdata,
  input  logic [2:0][31:0]            ram_b_rdata
);

  import rrf_pkg::*;

  typedef enum logic [2:0] {
    IDLE,
    PREPARE,
    ENABLE,
    RUN,
    DRAIN,
    CLOSE,
    FINISH
  } state_t;

  // Elements of one pass, in order. The last three write ones through the low
  // half mask alone and zeros through the high one alone, so a mask bit stuck
  // at write-enabled changes a half that must keep its value.
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0_W1_LOW = 3'd5;
  localparam logic [2:0] UP_RLOW_W0_HIGH = 3'd6;
  localparam logic [2:0] UP_RLOW = 3'd7;

  // cycles from active to BIST_EN, so the functional ports are idle by then
  localparam logic [1:0] PREPARE_CYCLES = 2'd3;

  state_t     state;
  logic [1:0] wait_count;
  logic       bist_en;

  // step counters
  logic       swapped;
  logic [2:0] element;
  logic [8:0] index;
  logic       write_phase;

  logic       step;
  logic       has_read;
  logic       has_write;
  logic       read_write;
  logic       word_done;
  logic       last_index;
  logic       last_element;
  logic       down;
  logic [8:0] step_addr;
  logic       step_read;
  logic       step_write;
  logic [1:0] step_expect;
  logic       step_value;
  logic [1:0] step_mask;

  // BIST pins, shared by the three macros
  logic       a_men;
  logic       a_wen;
  logic       a_ren;
  logic       b_men;
  logic       b_wen;
  logic       b_ren;
  logic [8:0] address;
  logic       write_value;
  logic [1:0] write_mask;

  logic       a_read_next;
  logic       a_write_next;
  logic       b_read_next;
  logic       b_write_next;

  // compare pipeline, stage 1 at the pins, stage 3 with the captured word
  logic [3:1]      check_valid;
  logic [3:1][1:0] check_expect;
  logic [3:2]      check_on_a;
  logic [2:0]      mismatch;

  // step decode
  assign step = (state == RUN);
  assign has_read = (element != UP_W0);
  assign has_write = (element != UP_RLOW);
  assign read_write = has_read & has_write;
  assign word_done = write_phase | ~read_write;
  assign last_index = (index == 9'd511);
  assign last_element = (element == UP_RLOW);
  assign down = (element == DOWN_R0_W1) | (element == DOWN_R1_W0);
  assign step_addr = index ^ {9{down}};
  assign step_read = step & has_read & ~write_phase;
  assign step_write = step & has_write & (write_phase | ~has_read);
  assign step_value = (element == UP_R0_W1) | (element == DOWN_R0_W1) | (element == UP_R0_W1_LOW);

  // expected word and write mask, high half in bit 1
  assign step_expect[1] = (element == UP_R1_W0) | (element == DOWN_R1_W0);
  assign step_expect[0] = step_expect[1] | (element == UP_RLOW_W0_HIGH) | (element == UP_RLOW);
  assign step_mask[1] = (element != UP_R0_W1_LOW);
  assign step_mask[0] = (element != UP_RLOW_W0_HIGH);

  // sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      wait_count <= 2'd0;
      active <= 1'b0;
      done <= 1'b0;
      bist_en <= 1'b0;
      swapped <= 1'b0;
      element <= UP_W0;
      index <= 9'd0;
      write_phase <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= PREPARE;
            wait_count <= PREPARE_CYCLES;
            active <= 1'b1;
            swapped <= 1'b0;
            element <= UP_W0;
            index <= 9'd0;
            write_phase <= 1'b0;
          end
        end

        PREPARE: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= ENABLE;
            bist_en <= 1'b1;
          end
        end

        ENABLE: begin
          state <= RUN;
        end

        // The element counter wraps from the last element to the first, which
        // starts the pass with the ports swapped.
        RUN: begin
          write_phase <= read_write & ~write_phase;
          if (word_done) begin
            index <= index + 9'd1;
            if (last_index) begin
              element <= element + 3'd1;
              if (last_element) begin
                swapped <= 1'b1;
                if (swapped) begin
                  state <= DRAIN;
                  wait_count <= 2'd1;
                end
              end
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count - 2'd1;
          if (wait_count == 2'd0) begin
            state <= CLOSE;
            bist_en <= 1'b0;
          end
        end

        CLOSE: begin
          state <= FINISH;
          done <= 1'b1;
        end

        // active stays up through the done cycle, so the gated clock clears done
        FINISH: begin
          state <= IDLE;
          done <= 1'b0;
          active <= 1'b0;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Pin registers. There is one access per cycle, so no edge carries a read
  // and a write, and a word is written an edge after its own read.
  assign a_read_next = step_read & swapped;
  assign b_read_next = step_read & ~swapped;
  assign a_write_next = step_write & ~swapped;
  assign b_write_next = step_write & swapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      b_men <= 1'b0;
      b_wen <= 1'b0;
      b_ren <= 1'b0;
      address <= 9'd0;
      write_value <= 1'b0;
      write_mask <= 2'b11;
    end else begin
      a_men <= a_read_next | a_write_next;
      a_wen <= a_write_next;
      a_ren <= a_read_next;
      b_men <= b_read_next | b_write_next;
      b_wen <= b_write_next;
      b_ren <= b_read_next;
      address <= step_addr;
      write_value <= step_value;
      write_mask <= step_mask;
    end
  end

  // solid background, one data bit and one mask pair for both ports
  always_comb begin
    for (int m = 0; m < 3; m++) begin
      ram_bist[m].en = bist_en;
      ram_bist[m].a_men = a_men;
      ram_bist[m].a_wen = a_wen;
      ram_bist[m].a_ren = a_ren;
      ram_bist[m].a_addr = address;
      ram_bist[m].a_pattern = {2{write_value}};
      ram_bist[m].a_half_mask = write_mask;
      ram_bist[m].b_men = b_men;
      ram_bist[m].b_wen = b_wen;
      ram_bist[m].b_ren = b_ren;
      ram_bist[m].b_addr = address;
      ram_bist[m].b_pattern = {2{write_value}};
      ram_bist[m].b_half_mask = write_mask;
    end
  end

  // compare pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 3'd0;
      check_expect <= 6'd0;
      check_on_a <= 2'd0;
    end else begin
      check_valid <= {check_valid[2:1], step_read};
      check_expect <= {check_expect[2:1], step_expect};
      check_on_a <= {check_on_a[2], a_ren};
    end
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      logic [31:0] word;
      word = check_on_a[3] ? ram_a_rdata[m] : ram_b_rdata[m];
      mismatch[m] = check_valid[3] & (word != {{16{check_expect[3][1]}}, {16{check_expect[3][0]}}});
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= 3'd0;
    end else if (state == IDLE && start) begin
      fail <= 3'd0;
    end else begin
      fail <= fail | mismatch;
    end
  end

endmodule
