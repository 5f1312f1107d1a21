"""Induction miter of the recount against a copy with one change, for sby.

python3 induction.py CASE OUT_DIR

Both copies start from one common state, with reset asserted or with every
register at zero, as sign-off starts its proofs. Every register
of the two copies must stay equal, but a register that the change touches is
compared only where it is read. The supporting invariants of the original bound
the step counter and keep the hit pipeline empty outside WALK and DRAIN.
"""
import sys

REGISTERS = [
    "state", "stored", "center_u", "center_v", "radius", "bin_fields", "recount", "rank",
    "fit_candidate", "walk_index", "step", "walk_u", "walk_v", "walk_r", "radius_ok", "threshold",
    "ring_count", "select_du", "select_dv", "best_count", "best_du", "best_dv", "best_dr",
    "remaining", "scan_valid", "scan_cell", "word_valid", "word_cell", "word_count", "word_half",
    "word_second", "send_index", "done", "ram_b", "tag0_valid", "tag1_valid", "tag2_valid",
    "tag0_two", "tag1_two", "tag2_two", "near_hit0", "near_hit1", "near_two", "near_valid",
    "second_valid", "offset_valid", "square_valid", "gap_valid", "ring_valid", "offset_negative_u",
    "offset_negative_v", "offset_size_u", "offset_size_v", "offset_far", "square_sum",
    "square_negative_u", "square_negative_v", "square_size_u", "square_size_v", "gap", "step_u",
    "step_v", "ring_flags", "beat_valid", "beat",
]

# state codes
SETUP, WALK, DRAIN, SELECT, DECIDE = 2, 3, 4, 5, 6

FIT = (f"s == 4'd{WALK} || s == 4'd{DRAIN} || s == 4'd{SELECT} || s == 4'd{DECIDE}")


def fitting(first_step):
    return f"({FIT} || (s == 4'd{SETUP} && original.step >= 4'd{first_step}))"


def walk_case(axis):
    pipeline = {
        f"offset_negative_{axis}": "original.offset_valid", f"offset_size_{axis}": "original.offset_valid",
        "offset_far": "original.offset_valid",
        "square_sum": "original.square_valid", f"square_negative_{axis}": "original.square_valid",
        f"square_size_{axis}": "original.square_valid",
        "gap": "original.gap_valid", f"step_{axis}": "original.gap_valid",
        "ring_flags": "original.ring_valid",
    }
    compared = {f"walk_{axis}": fitting(2), **pipeline}
    invariants = [
        f"if {fitting(1)} assert (original.walk_{axis} == original.center_{axis}[original.fit_candidate]);",
        f"if {fitting(2)} assert (mutant.walk_{axis} == mutant.center_{axis}[mutant.fit_candidate]);",
    ]
    return compared, invariants


def radius_ok(copy):
    return "{" + ", ".join(
        f"(7'({copy}.walk_r) + 7'd{d} >= 7'd6) && (7'({copy}.walk_r) + 7'd{d} <= 7'd36)" for d in (2, 1, 0)) + "}"


def radius_case():
    compared = {"radius_ok": fitting(3), "ring_flags": "original.ring_valid"}
    invariants = [
        f"if {fitting(2)} assert (original.radius_ok == {radius_ok('original')});",
        f"if {fitting(3)} assert (mutant.radius_ok == {radius_ok('mutant')});",
    ]
    return compared, invariants


def near_case():
    compared = {"near_hit1": "original.second_valid", **{r: "original.offset_valid" for r in OFFSET},
                **{r: "original.square_valid" for r in SQUARE}, "gap": "original.gap_valid",
                "step_u": "original.gap_valid", "step_v": "original.gap_valid", "ring_flags": "original.ring_valid"}
    invariants = [
        "assert (original.ram_b.men == original.tag0_valid && original.ram_b.ren == original.tag0_valid);",
        "if (original.tag0_valid && original.tag0_two) assert (original.word_second);",
        "if (original.tag1_valid && original.tag1_two) assert (!original.tag0_valid);",
        "if (original.tag2_valid && original.tag2_two) assert (!original.tag1_valid && dout == rdata);",
        "if (original.near_valid && original.near_two) assert (!original.tag2_valid && rdata[29:16] == original.near_hit1);",
    ]
    return compared, invariants


