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
  local gold=$1 gate=$2 reset=$3 formal=--ignore-assertions
  shift 3
  [ -n "${CONSTRAINTS:-}" ] && formal=""
  cat > miter.ys <<EOF
read_slang $formal --empty-blackboxes --top $gold --top $gate $*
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

# TOP with only its output OUTPUT left, which must stay low
watch() {
  local top=$1 output=$2 reset=$3
  shift 3
  cat > miter.ys <<EOF
read_slang --ignore-assertions --empty-blackboxes --top $top $*
proc
flatten
hierarchy -top $top
expose -evert $top/t:rrf_*
delete -port $top/o:* $top/o:$output %d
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
  local fold="" sweep=""
  # assumptions come in as AIGER constraints, which fold makes part of the output
  [ -n "${CONSTRAINTS:-}" ] && fold="fold; print_stats;"
  # With SWEEP set, signal correspondence runs first with the constraints
  # assumed in every frame of its induction, which fold would hide from it.
  [ -n "${SWEEP:-}" ] && sweep="scorr -c $SWEEP; print_stats;"
  timeout "$LIMIT" yosys-abc -c "read_aiger miter.aig; print_stats; $sweep $fold dprove -v -T $PDR_LIMIT" > dprove.log 2>&1
  # a miter that the sweep leaves without latches goes to CEC, which answers with SAT or UNSAT
  if grep -q "^Networks are equivalent\|^UNSATISFIABLE" dprove.log; then
    verdict=PROVED
  elif grep -q "^Networks are NOT EQUIVALENT\|not equivalent\|^SATISFIABLE" dprove.log; then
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

# Partition seed 2 mutant 8, A_MEN of the hit store macro tied high. The
# mutant then writes wherever hit_a.wen is high with BIST_EN low, also under
# ram_quiet. The watch follows one word address (watched, a free input held
# constant) in the array and marks each half dirty when the mutant alone
# writes it, and clean again when a write of the RTL, which the mutant makes
# too, covers it. The generator and the recount are cut out, so port B reads
# are free, and so are the macro's read data. The watch gives up on a word
# when a reset comes while it is dirty, because the array keeps its data
# through reset; hit_outlived shows that case.
HIT_WATCH="  logic       bist_on;
  logic       write_a;
  logic       write_b;
  logic       read_a;
  logic       read_b;
  logic [8:0] addr_a;
  logic [8:0] addr_b;
  logic [1:0] mask_a;
  logic [1:0] mask_b;
  logic       extra_write;
  logic       extra_read;
  logic [8:0] watched_before;
  logic       started = 1'b0;
  logic       moved = 1'b0;
  logic [1:0] dirty = 2'b00;
  logic       armed;

  // port pins as the hit store macro takes them
  assign bist_on = ram_bist[0].en;
  assign write_a = bist_on ? ram_bist[0].a_men & ram_bist[0].a_wen : hit_a.men & ~ram_quiet & hit_a.wen;
  assign read_a = bist_on ? ram_bist[0].a_men & ram_bist[0].a_ren : hit_a.men & ~ram_quiet & hit_a.ren;
  assign addr_a = bist_on ? ram_bist[0].a_addr : hit_a.addr;
  assign mask_a = bist_on ? ram_bist[0].a_half_mask : hit_a.half_mask;
  assign write_b = bist_on ? ram_bist[0].b_men & ram_bist[0].b_wen : hit_b.men & ~ram_quiet & hit_b.wen;
  assign read_b = bist_on ? ram_bist[0].b_men & ram_bist[0].b_ren : hit_b.men & ~ram_quiet & hit_b.ren;
  assign addr_b = bist_on ? ram_bist[0].b_addr : hit_b.addr;
  assign mask_b = bist_on ? ram_bist[0].b_half_mask : hit_b.half_mask;

  // accesses of the mutant alone
  assign extra_write = ~bist_on & hit_a.wen & ~(hit_a.men & ~ram_quiet);
  assign extra_read = ~bist_on & hit_a.ren & ~(hit_a.men & ~ram_quiet);

  // The array keeps its data through reset, so dirty has none.
  always_ff @(posedge clk) begin
    watched_before <= watched;
    started <= 1'b1;
    if (started && watched != watched_before) moved <= 1'b1;
    for (int h = 0; h < 2; h++) begin
      if (extra_write && addr_a == watched && mask_a[h]) begin
        dirty[h] <= 1'b1;
      end else if ((write_a && addr_a == watched && mask_a[h]) || (write_b && addr_b == watched && mask_b[h])) begin
        dirty[h] <= 1'b0;
      end
    end
  end

  // low from a reset until the watched word is clean again
  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) armed <= 1'b0;
    else if (dirty == 2'b00) armed <= 1'b1;
  end
"

# rrf_quad with the output hit_broken, high after an edge at which $1 held
# while watched had stayed put and $2 had held at every edge so far
hit_watch() {
  local inputs="1'b1"
  [ -n "${2:-}" ] && inputs=$2
  mutant "$RTL/rrf_quad.sv" watch_quad.sv --rename rrf_quad=rrf_quad_watch \
    7 "input  logic" "output logic hit_broken, input logic [8:0] watched, input logic" \
    676 "endmodule" "$HIT_WATCH
  logic inputs_broken = 1'b0;
  logic broken_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!($inputs)) inputs_broken <= 1'b1;
    broken_seen <= ($1) & ($inputs) & ~inputs_broken & ~moved;
  end

  assign hit_broken = broken_seen;
endmodule"
}

