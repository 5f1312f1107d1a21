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
  # a miter that signal correspondence leaves without latches goes to CEC
  if grep -q "^Networks are equivalent\|^UNSATISFIABLE" "$log" 2> /dev/null; then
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

# Watch and merge. The original partition carries copies of the mutant's
# accumulator, of its even bank's wrapper and of the BIST engine, which drive
# nothing (accum_copies.sv). The copied bank reads the same free word as the
# original's, so each copy follows its counterpart in the mutant register for
# register. The watch proves that wherever a copy's output differs from the
# original's, no reader takes it: the write ports read only with MEN, the
# cluster finder only with sweep_data_valid, and the fail bits never differ.
# The merged miter assumes that mask on the original's side. Signal
# correspondence with the constraint in every frame (scorr -c) then pairs each
# mutant register with its copy and every other register with its twin.

# The solver is cut out, so its votes are free. A vote or a sweep read from
# the flush to BIST_CLEAR would have its read masked by ram_quiet and its
# write not, which the real units never give (quiet_generator, quiet_solver
# and quiet_sweep of the control proofs). The watch counts only while no such
# vote or read has come. votes_broken needs its initial value, because Yosys
# takes an enabled register with a constant input and no initial value as
# that constant.
WATCH_END="  assign facts_held = ((copy_even_b_rdata == even_b_rdata) | ~needs_read)
                    & ((copy_last_data == last_data) | ~last_valid)
                    & ((copy_older_data == older_data) | ~older_valid)
                    & (~ram_bist[1].en | ram_quiet)
                    & (~ram_quiet | bist_state == BIST_FLUSH | bist_state == BIST_RUN | bist_state == BIST_SETTLE);

  logic window;
  logic votes_broken = 1'b0;

  assign window = (bist_state == BIST_FLUSH | bist_state == BIST_RUN | bist_state == BIST_SETTLE) & ~flush;

  always_ff @(posedge clk) begin
    if (window & (vote_valid | sweep_read)) votes_broken <= 1'b1;
  end

  assign mask_broken = ~(mask_held & facts_held) & ~(window & (vote_valid | sweep_read)) & ~votes_broken;
endmodule"

# The mask alone is not inductive, so the watch proves it together with the
# facts that keep it so: a vote that writes unforwarded reads equal words, the
# two forwarded words agree while they are valid, BIST_EN of the bank is high
# only under ram_quiet, and ram_quiet only in BIST_FLUSH, BIST_RUN and
# BIST_SETTLE. Each accumulator brings out the registers that these facts name.
ACCUM_PORTS="(
  output logic        watch_needs_read,
  output logic        watch_last_valid,
  output logic        watch_older_valid,
  output logic [31:0] watch_last_data,
  output logic [31:0] watch_older_data,"
ACCUM_END="  assign watch_needs_read = write_stage_valid & ~write_stage.bank & ~forward_last & ~forward_older;
  assign watch_last_valid = last_write_valid;
  assign watch_older_valid = older_write_valid;
  assign watch_last_data = last_write.data;
  assign watch_older_data = older_write.data;
endmodule"
WATCH_FACTS="  logic        needs_read;
  logic        last_valid;
  logic        older_valid;
  logic [31:0] last_data;
  logic [31:0] older_data;
  logic        copy_needs_read;
  logic        copy_last_valid;
  logic        copy_older_valid;
  logic [31:0] copy_last_data;
  logic [31:0] copy_older_data;
  logic        facts_held;"
WATCH_PINS="
    .watch_needs_read(PREFIXneeds_read),
    .watch_last_valid(PREFIXlast_valid),
    .watch_older_valid(PREFIXolder_valid),
    .watch_last_data(PREFIXlast_data),
    .watch_older_data(PREFIXolder_data),"

