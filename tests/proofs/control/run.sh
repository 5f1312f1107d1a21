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
LIMIT=${PROOF_SECONDS:-900}
PDR_LIMIT=${PDR_SECONDS:-600}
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
memory_map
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
  timeout "$LIMIT" yosys-abc -c "read_aiger miter.aig; print_stats; dprove -v -T $PDR_LIMIT" > dprove.log 2>&1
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

# element of the BIST engine without reset (top, seed 4, mutant 6)
proof_bist_element_reset() {
  mutant "$RTL/rrf_quad_bist.sv" mutant_bist.sv --rename rrf_quad_bist=rrf_quad_bist_mutant \
    123 "element <= UP_W0;" ""
  harness bist_miter clk2fflogic "$RTL/rrf_pkg.sv" "$RTL/rrf_quad_bist.sv" mutant_bist.sv "$HERE/bist_miter.sv"
  prove top_seed4_m6 "rrf_quad_bist.sv:115 element never reset, engine pins as the macros take them"
}

# bist_en never reset: BIST_EN stays high after a reset in the run
proof_bad_bist_enable_reset() {
  mutant "$RTL/rrf_quad_bist.sv" mutant_bist.sv --rename rrf_quad_bist=rrf_quad_bist_mutant \
    121 "bist_en <= 1'b0;" ""
  harness bist_miter clk2fflogic "$RTL/rrf_pkg.sv" "$RTL/rrf_quad_bist.sv" mutant_bist.sv "$HERE/bist_miter.sv"
  prove bad_bist_en_reset "rrf_quad_bist.sv:121 bist_en never reset (observable)"
}

# flush on bist_start_port in any BIST state, south-west partition only (top
# seed 2, mutant 93) and every partition (partition, seed 4, mutant 100, and
# seed 1, mutant 103)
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
  prove top_seed2_m93 "rrf_quad.sv:564 flush on any bist_start_port, u_quad_sw, at the top"
}