HIT_STUBS="rrf_triplet_gen rrf_circle_solver rrf_vote_accum rrf_cluster rrf_recount rrf_sram_2p512x32"

# Port A of the hit store writes with MEN and WEN equal and never reads, and
# under ram_quiet only in the flush cycle, with a write issued in the start cycle.
HIT_QUIET="(hit_a.men == hit_a.wen) & ~hit_a.ren & ~(hit_a.wen & ram_quiet & ~flush)"

proof_hit_quiet() {
  quiet_watch "~($HIT_QUIET)"
  stubs rrf_triplet_gen rrf_circle_solver rrf_vote_accum rrf_cluster rrf_recount rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_hit_store.sv" watch_quad.sv
  prove quad_seed2_m8_quiet "rrf_quad.sv:375 hit store port A writes with MEN, never reads, and under ram_quiet only in the flush cycle, partition"
}

# the same watch with the flush cycle in, where a write issued at the start lands
proof_bad_hit_quiet_flush() {
  quiet_watch "hit_a.wen & ram_quiet"
  stubs rrf_triplet_gen rrf_circle_solver rrf_vote_accum rrf_cluster rrf_recount rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_hit_store.sv" watch_quad.sv
  prove bad_hit_quiet_flush "rrf_quad.sv:375 hit store port A writes under ram_quiet (observable)"
}

# no read of a dirty half, unless a reset has come since it was last clean,
# with the hit store cut out and the result above assumed
proof_hit_overwrite() {
  hit_watch "armed & (dirty != 2'b00) & ((read_a & addr_a == watched) | (read_b & addr_b == watched) | extra_read)" "$HIT_QUIET"
  stubs rrf_hit_store $HIT_STUBS
  watch rrf_quad_watch hit_broken clk2fflogic "${WATCH_FILES[@]}" "$RTL/rrf_quad_bist.sv" watch_quad.sv
  prove quad_seed2_m8_overwrite "rrf_sram_2p512x32.sv:50 no read of the mutant's extra hit word before the BIST overwrites it, no reset, partition"
}

