"""Original and mutant copies of rrf_recount.sv for the recount's proofs.

python3 cases.py list
python3 cases.py write CASE RTL_DIR OUT_DIR [bad]

A miter case puts the original into OUT_DIR/gold.sv as module gold and the
mutant into OUT_DIR/gate.sv as module gate. A partition case writes the mutant
alone, as module rrf_recount_mutant in OUT_DIR/mutant.sv, for a miter of the
partition. A top case writes OUT_DIR/mutant_top.sv from RTL_DIR/rrf_top.sv,
the top with the sorter reading one field of the north-east partition's
cand_data from a black box (free_field) instead. A watch case writes gold.sv
alone, the original with one more output, differs, that rises in any cycle
where the mutated condition would differ from the original one. An induction
case writes both copies without the ring counters' assertion, and the miter
of induction.py beside them. A phases or masked case writes the partition
copies of watch.py. With bad, the change is an observable one at the same
place, so that its proof must fail.
"""
import sys

import induction
import watch as partition_watch


def swap(text, old, new):
    count = text.count(old)
    if count != 1:
        raise SystemExit(f"cases.py: expected one match, found {count}: {old[:70]!r}")
    return text.replace(old, new)


GAP_HIGH = "        gap[k] <= 9'd255;\n"
GAP_LOW = "      end else if ($signed(gap_full[k]) < -13'sd256) begin\n"
FIT_CLEAR = "          if (cluster_done) begin\n            fit_candidate <= 3'd0;\n"
RADIUS_OK = "    if (state == SETUP && step == 4'd1) begin\n      for (int d = 0; d < 3; d++) begin\n"
WALK_LOAD = ("    if (state == SETUP && step == 4'd0) begin\n      walk_u <= center_u[fit_candidate];\n"
             "      walk_v <= center_v[fit_candidate];\n      walk_r <= radius[fit_candidate];\n    end\n")
BEAT_CLEAR = "state == SEND && beat_taken && send_end"
NEAR_LOAD = ("    if (tag2_valid) begin\n      near_hit0 <= ram_b_rdata[13:0];\n"
             "      near_hit1 <= ram_b_rdata[29:16];\n      near_two <= tag2_two;\n    end\n")
SORTER = "  rrf_sorter u_sorter (\n"
SORTER_DATA = "    .cand_data(quad_cand_data),\n"
FREE_FIELD = "\nmodule free_field (\n  output logic [3:0] field\n);\nendmodule\n"
RING_ASSERT = "        assert (!(ring_flags[i] && ring_count[i] == 8'd255));\n"


def walk_load(name, condition):
    load = {"walk_u": "walk_u <= center_u[fit_candidate];", "walk_v": "walk_v <= center_v[fit_candidate];",
            "walk_r": "walk_r <= radius[fit_candidate];"}
    lines = ["    if (state == SETUP && step == 4'd0) begin\n"]
    lines += [f"      {text}\n" for key, text in load.items() if key != name]
    lines += ["    end\n", f"    if ({condition}) begin\n", f"      {load[name]}\n", "    end\n"]
    return "".join(lines)


# name: (place and change, substitutions of the mutant, of the bad copy)
# A watch case gives the original condition and its mutated and bad forms.
# Undecided proofs would stay out of the default set and run only by name.
# The bad copy of a miter case also brings the changed register out, because
# its change reaches the real outputs only after a whole fit, some 40 cycles,
# deeper than dprove and bmc3 go. Gap 4 rather than gap 0 saturates in the
# bad copy of quad_seed2_5, because its limit is squared four cycles sooner.
PROBES = {"quad_seed2_5": "gap", "quad_own_100": "fit_candidate", "top_seed3_2": "gap"}

DEFAULT = ["quad_seed1_102", "quad_seed2_5", "quad_own_100", "top_seed3_2", "top_seed2_18", "top_own_32", "top_seed1_99",
           "top_seed1_98", "top_own_106_phases", "top_own_106_masked", "top_own_106_merged"]
WATCH = {"top_seed2_18"}
INDUCTION = set(induction.CASES)
PARTITION = {"top_own_106_quad"}
TOP = {"quad_seed1_102"}

# Watch and merge of top own mutant 106. The original recount carries a copy
# of the mutant's near_hit1, loaded under the condition given (the mutant's,
# or for the bad run an observable one), which drives nothing. The masked
# watch brings out near_masked, and the merged miter assumes it. The phases
# watch proves what the masked one assumes about the cluster finder's done.
COPY_LOAD = {"top_own_106_masked": ("1'b1", "tag1_valid"), "top_own_106_merged": ("1'b1", "1'b1")}
NEAR_MASKED = "  assign near_masked = ~second_valid | (copy_near_hit1 == near_hit1);\n"

