#!/bin/bash
# Equivalence proofs of the recount's mutants that change no output.
# Usage: tests/proofs/recount/run.sh BUILD_DIR [bad] [CASE ...]
# With no case named, the default set runs. A case still undecided is left
# out of it and runs only by name. With bad, every case proves an observable
# change instead and must fail.
set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [bad] [CASE ...]" >&2
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
build=$(realpath -ms "$1")
shift
mode=
if [ "${1:-}" = bad ]; then
  mode=bad
  shift
fi
out=$build/recount${mode:+_$mode}
named=" $* "
limit=600
sby_mode=prove
sby_depth=3
sby_engine="smtbmc yices"
if [ "$mode" = bad ]; then
  sby_mode=bmc
  sby_depth=26
  sby_engine="abc bmc3"
fi
# the watches' induction depth, and how deep bmc3 looks for their bad traces
watch_induction=4
watch_trace=60
failed=0

for tool in yosys yosys-abc sby python3 bc; do
  command -v $tool > /dev/null || { echo "FAILED: $tool not found"; exit 1; }
done

cases=$(python3 "$here/cases.py" list) || { echo "FAILED: no case list"; exit 1; }
for name in $*; do
  grep -q "^$name	" <<< "$cases" || { echo "FAILED $name: no such case"; failed=1; }
done

rm -rf "$out"
mkdir -p "$out"