proof_flush_all() {
  flush_mutant
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant --rename rrf_quad=rrf_quad_mutant
  stubs $UNITS rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32 $SPINE
  miter rrf_top rrf_top_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_bist_ctrl.sv" \
    "$RTL/rrf_quad.sv" mutant_quad.sv "$RTL/rrf_top.sv" mutant_top.sv
  prove quad_seed4_m100_seed1_m103 "rrf_quad.sv:564 flush on any bist_start_port, every partition, at the top"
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

# BIST_FAIL of a partition kept from the run before until the engine ends
# (partition, seed 3, mutant 106); the controller reads it only at done
proof_fail_kept() {
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant 571 "bist_fail <= 3'd0;" ""
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant --rename rrf_quad=rrf_quad_mutant
  stubs $UNITS rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32 $SPINE
  miter rrf_top rrf_top_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_bist_ctrl.sv" \
    "$RTL/rrf_quad.sv" mutant_quad.sv "$RTL/rrf_top.sv" mutant_top.sv
  prove quad_seed3_m106 "rrf_quad.sv:564 bist_fail not cleared at the start, every partition, at the top"
}

# in_ready of a partition without the BIST state term (partition, own draw,
# mutant 91); the distributor has no beat for it until hit_ready rises
proof_accept_enable() {
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
    114 " & (bist_state == BIST_IDLE)" ""
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant --rename rrf_quad=rrf_quad_mutant
  stubs $UNITS rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32 rrf_sorter rrf_regs
  miter rrf_top rrf_top_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_bist_ctrl.sv" \
    "$RTL/rrf_distributor.sv" "$RTL/rrf_quad.sv" mutant_quad.sv "$RTL/rrf_top.sv" mutant_top.sv
  prove quad_own_m91 "rrf_quad.sv:114 accept_enable without bist_state == BIST_IDLE, at the top"
}

# the clearing pass counted as started after 7 cycles instead of 3 (partition
# seed 3, mutant 102); the flush has already taken cleared low
proof_clear_wait() {
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant 604 "bist_wait <= 3'd3;" "bist_wait <= 3'd7;"
  stubs rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_cluster rrf_recount rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32
  miter rrf_quad rrf_quad_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_vote_accum.sv" \
    "$RTL/rrf_quad.sv" mutant_quad.sv
  prove quad_seed3_m102 "rrf_quad.sv:598 bist_wait 7 instead of 3 into the clearing pass, partition"
}

# A_MEN of the hit store macro tied high (partition, seed 2, mutant 8). Port A
# writes with MEN and WEN equal and never reads, but a write issued in the
# cycle of the BIST start reaches the macro in the flush cycle, where ram_quiet
# already masks MEN. The miter fails on that write, so this one runs only by
# name and the mutant stays listed.
proof_hit_men() {
  mutant "$RTL/rrf_sram_2p512x32.sv" mutant_sram.sv --rename rrf_sram_2p512x32=rrf_sram_2p512x32_mutant \
    50 ".A_MEN(a_men)" ".A_MEN(1'b1)"
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
    372 "rrf_sram_2p512x32 u_hit_ram" "rrf_sram_2p512x32_mutant u_hit_ram"
  stubs rrf_triplet_gen rrf_circle_solver rrf_vote_accum rrf_cluster rrf_recount rrf_quad_bist rrf_clock_gate
  miter rrf_quad rrf_quad_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_hit_store.sv" \
    "$RTL/rrf_sram_2p512x32.sv" mutant_sram.sv "$HERE/macro_cut.sv" "$RTL/rrf_quad.sv" mutant_quad.sv
  prove quad_seed2_m8 "rrf_sram_2p512x32.sv:48 A_MEN of u_hit_ram's macro tied high, partition"
}

# BIST_EN raised at the first PREPARE cycle instead of the last (partition
# seed 4, mutant 7); ram_quiet holds the functional MEN low from the flush
proof_bist_enable_early() {
  mutant "$RTL/rrf_quad_bist.sv" mutant_bist.sv --rename rrf_quad_bist=rrf_quad_bist_mutant \
    142 "if (wait_count == 2'd0) begin" "if (wait_count != 2'd0) bist_en <= 1'b1; if (wait_count == 2'd0) begin" \
    144 "bist_en <= 1'b1;" ""
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant --rename rrf_quad_bist=rrf_quad_bist_mutant
  stubs $UNITS
  miter rrf_quad rrf_quad_mutant clk2fflogic "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_clock_gate.sv" "$CELL" \
    "$RTL/rrf_sram_2p512x32.sv" "$HERE/macro_cut.sv" "$RTL/rrf_quad_bist.sv" mutant_bist.sv "$RTL/rrf_quad.sv" mutant_quad.sv
  prove quad_seed4_m7 "rrf_quad_bist.sv:142 BIST_EN three cycles early, partition"
}

# ram_quiet released in the first cycle of BIST_SETTLE instead of the last
# (partition, seed 4, mutant 91); every unit is idle from the flush on
proof_quiet_early() {
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
    596 "if (bist_wait != 3'd0) begin" "if (bist_wait != 3'd0 && !engine_active) ram_quiet <= 1'b0; if (bist_wait != 3'd0) begin" \
    600 "ram_quiet <= 1'b0;" ""
  miter rrf_quad rrf_quad_mutant clk2fflogic "$RTL/rrf_pkg.sv" "$RTL/rrf_reset_sync.sv" "$RTL/rrf_clock_gate.sv" "$CELL" \
    "$RTL/rrf_hit_store.sv" "$RTL/rrf_triplet_gen.sv" "$RTL/rrf_circle_solver.sv" "$RTL/rrf_vote_accum.sv" \
    "$RTL/rrf_cluster.sv" "$RTL/rrf_recount.sv" "$RTL/rrf_sram_2p512x32.sv" "$HERE/macro_cut.sv" \
    "$RTL/rrf_quad_bist.sv" "$RTL/rrf_quad.sv" mutant_quad.sv
  prove quad_seed4_m91 "rrf_quad.sv:597 ram_quiet released at the first BIST_SETTLE cycle, partition"
}

# cleared of one partition without the BIST state term (top, seed 1, mutant 8).
# It can only rise early inside a BIST run, where the distributor's stop
# holds hit_ready low and the controller's busy holds core_ready low.
proof_cleared_term() {
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
    669 "(((bist_state == BIST_IDLE) & ~bist_start_port) | bist_finish)" "(1'b1 | bist_finish)"
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant 227 "rrf_quad u_quad_nw" "rrf_quad_mutant u_quad_nw"
  stubs $UNITS rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32 rrf_sorter rrf_regs
  miter rrf_top rrf_top_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_bist_ctrl.sv" \
    "$RTL/rrf_distributor.sv" "$RTL/rrf_quad.sv" mutant_quad.sv "$RTL/rrf_top.sv" mutant_top.sv
  prove top_seed1_m8 "rrf_quad.sv:669 cleared without the BIST state term, u_quad_nw, at the top"
}

# vote_done of every partition without its reset (partition, own draw,
# mutant 98, and seed 1, mutant 4), at the top. Pulses of rst_n between edges in test
# mode are free, which clk2fflogic models.
proof_vote_done_reset() {
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
    667 "vote_done <= 1'b0;" "" 672 "vote_done <= generator_done;" "" \
    674 "end" "end

  always_ff @(posedge clk) vote_done <= generator_done;"
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant --rename rrf_quad=rrf_quad_mutant
  stubs $UNITS rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32 rrf_distributor rrf_sorter rrf_bist_ctrl
  miter rrf_top rrf_top_mutant clk2fflogic "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" \
    "$RTL/rrf_regs.sv" "$RTL/rrf_quad.sv" mutant_quad.sv "$RTL/rrf_top.sv" mutant_top.sv
  prove quad_own_m98_seed1_m4 "rrf_quad.sv:667 vote_done never reset, every partition, at the top"
}

# the same harness with vote_done held high, which VOTE_CYCLES shows
proof_bad_vote_done_high() {
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
    672 "vote_done <= generator_done;" "vote_done <= 1'b1;"
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant --rename rrf_quad=rrf_quad_mutant
  stubs $UNITS rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32 rrf_distributor rrf_sorter rrf_bist_ctrl
  miter rrf_top rrf_top_mutant clk2fflogic "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" \
    "$RTL/rrf_regs.sv" "$RTL/rrf_quad.sv" mutant_quad.sv "$RTL/rrf_top.sv" mutant_top.sv
  prove bad_vote_done_high "rrf_quad.sv:672 vote_done stuck at 1 (observable)"
}

# no settle cycles after the engine: the clearing pass and bist_done move
proof_bad_settle_short() {
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant 588 "bist_wait <= SETTLE_CYCLES;" "bist_wait <= 3'd0;"
  stubs rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_cluster rrf_recount rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32
  miter rrf_quad rrf_quad_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_vote_accum.sv" \
    "$RTL/rrf_quad.sv" mutant_quad.sv
  prove bad_settle_short "rrf_quad.sv:588 no settle cycles (observable)"
}

# BIST_EN high from reset: the macros take the BIST pins while idle
proof_bad_bist_enable_idle() {
  mutant "$RTL/rrf_quad_bist.sv" mutant_bist.sv --rename rrf_quad_bist=rrf_quad_bist_mutant \
    121 "bist_en <= 1'b0;" "bist_en <= 1'b1;"
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant --rename rrf_quad_bist=rrf_quad_bist_mutant
  stubs $UNITS
  miter rrf_quad rrf_quad_mutant clk2fflogic "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_clock_gate.sv" "$CELL" \
    "$RTL/rrf_sram_2p512x32.sv" "$HERE/macro_cut.sv" "$RTL/rrf_quad_bist.sv" mutant_bist.sv "$RTL/rrf_quad.sv" mutant_quad.sv
  prove bad_bist_en_idle "rrf_quad_bist.sv:121 BIST_EN high from reset (observable)"
}

# the vote gate always open (partition, own draw, mutant 10). The generator
# and the solver then clock while idle, which moves only what MEN and the
# vote valid bit mask.
proof_vote_gate() {
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant 173 ".enable(vote_clock_on)" ".enable(1'b1)"
  stubs rrf_hit_store rrf_cluster rrf_recount rrf_quad_bist
  miter rrf_quad rrf_quad_mutant clk2fflogic "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_clock_gate.sv" "$CELL" \
    "$RTL/rrf_triplet_gen.sv" "$RTL/rrf_circle_solver.sv" "$RTL/rrf_vote_accum.sv" \
    "$RTL/rrf_sram_2p512x32.sv" "$HERE/macro_cut.sv" "$RTL/rrf_quad.sv" mutant_quad.sv
  prove quad_own_m10 "rrf_quad.sv:173 vote gate enable tied high, partition"
}

#--------------------------------------------------------------------------

# Undecided within the limits, so they run only by name: accept_enable,
# cleared_term, quiet_early and vote_gate. hit_men fails on its own miter.
PROOFS="bist_element_reset flush_south_west flush_all fail_kept clear_wait bist_enable_early vote_done_reset"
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