# The watch proves the mask together with the facts that make it inductive:
# the held word is the one captured a cycle earlier, the capture register
# holds still after a word with two hits, the cycle after such a word issues
# no read, and the hit pipeline runs only in WALK and DRAIN, with the walk
# itself over in DRAIN. The partition's part (port B owned by the recount and
# no BIST access while the tags run) comes out as watch_tag1 and watch_busy.
WATCH_FACTS = """  logic [31:0] rdata_before;

  always_ff @(posedge clk) begin
    rdata_before <= ram_b_rdata;
  end

  assign near_masked = (~second_valid | (copy_near_hit1 == near_hit1))
                     & (~near_valid | (near_hit1 == rdata_before[29:16]))
                     & (~(near_valid & near_two) | (ram_b_rdata == rdata_before))
                     & (~(near_valid & near_two) | ~tag2_valid)
                     & (~(tag2_valid & tag2_two) | ~tag1_valid)
                     & (~(tag1_valid & tag1_two) | ~tag0_valid)
                     & (~(tag0_valid & tag0_two) | word_second)
                     & (ram_b.men == tag0_valid)
                     & ((state == WALK) | (state == DRAIN) | ~(pipe_busy | scan_valid | word_valid))
                     & ((state != DRAIN) | ~(scan_valid | word_valid))
                     & (~done | (state == COLLECT));
  assign watch_tag1 = tag1_valid;
  assign watch_busy = (state != COLLECT) | pipe_busy | scan_valid | word_valid;
"""
MASKED = {"top_own_106_masked"}
PHASES = {"top_own_106_phases"}
MERGED = {"top_own_106_merged"}


def copy_recount(text, condition, ending):
    copy = (NEAR_LOAD + "  end\n\n  local_hit_t copy_near_hit1;\n\n  always_ff @(posedge clk) begin\n"
            f"    if ({condition}) copy_near_hit1 <= ram_b_rdata[29:16];\n  end\n")
    text = swap(text, NEAR_LOAD + "  end\n", copy)
    end = text.rindex("endmodule")
    return text[:end] + ending + "\n" + text[end:]


# the sorter's copy of cand_data, with one field of the north-east partition free
def free_field(bits):
    return ("  logic [3:0][40:0] sorter_cand_data;\n  logic [3:0]       free_bits;\n\n"
            "  free_field u_free_field (.field(free_bits));\n\n  always_comb begin\n"
            f"    sorter_cand_data = quad_cand_data;\n    sorter_cand_data[3][{bits};\n  end\n\n" + SORTER)

CASES = {
    "quad_seed2_5": (
        "rrf_recount.sv:504, gap 0 saturates at 239 instead of 255",
        [(GAP_HIGH, "        gap[k] <= (k == 0) ? 9'd239 : 9'd255;\n")],
        [(GAP_HIGH, "        gap[k] <= (k == 4) ? 9'd60 : 9'd255;\n")]),
    "quad_own_100": (
        "rrf_recount.sv:193, fit_candidate cleared in every cycle of COLLECT",
        [(FIT_CLEAR, "          fit_candidate <= 3'd0;\n          if (cluster_done) begin\n")],
        [(FIT_CLEAR, "          fit_candidate <= 3'd1;\n          if (cluster_done) begin\n")]),
    "top_seed1_98": (
        "rrf_recount.sv:354, radius_ok loaded in every cycle but SETUP step 1",
        [(RADIUS_OK, "    if (!(state == SETUP && step == 4'd1)) begin\n      for (int d = 0; d < 3; d++) begin\n")],
        [(RADIUS_OK, "    if (state == SETUP && step == 4'd0) begin\n      for (int d = 0; d < 3; d++) begin\n")]),
    "top_seed1_99": (
        "rrf_recount.sv:345, walk_u loaded in every cycle but SETUP step 0",
        [(WALK_LOAD, walk_load("walk_u", "!(state == SETUP && step == 4'd0)"))],
        [(WALK_LOAD, walk_load("walk_u", "state == DECIDE"))]),
    "top_own_32": (
        "rrf_recount.sv:345, walk_v loaded in every cycle but SETUP step 0",
        [(WALK_LOAD, walk_load("walk_v", "!(state == SETUP && step == 4'd0)"))],
        [(WALK_LOAD, walk_load("walk_v", "state == DECIDE"))]),
    "top_own_106": (
        "rrf_recount.sv:400, near_hit1 loaded in every cycle, port B reduced",
        [(NEAR_LOAD, "    if (tag2_valid) begin\n      near_hit0 <= ram_b_rdata[13:0];\n      near_two <= tag2_two;\n"
                     "    end\n    near_hit1 <= ram_b_rdata[29:16];\n")],
        [(NEAR_LOAD, "    if (tag2_valid) begin\n      near_hit0 <= ram_b_rdata[13:0];\n      near_two <= tag2_two;\n"
                     "    end\n    if (tag1_valid) begin\n      near_hit1 <= ram_b_rdata[29:16];\n    end\n")]),
    "top_own_106_quad": (
        "rrf_recount.sv:400, near_hit1 loaded in every cycle, in the partition",
        [(NEAR_LOAD, "    if (tag2_valid) begin\n      near_hit0 <= ram_b_rdata[13:0];\n      near_two <= tag2_two;\n"
                     "    end\n    near_hit1 <= ram_b_rdata[29:16];\n")],
        [(NEAR_LOAD, "    if (tag2_valid) begin\n      near_hit0 <= ram_b_rdata[13:0];\n      near_two <= tag2_two;\n"
                     "    end\n    if (tag1_valid) begin\n      near_hit1 <= ram_b_rdata[29:16];\n    end\n")]),
    "top_own_106_phases": (
        "rrf_recount.sv:400, the cluster finder's done only in the back-end phase, never with the recount's",
        [], []),
    "top_own_106_masked": (
        "rrf_recount.sv:400, copy of the mutant's near_hit1 equal wherever second_valid reads it",
        [], []),
    "top_own_106_merged": (
        "rrf_recount.sv:400, near_hit1 loaded in every cycle, mask assumed, in the partition",
        [(NEAR_LOAD, "    if (tag2_valid) begin\n      near_hit0 <= ram_b_rdata[13:0];\n      near_two <= tag2_two;\n"
                     "    end\n    near_hit1 <= ram_b_rdata[29:16];\n")],
        [(NEAR_LOAD, "    if (tag2_valid) begin\n      near_hit0 <= ram_b_rdata[13:0];\n      near_two <= tag2_two;\n"
                     "    end\n    if (tag1_valid) begin\n      near_hit1 <= ram_b_rdata[29:16];\n    end\n")]),
    "quad_seed1_102": (
        "rrf_recount.sv:327, radius bin of cand_data, free in the top",
        [(SORTER, free_field("31:28] = free_bits")), (SORTER_DATA, "    .cand_data(sorter_cand_data),\n")],
        [(SORTER, free_field("40] = free_bits[0]")), (SORTER_DATA, "    .cand_data(sorter_cand_data),\n")]),
    "top_seed3_2": (
        "rrf_recount.sv:505, gap 3 saturates below -255 instead of -256",
        [(GAP_LOW, "      end else if ($signed(gap_full[k]) < ((k == 3) ? -13'sd255 : -13'sd256)) begin\n")],
        [(GAP_LOW, "      end else if ($signed(gap_full[k]) < ((k == 3) ? -13'sd20 : -13'sd256)) begin\n")]),
    "top_seed2_18": (
        "rrf_recount.sv:659, the beat cleared on the last beat taken in any state",
        [(BEAT_CLEAR, "beat_taken && send_end")],
        [(BEAT_CLEAR, "beat_taken")]),
}