# A miter case runs the original and the mutant side by side from a start of
# zeros with every input free, reset and flush among them, and its one output
# rises in any cycle where two outputs differ. A watch case proves that the
# mutated condition never differs from the original one in a reachable state.
while IFS=$'\t' read -r name kind group what; do
  if [ $# -gt 0 ]; then
    [[ $named == *" $name "* ]] || continue
  elif [ "$group" != default ]; then
    continue
  fi
  dir=$out/$name
  mkdir -p "$dir"
  if ! python3 "$here/cases.py" write "$name" "$root/rtl" "$dir" $mode > "$dir/cases.log" 2>&1; then
    echo "FAILED $name: no copies, see $dir/cases.log"
    failed=1
    continue
  fi

  # An induction case proves its miter with sby, every register compared and
  # supporting invariants asserted. The bad run only searches for a trace, with
  # ABC's bmc3, which reaches the second hit of the first walk (step 23)
  # where yices stops near step 22 in ten minutes.
  if [ "$kind" = induction ]; then
    cp "$root/rtl/rrf_pkg.sv" "$dir/"
    cat > "$dir/proof.sby" <<SBY
[options]
mode $sby_mode
depth $sby_depth
timeout $limit

[engines]
$sby_engine

[script]
read_slang rrf_pkg.sv gold.sv gate.sv miter.sv --top miter
prep -top miter

[files]
rrf_pkg.sv
gold.sv
gate.sv
miter.sv
SBY
    start=$(date +%s.%N)
    (cd "$dir" && timeout $((limit + 60)) sby -f proof.sby > sby.log 2>&1)
    seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
    status=$(grep -o 'DONE ([A-Z]*' "$dir/sby.log" | tail -1 | sed 's/DONE (//')
    if [ "$status" = PASS ] && [ "$mode" = bad ]; then
      echo "PASSED $name ($what): no trace in $sby_depth steps, $seconds s"
    elif [ "$status" = PASS ]; then
      echo "PROVED $name ($what): $(grep -o 'successful proof by k-induction' "$dir/sby.log"), $seconds s"
    else
      echo "FAILED $name ($what): ${status:-no result}, $seconds s"
      grep -o 'failed assertion .* step [0-9]*' "$dir/sby.log" | sed 's/^/  /'
      failed=1
    fi
    continue
  fi

  # A phases or masked case is a watch of the partition with the macro model,
  # the recount, the BIST engine and the RAM wrappers kept, and the hit store,
  # generator, solver and accumulator cut out. The phases case keeps the
  # cluster finder as well, and the masked case cuts it out too and assumes
  # what the phases case proves about its done. Both are proved by sby with
  # k-induction, and in the bad run bmc3 must find a trace.
  if [ "$kind" = phases ] || [ "$kind" = masked ]; then
    vote=$root/tests/proofs/vote
    kept="rrf_reset_sync rrf_sram_2p512x32"
    cut="rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_vote_accum"
    files="rrf_pkg.sv rrf_reset_sync.sv rrf_sram_2p512x32.sv rrf_quad_bist.sv rrf_recount.sv"
    if [ "$kind" = phases ]; then
      kept="$kept rrf_quad_bist"
      files="$files rrf_cluster.sv"
    else
      cut="$cut rrf_cluster"
    fi
    files="$files macro_model.sv clock_gate_model.sv stubs.sv rrf_quad.sv watch.sv"
    sources=()
    for unit in $kept; do sources+=("$root/rtl/$unit.sv"); done
    stubs=()
    for unit in $cut; do stubs+=("$root/rtl/$unit.sv"); done
    if ! (cd "$dir" && cp "$root/rtl/rrf_pkg.sv" "$vote/macro_model.sv" "$vote/clock_gate_model.sv" . \
          && python3 "$vote/miter.py" --copy "${sources[@]}" . \
          && python3 "$root/tests/proofs/control/stubs.py" stubs.sv "${stubs[@]}") >> "$dir/cases.log" 2>&1; then
      echo "FAILED $name: no copies, see $dir/cases.log"
      failed=1
      continue
    fi
    watch_mode=prove
    watch_depth=$watch_induction
    watch_engine="smtbmc yices"
    if [ "$mode" = bad ]; then
      watch_mode=bmc
      watch_depth=$watch_trace
      watch_engine="abc bmc3"
    fi
    # read_slang flattens, so the RTL's own assertions are told apart by their
    # source, and the cut units' outputs are free in every cycle
    cat > "$dir/proof.sby" <<SBY
[options]
mode $watch_mode
depth $watch_depth
timeout $limit

[engines]
$watch_engine

[script]
read_slang --empty-blackboxes --top watch_top $files
prep -top watch_top
chformal -remove */* */a:src=watch.sv:* %d
flatten
delete t:rrf_* t:macro_word
memory_map
async2sync
setundef -undriven -anyseq
setundef -zero -init
opt_clean

[files]
$(tr ' ' '\n' <<< "$files")
SBY
    start=$(date +%s.%N)
    (cd "$dir" && timeout $((limit + 60)) sby -f proof.sby > sby.log 2>&1)
    seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
    status=$(grep -o 'DONE ([A-Z]*' "$dir/sby.log" | tail -1 | sed 's/DONE (//')
    if [ "$status" = PASS ] && [ "$mode" = bad ]; then
      echo "PASSED $name ($what): no trace in $watch_depth steps, $seconds s"
    elif [ "$status" = PASS ]; then
      echo "PROVED $name ($what): $(grep -o 'successful proof by k-induction' "$dir/sby.log"), $seconds s"
    else
      echo "FAILED $name ($what): ${status:-no result}, $seconds s"
      grep -o 'failed assertion .* step [0-9]*' "$dir/sby.log" | sed 's/^/  /'
      failed=1
    fi
    continue
  fi

  # A partition case is a miter of the partition with the macro model of the
  # vote proofs, the recount and the BIST engine kept. A top case is a miter
  # of the top with the partitions cut out, in which the mutant's sorter reads
  # one field of the north-east partition's cand_data free. A merged case is a
  # partition case whose original recount carries the copy and assumes the
  # mask.
  if [ "$kind" = partition ] || [ "$kind" = top ] || [ "$kind" = merged ]; then
    vote=$root/tests/proofs/vote
    if [ "$kind" != top ]; then
      module=rrf_quad
      kept="rrf_reset_sync rrf_recount rrf_quad_bist rrf_sram_2p512x32 rrf_quad"
      files="rrf_pkg.sv rrf_reset_sync.sv rrf_recount.sv mutant.sv rrf_quad_bist.sv rrf_sram_2p512x32.sv macro_model.sv clock_gate_model.sv stubs.sv rrf_quad.sv mutant_quad.sv miter.sv"
      cut="rrf_hit_store rrf_triplet_gen rrf_circle_solver rrf_vote_accum rrf_cluster"
      macros=u_hit_ram,u_vote_even_ram,u_vote_odd_ram
    else
      module=rrf_top
      kept="rrf_reset_sync rrf_distributor rrf_sorter rrf_regs rrf_bist_ctrl rrf_top"
      files="rrf_pkg.sv rrf_reset_sync.sv rrf_distributor.sv rrf_sorter.sv rrf_regs.sv rrf_bist_ctrl.sv stubs.sv rrf_top.sv mutant_top.sv miter.sv"
      cut=rrf_quad
      macros=
    fi
    sources=()
    for unit in $kept; do sources+=("$root/rtl/$unit.sv"); done
    stubs=()
    for unit in $cut; do stubs+=("$root/rtl/$unit.sv"); done
    if ! (cd "$dir" && cp "$root/rtl/rrf_pkg.sv" "$vote/macro_model.sv" "$vote/clock_gate_model.sv" . \
          && python3 "$vote/miter.py" --copy "${sources[@]}" . \
          && if [ "$kind" != top ]; then
               python3 "$vote/miter.py" --copy mutant.sv . \
               && python3 "$root/tests/proofs/control/mutate.py" rrf_quad.sv mutant_quad.sv \
                    --rename rrf_quad=rrf_quad_mutant --rename rrf_recount=rrf_recount_mutant
             fi \
          && python3 "$root/tests/proofs/control/stubs.py" stubs.sv "${stubs[@]}" \
          && python3 "$vote/miter.py" --top $module --macros "$macros" --package rrf_pkg.sv $module.sv \
               stubs.sv miter.sv share.ys \
          && if [ "$kind" = merged ]; then python3 "$vote/miter.py" --copy gold.sv . && mv gold.sv rrf_recount.sv; fi) \
          >> "$dir/cases.log" 2>&1; then
      echo "FAILED $name: no copies, see $dir/cases.log"
      failed=1
      continue
    fi
    read="read_slang --empty-blackboxes --top ${module}_miter $files"
    # the merged case keeps its assumption, which reaches ABC as a constraint
    top="chformal $([ "$kind" = merged ] && echo "-assert -cover ")-remove
flatten
delete t:rrf_* t:macro_word t:free_field
script share.ys
memory_map
async2sync"
  elif [ "$kind" = watch ]; then
    read="read_slang $root/rtl/rrf_pkg.sv $dir/gold.sv --top gold"
    top="chformal -remove
async2sync
hierarchy -top gold
delete -output o:* o:differs %d"
  else
    read="read_slang $root/rtl/rrf_pkg.sv $dir/gold.sv $dir/gate.sv --top gold --top gate"
    top="chformal -remove
async2sync
opt_clean
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
delete -output o:* w:trigger %d"
  fi
  cat > "$dir/miter.ys" <<YS
$read
$(case $kind in partition|top|merged) echo "prep -top ${module}_miter" ;; *) echo proc ;; esac)
$top
opt_clean
setundef -undriven -expose
techmap
opt -fast
dffunmap
setundef -zero
setundef -init -zero
aigmap
opt_clean
write_aiger -zinit $dir/miter.aig
YS
  if ! (cd "$dir" && yosys -q -l miter.log miter.ys > /dev/null 2>&1) || [ ! -s "$dir/miter.aig" ]; then
    echo "FAILED $name: no miter, see $dir/miter.log"
    failed=1
    continue
  fi

  # an answer other than equivalent, a time-out among them, fails the case
  start=$(date +%s.%N)
  # ABC can leave files such as sm01.aig in its working folder
  # dprove gives its last engine 60 s unless told, which the larger miters of
  # the partition and top cases outlast
  pdr=
  if [ "$mode" != bad ] && [[ $kind =~ ^(partition|top|merged)$ ]]; then
    pdr="-T $((limit - 60))"
  fi
  # signal correspondence of the merged case runs first, with the constraint
  # assumed in every frame of its induction, and fold then puts it into the output
  sweep=
  fold=
  if [ "$kind" = merged ]; then
    sweep="scorr -c -F 1; print_stats; fold; print_stats;"
    fold="fold;"
  fi
  engine="dprove -v $pdr"
  (cd "$dir" && timeout $limit yosys-abc -c "read miter.aig; print_stats; strash; $sweep $engine" > dprove.log 2>&1)
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  outputs=$(grep -o 'i/o = *[0-9]*/ *[0-9]*' "$dir/dprove.log" | head -1 | sed 's/.*\/ *//')
  # the constraint of a merged case is one more output
  expected=1
  [ "$kind" = merged ] && expected=2
  if [ "$outputs" != "$expected" ]; then
    echo "FAILED $name ($what): the miter has ${outputs:-no} outputs, expected $expected"
    failed=1
  elif grep -q '^Networks are equivalent\|^UNSATISFIABLE\|^Property proved' "$dir/dprove.log"; then
    echo "PROVED $name ($what): $(grep '^Networks are equivalent\|^UNSATISFIABLE\|^Property proved' "$dir/dprove.log" | head -1), $seconds s"
  elif grep -q 'Networks are not equivalent\|was asserted in frame' "$dir/dprove.log"; then
    echo "FAILED $name ($what): $(grep -o 'was asserted in frame [0-9]*' "$dir/dprove.log" | head -1), $seconds s"
    failed=1
  elif [ "$mode" = bad ] && (cd "$dir" && timeout 300 yosys-abc -c "read miter.aig; strash; $fold bmc3 -v" > bmc3.log 2>&1) \
      && grep -q 'was asserted in frame' "$dir/bmc3.log"; then
    # the deep changes of the bad mode can outlast dprove, so bmc3 looks for the
    # trace, with the merged case's constraint folded in because bmc3 takes none
    echo "FAILED $name ($what): undecided after $seconds s, $(grep -o 'was asserted in frame [0-9]*' "$dir/bmc3.log" | head -1) by bmc3"
    failed=1
  else
    echo "FAILED $name ($what): undecided after $seconds s"
    failed=1
  fi
done <<< "$cases"

exit $failed
