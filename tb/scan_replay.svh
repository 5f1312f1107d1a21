// Replay of an exported pattern file on a layout netlist, as a tester runs it

localparam real PERIOD_NS = 40.0;
localparam int MAX_PATTERNS = 4096;

string pattern_file;
int shifts;
int patterns;
string loads [MAX_PATTERNS][CHAINS];
string unloads [MAX_PATTERNS][CHAINS];
string captures [MAX_PATTERNS];

task automatic pulse_clock();
  #(PERIOD_NS / 2);
  clk = 1'b1;
  #(PERIOD_NS / 2);
  clk = 1'b0;
endtask

// "capture a=0101 b=1": each port's bits, most significant first
task automatic apply_capture(string line);
  int start;
  int equals;
  string port;
  logic [31:0] value;
  start = 8;
  while (start < line.len()) begin
    equals = start;
    while (equals < line.len() && line.getc(equals) != "=") begin
      equals++;
    end
    if (equals >= line.len()) begin
      $fatal(1, "bad capture line %s", line);
    end
    port = line.substr(start, equals - 1);
    value = '0;
    start = equals + 1;
    while (start < line.len() && line.getc(start) != " " && line.getc(start) != "\n") begin
      value = {value[30:0], line.getc(start) == "1"};
      start++;
    end
    set_input(port, value);
    start++;
  end
endtask

task automatic read_patterns();
  int file;
  int chain;
  string line;
  string kind;
  string bits;
  file = $fopen(pattern_file, "r");
  if (file == 0) begin
    $fatal(1, "cannot open %s", pattern_file);
  end
  patterns = 0;
  shifts = 0;
  while ($fgets(line, file)) begin
    if (line.len() == 0 || line.getc(0) == "#" || line.getc(0) == "\n") begin
      continue;
    end
    void'($sscanf(line, "%s", kind));
    if (kind == "chains") begin
      void'($sscanf(line, "chains %d shifts %d", chain, shifts));
      if (chain != CHAINS) begin
        $fatal(1, "%s has %0d chains, the netlist %0d", pattern_file, chain, CHAINS);
      end
    end else if (kind == "pattern") begin
      patterns++;
      if (patterns > MAX_PATTERNS) begin
        $fatal(1, "more than %0d patterns in %s", MAX_PATTERNS, pattern_file);
      end
    end else if (kind == "load" || kind == "unload") begin
      void'($sscanf(line, "%s %d %s", kind, chain, bits));
      if (patterns == 0 || chain < 0 || chain >= CHAINS || bits.len() != shifts) begin
        $fatal(1, "%s: bad line %s", pattern_file, line);
      end
      if (kind == "load") begin
        loads[patterns - 1][chain] = bits;
      end else begin
        unloads[patterns - 1][chain] = bits;
      end
    end else if (kind == "capture") begin
      captures[patterns - 1] = line;
    end
  end
  $fclose(file);
  if (patterns == 0 || shifts == 0) begin
    $fatal(1, "no patterns in %s", pattern_file);
  end
  for (int pattern = 0; pattern < patterns; pattern++) begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (loads[pattern][chain].len() != shifts || unloads[pattern][chain].len() != shifts) begin
        $fatal(1, "pattern %0d chain %0d is incomplete in %s", pattern, chain, pattern_file);
      end
    end
  end
endtask

initial begin
  int failed;
  int shown;
  int masked_unknown;
  int wrong [MAX_PATTERNS];
  int compared [MAX_PATTERNS];
  clk = 1'b0;
  rst_n = 1'b1;
  test_mode = 1'b1;
  scan_en = 1'b1;
  scan_in = '0;
  clear_inputs();

  if (!$value$plusargs("patterns=%s", pattern_file)) begin
    $fatal(1, "no +patterns=FILE");
  end
  read_patterns();

  // The SRAM outputs are left to the macro models, which hold unknown words
  // as a tester's macros would, so only the mask keeps the compare clean.
  shown = 0;
  masked_unknown = 0;
  for (int pattern = 0; pattern <= patterns; pattern++) begin
    if (pattern < patterns) begin
      wrong[pattern] = 0;
      compared[pattern] = 0;
    end
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        byte expect_bit;
        scan_in[chain] = pattern < patterns ? loads[pattern][chain].getc(shift) == "1" : 1'b0;
        if (pattern > 0) begin
          expect_bit = unloads[pattern - 1][chain].getc(shift);
          if (expect_bit == "X" && $isunknown(scan_out[chain])) begin
            masked_unknown++;
          end
          if (expect_bit != "X") begin
            compared[pattern - 1]++;
            if (scan_out[chain] !== (expect_bit == "1")) begin
              wrong[pattern - 1]++;
              if (shown < 20) begin
                shown++;
                $display("pattern %0d: chain %0d shift %0d: %b, expected %c", pattern - 1, chain, shift,
                         scan_out[chain], expect_bit);
              end
            end
          end
        end
      end
      pulse_clock();
    end
    if (pattern < patterns) begin
      scan_en = 1'b0;
      apply_capture(captures[pattern]);
      pulse_clock();
      scan_en = 1'b1;
      clear_inputs();
    end
  end

  failed = 0;
  for (int pattern = 0; pattern < patterns; pattern++) begin
    if (wrong[pattern] == 0) begin
      $display("pattern %0d: %0d bits compared, pass", pattern, compared[pattern]);
    end else begin
      failed++;
      $display("pattern %0d: %0d bits compared, %0d wrong, FAIL", pattern, compared[pattern], wrong[pattern]);
    end
  end
  $display("%0d unknown bits unloaded where the file has X", masked_unknown);
  $display("%0d passed, %0d failed", patterns - failed, failed);
  if (failed > 0) begin
    $fatal(1, "replay failed on %0d of %0d patterns", failed, patterns);
  end
  $finish;
end
