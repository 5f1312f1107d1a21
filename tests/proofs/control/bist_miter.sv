// BIST engine against its mutant copy on the same inputs. A macro only takes
// its BIST pins while BIST_EN is high, and of those only what an access uses,
// so the pins are compared as the macro takes them.
module bist_miter (
  output logic           mismatch,
  input logic            clk,
  input logic            rst_n,
  input logic            start,
  input logic [2:0][31:0] ram_a_rdata,
  input logic [2:0][31:0] ram_b_rdata
);

  import rrf_pkg::*;

  logic             gold_active;
  logic             gold_done;
  logic [2:0]       gold_fail;
  bist_port_t [2:0] gold_pins;
  logic             gate_active;
  logic             gate_done;
  logic [2:0]       gate_fail;
  bist_port_t [2:0] gate_pins;

  rrf_quad_bist gold (
    .clk(clk), .rst_n(rst_n), .start(start),
    .active(gold_active), .done(gold_done), .fail(gold_fail), .ram_bist(gold_pins),
    .ram_a_rdata(ram_a_rdata), .ram_b_rdata(ram_b_rdata)
  );

  rrf_quad_bist_mutant gate (
    .clk(clk), .rst_n(rst_n), .start(start),
    .active(gate_active), .done(gate_done), .fail(gate_fail), .ram_bist(gate_pins),
    .ram_a_rdata(ram_a_rdata), .ram_b_rdata(ram_b_rdata)
  );

  // pins as the macro's BIST multiplexer and ports take them
  function automatic logic [32:0] taken(bist_port_t pins);
    logic [32:0] word;
    word = '0;
    word[0] = pins.en;
    if (pins.en) begin
      word[1] = pins.a_men;
      if (pins.a_men) word[12:2] = {pins.a_wen, pins.a_ren, pins.a_addr};
      if (pins.a_men && pins.a_wen) word[16:13] = {pins.a_pattern, pins.a_half_mask};
      word[17] = pins.b_men;
      if (pins.b_men) word[28:18] = {pins.b_wen, pins.b_ren, pins.b_addr};
      if (pins.b_men && pins.b_wen) word[32:29] = {pins.b_pattern, pins.b_half_mask};
    end
    return word;
  endfunction

  always_comb begin
    mismatch = (gold_active != gate_active) | (gold_done != gate_done) | (gold_fail != gate_fail);
    for (int m = 0; m < 3; m++) begin
      mismatch = mismatch | (taken(gold_pins[m]) != taken(gate_pins[m]));
    end
  end

endmodule
