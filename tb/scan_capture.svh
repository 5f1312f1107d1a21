// Scan capture sequence of the partition and top benches

localparam real PERIOD_NS = 40.0;

logic [FLOPS-1:0] load [PATTERNS];
logic [INPUT_BITS-1:0] inputs [PATTERNS];
logic [MACRO_BITS-1:0] macro_outputs [PATTERNS];
logic [FLOPS-1:0] expected [PATTERNS];
logic [FLOPS-1:0] unloaded [PATTERNS];

string folder;
int longest;
int chain_of [FLOPS];
int position_of [FLOPS];

`ifdef REFERENCE
`include "capture_rtl.svh"
`else
`include "capture_netlist.svh"
`endif

task automatic pulse_clock();
  #(PERIOD_NS / 2);
  clk = 1'b1;
  #(PERIOD_NS / 2);
  clk = 1'b0;
endtask

// The clock gates' latches are open while the clock is low, so scan_en falls
// half a period ahead of the capture edge and their enables come from the
// loaded state, as in function.
task automatic capture(int pattern);
  scan_en = 1'b0;
  apply_inputs(inputs[pattern]);
  deposit_macros(macro_outputs[pattern]);
  pulse_clock();
  scan_en = 1'b1;
  apply_inputs('0);
endtask

initial begin
  clk = 1'b0;
  rst_n = 1'b1;
  test_mode = 1'b1;
  scan_en = 1'b1;
  scan_in = '0;
  apply_inputs('0);

  if ($bits(dut.scan_in) != CHAINS || MAP_CHAINS != CHAINS) begin
    $fatal(1, "the netlist has %0d scan chains, the scan map %0d, the package %0d", $bits(dut.scan_in),
           MAP_CHAINS, CHAINS);
  end
  longest = 0;
  for (int chain = 0; chain < CHAINS; chain++) begin
    if (MAP_LENGTHS[chain] > longest) begin
      longest = MAP_LENGTHS[chain];
    end
    for (int position = 0; position < MAP_LENGTHS[chain]; position++) begin
      chain_of[MAP_OFFSETS[chain] + position] = chain;
      position_of[MAP_OFFSETS[chain] + position] = position;
    end
  end

  // pattern files from +patterns=FOLDER
  if (!$value$plusargs("patterns=%s", folder)) begin
    folder = ".";
  end
  $readmemh({folder, "/load.hex"}, load);
  $readmemh({folder, "/inputs.hex"}, inputs);
  $readmemh({folder, "/macros.hex"}, macro_outputs);
  for (int pattern = 0; pattern < PATTERNS; pattern++) begin
    if ($isunknown(load[pattern]) || $isunknown(inputs[pattern]) || $isunknown(macro_outputs[pattern])) begin
      $fatal(1, "pattern %0d is incomplete in the pattern files", pattern);
    end
  end

`ifdef REFERENCE
  // The RTL run deposits each pattern into the registers and writes their
  // next state, which the netlist run then compares with what it unloads.
  // A reset comes first, for the register bits that the layout does not hold.
  #(PERIOD_NS / 2);
  rst_n = 1'b0;
  #(PERIOD_NS / 2);
  rst_n = 1'b1;

  // every deposited bit must read back before the capture
  for (int pattern = 0; pattern < PATTERNS; pattern++) begin
    deposit_state(load[pattern]);
    #1;
    read_state(expected[pattern]);
    if (expected[pattern] !== load[pattern]) begin
      for (int index = 0; index < FLOPS; index++) begin
        if (expected[pattern][index] !== load[pattern][index]) begin
          $display("pattern %0d: %s reads %b after a deposit of %b", pattern, FLOP_NAMES[index],
                   expected[pattern][index], load[pattern][index]);
        end
      end
      $fatal(1, "the RTL does not hold the state of pattern %0d", pattern);
    end
    capture(pattern);
    read_state(expected[pattern]);
  end
  $writememh({folder, "/expected.hex"}, expected);
  $display("%0d patterns of %0d flops written", PATTERNS, FLOPS);
  $finish;
`else
  $readmemh({folder, "/expected.hex"}, expected);

  // Load pattern p while pattern p - 1 unloads. Position 0 is next to
  // scan_in, so the bit of position q goes in at shift longest - 1 - q.
  for (int pattern = 0; pattern <= PATTERNS; pattern++) begin
    for (int shift = 0; shift < longest; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position_in;
        int position_out;
        position_in = longest - 1 - shift;
        position_out = MAP_LENGTHS[chain] - 1 - shift;
        scan_in[chain] = (pattern < PATTERNS && position_in < MAP_LENGTHS[chain])
                         ? load[pattern][MAP_OFFSETS[chain] + position_in] : 1'b0;
        if (pattern > 0 && position_out >= 0) begin
          unloaded[pattern - 1][MAP_OFFSETS[chain] + position_out] = scan_out[chain];
        end
      end
      pulse_clock();
    end
    if (pattern < PATTERNS) begin
      capture(pattern);
    end
  end
  $writememh({folder, "/unloaded.hex"}, unloaded);

  // compare
  begin
    int failed;
    int wrong;
    int unknown;
    int shown;
    failed = 0;
    shown = 0;
    for (int pattern = 0; pattern < PATTERNS; pattern++) begin
      wrong = 0;
      unknown = 0;
      for (int index = 0; index < FLOPS; index++) begin
        if ($isunknown(expected[pattern][index])) begin
          unknown++;
        end
        if (unloaded[pattern][index] !== expected[pattern][index]) begin
          wrong++;
          if (shown < 20) begin
            shown++;
            $display("pattern %0d: chain %0d position %0d %s: %b, expected %b", pattern, chain_of[index],
                     position_of[index], FLOP_NAMES[index], unloaded[pattern][index], expected[pattern][index]);
          end
        end
      end
      if (wrong == 0 && unknown == 0) begin
        $display("pattern %0d: %0d flops, pass", pattern, FLOPS);
      end else begin
        failed++;
        $display("pattern %0d: %0d flops, %0d wrong, %0d unknown in the reference, FAIL", pattern, FLOPS,
                 wrong, unknown);
      end
    end
    $display("%0d passed, %0d failed", PATTERNS - failed, failed);
    if (failed > 0) begin
      $fatal(1, "scan capture failed on %0d of %0d patterns", failed, PATTERNS);
    end
  end
  $finish;
`endif
end