OFFSET = ["offset_negative_u", "offset_negative_v", "offset_size_u", "offset_size_v", "offset_far"]
SQUARE = ["square_sum", "square_negative_u", "square_negative_v", "square_size_u", "square_size_v"]

CASES = {"top_own_32": walk_case("v"), "top_seed1_99": walk_case("u"), "top_seed1_98": radius_case(),
         "top_own_106": near_case()}

# The read word of top_own_106 comes from port B of a macro that changes its
# output only on a read, through the wrapper's capture register, with the
# recount alone on port B.
PORT_B = {"top_own_106"}

MACRO = """\
  // port B of the macro and the wrapper's capture
  logic [31:0] dout;
  logic [31:0] rdata;
  logic [31:0] ram_b_rdata;

  always_ff @(posedge clk) begin
    if (original.ram_b.men && original.ram_b.ren) dout <= read_word;
    rdata <= dout;
  end

  assign ram_b_rdata = rdata;
"""

PORTS = """\
  input logic                           clk,
  input logic                           rst_n,
  input logic                           flush,
  input logic                           cand_valid,
  input logic [6:0]                     cand_center_u,
  input logic [6:0]                     cand_center_v,
  input logic [5:0]                     cand_radius,
  input logic [3:0]                     cand_center_x_bin,
  input logic [3:0]                     cand_center_y_bin,
  input logic [3:0]                     cand_radius_bin,
  input logic                           cluster_done,
  input logic                           buffer,
  input logic [rrf_pkg::CELLS-1:0][2:0] counts,
  input logic [31:0]                    ram_b_rdata,
  input logic                           beat_taken
"""

CONNECT = ("    .clk, .rst_n, .flush, .cand_valid, .cand_center_u, .cand_center_v, .cand_radius,\n"
           "    .cand_center_x_bin, .cand_center_y_bin, .cand_radius_bin, .cluster_done, .buffer, .counts,\n"
           "    .ram_b_rdata, .beat_taken, .ram_b(), .beat_valid(), .beat(), .done()\n")


def miter(name):
    compared, invariants = CASES[name]
    ports = PORTS.replace("ram_b_rdata,", "read_word,") if name in PORT_B else PORTS
    lines = ["module miter (", ports, ");", ""]
    if name in PORT_B:
        lines += [MACRO]
    lines += ["  gold original (", CONNECT, "  );", "",
             "  gate mutant (", CONNECT, "  );", "",
             "  logic [3:0] s;", "  assign s = original.state;", "",
             "  // one common start, reset asserted or every register zero",
             "  logic first = 1'b1;", "  always_ff @(posedge clk) first <= 1'b0;", "",
             "  always_comb begin", "    if (first) begin"]
    lines += [f"      assume (original.{r} == mutant.{r});" for r in REGISTERS]
    lines += [f"      if (rst_n) assume (original.{r} == '0);" for r in REGISTERS]
    lines += ["    end", "  end", "", "  // registers equal, the changed ones where read", "  always_comb begin"]
    for r in REGISTERS:
        if r in compared:
            lines.append(f"    if ({compared[r]}) assert (original.{r} == mutant.{r});")
        else:
            lines.append(f"    assert (original.{r} == mutant.{r});")
    lines += ["  end", "", "  // step bounds and an empty pipeline outside the walk", "  always_comb begin",
              f"    if (s == 4'd{WALK} || s == 4'd{DRAIN} || s == 4'd{DECIDE}) assert (original.step == 4'd0);",
              f"    if (s == 4'd{SETUP}) assert (original.step <= 4'd5);",
              f"    if (s == 4'd1 || s == 4'd{SELECT}) assert (original.step <= 4'd8);",
              f"    if (s != 4'd{WALK}) assert (original.remaining == '0);",
              f"    if (s != 4'd{WALK}) assert (!original.scan_valid && !original.word_valid);",
              f"    if (s != 4'd{WALK} && s != 4'd{DRAIN}) assert (!original.pipe_busy);",
              "  end", "", "  // the changed register, in each copy", "  always_comb begin"]
    lines += [f"    {text}" for text in invariants]
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def main():
    name, out = sys.argv[1:3]
    open(f"{out}/miter.sv", "w").write(miter(name))


if __name__ == "__main__":
    main()
