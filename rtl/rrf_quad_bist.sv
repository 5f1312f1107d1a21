// March C- engine for the three macros of a partition, driven through their BIST
// pins. The algorithm runs on all three macros at once with a solid background,
// first writing on port A and reading on port B, then with the ports swapped.
// One address is stepped per cycle, each write follows its read a cycle later,
// and the compare takes the word the wrapper captures one edge after the read.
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

  // March elements in order
  localparam logic [2:0] UP_W0 = 3'd0;
  localparam logic [2:0] UP_R0_W1 = 3'd1;
  localparam logic [2:0] UP_R1_W0 = 3'd2;
  localparam logic [2:0] DOWN_R0_W1 = 3'd3;
  localparam logic [2:0] DOWN_R1_W0 = 3'd4;
  localparam logic [2:0] UP_R0 = 3'd5;

  // cycles from active to BIST_EN, so the functional ports are idle by then
  localparam logic [1:0] PREPARE_CYCLES = 2'd3;

  state_t     state;
  logic [1:0] wait_count;
  logic       bist_en;

  // step counters
  logic       swapped;
  logic [2:0] element;
  logic [8:0] index;
  logic       bubble;

  logic       step;
  logic       last_index;
  logic       last_element;
  logic       down;
  logic [8:0] step_addr;
  logic       step_read;
  logic       step_write;
  logic       step_expect;
  logic       step_value;
  logic [2:0] next_element;

  // write held back one cycle behind its read
  logic       pending_write;
  logic [8:0] pending_addr;
  logic       pending_value;
  logic       pending_swapped;
  logic       write_value;

  // BIST pins, shared by the three macros
  logic       a_men;
  logic       a_wen;
  logic       a_ren;
  logic [8:0] a_addr;
  logic [1:0] a_pattern;
  logic       b_men;
  logic       b_wen;
  logic       b_ren;
  logic [8:0] b_addr;
  logic [1:0] b_pattern;

  logic       a_read_next;
  logic       a_write_next;
  logic       b_read_next;
  logic       b_write_next;

  // compare pipeline, stage 1 at the pins, stage 3 with the captured word
  logic [3:1] check_valid;
  logic [3:1] check_expect;
  logic [3:2] check_on_a;
  logic [2:0] mismatch;

  // step decode
  assign step = (state == RUN) & ~bubble;
  assign last_index = (index == 9'd511);
  assign last_element = (element == UP_R0);
  assign down = (element == DOWN_R0_W1) | (element == DOWN_R1_W0);
  assign step_addr = index ^ {9{down}};
  assign step_read = step & (element != UP_W0);
  assign step_write = step & (element != UP_R0);
  assign step_expect = (element == UP_R1_W0) | (element == DOWN_R1_W0);
  assign step_value = (element == UP_R0_W1) | (element == DOWN_R0_W1);
  assign next_element = last_element ? UP_W0 : element + 3'd1;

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
      bubble <= 1'b0;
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
            bubble <= 1'b0;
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

        // An element that turns the address direction starts one cycle late,
        // because its first read would meet the last write of the element before.
        RUN: begin
          if (bubble) begin
            bubble <= 1'b0;
          end else begin
            index <= index + 9'd1;
            if (last_index) begin
              element <= next_element;
              bubble <= (next_element == DOWN_R0_W1) | (next_element == UP_R0);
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

  // write pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_write <= 1'b0;
      pending_addr <= 9'd0;
      pending_value <= 1'b0;
      pending_swapped <= 1'b0;
    end else begin
      pending_write <= step_write;
      pending_addr <= step_addr;
      pending_value <= step_value;
      pending_swapped <= swapped;
    end
  end

  // Pin registers. A port never gets a read and a write in one cycle, because
  // the ports swap roles only between the read-only and the write-only element.
  assign a_read_next = step_read & swapped;
  assign b_read_next = step_read & ~swapped;
  assign a_write_next = pending_write & ~pending_swapped;
  assign b_write_next = pending_write & pending_swapped;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      a_men <= 1'b0;
      a_wen <= 1'b0;
      a_ren <= 1'b0;
      a_addr <= 9'd0;
      b_men <= 1'b0;
      b_wen <= 1'b0;
      b_ren <= 1'b0;
      b_addr <= 9'd0;
      write_value <= 1'b0;
    end else begin
      a_men <= a_read_next | a_write_next;
      a_wen <= a_write_next;
      a_ren <= a_read_next;
      a_addr <= a_read_next ? step_addr : pending_addr;
      b_men <= b_read_next | b_write_next;
      b_wen <= b_write_next;
      b_ren <= b_read_next;
      b_addr <= b_read_next ? step_addr : pending_addr;
      write_value <= pending_value;
    end
  end

  // solid background, one data bit for both ports
  assign a_pattern = {2{write_value}};
  assign b_pattern = {2{write_value}};

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      ram_bist[m].en = bist_en;
      ram_bist[m].a_men = a_men;
      ram_bist[m].a_wen = a_wen;
      ram_bist[m].a_ren = a_ren;
      ram_bist[m].a_addr = a_addr;
      ram_bist[m].a_pattern = a_pattern;
      ram_bist[m].b_men = b_men;
      ram_bist[m].b_wen = b_wen;
      ram_bist[m].b_ren = b_ren;
      ram_bist[m].b_addr = b_addr;
      ram_bist[m].b_pattern = b_pattern;
    end
  end

  // compare pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_valid <= 3'd0;
      check_expect <= 3'd0;
      check_on_a <= 2'd0;
    end else begin
      check_valid <= {check_valid[2:1], step_read};
      check_expect <= {check_expect[2:1], step_expect};
      check_on_a <= {check_on_a[2], pending_swapped};
    end
  end

  always_comb begin
    for (int m = 0; m < 3; m++) begin
      logic [31:0] word;
      word = check_on_a[3] ? ram_a_rdata[m] : ram_b_rdata[m];
      mismatch[m] = check_valid[3] & (word != {32{check_expect[3]}});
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
