#!/bin/bash
# Proofs that a survivor of the top's mutant draws changes no output.
# usage: tests/proofs/top/run.sh BUILD_DIR [bad|extra]
# PROOF_ONLY=REGEX runs only the proofs whose names match.
# With "bad", every script runs on an observable change instead, and each
# proof must then fail. "extra" runs the proofs that are not yet decided
# within the limit.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
[ $# -ge 1 ] || { echo "usage: $0 BUILD_DIR [bad]"; exit 2; }
mkdir -p "$1" || exit 2
out=$(cd "$1" && pwd)/proofs_top
mode=${2:-good}
seconds=${PROOF_SECONDS:-600}
rtl=$root/rtl
failed=0

command -v sby > /dev/null && command -v yosys > /dev/null || { echo "FAILED: sby or yosys not found"; exit 2; }

report() {
  local name=$1 log=$2 start=$3
  local elapsed=$(( $(date +%s) - start ))
  if grep -q "DONE (PASS" "$log" 2> /dev/null || grep -q "^equiv: PASS" "$log" 2> /dev/null; then
    echo "PROVED  $name  ${elapsed} s"
  else
    echo "FAILED  $name  ${elapsed} s  ($log)"
    failed=1
  fi
}

# An assumption on the generator's counts input, from the hit store proof.
cell_limit="  always_comb for (int c = 0; c < CELLS; c++) assume (counts[c] <= 3'd4);\n\n  // anchor scan\n  logic                  running;"

# generator: copy with the change and an assertion that the changed logic
# takes the original value in every reachable state, by PDR, or by
# k-induction to DEPTH with ENGINE="smtbmc yices"
generator() {
  local name=$1
  [[ -z ${PROOF_ONLY:-} || $name =~ $PROOF_ONLY ]] || return 0
  local edits=$2
  local dir=$out/$name start=$(date +%s)
  local engine=${ENGINE:-abc pdr} depth=""
  [ -n "${DEPTH:-}" ] && depth="depth $DEPTH"
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$rtl/rrf_pkg.sv" "$dir/"
  if ! python3 "$here/apply.py" "$rtl/rrf_triplet_gen.sv" "$dir/rrf_triplet_gen.sv" "$edits" > "$dir/apply.log" 2>&1; then
    report "$name" "$dir/apply.log" "$start"
    return
  fi
  cat > "$dir/proof.sby" << EOF
[options]
mode prove
$depth

[engines]
$engine

[script]
read_slang --top rrf_triplet_gen rrf_pkg.sv rrf_triplet_gen.sv
prep -top rrf_triplet_gen
async2sync
setundef -zero -init

[files]
rrf_pkg.sv
rrf_triplet_gen.sv
EOF
  (cd "$dir" && timeout "$seconds" sby -f proof.sby > sby.log 2>&1)
  report "$name" "$dir/sby.log" "$start"
}

# hit store: every count of the buffer being read is at most 4
hit_store() {
  local name=$1
  [[ -z ${PROOF_ONLY:-} || $name =~ $PROOF_ONLY ]] || return 0
  local edits=$2
  local dir=$out/$name start=$(date +%s)
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$rtl/rrf_pkg.sv" "$dir/"
  if ! python3 "$here/apply.py" "$rtl/rrf_hit_store.sv" "$dir/rrf_hit_store.sv" "$edits" > "$dir/apply.log" 2>&1; then
    report "$name" "$dir/apply.log" "$start"
    return
  fi
  cat > "$dir/proof.sby" << EOF
[options]
mode prove

[engines]
abc pdr

[script]
read_slang --top rrf_hit_store rrf_pkg.sv rrf_hit_store.sv
prep -top rrf_hit_store
async2sync
setundef -zero -init

[files]
rrf_pkg.sv
rrf_hit_store.sv
EOF
  (cd "$dir" && timeout "$seconds" sby -f proof.sby > sby.log 2>&1)
  report "$name" "$dir/sby.log" "$start"
}

# sorter: the view that the mutant draw reads, against a copy with one pin
# bit tied, matched by name and proved by induction
sorter() {
  local name=$1
  [[ -z ${PROOF_ONLY:-} || $name =~ $PROOF_ONLY ]] || return 0
  local kind=$2 index=$3
  local dir=$out/$name start=$(date +%s)
  rm -rf "$dir"
  mkdir -p "$dir"
  cat > "$dir/view.ys" << EOF
read_slang --top rrf_sorter --ignore-timing --ignore-assertions $rtl/rrf_pkg.sv $rtl/rrf_sorter.sv
proc
flatten -nocleanup
opt_expr -mux_undef -mux_bool
opt_clean
opt_reduce -fine
wreduce
opt_expr -mux_undef -mux_bool
opt_clean
wreduce
opt_clean
write_rtlil view.il
EOF
  if ! (cd "$dir" && yosys -ql view.log view.ys && python3 "$here/sorter_pin.py" view.il mutant.il "$kind" "$index") > "$dir/equiv.log" 2>&1; then
    report "$name" "$dir/equiv.log" "$start"
    return
  fi
  cat > "$dir/equiv.ys" << EOF
read_rtlil view.il
read_rtlil mutant.il
memory
async2sync
equiv_make rrf_sorter rrf_sorter_mutant equiv
hierarchy -top equiv
equiv_simple -seq 4
equiv_induct -seq 4
equiv_status -assert
EOF
  if (cd "$dir" && timeout "$seconds" yosys -ql equiv_run.log equiv.ys) >> "$dir/equiv.log" 2>&1; then
    echo "equiv: PASS" >> "$dir/equiv.log"
  fi
  report "$name" "$dir/equiv.log" "$start"
}

# miter: the original and a mutant copy that the given command writes, with
# the units it lists in stubs.sv cut out as in the control proofs (their
# outputs shared by both sides, their inputs compared), proved by dprove
miter() {
  local name=$1 top=$2 reset=$3 files=$4
  [[ -z ${PROOF_ONLY:-} || $name =~ $PROOF_ONLY ]] || return 0
  shift 4
  local dir=$out/$name start=$(date +%s)
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! (cd "$dir" && "$@") > "$dir/equiv.log" 2>&1; then
    report "$name" "$dir/equiv.log" "$start"
    return
  fi
  local cut=""
  [ -f "$dir/stubs.sv" ] && cut="stubs.sv"
  cat > "$dir/miter.ys" << EOF
read_slang --ignore-assertions --empty-blackboxes --top $top --top ${top}_mutant $cut $files
proc
flatten -nocleanup
expose -evert $top/t:rrf_* $top/t:macro_access ${top}_mutant/t:rrf_* ${top}_mutant/t:macro_access
miter -equiv -flatten $top ${top}_mutant miter
hierarchy -top miter
memory_map
$reset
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
write_aiger -zinit -map miter.aim miter.aig
EOF
  if ! (cd "$dir" && yosys -q -l miter.log miter.ys) >> "$dir/equiv.log" 2>&1; then
    report "$name" "$dir/equiv.log" "$start"
    return
  fi

  # ports of FREE_PORTS must reach the AIGER map as inputs
  local port
  for port in ${FREE_PORTS:-}; do
    if ! grep -Eq "^input [0-9]+ [0-9]+ in_$port$" "$dir/miter.aim"; then
      echo "$port is not a free input of the miter" >> "$dir/equiv.log"
      report "$name" "$dir/equiv.log" "$start"
      return
    fi
  done

  (cd "$dir" && timeout "$seconds" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v -T $((seconds - 30))") > "$dir/dprove.log" 2>&1
  cat "$dir/dprove.log" >> "$dir/equiv.log"
  grep -q "^Networks are equivalent" "$dir/dprove.log" && echo "equiv: PASS" >> "$dir/equiv.log"
  report "$name" "$dir/equiv.log" "$start"
}

# watch: a copy of the partition that the given command writes, with the units
# it lists in stubs.sv cut out (their outputs free), and one output that must
# stay low in every cycle, proved by dprove
watch() {
  local name=$1 top=$2 output=$3 files=$4
  [[ -z ${PROOF_ONLY:-} || $name =~ $PROOF_ONLY ]] || return 0
  shift 4
  local dir=$out/$name start=$(date +%s)
  rm -rf "$dir"
  mkdir -p "$dir"
  if ! (cd "$dir" && "$@") > "$dir/equiv.log" 2>&1; then
    report "$name" "$dir/equiv.log" "$start"
    return
  fi
  cat > "$dir/watch.ys" << EOF
read_slang --ignore-assertions --empty-blackboxes --top $top stubs.sv $files
proc
flatten
hierarchy -top $top
expose -evert $top/t:rrf_*
delete -port $top/o:* $top/o:$output %d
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
write_aiger -zinit -map watch.aim watch.aig
EOF
  if ! (cd "$dir" && yosys -q -l watch.log watch.ys) >> "$dir/equiv.log" 2>&1; then
    report "$name" "$dir/equiv.log" "$start"
    return
  fi
  (cd "$dir" && timeout "$seconds" yosys-abc -c "read_aiger watch.aig; print_stats; dprove -v -T $((seconds - 30))") > "$dir/dprove.log" 2>&1
  cat "$dir/dprove.log" >> "$dir/equiv.log"
  grep -q "^Networks are equivalent" "$dir/dprove.log" && echo "equiv: PASS" >> "$dir/equiv.log"
  report "$name" "$dir/equiv.log" "$start"
}

# solver window: the solver and its junk-fed copy unrolled over 13 cycles
# from any state, one case per value of triplet_valid in cycles 0 to 3, with
# and without reset in cycle 0, each case decided by ABC's dsat
window() {
  local name=$1 harness=$2
  [[ -z ${PROOF_ONLY:-} || $name =~ $PROOF_ONLY ]] || return 0
  local dir=$out/$name start=$(date +%s)
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$harness" "$dir/solver_window.sv"
  for reset in 0 1; do
    for valid in $(seq 0 15); do
      local case=case_${reset}_$valid
      cat > "$dir/$case.ys" << EOF
read_slang --ignore-assertions -G FIXED_VALID=$valid -G RESET_FIRST=$reset --top solver_window $rtl/rrf_pkg.sv $rtl/rrf_circle_solver.sv solver_window.sv
prep -top solver_window
async2sync
flatten
dffunmap
techmap
opt -fast -nodffe -nosdff
dffunmap
aigmap
opt_clean
write_aiger -zinit $case.aig
EOF
      cat > "$dir/$case.sh" << EOF
yosys -ql $case.log $case.ys && yosys-abc -c "read_aiger $case.aig; frames -F 13 -i; strash; orpos; strash; print_stats; dsat" > $case.abc 2>&1
EOF
    done
  done
  (cd "$dir" && ls case_*.sh | timeout "$seconds" xargs -P "${PROOF_JOBS:-4}" -n 1 bash) > "$dir/equiv.log" 2>&1
  local decided=0
  for log in "$dir"/case_*.abc; do
    grep -q "^UNSATISFIABLE" "$log" && decided=$((decided + 1))
    echo "$(basename "$log" .abc): $(grep -E "SATISFIABLE|UNDECIDED" "$log" | head -1)" >> "$dir/equiv.log"
  done
  [ "$decided" -eq 32 ] && echo "equiv: PASS" >> "$dir/equiv.log"
  report "$name" "$dir/equiv.log" "$start"
}

# mutant copies and port stubs, with the control proofs' scripts
mutate() {
  python3 "$here/../control/mutate.py" "$@"
}

stubs() {
  local files=()
  for module in "$@"; do files+=("$rtl/$module.sv"); done
  python3 "$here/../control/stubs.py" stubs.sv "${files[@]}"
}

# accumulator registers without their reset, as the draws take them: the
# flop keeps its clock and flush, and only the reset pin is gone
last_write_unreset() {
  mutate "$rtl/rrf_vote_accum.sv" mutant.sv --rename rrf_vote_accum=rrf_vote_accum_mutant \
    181 "last_write_valid <= 1'b0;" "" 184 "last_write_valid <= 1'b0;" "" \
    187 "last_write_valid <= write_stage_valid;" "" 190 "end" "end

  always_ff @(posedge clk) last_write_valid <= flush ? 1'b0 : write_stage_valid;"
}

wait_stage_unreset() {
  mutate "$rtl/rrf_vote_accum.sv" mutant.sv --rename rrf_vote_accum=rrf_vote_accum_mutant \
    90 "wait_stage_valid <= 1'b0;" "" 94 "wait_stage_valid <= 1'b0;" "" \
    98 "wait_stage_valid <= read_stage_valid;" "" 101 "end" "end

  always_ff @(posedge clk) wait_stage_valid <= flush ? 1'b0 : read_stage_valid;"
}

# observable: a vote skips the wait stage and takes the word of the read before
wait_stage_skipped() {
  mutate "$rtl/rrf_vote_accum.sv" mutant.sv --rename rrf_vote_accum=rrf_vote_accum_mutant \
    99 "write_stage_valid <= wait_stage_valid;" "write_stage_valid <= read_stage_valid;"
}

# observable: the older forward lost
older_unforwarded() {
  mutate "$rtl/rrf_vote_accum.sv" mutant.sv --rename rrf_vote_accum=rrf_vote_accum_mutant \
    188 "older_write_valid <= last_write_valid;" "older_write_valid <= 1'b0;"
}

# the partition with every unit but the accumulator cut out
partition_cut() {
  "$@" || return 1
  mutate "$rtl/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
    --rename rrf_vote_accum=rrf_vote_accum_mutant || return 1
  stubs rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_cluster rrf_recount rrf_quad_bist \
    rrf_clock_gate rrf_sram_2p512x32
}

accum_files="$rtl/rrf_pkg.sv $rtl/rrf_vote_accum.sv mutant.sv"
partition_files="$rtl/rrf_pkg.sv $rtl/rrf_reset_sync.sv $rtl/rrf_vote_accum.sv mutant.sv $rtl/rrf_quad.sv mutant_quad.sv"

# The accumulator takes an arbitrary vote while vote_valid is low. With the
# solver cut out, this holds for any solver whose vote is right while
# vote_valid is high. The junk comes in at a port of both copies, which only
# the mutant reads, so the miter leaves it free in every cycle. An undriven
# signal would not do, because the reader and the miter make it a constant.
junk_quad() {
  local radius=$1
  mutate "$rtl/rrf_quad.sv" original_quad.sv 7 "input  logic" "input  logic [11:0] junk_vote,
  input  logic" || return 1
  mutate "$rtl/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
    7 "input  logic" "input  logic [11:0] junk_vote,
  input  logic" \
    263 ".vote_center_x(vote_center_x)" ".vote_center_x(vote_valid ? vote_center_x : junk_vote[11:8])" \
    264 ".vote_center_y(vote_center_y)" ".vote_center_y(vote_valid ? vote_center_y : junk_vote[7:4])" \
    265 ".vote_radius(vote_radius)" ".vote_radius($radius)" || return 1
  stubs rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_cluster rrf_recount rrf_quad_bist rrf_clock_gate
}

votes_ignored() {
  junk_quad "vote_valid ? vote_radius : junk_vote[3:0]"
}

# observable: the junk also reaches the radius of a valid vote, which a junk
# of zeros would hide
votes_ignored_bad() {
  junk_quad "vote_valid ? vote_radius ^ junk_vote[3:0] : junk_vote[3:0]"
}

vote_files="$rtl/rrf_pkg.sv $rtl/rrf_reset_sync.sv $rtl/rrf_vote_accum.sv $rtl/rrf_sram_2p512x32.sv $root/tests/proofs/control/macro_cut.sv original_quad.sv mutant_quad.sv"

# sticky_y9 stuck at 1 (partition seed 4 mutant 28): an exact negative y
# quotient loses its carry
sticky_stuck() {
  mutate "$rtl/rrf_circle_solver.sv" mutant.sv 7 "rrf_circle_solver" "rrf_circle_solver_mutant" \
    392 "negative_y9 & ~sticky_y9" "negative_y9 & ~1'b1"
}

# observable: the sticky bit inverted (partition seed 1 mutant 0, caught by a test)
sticky_inverted() {
  mutate "$rtl/rrf_circle_solver.sv" mutant.sv 7 "rrf_circle_solver" "rrf_circle_solver_mutant" \
    392 "negative_y9 & ~sticky_y9" "negative_y9 & sticky_y9"
}

# The generator's counts and start as its gated clock sees them. The copy of
# the partition runs the generator's running and done as its RTL does, at the
# edges that the clock gate passes (enable or scan_en high in the cycle
# before), with the end of the anchor walk left free (the cut generator's
# done). The controller takes that done. hold_broken rises at such an edge
# when the generator runs and a start comes or the counts differ from those
# taken at its start. $1 is the partition's free.
counts_held() {
  mutate "$rtl/rrf_quad.sv" held_quad.sv --rename rrf_quad=rrf_quad_held \
    7 "input  logic" "output logic hold_broken,
  input  logic" \
    201 "logic        generator_done;" "logic        generator_done;
  logic        generator_finish;" \
    216 ".done(generator_done)" ".done(generator_finish)" \
    476 "(back_state == BACK) & recount_done" "$1" \
    676 "endmodule" "  logic                  generator_edge;
  logic                  generator_running;
  logic [CELLS-1:0][2:0] start_counts;

  assign generator_edge = vote_clock_on | scan_en;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      generator_running <= 1'b0;
      generator_done <= 1'b0;
    end else if (generator_edge) begin
      if (flush) begin
        generator_running <= 1'b0;
        generator_done <= 1'b0;
      end else begin
        generator_done <= 1'b0;
        if (vote_start) begin
          generator_running <= 1'b1;
        end else if (generator_running && generator_finish) begin
          generator_running <= 1'b0;
          generator_done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (generator_edge && vote_start && !flush) begin
      start_counts <= process_counts;
    end
  end

  assign hold_broken = generator_edge & generator_running & (vote_start | (process_counts != start_counts));

endmodule" || return 1
  stubs rrf_triplet_gen rrf_circle_solver rrf_vote_accum rrf_cluster rrf_recount rrf_quad_bist rrf_clock_gate \
    rrf_sram_2p512x32
}

held_files="$rtl/rrf_pkg.sv $rtl/rrf_reset_sync.sv $rtl/rrf_hit_store.sv held_quad.sv"

solver_alone_files="$rtl/rrf_pkg.sv $rtl/rrf_circle_solver.sv mutant.sv $here/solver_view.sv"

if [ "$mode" = good ]; then
  hit_store hit_store_counts '[["  hit_in_grid : assert property (@(posedge clk) disable iff (!rst_n)\n    (beat_valid && beat_ready && !beat.last) |-> (beat.hit.u < 7'"'"'d72) && (beat.hit.v < 7'"'"'d72));\n", "  always_comb for (int c = 0; c < CELLS; c++) assert (read_counts[c] <= 3'"'"'d4);\n"]]'

  # Done without fetch_active (top own mutant 17). A fetch always holds a slot
  # in use, so slots_used is never zero while it runs. The slot ring's
  # invariants make that inductive, where PDR alone took most of its limit.
  ENGINE="smtbmc yices" DEPTH=4 generator top_default_17 "$(cat "$here/default_17_generator.json")"

  for index in 0 1 2 3; do
    sorter top_seed2_20_compare$index ge $index
  done

  generator top_seed3_99 '[["  // anchor scan\n  logic                  running;", "'"$cell_limit"'"],
    ["        if (tag2_valid && tag2_slot == SLOT_BITS'"'"'(s) && tag2_first[p]) begin", "        if ((s == 2 && p == 19) ? 1'"'"'b0 : (tag2_valid && tag2_slot == SLOT_BITS'"'"'(s) && tag2_first[p])) begin"],
    ["  // masks of the head slot, ready for the swap\n", "  always_comb assert (!(tag2_valid && tag2_slot == 2'"'"'d2 && tag2_first[19]));\n\n  // masks of the head slot, ready for the swap\n"]]'

  generator quad_seed3_18 '[["  // anchor scan\n  logic                  running;", "'"$cell_limit"'"],
    ["    head_below_e = below(head_base[CELL_E + 1]);\n", "    head_below_e = below(head_base[CELL_E + 1]);\n    head_below_e[17] = 5'"'"'d21 < head_base[CELL_E + 1];\n    assert (head_below_e[17] == (5'"'"'d17 < head_base[CELL_E + 1]));\n"]]'

  generator quad_seed4_15 '[["  // anchor scan\n  logic                  running;", "'"$cell_limit"'"],
    ["        j_in_sw <= i_j_next_in_sw;\n      end\n    end\n  end\n", "        j_in_sw <= i_j_next_in_sw;\n      end\n    end\n    if (!swap) right_mask[16] <= 1'"'"'b1;\n  end\n\n  logic right_original;\n  always_ff @(posedge clk) if (swap) right_original <= head_full[16] & ~head_below_s[16];\n  always_comb assert (!(index_j[16] | index_k[16]) || right_mask[16] == right_original);\n"]]'

  # The index registers of the mutant step while no window is current. The
  # original's registers run beside them, and the two must agree whenever a
  # window is current, so the triplets differ only where triplet_valid is low.
  generator top_seed4_105_valid '[["    end else if (current_active) begin\n      if (k_more) begin", "    end else if (1'"'"'b1) begin\n      if (k_more) begin"],
    ["  // triplet register\n", "  logic [3:0] index_i_original;\n  position_mask_t index_j_original;\n  position_mask_t index_k_original;\n  logic j_in_sw_original;\n\n  always_ff @(posedge clk) begin\n    if (swap) begin\n      index_i_original <= 4'"'"'b0001;\n      index_j_original <= head_j;\n      index_k_original <= head_j << 1;\n      j_in_sw_original <= head_j_in_sw;\n    end else if (current_active) begin\n      if (k_more) begin\n        index_k_original <= k_step;\n      end else if (j_more) begin\n        index_j_original <= j_next;\n        index_k_original <= j_next << 1;\n        j_in_sw_original <= j_next_in_sw;\n      end else if (i_more) begin\n        index_i_original <= i_step;\n        index_j_original <= i_j_next;\n        index_k_original <= i_j_next << 1;\n        j_in_sw_original <= i_j_next_in_sw;\n      end\n    end\n  end\n\n  always_comb assert (!current_active || (index_i == index_i_original && index_j == index_j_original\n                                          && index_k == index_k_original && j_in_sw == j_in_sw_original));\n\n  // triplet register\n"]]'
  generator top_seed1_25 '[["        if (tag2_valid && tag2_slot == SLOT_BITS'"'"'(s) && tag2_second[p]) begin", "        if ((s == 2 && p == 0) ? 1'"'"'b0 : (tag2_valid && tag2_slot == SLOT_BITS'"'"'(s) && tag2_second[p])) begin"],
    ["  // masks of the head slot, ready for the swap\n", "  always_comb assert (!(tag2_valid && tag2_slot == 2'"'"'d2 && tag2_second[0]));\n\n  // masks of the head slot, ready for the swap\n"]]'
  # The mutant's indices against the original's, run beside them: the end of
  # the window always agrees, and the triplet while triplet_valid is high.
  generator top_seed4_105_outputs "$(cat "$here/seed4_105_outputs.json")"
  miter top_seed3_90 rrf_vote_accum async2sync "$accum_files" last_write_unreset
  miter quad_seed4_98 rrf_quad async2sync "$partition_files" partition_cut wait_stage_unreset

  # The solver step of the index mutant: the vote and busy are the same
  # when the hits are arbitrary while triplet_valid is low.
  window seed1_17_solver_votes "$here/solver_window.sv"

  # sticky_y9 in two steps: the solver's vote is the original's while
  # vote_valid is high, and the partition ignores the vote while it is low
  miter quad_seed4_28 solver_view async2sync "$solver_alone_files" sticky_stuck
  FREE_PORTS=junk_vote miter quad_seed4_28_votes rrf_quad async2sync "$vote_files" votes_ignored

  # Head bypass of position 0 lost (partition seed 1 mutant 25). The partition
  # holds the counts and gives no start while the generator runs, and under
  # that the last word of a window never lands at position 0. The generator
  # step is proved by k-induction with its supporting invariants.
  watch quad_seed1_25_held rrf_quad_held hold_broken "$held_files" counts_held "(back_state == BACK) & recount_done"
  ENGINE="smtbmc yices" DEPTH=4 generator quad_seed1_25_generator "$(cat "$here/seed1_25_generator.json")"

elif [ "$mode" = extra ]; then
  # left out of the default set until they decide within the limit, none at present
  true

else
  # observable changes of the same forms, each of which every proof must reject
  hit_store bad_hit_store_counts '[["  hit_in_grid : assert property (@(posedge clk) disable iff (!rst_n)\n    (beat_valid && beat_ready && !beat.last) |-> (beat.hit.u < 7'"'"'d72) && (beat.hit.v < 7'"'"'d72));\n", "  always_comb for (int c = 0; c < CELLS; c++) assert (read_counts[c] <= 3'"'"'d4);\n"],
    ["  assign keep = ~cell_count[2];", "  assign keep = 1'"'"'b1;"]]'

  # observable: done without pick_valid, which the slots do not cover
  ENGINE="smtbmc yices" DEPTH=4 generator bad_default_17 "$(cat "$here/default_17_generator_bad.json")"

  sorter bad_seed2_20_range lt 0

  generator bad_seed3_99 '[["  // anchor scan\n  logic                  running;", "'"$cell_limit"'"],
    ["        if (tag2_valid && tag2_slot == SLOT_BITS'"'"'(s) && tag2_first[p]) begin", "        if ((s == 2 && p == 17) ? 1'"'"'b0 : (tag2_valid && tag2_slot == SLOT_BITS'"'"'(s) && tag2_first[p])) begin"],
    ["  // masks of the head slot, ready for the swap\n", "  always_comb assert (!(tag2_valid && tag2_slot == 2'"'"'d2 && tag2_first[17]));\n\n  // masks of the head slot, ready for the swap\n"]]'

  generator bad_quad_seed3_18 '[["  // anchor scan\n  logic                  running;", "'"$cell_limit"'"],
    ["    head_below_e = below(head_base[CELL_E + 1]);\n", "    head_below_e = below(head_base[CELL_E + 1]);\n    head_below_e[3] = 5'"'"'d7 < head_base[CELL_E + 1];\n    assert (head_below_e[3] == (5'"'"'d3 < head_base[CELL_E + 1]));\n"]]'

  generator bad_quad_seed4_15 '[["  // anchor scan\n  logic                  running;", "'"$cell_limit"'"],
    ["        j_in_sw <= i_j_next_in_sw;\n      end\n    end\n  end\n", "        j_in_sw <= i_j_next_in_sw;\n      end\n    end\n    if (!swap) right_mask[3] <= 1'"'"'b1;\n  end\n\n  logic right_original;\n  always_ff @(posedge clk) if (swap) right_original <= head_full[3] & ~head_below_s[3];\n  always_comb assert (!(index_j[3] | index_k[3]) || right_mask[3] == right_original);\n"]]'

  generator bad_seed4_105_valid '[["    end else if (current_active) begin\n      if (k_more) begin", "    end else if (current_active) begin\n      if (k_more && !j_more) begin"],
    ["  // triplet register\n", "  logic [3:0] index_i_original;\n  position_mask_t index_j_original;\n  position_mask_t index_k_original;\n  logic j_in_sw_original;\n\n  always_ff @(posedge clk) begin\n    if (swap) begin\n      index_i_original <= 4'"'"'b0001;\n      index_j_original <= head_j;\n      index_k_original <= head_j << 1;\n      j_in_sw_original <= head_j_in_sw;\n    end else if (current_active) begin\n      if (k_more) begin\n        index_k_original <= k_step;\n      end else if (j_more) begin\n        index_j_original <= j_next;\n        index_k_original <= j_next << 1;\n        j_in_sw_original <= j_next_in_sw;\n      end else if (i_more) begin\n        index_i_original <= i_step;\n        index_j_original <= i_j_next;\n        index_k_original <= i_j_next << 1;\n        j_in_sw_original <= i_j_next_in_sw;\n      end\n    end\n  end\n\n  always_comb assert (!current_active || (index_i == index_i_original && index_j == index_j_original\n                                          && index_k == index_k_original && j_in_sw == j_in_sw_original));\n\n  // triplet register\n"]]'
  generator bad_top_seed1_25 '[["        if (tag2_valid && tag2_slot == SLOT_BITS'"'"'(s) && tag2_second[p]) begin", "        if ((s == 2 && p == 1) ? 1'"'"'b0 : (tag2_valid && tag2_slot == SLOT_BITS'"'"'(s) && tag2_second[p])) begin"],
    ["  // masks of the head slot, ready for the swap\n", "  always_comb assert (!(tag2_valid && tag2_slot == 2'"'"'d2 && tag2_second[1]));\n\n  // masks of the head slot, ready for the swap\n"]]'
  generator bad_seed4_105_outputs "$(cat "$here/seed4_105_outputs_bad.json")"
  miter bad_seed3_90 rrf_vote_accum async2sync "$accum_files" older_unforwarded
  miter bad_quad_seed4_98 rrf_quad async2sync "$partition_files" partition_cut wait_stage_skipped
  mkdir -p "$out"
  sed 's/triplet_valid ? triplet_hit\([0-2]\) : junk_hit/1'"'"'b0 ? triplet_hit\1 : junk_hit/' "$here/solver_window.sv" \
    > "$out/solver_window_bad.sv"
  window bad_seed1_17_solver_votes "$out/solver_window_bad.sv"
  miter bad_quad_seed4_28 solver_view async2sync "$solver_alone_files" sticky_inverted
  FREE_PORTS=junk_vote miter bad_quad_seed4_28_votes rrf_quad async2sync "$vote_files" votes_ignored_bad
  watch bad_quad_seed1_25_held rrf_quad_held hold_broken "$held_files" counts_held "recount_done"
  # the bypass of position 1, which a window of two words can end on; the
  # base case goes deep enough to reach that swap in step 8
  ENGINE="smtbmc yices" DEPTH=14 generator bad_quad_seed1_25_generator "$(cat "$here/seed1_25_generator_bad.json")"

fi

exit $failed
