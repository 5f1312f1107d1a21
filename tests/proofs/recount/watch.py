"""Partition copies for the two watches of top own mutant 106, proved by sby.

python3 watch.py phases|masked RTL_DIR OUT_DIR [bad]

Each writes rrf_quad.sv, a copy of the partition that brings out the facts of
its watch as the vector watch_facts, and watch.sv, the module watch_top, which
has the partition's ports and asserts every fact. The phases watch keeps the
cluster finder and the recount as they are. The masked watch cuts the cluster
finder out and assumes what the phases watch proves about its done.
"""
import re
import sys

import cases


# The cluster finder's done comes only in the back-end phase and never with
# the recount's done, so the recount leaves COLLECT only while it owns port B.
CLUSTER_DONE = "~cluster_done | ((back_state == BACK) & ~recount_done)"

PHASE_FACTS = [
    ("cluster done", CLUSTER_DONE),
    ("cluster busy", "~cluster_busy | ((back_state == BACK) & recount_collect & ~recount_done)"),
    ("cluster start", "~cluster_start | ((back_state == BACK) & ~cluster_busy & recount_collect & ~recount_done)"),
    ("recount outside BACK", "(back_state == BACK) | (recount_collect & ~recount_done)"),
    ("recount done", "~recount_done | recount_collect"),
]

# The BIST engine drives its pins only in BIST_RUN, and the back-end phase
# begins only with the BIST sequence idle, so BIST_EN is low while the recount
# reads.
MASK_FACTS = [
    ("mask", "near_masked"),
    ("port B", "~watch_tag1 | ((back_state == BACK) & ~ram_bist[0].en)"),
    ("recount phase", "~watch_busy | (back_state == BACK) | flush"),
    ("engine", "engine_facts"),
    ("engine in BIST_RUN", "~engine_active | (bist_state == BIST_RUN)"),
    ("engine start", "~engine_start | ((bist_state == BIST_RUN) & engine_idle)"),
    ("quiet", "ram_quiet == ((bist_state == BIST_FLUSH) | (bist_state == BIST_RUN) | (bist_state == BIST_SETTLE))"),
    ("BIST state", "bist_state <= BIST_CLEAR"),
    ("phase with BIST", "(back_state == BACK_IDLE) | (bist_state == BIST_IDLE) | ((bist_state == BIST_FLUSH) & flush)"),
]

# engine state against its flags
ENGINE_FACTS = ("  assign watch_idle = (state == IDLE);\n"
                "  assign watch_facts = (state <= FINISH) & (active == (state != IDLE)) & (done == (state == FINISH))\n"
                "                     & (bist_en == ((state == ENABLE) | (state == RUN) | (state == DRAIN)));\n")


# the RTL without its concurrent assertions, which read_slang does not take
def source(rtl, unit):
    text = open(f"{rtl}/{unit}.sv").read()
    return re.sub(r"^\s*\w+\s*:\s*assert property\s*\(.*?\);\n", "", text, flags=re.M | re.S)


def header(text, module):
    match = re.search(rf"^module {module} \((.*?)^\);", text, flags=re.M | re.S)
    if not match:
        raise SystemExit(f"watch.py: no header of {module}")
    return match.group(1)


def add_ports(text, module, ports):
    return cases.swap(text, f"module {module} (\n", f"module {module} (\n" + "".join(f"  {p},\n" for p in ports))


def append(text, body):
    end = text.rindex("endmodule")
    return text[:end] + body + "\n" + text[end:]


def wrapper(quad, facts, assumed):
    ports = header(quad, "rrf_quad")
    lines = ["// The partition with its facts asserted, for sby.",
             f"module watch_top ({ports});", "",
             f"  logic [{len(facts) - 1}:0] watch_facts;"]
    if assumed:
        lines.append("  logic watch_allowed;")
    connect = ".watch_facts(watch_facts)" + (", .watch_allowed(watch_allowed)" if assumed else "")
    lines += ["", f"  rrf_quad u_quad (.*, {connect});", ""]
    if assumed:
        lines += ["  always_comb assume (watch_allowed);", ""]
    lines.append("  always_comb begin")
    for index, (label, _) in enumerate(facts):
        lines.append(f"    assert (watch_facts[{index}]);  // {label}")
    lines += ["  end", "", "endmodule", ""]
    return "\n".join(lines)


