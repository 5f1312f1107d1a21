#!/bin/bash
# Proofs that the sorter's hold survivors of the top draws change no output.
# usage: tests/proofs/sorter/run.sh BUILD_DIR [bad|extra]
# PROOF_ONLY=REGEX runs only the proofs whose names match.
# With "bad", every proof runs on an observable change instead and must fail.
# "extra" runs the proofs that are not yet decided within the limit.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
[ $# -ge 1 ] || { echo "usage: $0 BUILD_DIR [bad|extra]"; exit 2; }
mkdir -p "$1" || exit 2
out=$(cd "$1" && pwd)/proofs_sorter
mode=${2:-good}
seconds=${PROOF_SECONDS:-600}
rtl=$root/rtl
failed=0

for tool in yosys yosys-abc python3; do
  command -v $tool > /dev/null || { echo "FAILED: $tool not found"; exit 2; }
done

report() {
  local name=$1 log=$2 start=$3
  local elapsed=$(( $(date +%s) - start ))
  if grep -q "^Networks are equivalent\|^UNSATISFIABLE" "$log" 2> /dev/null; then
    echo "PROVED  $name  ${elapsed} s"
  elif grep -q "was asserted in frame" "$log" 2> /dev/null; then
    echo "FAILED  $name  ${elapsed} s  ($(grep -o 'was asserted in frame [0-9]*' "$log" | head -1))"
    failed=1
  elif grep -q "^Networks are NOT EQUIVALENT\|not equivalent\|^SATISFIABLE" "$log" 2> /dev/null; then
    echo "FAILED  $name  ${elapsed} s  (counterexample)"
    failed=1
  else
    echo "FAILED  $name  ${elapsed} s  (undecided, $log)"
    failed=1
  fi
}

mutate() {
  python3 "$here/../control/mutate.py" "$@"
}

stubs() {
  local files=()
  for module in "$@"; do files+=("$rtl/$module.sv"); done
  python3 "$here/../control/stubs.py" stubs.sv "${files[@]}"
}

# AIGER model of the design that model.ys reads, reset taken at the clock edges
model_tail() {
  cat >> model.ys << EOF
memory_map
async2sync
dffunmap
techmap
opt -fast -nodffe -nosdff
dffunmap
aigmap
setundef -undriven -expose
setundef -zero -init
setundef -zero
opt_clean
stat
write_aiger -zinit -map model.aim model.aig
EOF
}

# TOP with the cut units' outputs as inputs and OUTPUT its only output, which
# must stay low
watch() {
  local top=$1 output=$2
  shift 2
  cat > model.ys << EOF
read_slang --empty-blackboxes --top $top $*
proc
flatten
hierarchy -top $top
expose -evert $top/t:rrf_*
delete -port $top/o:* $top/o:$output %d
EOF
  model_tail
}

# TOP against TOP_mutant, the cut units' outputs shared by both sides and
# their inputs compared
miter() {
  local top=$1
  shift
  cat > model.ys << EOF
read_slang --empty-blackboxes --top $top --top ${top}_mutant $*
proc
expose -evert $top/t:rrf_* ${top}_mutant/t:rrf_*
miter -equiv -flatten $top ${top}_mutant miter
hierarchy -top miter
EOF
  model_tail
}

# One proof in its own folder: the command writes model.ys, and ABC decides
# model.aig. Assumptions reach ABC as AIGER constraints. With SWEEP set,
# signal correspondence first takes them into every frame of its induction,
# and fold then makes them part of the output for dprove.
proof() {
  local name=$1
  [[ -z ${PROOF_ONLY:-} || $name =~ $PROOF_ONLY ]] || return 0
  shift
  local dir=$out/$name start=$(date +%s) sweep=""
  rm -rf "$dir"
  mkdir -p "$dir"
  [ -n "${SWEEP:-}" ] && sweep="scorr -c $SWEEP; print_stats;"
  if ! (cd "$dir" && "$@" && yosys -q -l model.log model.ys) > "$dir/proof.log" 2>&1; then
    report "$name" "$dir/proof.log" "$start"
    return
  fi
  (cd "$dir" && timeout "$seconds" yosys-abc -c \
    "read_aiger model.aig; print_stats; $sweep fold; print_stats; dprove -v -T $((seconds - 30))") \
    > "$dir/dprove.log" 2>&1
  cat "$dir/dprove.log" >> "$dir/proof.log"
  report "$name" "$dir/proof.log" "$start"
}

#--------------------------------------------------------------------------
# Step 1, the partition. offer_watch.sv reads the partition's pins only, and
# quad_offer.sv puts it on rrf_quad. A unit that a watch does not need is cut
# out, which only adds behaviours.

offer_window_files() {
  stubs rrf_triplet_gen rrf_circle_solver rrf_vote_accum rrf_cluster rrf_recount rrf_quad_bist \
    rrf_clock_gate rrf_sram_2p512x32
  watch quad_offer window_broken --ignore-assertions "$rtl/rrf_pkg.sv" stubs.sv "$rtl/rrf_reset_sync.sv" "$rtl/rrf_hit_store.sv" \
    "$rtl/rrf_quad.sv" "${1:-$here/offer_watch.sv}" "$here/quad_offer.sv"
}

offer_cleared_files() {
  stubs rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_cluster rrf_recount rrf_quad_bist \
    rrf_clock_gate rrf_sram_2p512x32
  watch quad_offer cleared_broken --ignore-assertions "$rtl/rrf_pkg.sv" stubs.sv "$rtl/rrf_reset_sync.sv" "$rtl/rrf_vote_accum.sv" \
    "$rtl/rrf_quad.sv" "${1:-$here/offer_watch.sv}" "$here/quad_offer.sv"
}

# the window from the second cycle after bist_start, where the flush has not
# yet reached cand_valid
offer_window_early() {
  mutate "$here/offer_watch.sv" offer_watch.sv \
    36 "quiet & ~started[0] & ~started[1] & cand_valid" "quiet & ~started[0] & cand_valid" && offer_window_files offer_watch.sv
}

# an offer in the second cycle after bist_start counted, which cleared no
# longer covers
offer_cleared_short() {
  mutate "$here/offer_watch.sv" offer_watch.sv \
    22 "bist_start | started[0] | started[1]" "bist_start | started[0]" && offer_cleared_files offer_watch.sv
}

# The partition reads cand_ready only while cand_valid is high. rrf_quad
# against a copy that takes $1 in its place, with every unit cut out
ready_masked() {
  mutate "$rtl/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
    67 "cand_ready_port <= cand_ready;" "cand_ready_port <= $1;" &&
  stubs rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_vote_accum rrf_cluster rrf_recount rrf_quad_bist \
    rrf_clock_gate rrf_sram_2p512x32 &&
  miter rrf_quad --ignore-assertions "$rtl/rrf_pkg.sv" stubs.sv "$rtl/rrf_reset_sync.sv" "$rtl/rrf_quad.sv" mutant_quad.sv
}

#--------------------------------------------------------------------------
# Step 2, the top with the four partitions cut out. Every partition takes
# cand_ready & cand_valid, which ready_masked allows, and its pins are
# assumed to keep the offer watch, which the step 1 proofs show for any
# inputs. The spine units stay.
#
# The mutant's flushed and ready differ from the RTL's through every BIST
# run, so signal correspondence cannot merge them and a plain miter stays
# undecided. As in the control proofs, the RTL's side carries copies of the
# mutant's registers, a watch proves that they differ from the RTL's only
# where nothing reads them, and the merged miter assumes that.

ready_mask=(192 ".cand_ready(quad_cand_ready[0])" ".cand_ready(quad_cand_ready[0] & quad_cand_valid[0])"
  215 ".cand_ready(quad_cand_ready[1])" ".cand_ready(quad_cand_ready[1] & quad_cand_valid[1])"
  238 ".cand_ready(quad_cand_ready[2])" ".cand_ready(quad_cand_ready[2] & quad_cand_valid[2])"
  261 ".cand_ready(quad_cand_ready[3])" ".cand_ready(quad_cand_ready[3] & quad_cand_valid[3])")

offer_assumed="  logic [3:0] window_broken;
  logic [3:0] cleared_broken;

  for (genvar q = 0; q < 4; q++) begin : g_offer
    offer_watch u_offer (
      .clk(clk),
      .rst_n(rst_n),
      .bist_start(quad_bist_start),
      .in_valid(quad_in_valid[q]),
      .cand_valid(quad_cand_valid[q]),
      .cleared(quad_cleared[q]),
      .window_broken(window_broken[q]),
      .cleared_broken(cleared_broken[q])
    );
  end

  always_comb assume (~|window_broken & ~|cleared_broken);"

spine_files="$rtl/rrf_pkg.sv stubs.sv $rtl/rrf_reset_sync.sv $rtl/rrf_distributor.sv $rtl/rrf_regs.sv"

# The RTL's sorter and controller with copies of the mutant's registers, run
# from the RTL's own signals. FLUSHED_NEXT is the mutant's next value of
# flushed, COLLECT_HOLD its hold in S_COLLECT. The sorter copy shows
# in sorter_masked that the copies agree with the RTL wherever it matters.
copy_spine() {
  local flushed_next=$1 collect_hold=$2
  mutate "$rtl/rrf_sorter.sv" copy_sorter.sv --rename rrf_sorter=rrf_sorter_copy \
    11 "input  logic" "output logic sorter_masked, output logic ahead, input logic" \
    575 "endmodule" "  // copies of the mutant's registers
  logic       copy_flushed;
  logic [3:0] copy_ready;
  state_t     copy_state;
  logic [3:0] copy_head_valid;
  logic [3:0][7:0] copy_head_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_flushed <= 1'b0;
      copy_ready <= '0;
    end else begin
      copy_flushed <= $flushed_next;
      for (int q = 0; q < 4; q++) begin
        copy_ready[q] <= !flush & !copy_flushed & !(capture_valid[q] & end_seen[q]) & !(copy_ready[q] & end_next[q]);
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      copy_state <= S_COLLECT;
    end else if (flush) begin
      copy_state <= S_COLLECT;
    end else begin
      case (copy_state)
        S_COLLECT: begin
          if (drop_count != '0) begin
            copy_state <= S_DROP;
          end else if ((&end_seen) && !($collect_hold)) begin
            copy_state <= S_HEADS;
          end
        end
        S_HEADS: copy_state <= S_PICK;
        S_PICK: copy_state <= S_CHECK;
        S_CHECK: copy_state <= inside_start ? S_INSIDE : S_ACT;
        S_INSIDE: begin
          if (inside_select[kept_count[2:0] - 3'd1]) begin
            copy_state <= S_ACT;
          end
        end
        S_ACT: begin
          if (!winner_valid || (!duplicate && pending_valid)) begin
            copy_state <= S_EMIT;
          end else begin
            copy_state <= S_HEADS;
          end
        end
        S_EMIT: begin
          if (record_take) begin
            if (outgoing.last) begin
              copy_state <= S_COLLECT;
            end else if (kept_count != 4'd8) begin
              copy_state <= S_HEADS;
            end
          end
        end
        S_DROP: begin
          if (record_take && drop_count == 8'd1) begin
            copy_state <= S_COLLECT;
          end
        end
        default: copy_state <= S_COLLECT;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (copy_state == S_HEADS) begin
      for (int q = 0; q < 4; q++) begin
        copy_head_valid[q] <= list_pointer[q] != list_length[q];
        copy_head_count[q] <= candidates[q][list_pointer[q][2:0]].count;
      end
    end
  end

  // The mutant's state differs only in a cycle that the flush ends, and its
  // heads only until the next S_HEADS reloads them.
  assign ahead = copy_state != state;
  assign sorter_masked = &(~cand_valid | ~(copy_ready ^ cand_ready)) & (~ahead | flush)
    & ((state != S_PICK) | ((copy_head_valid == head_valid) & (copy_head_count == head_count)));
endmodule" &&
  mutate "$rtl/rrf_bist_ctrl.sv" copy_bist_ctrl.sv --rename rrf_bist_ctrl=rrf_bist_ctrl_copy \
    7 "input  logic" "output logic draining, input logic" \
    117 "endmodule" "  assign draining = state == DRAIN;
endmodule"
}

# rrf_top as module $1 with the copies, the offer watch assumed and the
# partitions' ready masked. With $2 = watch the output mask_broken shows a
# cycle that breaks the mask, otherwise the mask is assumed.
copy_top() {
  local name=$1 port=() check="  always_comb assume (masked);"
  if [ "$2" = watch ]; then
    port=(4 "input  logic" "output logic mask_broken, input logic")
    check="  assign mask_broken = ~masked;"
  fi
  mutate "$rtl/rrf_top.sv" copy_top.sv --rename rrf_top="$name" "${port[@]}" "${ready_mask[@]}" \
    33 "import rrf_pkg::*;" "import rrf_pkg::*;

  logic sorter_masked;
  logic ahead;
  logic draining;
  logic masked;" \
    116 "rrf_sorter u_sorter (" "rrf_sorter_copy u_sorter (
    .sorter_masked(sorter_masked),
    .ahead(ahead)," \
    161 "rrf_bist_ctrl u_bist_ctrl (" "rrf_bist_ctrl_copy u_bist_ctrl (
    .draining(draining)," \
    273 "endmodule" "$offer_assumed

  // The controller reads at_boundary only in DRAIN.
  assign masked = sorter_masked & ~(ahead & draining);
$check
endmodule"
}

copy_files="$rtl/rrf_sorter.sv copy_sorter.sv $rtl/rrf_bist_ctrl.sv copy_bist_ctrl.sv $here/offer_watch.sv copy_top.sv"

# the watch on the RTL with the copies of a mutant
masked() {
  copy_spine "$1" "$2" && copy_top rrf_top_watch watch && stubs rrf_quad &&
  watch rrf_top_watch mask_broken $spine_files $copy_files
}

# The RTL with the copies and the mask assumed against the mutant top that
# $3 names, whose sorter is mutant_sorter.sv
merged() {
  copy_spine "$1" "$2" && copy_top rrf_top assume && stubs rrf_quad &&
  mutate "$rtl/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant --rename rrf_sorter=rrf_sorter_mutant \
    "${ready_mask[@]}" ${3:+114 "hold & drained" "$3"} &&
  miter rrf_top $spine_files $copy_files mutant_sorter.sv mutant_top.sv
}

# mutant 15 changes the top alone, so its sorter is the RTL's
sorter_as_is() {
  mutate "$rtl/rrf_sorter.sv" mutant_sorter.sv --rename rrf_sorter=rrf_sorter_mutant
}

# top seed 4 mutant 25 (the draw names line 127): flushed clears while hold is high
sorter_flushed_inverted() {
  mutate "$rtl/rrf_sorter.sv" mutant_sorter.sv --rename rrf_sorter=rrf_sorter_mutant \
    126 "end else if (!hold) begin" "end else if (hold) begin"
}

# observable: flushed never set, so ready rises in the second cycle after the flush
sorter_flushed_unset() {
  mutate "$rtl/rrf_sorter.sv" mutant_sorter.sv --rename rrf_sorter=rrf_sorter_mutant \
    125 "flushed <= 1'b1;" "flushed <= 1'b0;"
}

# observable: S_COLLECT waits for hold instead of its fall
sorter_collect_inverted() {
  mutate "$rtl/rrf_sorter.sv" mutant_sorter.sv --rename rrf_sorter=rrf_sorter_mutant \
    388 "(&end_seen) && !hold" "(&end_seen) && hold"
}

# top seed 1 and seed 4 mutant 15, sorter_hold stuck at 0
seed1_15_masked() { masked "flush" "1'b0"; }
seed1_15_merged() { sorter_as_is && merged "flush" "1'b0" "1'b0 & drained"; }

seed4_25_masked() { masked "flush | (copy_flushed & ~hold)" "hold"; }
seed4_25_merged() { sorter_flushed_inverted && merged "flush | (copy_flushed & ~hold)" "hold"; }

# the copies of mutant 25 and 15 against observable sorters
bad_seed4_25_merged() { sorter_flushed_unset && merged "flush | (copy_flushed & ~hold)" "hold"; }
bad_seed1_15_merged() { sorter_collect_inverted && merged "flush" "1'b0"; }

if [ "$mode" = good ]; then
  proof quad_offer_window offer_window_files
  proof quad_offer_cleared offer_cleared_files
  proof quad_ready_masked ready_masked "cand_ready & cand_valid"
  proof top_seed1_15_masked seed1_15_masked
  SWEEP="-F 1" proof top_seed1_15_merged seed1_15_merged
  proof top_seed4_25_masked seed4_25_masked
  SWEEP="-F 1" proof top_seed4_25_merged seed4_25_merged

elif [ "$mode" = extra ]; then
  # left out of the default set until they decide within the limit, none at present
  true

else
  proof bad_quad_offer_window_early offer_window_early
  proof bad_quad_offer_cleared_short offer_cleared_short
  proof bad_quad_ready_unmasked ready_masked "cand_ready & ~cand_valid"
  # copies of observable sorters, S_COLLECT waiting for hold and flushed never set
  proof bad_seed1_15_masked_inverted masked "flush" "!hold"
  SWEEP="-F 1" proof bad_seed1_15_merged_inverted bad_seed1_15_merged
  proof bad_seed4_25_masked_unset masked "1'b0" "hold"
  SWEEP="-F 1" proof bad_seed4_25_merged_unset bad_seed4_25_merged

fi

exit $failed
