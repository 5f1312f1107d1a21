#!/bin/bash
# Proofs that a survivor of the vote accumulator changes no output of the
# partition, with the macro model of macro_model.sv.
# usage: tests/proofs/vote/run.sh BUILD_DIR [bad|extra]
# PROOF_ONLY=REGEX runs only the proofs whose names match.
# With "bad", every proof runs on an observable change instead and must fail.
# "extra" runs the proofs that are not yet decided within the limit.
set -u

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
[ $# -ge 1 ] || { echo "usage: $0 BUILD_DIR [bad|extra]"; exit 2; }
mkdir -p "$1" || exit 2
out=$(cd "$1" && pwd)/proofs_vote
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
  if grep -q "^Networks are equivalent" "$log" 2> /dev/null; then
    echo "PROVED  $name  ${elapsed} s"
  else
    echo "FAILED  $name  ${elapsed} s  ($(grep -o 'was asserted in frame [0-9]*' "$log" | head -1 || true))"
    failed=1
  fi
}

mutate() {
  python3 "$here/../control/mutate.py" "$@"
}

# The partition against its mutant copy. The units named in stubs.sv are cut
# out, the vote accumulator, the BIST engine, the RAM wrappers and the
# partition's own logic stay, and each macro is the model of macro_model.sv.
# The command given writes mutant.sv, the accumulator's mutant copy.
proof() {
  local name=$1
  [[ -z ${PROOF_ONLY:-} || $name =~ $PROOF_ONLY ]] || return 0
  shift
  local dir=$out/$name start=$(date +%s)
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$rtl/rrf_pkg.sv" "$here/macro_model.sv" "$here/clock_gate_model.sv" "$dir/"
  if ! (cd "$dir" \
        && python3 "$here/miter.py" --copy "$rtl/rrf_reset_sync.sv" "$rtl/rrf_vote_accum.sv" "$rtl/rrf_cluster.sv" \
             "$rtl/rrf_quad_bist.sv" "$rtl/rrf_sram_2p512x32.sv" "$rtl/rrf_quad.sv" . \
        && "$@" && python3 "$here/miter.py" --copy mutant.sv . \
        && mutate rrf_quad.sv mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
             --rename rrf_vote_accum=rrf_vote_accum_mutant \
        && python3 "$here/../control/stubs.py" stubs.sv "$rtl/rrf_hit_store.sv" "$rtl/rrf_triplet_gen.sv" \
             "$rtl/rrf_circle_solver.sv" "$rtl/rrf_recount.sv" \
        && python3 "$here/miter.py" --package rrf_pkg.sv rrf_quad.sv stubs.sv miter.sv share.ys) \
      > "$dir/equiv.log" 2>&1; then
    report "$name" "$dir/equiv.log" "$start"
    return
  fi
  cat > "$dir/miter.ys" << EOF
read_slang --empty-blackboxes --top rrf_quad_miter rrf_pkg.sv rrf_reset_sync.sv rrf_vote_accum.sv mutant.sv rrf_cluster.sv rrf_quad_bist.sv rrf_sram_2p512x32.sv macro_model.sv clock_gate_model.sv stubs.sv rrf_quad.sv mutant_quad.sv miter.sv
prep -top rrf_quad_miter
chformal -remove
flatten
delete t:rrf_* t:macro_word
script share.ys
memory_map
async2sync
opt_clean
setundef -undriven -expose
techmap
opt -fast
dffunmap
setundef -zero
setundef -init -zero
aigmap
opt_clean
stat
write_aiger -zinit miter.aig
EOF
  if ! (cd "$dir" && yosys -q -l miter.log miter.ys) >> "$dir/equiv.log" 2>&1; then
    report "$name" "$dir/equiv.log" "$start"
    return
  fi
  (cd "$dir" && timeout "$seconds" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v -T $((seconds - 30))") \
    > "$dir/dprove.log" 2>&1
  cat "$dir/dprove.log" >> "$dir/equiv.log"
  report "$name" "$dir/equiv.log" "$start"
}

# port_b_even stuck at 1 (top own mutant 91): the even bank reads on port B in
# every cycle
even_reads_always() {
  mutate "$rtl/rrf_vote_accum.sv" mutant.sv --rename rrf_vote_accum=rrf_vote_accum_mutant \
    246 "even_b.men = port_b_even;" "even_b.men = 1'b1;" \
    248 "even_b.ren = port_b_even;" "even_b.ren = 1'b1;"
}

# observable: the same reads, and a collision takes the word of its extra read
# instead of the older write
even_reads_used() {
  mutate "$rtl/rrf_vote_accum.sv" mutant.sv --rename rrf_vote_accum=rrf_vote_accum_mutant \
    246 "even_b.men = port_b_even;" "even_b.men = 1'b1;" \
    248 "even_b.ren = port_b_even;" "even_b.ren = 1'b1;" \
    188 "older_write_valid <= last_write_valid;" "older_write_valid <= 1'b0;"
}

# the flush sets write_stage_valid (partition seed 4 mutant 97)
flush_sets_write() {
  mutate "$rtl/rrf_vote_accum.sv" mutant.sv --rename rrf_vote_accum=rrf_vote_accum_mutant \
    95 "write_stage_valid <= 1'b0;" "write_stage_valid <= 1'b1;"
}

# observable: the first read of the sweep sets it, with ram_quiet low, so the
# stale write stage writes its word
sweep_sets_write() {
  mutate "$rtl/rrf_vote_accum.sv" mutant.sv --rename rrf_vote_accum=rrf_vote_accum_mutant \
    99 "write_stage_valid <= wait_stage_valid;" "write_stage_valid <= wait_stage_valid | sweep_read;"
}

if [ "$mode" = good ]; then
  proof quad_seed4_97 flush_sets_write

elif [ "$mode" = extra ]; then
  # left out of the default set until it decides within the limit
  proof top_own_91 even_reads_always

else
  proof bad_quad_seed4_97 sweep_sets_write
  proof bad_top_own_91 even_reads_used

fi

exit $failed
