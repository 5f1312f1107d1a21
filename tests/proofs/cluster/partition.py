#!/usr/bin/env python3
"""Write the partition's sources for the proof that sweep data reaches the
cluster finder only in SWEEP.

The concurrent assertions, which the formal reader does not take, are left
out of every copy, as is the recount's immediate one, and the property goes
into the finder as an immediate assertion at its clock edge. The
hit store, the triplet generator, the solver, the BIST engine and the memory
macro become empty black boxes with their own ports.

Usage: partition.py RTL_DIR SRAM_MODEL OUTPUT_DIR [CHANGE]
"""

import pathlib
import re
import sys

FILES = ["rrf_pkg.sv", "rrf_sram_2p512x32.sv", "rrf_clock_gate.sv", "rrf_reset_sync.sv", "rrf_hit_store.sv",
         "rrf_triplet_gen.sv", "rrf_circle_solver.sv", "rrf_vote_accum.sv", "rrf_cluster.sv", "rrf_recount.sv",
         "rrf_quad_bist.sv", "rrf_quad.sv"]
BLACK_BOXES = ["rrf_hit_store.sv", "rrf_triplet_gen.sv", "rrf_circle_solver.sv", "rrf_quad_bist.sv"]
CONCURRENT = re.compile(r"^[ \t]*\w+[ \t]*:[ \t]*assert property[ \t]*\(.*?\);[ \t]*\n", re.S | re.M)
RECOUNT_ASSERT = "        assert (!(ring_flags[i] && ring_count[i] == 8'd255));\n"
SWEEP_ORDER = """  always_ff @(posedge clk) begin
    if (rst_n) sweep_in_order : assert (!sweep_data_valid || state == SWEEP);
  end

endmodule
"""

CHANGES = {
    # observable: the finder's sweep_read comes out of reset high
    "sweep_after_reset": ("rrf_cluster.sv", "    if (!rst_n) begin\n      sweep_read <= 1'b0;\n",
                          "    if (!rst_n) begin\n      sweep_read <= 1'b1;\n"),
}


def replace_once(text, old, new, what):
    if text.count(old) != 1:
        sys.exit(f"partition.py: {what}: pattern found {text.count(old)} times")
    return text.replace(old, new)


def black_box(text, name):
    header = re.search(r"^module \w+.*?^\);\n", text, re.S | re.M)
    if not header:
        sys.exit(f"partition.py: no module header in {name}")
    return "(* blackbox *)\n" + header.group(0) + "endmodule\n"


def sram_stub(model):
    text = model.read_text()
    body = text[text.index("module RM_IHPSG13_2P_512x32_c2_bm_bist"):]
    body = body[:body.index("endmodule")]
    ports = re.findall(r"^\s*(input|output)\s*(\[[^\]]*\])?\s*(\w+)\s*;", body, re.M)
    if len(ports) != 34:
        sys.exit(f"partition.py: {len(ports)} ports found in the memory model, expected 34")
    lines = ",\n".join(f"  {kind} {width + ' ' if width else ''}{name}" for kind, width, name in ports)
    return f"(* blackbox *)\nmodule RM_IHPSG13_2P_512x32_c2_bm_bist (\n{lines}\n);\nendmodule\n"


def main():
    rtl, model, output = pathlib.Path(sys.argv[1]), pathlib.Path(sys.argv[2]), pathlib.Path(sys.argv[3])
    change = CHANGES[sys.argv[4]] if len(sys.argv) > 4 else None
    output.mkdir(parents=True, exist_ok=True)
    for name in FILES:
        text = (rtl / name).read_text()
        if name in BLACK_BOXES:
            text = black_box(text, name)
        else:
            text = CONCURRENT.sub("", text)
        if name == "rrf_recount.sv":
            text = replace_once(text, RECOUNT_ASSERT, "", "recount assertion")
        if name == "rrf_cluster.sv":
            text = replace_once(text, "\nendmodule\n", "\n" + SWEEP_ORDER, "end of the finder")
        if change and change[0] == name:
            text = replace_once(text, change[1], change[2], sys.argv[4])
        (output / name).write_text(text)
    (output / "sram_stub.sv").write_text(sram_stub(model))


if __name__ == "__main__":
    main()
