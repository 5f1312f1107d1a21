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

  if [ "$kind" = watch ]; then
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
proc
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
  if ! yosys -q -l "$dir/miter.log" "$dir/miter.ys" > /dev/null 2>&1 || [ ! -s "$dir/miter.aig" ]; then
    echo "FAILED $name: no miter, see $dir/miter.log"
    failed=1
    continue
  fi

  # an answer other than equivalent, a time-out among them, fails the case
  start=$(date +%s.%N)
  # ABC can leave files such as sm01.aig in its working folder
  (cd "$dir" && timeout $limit yosys-abc -c "read miter.aig; print_stats; strash; dprove -v" > dprove.log 2>&1)
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  outputs=$(grep -o 'i/o = *[0-9]*/ *[0-9]*' "$dir/dprove.log" | head -1 | sed 's/.*\/ *//')
  if [ "$outputs" != 1 ]; then
    echo "FAILED $name ($what): the miter has ${outputs:-no} outputs, expected 1"
    failed=1
  elif grep -q '^Networks are equivalent' "$dir/dprove.log"; then
    echo "PROVED $name ($what): $(grep '^Networks are equivalent' "$dir/dprove.log"), $seconds s"
  elif grep -q 'Networks are not equivalent' "$dir/dprove.log"; then
    echo "FAILED $name ($what): $(grep -o 'was asserted in frame [0-9]*' "$dir/dprove.log" | head -1), $seconds s"
    failed=1
  elif [ "$mode" = bad ] && (cd "$dir" && timeout 300 yosys-abc -c "read miter.aig; strash; bmc3 -v" > bmc3.log 2>&1) \
      && grep -q 'was asserted in frame' "$dir/bmc3.log"; then
    # the deep changes of the bad mode can outlast dprove, so bmc3 looks for the trace
    echo "FAILED $name ($what): undecided after $seconds s, $(grep -o 'was asserted in frame [0-9]*' "$dir/bmc3.log" | head -1) by bmc3"
    failed=1
  else
    echo "FAILED $name ($what): undecided after $seconds s"
    failed=1
  fi
done <<< "$cases"

exit $failed
