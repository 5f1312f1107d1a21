#!/usr/bin/env python3
"""Write a copy of rtl/rrf_cluster.sv and a copy as module rrf_cluster_mutant
with exactly one change. The finder's assertion sweep_in_order is left out
of both, since the formal reader does not take its form.

Usage: mutate.py RTL_DIR CHANGE GOLD_OUTPUT MUTANT_OUTPUT
"""

import pathlib
import sys

IDLE_START = """        IDLE: begin
          if (start) begin
            state <= SWEEP;
            threshold_full <= threshold;
            threshold_half <= 8'((9'(threshold) + 9'd1) >> 1);
"""

CHANGES = {
    # in IDLE, threshold_full follows the input whether or not start is high
    "threshold_full_idle": (IDLE_START, IDLE_START.replace(
        "          if (start) begin\n", "          threshold_full <= threshold;\n          if (start) begin\n").replace(
        "            threshold_full <= threshold;\n", "")),
    # the same for threshold_half
    "threshold_half_idle": (IDLE_START, IDLE_START.replace(
        "          if (start) begin\n",
        "          threshold_half <= 8'((9'(threshold) + 9'd1) >> 1);\n          if (start) begin\n").replace(
        "            threshold_half <= 8'((9'(threshold) + 9'd1) >> 1);\n", "")),
    # the flush no longer clears sweep_addr
    "sweep_addr_flush": ("""    end else if (flush) begin
      sweep_read <= 1'b0;
      sweep_addr <= '0;
    end else if (begin_event) begin
      sweep_read <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_read) begin
      sweep_addr <= sweep_addr + 9'd1;
""", """    end else if (flush) begin
      sweep_read <= 1'b0;
      if (begin_event) begin
        sweep_addr <= '0;
      end else if (sweep_read) begin
        sweep_addr <= sweep_addr + 9'd1;
      end
    end else if (begin_event) begin
      sweep_read <= 1'b1;
      sweep_addr <= '0;
    end else if (sweep_read) begin
      sweep_addr <= sweep_addr + 9'd1;
"""),
    # observable: the sweep skips every second word
    "sweep_addr_skip": ("""    end else if (sweep_read) begin
      sweep_addr <= sweep_addr + 9'd1;
""", """    end else if (sweep_read) begin
      sweep_addr <= sweep_addr + 9'd2;
"""),
    # observable: threshold_full follows the input in every state
    "threshold_full_always": ("      done <= 1'b0;\n      case (state)\n",
                              "      done <= 1'b0;\n      threshold_full <= threshold;\n      case (state)\n"),
}


ASSERTION = """  // the sweep arrives while the finder waits for it
  sweep_in_order : assert property (@(posedge clk) disable iff (!rst_n)
    sweep_data_valid |-> state == SWEEP);
"""


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"mutate.py: {what}: pattern found {text.count(old)} times in rrf_cluster.sv")
    return text.replace(old, new)


def main():
    rtl, change = pathlib.Path(sys.argv[1]), sys.argv[2]
    gold_output, mutant_output = pathlib.Path(sys.argv[3]), pathlib.Path(sys.argv[4])
    text = replace_once((rtl / "rrf_cluster.sv").read_text(), ASSERTION, "", "assertion")
    gold_output.write_text(text)
    old, new = CHANGES[change]
    text = replace_once(text, old, new, change)
    text = replace_once(text, "module rrf_cluster (", "module rrf_cluster_mutant (", "module name")
    mutant_output.write_text(text)


if __name__ == "__main__":
    main()