def main():
    if sys.argv[1] == "list":
        for name, (what, _, _) in CASES.items():
            kind = ("masked" if name in MASKED else "phases" if name in PHASES else "merged" if name in MERGED
                    else "watch" if name in WATCH else "induction" if name in INDUCTION else "partition" if name in PARTITION
                    else "top" if name in TOP else "miter")
            group = "default" if name in DEFAULT else "named"
            print(f"{name}\t{kind}\t{group}\t{what}")
        return
    name, rtl, out = sys.argv[2:5]
    bad = len(sys.argv) > 5 and sys.argv[5] == "bad"
    _, mutant, observable = CASES[name]
    if name in TOP:
        top = open(f"{rtl}/rrf_top.sv").read()
        for old, new in (observable if bad else mutant):
            top = swap(top, old, new)
        top = swap(top, "module rrf_top (", "module rrf_top_mutant (")
        open(f"{out}/mutant_top.sv", "w").write(top + FREE_FIELD)
        return
    text = open(f"{rtl}/rrf_recount.sv").read()
    if name in MASKED or name in PHASES:
        (partition_watch.masked if name in MASKED else partition_watch.phases)(rtl, out, bad)
        return
    if name in MERGED:
        open(f"{out}/gold.sv", "w").write(copy_recount(text, COPY_LOAD[name][0], "  logic near_masked;\n" + NEAR_MASKED
                                                       + "  always_comb assume (near_masked);\n"))
    if name in PARTITION or name in MERGED:
        for old, new in (observable if bad else mutant):
            text = swap(text, old, new)
        open(f"{out}/mutant.sv", "w").write(swap(text, "module rrf_recount (", "module rrf_recount_mutant ("))
        return
    if name in WATCH:
        (original, changed), = observable if bad else mutant
        swap(text, original, original)
        watch = swap(text, "module rrf_recount (\n", "module gold (\n  output logic differs,\n")
        end = watch.rindex("endmodule")
        watch = watch[:end] + f"  assign differs = ({original}) ^ ({changed});\n\n" + watch[end:]
        open(f"{out}/gold.sv", "w").write(watch)
        return
    if name in INDUCTION:
        text = swap(text, RING_ASSERT, "")
        open(f"{out}/miter.sv", "w").write(induction.miter(name))
    gate = text
    for old, new in (observable if bad else mutant):
        gate = swap(gate, old, new)
    for module, copy in (("gold", text), ("gate", gate)):
        copy = swap(copy, "module rrf_recount (", f"module {module} (")
        if bad and name in PROBES:
            copy = swap(copy, f"module {module} (\n", f"module {module} (\n  output logic [44:0] probe,\n")
            end = copy.rindex("endmodule")
            copy = copy[:end] + f"  assign probe = 45'({PROBES[name]});\n\n" + copy[end:]
        open(f"{out}/{module}.sv", "w").write(copy)


if __name__ == "__main__":
    main()