# a dirty half left when the functional ports take over again
proof_hit_outlived() {
  hit_watch "(dirty != 2'b00) & (bist_state == BIST_IDLE)"
  stubs $HIT_STUBS
  watch rrf_quad_watch hit_broken clk2fflogic "${WATCH_FILES[@]}" "$RTL/rrf_hit_store.sv" "$RTL/rrf_quad_bist.sv" watch_quad.sv
  prove quad_seed2_m8_outlived "rrf_sram_2p512x32.sv:50 the mutant's extra hit word left after the run, partition"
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

# The same mutant in parts. ram_quiet only masks the functional MEN of the
# six macro ports, so it does no harm if those MEN are low and the engine is
# idle through BIST_SETTLE. The quiet_* watches prove that on the RTL, one
# unit at a time with the others cut out, and quiet_split proves the mutant
# equal with every unit cut out and those results assumed on the RTL's side.
# The assumptions hold on every trace of the real partition, so the miter
# loses none of them.

QUIET_DEFINE="  logic settle;
  logic window;
  assign settle = bist_state == BIST_SETTLE;
  assign window = (bist_state == BIST_FLUSH | bist_state == BIST_RUN | settle) & ~flush;"
QUIET_ENGINE="settle & engine_active"
QUIET_HIT_STORE="settle & hit_a.men"
QUIET_GENERATOR="window & (hit_b.men | triplet_valid)"
QUIET_SOLVER="window & (vote_valid | solver_busy)"
QUIET_SWEEP="window & sweep_read"
QUIET_ACCUM="settle & (even_a.men | even_b.men | odd_a.men | odd_b.men)"
QUIET_INPUTS="~(window & (vote_valid | sweep_read))"

# rrf_quad with the output quiet_broken, high when $1 holds while $2 has
# held in every cycle so far
quiet_watch() {
  local inputs="1'b1"
  [ -n "${2:-}" ] && inputs=$2
  mutant "$RTL/rrf_quad.sv" watch_quad.sv --rename rrf_quad=rrf_quad_watch \
    7 "input  logic" "output logic quiet_broken, input logic" \
    676 "endmodule" "$QUIET_DEFINE
  logic inputs_broken = 1'b0;
  always_ff @(posedge clk) if (!($inputs)) inputs_broken <= 1'b1;
  assign quiet_broken = ($1) & ($inputs) & ~inputs_broken;
endmodule"
}

WATCH_FILES=("$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_clock_gate.sv" "$CELL")

# the engine, with the units cut out
proof_quiet_engine() {
  quiet_watch "$QUIET_ENGINE"
  stubs $UNITS rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken clk2fflogic "${WATCH_FILES[@]}" "$RTL/rrf_quad_bist.sv" watch_quad.sv
  prove quad_seed4_m91_engine "rrf_quad.sv:597 engine idle in BIST_SETTLE, partition"
}

# The units, each with the others and the engine cut out. A cut engine only
# shortens BIST_RUN. The accumulator's proof assumes what the generator,
# solver and cluster proofs show about its inputs.
proof_quiet_hit_store() {
  quiet_watch "$QUIET_HIT_STORE"
  stubs rrf_triplet_gen rrf_circle_solver rrf_vote_accum rrf_cluster rrf_recount rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_hit_store.sv" watch_quad.sv
  prove quad_seed4_m91_hit_store "rrf_quad.sv:375 hit store port A idle in BIST_SETTLE, partition"
}

proof_quiet_generator() {
  quiet_watch "$QUIET_GENERATOR"
  stubs rrf_hit_store rrf_circle_solver rrf_vote_accum rrf_cluster rrf_recount rrf_quad_bist rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken clk2fflogic "${WATCH_FILES[@]}" "$RTL/rrf_triplet_gen.sv" watch_quad.sv
  prove quad_seed4_m91_generator "rrf_quad.sv:382 generator idle from the flush to BIST_CLEAR, partition"
}

proof_quiet_solver() {
  quiet_watch "$QUIET_SOLVER" "~(window & triplet_valid)"
  stubs rrf_hit_store rrf_triplet_gen rrf_vote_accum rrf_cluster rrf_recount rrf_quad_bist rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken clk2fflogic "${WATCH_FILES[@]}" "$RTL/rrf_circle_solver.sv" watch_quad.sv
  prove quad_seed4_m91_solver "rrf_quad.sv:225 solver idle from the flush to BIST_CLEAR, partition"
}

proof_quiet_sweep() {
  quiet_watch "$QUIET_SWEEP"
  stubs rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_vote_accum rrf_recount rrf_quad_bist rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken clk2fflogic "${WATCH_FILES[@]}" "$RTL/rrf_cluster.sv" watch_quad.sv
  prove quad_seed4_m91_sweep "rrf_quad.sv:295 cluster sweep idle from the flush to BIST_CLEAR, partition"
}

proof_quiet_accum() {
  quiet_watch "$QUIET_ACCUM" "$QUIET_INPUTS"
  stubs rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_cluster rrf_recount rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_vote_accum.sv" watch_quad.sv
  prove quad_seed4_m91_accum "rrf_quad.sv:407 accumulator ports idle in BIST_SETTLE, partition"
}

# the hit store's watch one state early, where a write issued at the start still lands
proof_bad_quiet_flush() {
  quiet_watch "bist_state == BIST_FLUSH & hit_a.men"
  stubs rrf_triplet_gen rrf_circle_solver rrf_vote_accum rrf_cluster rrf_recount rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_hit_store.sv" watch_quad.sv
  prove bad_quiet_flush "rrf_quad.sv:375 hit store port A in BIST_FLUSH (observable)"
}

# the engine's watch on BIST_RUN
proof_bad_quiet_engine_run() {
  quiet_watch "bist_state == BIST_RUN & engine_active"
  stubs $UNITS rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken clk2fflogic "${WATCH_FILES[@]}" "$RTL/rrf_quad_bist.sv" watch_quad.sv
  prove bad_quiet_engine_run "rrf_quad.sv:597 engine active in BIST_RUN (observable)"
}

# the generator's and the cluster's watches in BIST_IDLE, where they run
proof_bad_quiet_generator_idle() {
  quiet_watch "bist_state == BIST_IDLE & (hit_b.men | triplet_valid)"
  stubs rrf_hit_store rrf_circle_solver rrf_vote_accum rrf_cluster rrf_recount rrf_quad_bist rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken clk2fflogic "${WATCH_FILES[@]}" "$RTL/rrf_triplet_gen.sv" watch_quad.sv
  prove bad_quiet_generator_idle "rrf_quad.sv:382 generator in BIST_IDLE (observable)"
}

proof_bad_quiet_sweep_idle() {
  quiet_watch "bist_state == BIST_IDLE & sweep_read"
  stubs rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_vote_accum rrf_recount rrf_quad_bist rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken clk2fflogic "${WATCH_FILES[@]}" "$RTL/rrf_cluster.sv" watch_quad.sv
  prove bad_quiet_sweep_idle "rrf_quad.sv:295 cluster sweep in BIST_IDLE (observable)"
}

# the solver's watch without its assumption: free triplets give votes
proof_bad_quiet_solver_free() {
  quiet_watch "$QUIET_SOLVER"
  stubs rrf_hit_store rrf_triplet_gen rrf_vote_accum rrf_cluster rrf_recount rrf_quad_bist rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken clk2fflogic "${WATCH_FILES[@]}" "$RTL/rrf_circle_solver.sv" watch_quad.sv
  prove bad_quiet_solver_free "rrf_quad.sv:225 solver with free triplets (observable)"
}

# the accumulator's watch in BIST_CLEAR, with its assumption, where the clearing pass writes
proof_bad_quiet_accum_clear() {
  quiet_watch "bist_state == BIST_CLEAR & (even_a.men | even_b.men | odd_a.men | odd_b.men)" "$QUIET_INPUTS"
  stubs rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_cluster rrf_recount rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_vote_accum.sv" watch_quad.sv
  prove bad_quiet_accum_clear "rrf_quad.sv:407 accumulator ports in BIST_CLEAR (observable)"
}

# the accumulator's watch without its assumption: free votes reach the banks
proof_bad_quiet_accum_free() {
  quiet_watch "$QUIET_ACCUM"
  stubs rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_cluster rrf_recount rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_vote_accum.sv" watch_quad.sv
  prove bad_quiet_accum_free "rrf_quad.sv:407 accumulator with free votes (observable)"
}

quiet_split() {
  mutant "$RTL/rrf_quad.sv" assumed_quad.sv \
    676 "endmodule" "$QUIET_DEFINE
  always_comb assume (!($QUIET_ENGINE));
  always_comb assume (!($QUIET_HIT_STORE));
  always_comb assume (!($QUIET_GENERATOR));
  always_comb assume (!($QUIET_SOLVER));
  always_comb assume (!($QUIET_SWEEP));
  always_comb assume (!($QUIET_ACCUM));
endmodule"
  stubs $UNITS rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32
  CONSTRAINTS=1
  miter rrf_quad rrf_quad_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" \
    assumed_quad.sv mutant_quad.sv
}

proof_quiet_split() {
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
    596 "if (bist_wait != 3'd0) begin" "if (bist_wait != 3'd0 && !engine_active) ram_quiet <= 1'b0; if (bist_wait != 3'd0) begin" \
    600 "ram_quiet <= 1'b0;" ""
  quiet_split
  prove quad_seed4_m91_split "rrf_quad.sv:597 ram_quiet released at the first BIST_SETTLE cycle, units cut, partition"
}

# ram_quiet never set: a write still on its way at the BIST start reaches a macro
proof_bad_quiet_never() {
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant 568 "ram_quiet <= 1'b1;" ""
  quiet_split
  prove bad_quiet_never "rrf_quad.sv:568 ram_quiet never set (observable)"
}

# ram_quiet never released: the clearing pass cannot write the banks
proof_bad_quiet_kept() {
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant 600 "ram_quiet <= 1'b0;" ""
  quiet_split
  prove bad_quiet_kept "rrf_quad.sv:600 ram_quiet never released (observable)"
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

# The same mutant with the accumulator's cleared assumed low from the flush
# to the end of the clearing pass, which quiet_cleared proves on rrf_quad for
# any partition inputs. That leaves the two cycles around the start.
proof_quiet_cleared() {
  quiet_watch "(bist_state != BIST_IDLE) & ~flush & accum_cleared & ~bist_finish"
  stubs rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_cluster rrf_recount rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_vote_accum.sv" watch_quad.sv
  prove top_seed1_m8_cleared "rrf_quad.sv:669 accum_cleared low from the flush to bist_finish, partition"
}

# the same watch in BIST_IDLE, where the clearing pass has ended
proof_bad_quiet_cleared_idle() {
  quiet_watch "(bist_state == BIST_IDLE) & accum_cleared"
  stubs rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_cluster rrf_recount rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32
  watch rrf_quad_watch quiet_broken async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_vote_accum.sv" watch_quad.sv
  prove bad_quiet_cleared_idle "rrf_quad.sv:669 accum_cleared in BIST_IDLE (observable)"
}

proof_cleared_split() {
  mutant "$RTL/rrf_quad.sv" assumed_quad.sv \
    676 "endmodule" "  always_comb assume (!((bist_state != BIST_IDLE) & ~flush & accum_cleared & ~bist_finish));
endmodule"
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
    669 "(((bist_state == BIST_IDLE) & ~bist_start_port) | bist_finish)" "(1'b1 | bist_finish)"
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant 227 "rrf_quad u_quad_nw" "rrf_quad_mutant u_quad_nw"
  stubs $UNITS rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32 rrf_sorter rrf_regs
  CONSTRAINTS=1
  miter rrf_top rrf_top_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_bist_ctrl.sv" \
    "$RTL/rrf_distributor.sv" assumed_quad.sv mutant_quad.sv "$RTL/rrf_top.sv" mutant_top.sv
  prove top_seed1_m8_split "rrf_quad.sv:669 cleared without the BIST state term, u_quad_nw, accum_cleared assumed, at the top"
}

# in_ready without the BIST state term (partition, own draw, mutant 91), at
# the top with the accumulator's cleared assumed as in cleared_split. The
# mutant partition's own accumulator is the same cut input, so it needs no
# assumption of its own.
proof_accept_split() {
  mutant "$RTL/rrf_quad.sv" assumed_quad.sv \
    676 "endmodule" "  always_comb assume (!((bist_state != BIST_IDLE) & ~flush & accum_cleared & ~bist_finish));
endmodule"
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant 114 " & (bist_state == BIST_IDLE)" ""
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant --rename rrf_quad=rrf_quad_mutant
  stubs $UNITS rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32 rrf_sorter rrf_regs
  CONSTRAINTS=1
  miter rrf_top rrf_top_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" "$RTL/rrf_bist_ctrl.sv" \
    "$RTL/rrf_distributor.sv" assumed_quad.sv mutant_quad.sv "$RTL/rrf_top.sv" mutant_top.sv
  prove quad_own_m91_split "rrf_quad.sv:114 accept_enable without bist_state == BIST_IDLE, accum_cleared assumed, at the top"
}

# Top seed 1 mutant 8 in two steps. The mutant's cleared of u_quad_nw is
# accum_cleared one edge later, so the RTL's side carries a copy of it
# (mutant_cleared). The spine takes cleared only into registers, which feed
# hit_ready in the distributor and core_ready and the DRAIN exit in the
# controller. cleared_masked proves on the top that the registered copy and
# cleared differ only where the distributor's stop is high and the controller
# is busy outside DRAIN. cleared_merged assumes that on the RTL's side of the
# top miter. Its signal correspondence takes the constraint into every
# induction frame, so the mutant's registers merge with the copies and the
# rest with the RTL.

# rrf_quad with the output mutant_cleared, registered from $1
copy_quad() {
  mutant "$RTL/rrf_quad.sv" copy_quad.sv --rename rrf_quad=rrf_quad_copy \
    7 "input  logic" "output logic mutant_cleared, input logic" \
    676 "endmodule" "  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) mutant_cleared <= 1'b0;
    else mutant_cleared <= ${1:-accum_cleared};
  end
endmodule"
}

# the spine with stop and the DRAIN state brought out
copy_spine() {
  mutant "$RTL/rrf_distributor.sv" copy_distributor.sv --rename rrf_distributor=rrf_distributor_copy \
    9 "input  logic" "output logic stop_copy, input logic" \
    327 "endmodule" "  assign stop_copy = stop;
endmodule"
  mutant "$RTL/rrf_bist_ctrl.sv" copy_bist_ctrl.sv --rename rrf_bist_ctrl=rrf_bist_ctrl_copy \
    7 "input  logic" "output logic draining, input logic" \
    117 "endmodule" "  assign draining = state == DRAIN;
endmodule"
}

# rrf_top as module $1 with the copies in. With $2 = watch the output
# mask_broken shows a cycle that breaks the mask, otherwise the mask is assumed.
cleared_top() {
  local name=$1 port=() check="  always_comb assume (masked);"
  if [ "$2" = watch ]; then
    port=(4 "input  logic" "output logic mask_broken, input logic")
    check="  assign mask_broken = ~masked;"
  fi
  mutant "$RTL/rrf_top.sv" cleared_top.sv --rename rrf_top="$name" "${port[@]}" \
    33 "import rrf_pkg::*;" "import rrf_pkg::*;

  logic stop_copy;
  logic draining;
  logic nw_mutant_cleared;" \
    88 "rrf_distributor u_distributor (" "rrf_distributor_copy u_distributor (
    .stop_copy(stop_copy)," \
    161 "rrf_bist_ctrl u_bist_ctrl (" "rrf_bist_ctrl_copy u_bist_ctrl (
    .draining(draining)," \
    227 "rrf_quad u_quad_nw (" "rrf_quad_copy u_quad_nw (
    .mutant_cleared(nw_mutant_cleared)," \
    273 "endmodule" "  logic mutant_cleared_seen;
  logic cleared_seen;
  logic masked;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      mutant_cleared_seen <= 1'b0;
      cleared_seen <= 1'b0;
    end else begin
      mutant_cleared_seen <= nw_mutant_cleared;
      cleared_seen <= quad_cleared[2];
    end
  end

  assign masked = (mutant_cleared_seen == cleared_seen) | (stop_copy & bist_busy & ~draining);
$check
endmodule"
}

CLEARED_STUBS="$UNITS rrf_quad_bist rrf_clock_gate rrf_sram_2p512x32 rrf_sorter rrf_regs"

proof_cleared_masked() {
  copy_quad
  copy_spine
  cleared_top rrf_top_watch watch
  stubs $CLEARED_STUBS
  watch rrf_top_watch mask_broken async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" \
    "$RTL/rrf_bist_ctrl.sv" copy_bist_ctrl.sv "$RTL/rrf_distributor.sv" copy_distributor.sv \
    "$RTL/rrf_quad.sv" copy_quad.sv cleared_top.sv
  prove top_seed1_m8_masked "rrf_quad.sv:669 cleared of u_quad_nw masked in the spine wherever it differs, at the top"
}

proof_cleared_merged() {
  copy_quad
  copy_spine
  cleared_top rrf_top assume
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
    669 "(((bist_state == BIST_IDLE) & ~bist_start_port) | bist_finish)" "(1'b1 | bist_finish)"
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant 227 "rrf_quad u_quad_nw" "rrf_quad_mutant u_quad_nw"
  stubs $CLEARED_STUBS
  CONSTRAINTS=1
  SWEEP="-F 1"
  miter rrf_top rrf_top_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" \
    "$RTL/rrf_bist_ctrl.sv" copy_bist_ctrl.sv "$RTL/rrf_distributor.sv" copy_distributor.sv \
    "$RTL/rrf_quad.sv" copy_quad.sv mutant_quad.sv cleared_top.sv mutant_top.sv
  prove top_seed1_m8_merged "rrf_quad.sv:669 cleared without the BIST state term, u_quad_nw, mask assumed, at the top"
}

# the watch on the copy of an observable mutant, cleared of u_quad_nw
# without the accumulator term
proof_bad_cleared_masked_early() {
  copy_quad "(bist_state == BIST_IDLE) & ~bist_start_port | bist_finish"
  copy_spine
  cleared_top rrf_top_watch watch
  stubs $CLEARED_STUBS
  watch rrf_top_watch mask_broken async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" \
    "$RTL/rrf_bist_ctrl.sv" copy_bist_ctrl.sv "$RTL/rrf_distributor.sv" copy_distributor.sv \
    "$RTL/rrf_quad.sv" copy_quad.sv cleared_top.sv
  prove bad_cleared_masked_early "rrf_quad.sv:669 cleared mask on cleared without accum_cleared (observable)"
}

# cleared of u_quad_nw without the accumulator term, high before the
# clearing pass after reset has ended
proof_bad_cleared_merged_early() {
  copy_quad
  copy_spine
  cleared_top rrf_top assume
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant \
    669 "accum_cleared & (" "("
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant 227 "rrf_quad u_quad_nw" "rrf_quad_mutant u_quad_nw"
  stubs $CLEARED_STUBS
  CONSTRAINTS=1
  SWEEP="-F 1"
  miter rrf_top rrf_top_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" \
    "$RTL/rrf_bist_ctrl.sv" copy_bist_ctrl.sv "$RTL/rrf_distributor.sv" copy_distributor.sv \
    "$RTL/rrf_quad.sv" copy_quad.sv mutant_quad.sv cleared_top.sv mutant_top.sv
  prove bad_cleared_merged_early "rrf_quad.sv:669 cleared of u_quad_nw without accum_cleared (observable)"
}

# Partition own mutant 91 the same way at the top. Every partition of the
# RTL's side carries a copy of the mutant's in_ready and of its registered
# in_ready_before. A partition's in_ready is taken only by its own feedback,
# by in_ready_before and by the distributor's load, and in_ready_before only
# by push, so the copies are masked wherever in_valid or in_valid_port is low.
# accept_masked proves that on the top, accept_merged assumes it.

# rrf_quad with the output in_ready_masked, where the mutant's accept term is $1
accept_copy_quad() {
  mutant "$RTL/rrf_quad.sv" copy_quad.sv --rename rrf_quad=rrf_quad_copy \
    7 "input  logic" "output logic in_ready_masked, input logic" \
    676 "endmodule" "  logic copy_in_ready;
  logic copy_in_ready_before;

  always_ff @(posedge clk or negedge rst_sync_n) begin
    if (!rst_sync_n) begin
      copy_in_ready <= 1'b0;
      copy_in_ready_before <= 1'b0;
    end else begin
      copy_in_ready_before <= copy_in_ready;
      if (flush) copy_in_ready <= 1'b0;
      else copy_in_ready <= ($1) & (3'(queue_next) + 3'(copy_in_ready) <= 3'(QUEUE_DEPTH - 1));
    end
  end

  assign in_ready_masked = ((copy_in_ready == in_ready) | ~in_valid) &
    ((copy_in_ready_before == in_ready_before) | ~in_valid_port);
endmodule"
}

ACCEPT_MUTANT="accum_cleared & ~bist_start_port & ~flush"

# rrf_top as module $1 with the copies in every partition, checked as in cleared_top
accept_top() {
  local name=$1 port=() check="  always_comb assume (&in_ready_masked);"
  if [ "$2" = watch ]; then
    port=(4 "input  logic" "output logic mask_broken, input logic")
    check="  assign mask_broken = ~&in_ready_masked;"
  fi
  mutant "$RTL/rrf_top.sv" accept_top.sv --rename rrf_top="$name" "${port[@]}" \
    33 "import rrf_pkg::*;" "import rrf_pkg::*;

  logic [3:0] in_ready_masked;" \
    181 "rrf_quad u_quad_sw (" "rrf_quad_copy u_quad_sw (
    .in_ready_masked(in_ready_masked[0])," \
    204 "rrf_quad u_quad_se (" "rrf_quad_copy u_quad_se (
    .in_ready_masked(in_ready_masked[1])," \
    227 "rrf_quad u_quad_nw (" "rrf_quad_copy u_quad_nw (
    .in_ready_masked(in_ready_masked[2])," \
    250 "rrf_quad u_quad_ne (" "rrf_quad_copy u_quad_ne (
    .in_ready_masked(in_ready_masked[3])," \
    273 "endmodule" "$check
endmodule"
}

proof_accept_masked() {
  accept_copy_quad "$ACCEPT_MUTANT"
  accept_top rrf_top_watch watch
  stubs $CLEARED_STUBS
  watch rrf_top_watch mask_broken async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" \
    "$RTL/rrf_bist_ctrl.sv" "$RTL/rrf_distributor.sv" copy_quad.sv accept_top.sv
  prove quad_own_m91_masked "rrf_quad.sv:114 in_ready of the mutant masked wherever it differs, every partition, at the top"
}

proof_accept_merged() {
  accept_copy_quad "$ACCEPT_MUTANT"
  accept_top rrf_top assume
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant 114 " & (bist_state == BIST_IDLE)" ""
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant --rename rrf_quad=rrf_quad_mutant
  stubs $CLEARED_STUBS
  CONSTRAINTS=1
  SWEEP="-F 1"
  miter rrf_top rrf_top_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" \
    "$RTL/rrf_bist_ctrl.sv" "$RTL/rrf_distributor.sv" copy_quad.sv mutant_quad.sv accept_top.sv mutant_top.sv
  prove quad_own_m91_merged "rrf_quad.sv:114 accept_enable without bist_state == BIST_IDLE, mask assumed, at the top"
}

# the same watch on the copy of an observable mutant, in_ready without the
# accumulator term, high before the clearing pass after reset has ended
proof_bad_accept_masked_early() {
  accept_copy_quad "(bist_state == BIST_IDLE) & ~bist_start_port & ~flush"
  accept_top rrf_top_watch watch
  stubs $CLEARED_STUBS
  watch rrf_top_watch mask_broken async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" \
    "$RTL/rrf_bist_ctrl.sv" "$RTL/rrf_distributor.sv" copy_quad.sv accept_top.sv
  prove bad_accept_masked_early "rrf_quad.sv:114 in_ready mask on in_ready without accum_cleared (observable)"
}

proof_bad_accept_merged_early() {
  accept_copy_quad "$ACCEPT_MUTANT"
  accept_top rrf_top assume
  mutant "$RTL/rrf_quad.sv" mutant_quad.sv --rename rrf_quad=rrf_quad_mutant 114 "accum_cleared & " ""
  mutant "$RTL/rrf_top.sv" mutant_top.sv --rename rrf_top=rrf_top_mutant --rename rrf_quad=rrf_quad_mutant
  stubs $CLEARED_STUBS
  CONSTRAINTS=1
  SWEEP="-F 1"
  miter rrf_top rrf_top_mutant async2sync "$RTL/rrf_pkg.sv" stubs.sv "$RTL/rrf_reset_sync.sv" \
    "$RTL/rrf_bist_ctrl.sv" "$RTL/rrf_distributor.sv" copy_quad.sv mutant_quad.sv accept_top.sv mutant_top.sv
  prove bad_accept_merged_early "rrf_quad.sv:114 accept_enable without accum_cleared (observable)"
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
# accept_split, cleared_term, cleared_split, quiet_early, vote_gate and
# hit_overwrite. quiet_cleared only serves the two split miters. hit_men fails
# on its own miter, and hit_outlived fails on a reset inside the run.
PROOFS="bist_element_reset flush_south_west flush_all fail_kept clear_wait bist_enable_early vote_done_reset
  quiet_engine quiet_hit_store quiet_generator quiet_solver quiet_sweep quiet_accum quiet_split
  cleared_masked cleared_merged accept_masked accept_merged hit_quiet"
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
