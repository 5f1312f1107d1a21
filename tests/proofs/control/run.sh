#!/bin/bash
# Equivalence proofs for the control survivors of the mutant draws.
# usage: run.sh BUILD_DIR [NAME ...]
# Each proof copies the RTL it changes into BUILD_DIR/NAME, applies exactly one
# mutant there and proves the copy equal to the RTL with yosys-abc's dprove.
# Without names every proof runs. The proofs named bad_* put an observable
# mutant on the same miters and must fail; they run only by name.
set -u

BUILD=$(realpath -m "${1:?usage: run.sh BUILD_DIR [NAME ...]}")
shift
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
RTL=$ROOT/rtl
CELL=$ROOT/tb/models/sg13g2_slgcp_1.v
LIMIT=${PROOF_SECONDS:-600}
export TMPDIR=/tmp

UNITS="rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_vote_accum rrf_cluster rrf_recount"
SPINE="rrf_distributor rrf_sorter rrf_regs"

failures=0

mutant() {
  python3 "$HERE/mutate.py" "$@" || exit 2
}

# empty modules with the ports of the units that a miter cuts out
stubs() {
  local files=()
  for module in "$@"; do files+=("$RTL/$module.sv"); done
  python3 "$HERE/stubs.py" stubs.sv "${files[@]}" || exit 2
}

# The cut units' outputs become inputs shared by both sides, and their inputs
# become compared outputs. RESET is async2sync, which takes reset at the
# edges, or clk2fflogic, which also models latches and pulses between edges.
miter() {
  local gold=$1 gate=$2 reset=$3
  shift 3
  cat > miter.ys <<EOF
read_slang --ignore-assertions --empty-blackboxes --top $gold --top $gate $*
proc
expose -evert $gold/t:rrf_* $gold/t:macro_access $gate/t:rrf_* $gate/t:macro_access
miter -equiv -flatten $gold $gate miter
hierarchy -top miter
EOF
  model "$reset"
}

# a harness of its own, whose output mismatch must stay low
harness() {
  local top=$1 reset=$2
  shift 2
  cat > miter.ys <<EOF
read_slang --empty-blackboxes --top $top $*
proc
flatten
hierarchy -top $top
EOF
  model "$reset"
}

model() {
  cat >> miter.ys <<EOF
$1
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
  yosys -q -l miter.log miter.ys > /dev/null 2>&1 || { tail -5 miter.log; exit 2; }
}

# one line per mutant, PROVED only on abc's own verdict
prove() {
  local name=$1 what=$2 start=$SECONDS verdict
  timeout "$LIMIT" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v" > dprove.log 2>&1
  if grep -q "^Networks are equivalent" dprove.log; then
    verdict=PROVED
  elif grep -q "^Networks are NOT EQUIVALENT\|not equivalent" dprove.log; then
    verdict=FAILED
  else
    verdict="FAILED (undecided)"
  fi
  printf '%-8s %-22s %4d s  %s\n' "$verdict" "$name" $((SECONDS - start)) "$what"
  [ "$verdict" = PROVED ] || failures=$((failures + 1))
}

start_proof() {
  rm -rf "${BUILD:?}/$1"
  mkdir -p "$BUILD/$1"
  cd "$BUILD/$1" || exit 2
}

#--------------------------------------------------------------------------
# proofs

# element of the BIST engine without reset (top draw 4, mutant 6)
proof_bist_element_reset() {
  mutant "$RTL/rrf_quad_bist.sv" mutant_bist.sv --rename rrf_quad_bist=rrf_quad_bist_mutant \
    123 "element <= UP_W0;" ""
  harness bist_miter clk2fflogic "$RTL/rrf_pkg.sv" "$RTL/rrf_quad_bist.sv" mutant_bist.sv "$HERE/bist_miter.sv"
  prove top4_m6 "rrf_quad_bist.sv:115 element never reset, engine pins as the macros take them"
}

# bist_en never reset: BIST_EN stays high after a reset in the run
proof_bad_bist_enable_reset() {
  mutant "$RTL/rrf_quad_bist.sv" mutant_bist.sv --rename rrf_quad_bist=rrf_quad_bist_mutant \
    121 "bist_en <= 1'b0;" ""
  harness bist_miter clk2fflogic "$RTL/rrf_pkg.sv" "$RTL/rrf_quad_bist.sv" mutant_bist.sv "$HERE/bist_miter.sv"
  prove bad_bist_en_reset "rrf_quad_bist.sv:121 bist_en never reset (observable)"
}

# flush on bist_start_port in any BIST state, south-west partition only (top
# draw 2, mutant 93) and every partition (partition draw 4, mutant 100)
flush_mutant() {
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
    559 "flush <= 1'b0;" "flush <= bist_start_port;" 567 "flush <= 1'b1;" ""
}

proof_flush_south_west() {
  flush_mutant
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant 181 "rrf_quad u_quad_sw" "rrf_quad_mutant u_quad_sw"
  stubs $UNITS rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32 $SPINE
  miter rrf_top rrf_top_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_bist_ctrl.sv" \
    "$RTL/rrf_quad.sv" mutant_quad.sv "$RTL/rrf_top.sv" mutant_top.sv
  prove top2_m93 "rrf_quad.sv:564 flush on any bist_start_port, u_quad_sw, at the top"
}

proof_flush_all() {
  flush_mutant
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant --rename rrf_quad=rrf_quad_mutant
  stubs $UNITS rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32 $SPINE
  miter rrf_top rrf_top_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_bist_ctrl.sv" \
    "$RTL/rrf_quad.sv" mutant_quad.sv "$RTL/rrf_top.sv" mutant_top.sv
  prove quad4_m100 "rrf_quad.sv:564 flush on any bist_start_port, every partition, at the top"
}

# no flush at the BIST start: the units keep their events
proof_bad_flush_missing() {
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant 567 "flush <= 1'b1;" ""
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant --rename rrf_quad=rrf_quad_mutant
  stubs $UNITS rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32 $SPINE
  miter rrf_top rrf_top_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_bist_ctrl.sv" \
    "$RTL/rrf_quad.sv" mutant_quad.sv "$RTL/rrf_top.sv" mutant_top.sv
  prove bad_flush_missing "rrf_quad.sv:567 no flush at the BIST start (observable)"
}

#--------------------------------------------------------------------------

PROOFS="bist_element_reset flush_south_west flush_all"
wanted=${*:-$PROOFS}
for name in $wanted; do
  if ! declare -F "proof_$name" > /dev/null; then
    echo "unknown proof $name"
    exit 2
  fi
  (start_proof "$name" && "proof_$name"; exit $failures)
  [ $? -eq 0 ] || failures=$((failures + 1))
done
exit $((failures > 0))