# rrf_quad.sv with the copies, and the mask as the output mask_broken ($1 =
# watch) or assumed
copy_quad() {
  local copies
  copies=$(cat "$here/accum_copies.sv")
  if [ "$1" = watch ]; then
    # the copied files have lost their assertions, so their last line moved
    mutate rrf_vote_accum.sv rrf_vote_accum.sv 7 "(" "$ACCUM_PORTS" "$(grep -c '' rrf_vote_accum.sv)" endmodule "$ACCUM_END" \
      && mutate mutant.sv mutant.sv 7 "(" "$ACCUM_PORTS" "$(grep -c '' mutant.sv)" endmodule "$ACCUM_END" \
      && mutate "$rtl/rrf_quad.sv" rrf_quad.sv 7 "input  logic" "output logic mask_broken, input logic" \
        241 "// vote accumulator" "// vote accumulator
$WATCH_FACTS" \
        258 "rrf_vote_accum u_vote_accum (" "rrf_vote_accum u_vote_accum (${WATCH_PINS//PREFIX/}" \
        676 endmodule "${copies/u_vote_accum_copy (/u_vote_accum_copy (${WATCH_PINS//PREFIX/copy_}}
$WATCH_END"
  else
    mutate "$rtl/rrf_quad.sv" rrf_quad.sv 676 endmodule "$copies
  always_comb assume (mask_held);
endmodule"
  fi
}

# the steps from the flattened design to the AIGER file
aiger_script() {
  cat << EOF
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
}

# The watch on the original partition, with the copies of the mutant that the
# command given writes to mutant.sv. Units are cut out as in proof().
watch() {
  local name=$1
  [[ -z ${PROOF_ONLY:-} || $name =~ $PROOF_ONLY ]] || return 0
  shift
  local dir=$out/$name start=$(date +%s)
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$rtl/rrf_pkg.sv" "$here/macro_model.sv" "$here/clock_gate_model.sv" "$dir/"
  if ! (cd "$dir" \
        && python3 "$here/miter.py" --copy "$rtl/rrf_reset_sync.sv" "$rtl/rrf_vote_accum.sv" "$rtl/rrf_cluster.sv" \
             "$rtl/rrf_quad_bist.sv" "$rtl/rrf_sram_2p512x32.sv" . \
        && "$@" && python3 "$here/miter.py" --copy mutant.sv . \
        && copy_quad watch \
        && python3 "$here/../control/stubs.py" stubs.sv "$rtl/rrf_hit_store.sv" "$rtl/rrf_triplet_gen.sv" \
             "$rtl/rrf_circle_solver.sv" "$rtl/rrf_recount.sv") > "$dir/equiv.log" 2>&1; then
    report "$name" "$dir/equiv.log" "$start"
    return
  fi
  { cat << EOF
read_slang --empty-blackboxes --top rrf_quad rrf_pkg.sv rrf_reset_sync.sv rrf_vote_accum.sv mutant.sv rrf_cluster.sv rrf_quad_bist.sv rrf_sram_2p512x32.sv macro_model.sv clock_gate_model.sv stubs.sv rrf_quad.sv
prep -top rrf_quad
chformal -remove
flatten
delete t:rrf_* t:macro_word
connect -set u_vote_even_copy.u_macro.b_word u_vote_even_ram.u_macro.b_word
delete -port rrf_quad/o:* rrf_quad/o:mask_broken %d
EOF
    aiger_script; } > "$dir/miter.ys"
  if ! (cd "$dir" && yosys -q -l miter.log miter.ys) >> "$dir/equiv.log" 2>&1; then
    report "$name" "$dir/equiv.log" "$start"
    return
  fi
  (cd "$dir" && timeout "$seconds" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v -T $((seconds - 30))") \
    > "$dir/dprove.log" 2>&1
  cat "$dir/dprove.log" >> "$dir/equiv.log"
  report "$name" "$dir/equiv.log" "$start"
}

# The merged miter. The original carries the copies of the mutant that $2
# writes and assumes the mask, and the mutant side takes the accumulator that
# $3 writes. The assumption reaches ABC as an AIGER constraint.
merged() {
  local name=$1 copied=$2 changed=$3
  [[ -z ${PROOF_ONLY:-} || $name =~ $PROOF_ONLY ]] || return 0
  local dir=$out/$name start=$(date +%s)
  rm -rf "$dir"
  mkdir -p "$dir"
  cp "$rtl/rrf_pkg.sv" "$here/macro_model.sv" "$here/clock_gate_model.sv" "$dir/"
  if ! (cd "$dir" \
        && python3 "$here/miter.py" --copy "$rtl/rrf_reset_sync.sv" "$rtl/rrf_vote_accum.sv" "$rtl/rrf_cluster.sv" \
             "$rtl/rrf_quad_bist.sv" "$rtl/rrf_sram_2p512x32.sv" "$rtl/rrf_quad.sv" . \
        && $changed && mutate mutant.sv changed.sv --rename rrf_vote_accum_mutant=rrf_vote_accum_changed \
        && python3 "$here/miter.py" --copy changed.sv . \
        && mutate rrf_quad.sv mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
             --rename rrf_vote_accum=rrf_vote_accum_changed \
        && $copied && python3 "$here/miter.py" --copy mutant.sv . \
        && python3 "$here/../control/stubs.py" stubs.sv "$rtl/rrf_hit_store.sv" "$rtl/rrf_triplet_gen.sv" \
             "$rtl/rrf_circle_solver.sv" "$rtl/rrf_recount.sv" \
        && python3 "$here/miter.py" --package rrf_pkg.sv rrf_quad.sv stubs.sv miter.sv share.ys \
        && copy_quad assume) > "$dir/equiv.log" 2>&1; then
    report "$name" "$dir/equiv.log" "$start"
    return
  fi
  { cat << EOF
read_slang --empty-blackboxes --top rrf_quad_miter rrf_pkg.sv rrf_reset_sync.sv rrf_vote_accum.sv mutant.sv changed.sv rrf_cluster.sv rrf_quad_bist.sv rrf_sram_2p512x32.sv macro_model.sv clock_gate_model.sv stubs.sv rrf_quad.sv mutant_quad.sv miter.sv
prep -top rrf_quad_miter
chformal -assert -cover -remove
flatten
delete t:rrf_* t:macro_word
script share.ys
connect -set original.u_vote_even_copy.u_macro.b_word original.u_vote_even_ram.u_macro.b_word
EOF
    aiger_script; } > "$dir/miter.ys"
  if ! (cd "$dir" && yosys -q -l miter.log miter.ys) >> "$dir/equiv.log" 2>&1; then
    report "$name" "$dir/equiv.log" "$start"
    return
  fi
  (cd "$dir" && timeout "$seconds" yosys-abc -c "read_aiger miter.aig; print_stats; scorr -c -F 1; print_stats; fold; print_stats; dprove -v -T $((seconds - 30))") \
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
  watch top_own_91_masked even_reads_always
  merged top_own_91_merged even_reads_always even_reads_always

elif [ "$mode" = extra ]; then
  # left out of the default set until it decides within the limit
  proof top_own_91 even_reads_always

else
  proof bad_quad_seed4_97 sweep_sets_write
  proof bad_top_own_91 even_reads_used
  watch bad_top_own_91_masked even_reads_used
  merged bad_top_own_91_merged even_reads_always even_reads_used

fi

exit $failed