def vector(facts):
    terms = ",\n                       ".join(f"({expression})" for _, expression in reversed(facts))
    return f"  assign watch_facts = {{{terms}}};\n"


def phases(rtl, out, bad):
    cluster = source(rtl, "rrf_cluster")
    cluster = add_ports(cluster, "rrf_cluster", ["output logic watch_busy"])
    cluster = append(cluster, "  assign watch_busy = (state != IDLE) | cand_valid | done;\n")
    open(f"{out}/rrf_cluster.sv", "w").write(cluster)

    recount = source(rtl, "rrf_recount")
    recount = add_ports(recount, "rrf_recount", ["output logic watch_collect"])
    recount = append(recount, "  assign watch_collect = (state == COLLECT);\n")
    open(f"{out}/rrf_recount.sv", "w").write(recount)

    quad = source(rtl, "rrf_quad")
    original = quad
    quad = add_ports(quad, "rrf_quad", [f"output logic [{len(PHASE_FACTS) - 1}:0] watch_facts"])
    quad = cases.swap(quad, "  logic       cluster_start;\n", "  logic       cluster_start;\n  logic       cluster_busy;\n"
                      "  logic       recount_collect;\n")
    quad = cases.swap(quad, "  rrf_cluster u_cluster (\n", "  rrf_cluster u_cluster (\n    .watch_busy(cluster_busy),\n")
    quad = cases.swap(quad, "  rrf_recount u_recount (\n", "  rrf_recount u_recount (\n    .watch_collect(recount_collect),\n")
    # observable: the sweep starts a cycle early, on the last drain cycle
    if bad:
        quad = cases.swap(quad, "cluster_start <= (back_state == DRAIN) & (back_next == BACK);",
                          "cluster_start <= (back_state == DRAIN) & drain_quiet & (drain_count == DRAIN_CYCLES - 3'd1);")
    quad = append(quad, vector(PHASE_FACTS))
    open(f"{out}/rrf_quad.sv", "w").write(quad)
    open(f"{out}/watch.sv", "w").write(wrapper(original, PHASE_FACTS, False))


def masked(rtl, out, bad):
    recount = source(rtl, "rrf_recount")
    recount = cases.copy_recount(recount, cases.COPY_LOAD["top_own_106_masked"][bad], cases.WATCH_FACTS)
    recount = add_ports(recount, "rrf_recount", ["output logic near_masked", "output logic watch_tag1",
                                                 "output logic watch_busy"])
    open(f"{out}/rrf_recount.sv", "w").write(recount)

    engine = source(rtl, "rrf_quad_bist")
    engine = add_ports(engine, "rrf_quad_bist", ["output logic watch_idle", "output logic watch_facts"])
    open(f"{out}/rrf_quad_bist.sv", "w").write(append(engine, ENGINE_FACTS))

    quad = source(rtl, "rrf_quad")
    original = quad
    quad = add_ports(quad, "rrf_quad", [f"output logic [{len(MASK_FACTS) - 1}:0] watch_facts",
                                        "output logic watch_allowed"])
    quad = cases.swap(quad, "  // recount\n", "  // recount\n  logic near_masked;\n  logic watch_tag1;\n"
                      "  logic watch_busy;\n  logic engine_idle;\n  logic engine_facts;\n")
    quad = cases.swap(quad, "  rrf_recount u_recount (\n", "  rrf_recount u_recount (\n    .near_masked(near_masked),\n"
                      "    .watch_tag1(watch_tag1),\n    .watch_busy(watch_busy),\n")
    quad = cases.swap(quad, "  rrf_quad_bist u_bist (\n", "  rrf_quad_bist u_bist (\n    .watch_idle(engine_idle),\n"
                      "    .watch_facts(engine_facts),\n")
    quad = append(quad, vector(MASK_FACTS) + f"  assign watch_allowed = {CLUSTER_DONE};\n")
    open(f"{out}/rrf_quad.sv", "w").write(quad)
    open(f"{out}/watch.sv", "w").write(wrapper(original, MASK_FACTS, True))


def main():
    kind, rtl, out = sys.argv[1:4]
    bad = len(sys.argv) > 4 and sys.argv[4] == "bad"
    {"phases": phases, "masked": masked}[kind](rtl, out, bad)


if __name__ == "__main__":
    main()
