#!/bin/bash
# Equivalence proofs for mutants of the cluster finder that change no output.
# Usage: tests/proofs/cluster/run.sh BUILD_DIR [bad]
# With "bad", the same proofs run on observable changes and must all fail.
set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [bad]" >&2
  exit 2
fi

root=$(cd "$(dirname "$0")/../../.." && pwd)
here=$root/tests/proofs/cluster
out=$(realpath -ms "$1")/proofs/cluster
mode=${2:-good}
sram_model=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
failed=0

rm -rf "$out"
mkdir -p "$out"

# one line a proof, PROVED only on a pass of sby
report() {
  local name=$1 dir=$2 seconds=$3 status
  status=$(grep -o 'DONE ([A-Z]*' "$dir/sby.log" | tail -1 | sed 's/DONE (//')
  if [ "$status" = "PASS" ]; then
    echo "PROVED $name (${seconds} s)"
  else
    echo "FAILED $name (${status:-no result}, ${seconds} s, $dir/sby.log)"
    grep -o 'failed assertion .*' "$dir/sby.log" | sed 's/^/  /'
    failed=1
  fi
}

# sby stops its own engines at the limit in the file, the outer one is a guard
run_sby() {
  local dir=$1 limit=$2 start
  start=$(date +%s)
  (cd "$dir" && timeout $(( limit + 120 )) sby -f proof.sby > sby.log 2>&1)
  echo $(( $(date +%s) - start ))
}

# finder against its copy, with sweep data only in SWEEP
finder_proof() {
  local name=$1 change=$2 dir=$out/$1 seconds
  mkdir -p "$dir"
  python3 "$here/mutate.py" "$root/rtl" "$change" "$dir/rrf_cluster.sv" "$dir/rrf_cluster_mutant.sv" || { failed=1; return; }
  cp "$here/cluster_miter.sv" "$dir/"
  cat > "$dir/proof.sby" <<EOF
[options]
mode prove
depth 6
timeout 600

[engines]
smtbmc yices

[script]
read_slang rrf_cluster.sv rrf_cluster_mutant.sv cluster_miter.sv --top cluster_miter
prep -top cluster_miter

[files]
rrf_cluster.sv
rrf_cluster_mutant.sv
cluster_miter.sv
EOF
  seconds=$(run_sby "$dir" 600)
  report "$name" "$dir" "$seconds"
}

# finder and vote accumulator against their copies, finder clock gated
sweep_proof() {
  local name=$1 change=$2 dir=$out/$1 seconds
  mkdir -p "$dir"
  python3 "$here/mutate.py" "$root/rtl" "$change" "$dir/rrf_cluster.sv" "$dir/rrf_cluster_mutant.sv" || { failed=1; return; }
  python3 "$here/partition.py" "$root/rtl" "$sram_model" "$dir/partition" || { failed=1; return; }
  cp "$dir/partition/rrf_pkg.sv" "$dir/partition/rrf_clock_gate.sv" "$dir/partition/rrf_vote_accum.sv" "$dir/"
  cp "$root/tb/models/sg13g2_slgcp_1.v" "$here/sweep_miter.sv" "$dir/"
  cat > "$dir/proof.sby" <<EOF
[options]
mode prove
depth 10
multiclock on
timeout 900

[engines]
smtbmc yices

[script]
read_verilog sg13g2_slgcp_1.v
read_slang rrf_pkg.sv rrf_clock_gate.sv rrf_vote_accum.sv rrf_cluster.sv rrf_cluster_mutant.sv sweep_miter.sv --top sweep_miter
prep -top sweep_miter

[files]
sg13g2_slgcp_1.v
rrf_pkg.sv
rrf_clock_gate.sv
rrf_vote_accum.sv
rrf_cluster.sv
rrf_cluster_mutant.sv
sweep_miter.sv
EOF
  seconds=$(run_sby "$dir" 900)
  report "$name" "$dir" "$seconds"
}

# sweep data only in SWEEP, in the partition
order_proof() {
  local name=$1 change=${2:-} dir=$out/$1 seconds
  mkdir -p "$dir"
  python3 "$here/partition.py" "$root/rtl" "$sram_model" "$dir" $change || { failed=1; return; }
  cp "$root/tb/models/sg13g2_slgcp_1.v" "$here/quad_sweep_order.sv" "$dir/"
  cat > "$dir/proof.sby" <<EOF
[options]
mode prove
depth 16
multiclock on
timeout 900

[engines]
smtbmc yices

[script]
read_slang sg13g2_slgcp_1.v sram_stub.sv rrf_pkg.sv rrf_sram_2p512x32.sv rrf_clock_gate.sv rrf_reset_sync.sv rrf_hit_store.sv rrf_triplet_gen.sv rrf_circle_solver.sv rrf_vote_accum.sv rrf_cluster.sv rrf_recount.sv rrf_quad_bist.sv rrf_quad.sv quad_sweep_order.sv --top quad_sweep_order
hierarchy -top quad_sweep_order
prep -top quad_sweep_order
flatten
delete t:rrf_hit_store t:rrf_triplet_gen t:rrf_circle_solver t:rrf_quad_bist t:RM_IHPSG13_2P_512x32_c2_bm_bist
setundef -undriven -anyseq
opt_clean

[files]
sg13g2_slgcp_1.v
sram_stub.sv
rrf_pkg.sv
rrf_sram_2p512x32.sv
rrf_clock_gate.sv
rrf_reset_sync.sv
rrf_hit_store.sv
rrf_triplet_gen.sv
rrf_circle_solver.sv
rrf_vote_accum.sv
rrf_cluster.sv
rrf_recount.sv
rrf_quad_bist.sv
rrf_quad.sv
quad_sweep_order.sv
EOF
  seconds=$(run_sby "$dir" 900)
  report "$name" "$dir" "$seconds"
}

if [ "$mode" = "bad" ]; then
  finder_proof bad_threshold_full_always threshold_full_always
  sweep_proof bad_sweep_addr_skip sweep_addr_skip
  order_proof bad_sweep_after_reset sweep_after_reset
else
  finder_proof threshold_full_idle threshold_full_idle
  finder_proof threshold_half_idle threshold_half_idle
  sweep_proof sweep_addr_flush sweep_addr_flush
  # the assumption of the first two
  order_proof sweep_in_order
fi

exit $failed
