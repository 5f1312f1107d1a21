#!/bin/bash
# Equivalence proofs of the recount's mutants that change no output.
# Usage: tests/proofs/recount/run.sh BUILD_DIR [bad]
# With bad, every case proves an observable change instead and must fail.
# PROOF_CASES (a regular expression) picks cases.
set -u

if [ $# -lt 1 ]; then
  echo "usage: $0 BUILD_DIR [bad]" >&2
  exit 2
fi

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
out=$(realpath -ms "$1")/recount${2:+_$2}
mode=${2:-}
limit=600
failed=0

for tool in yosys yosys-abc python3; do
  command -v $tool > /dev/null || { echo "FAILED: $tool not found"; exit 1; }
done

rm -rf "$out"
mkdir -p "$out"

# The original and the mutant, each with every output, run side by side
# from a start of zeros with every input free, reset and flush among them.
# The miter's one output rises in any cycle where two outputs differ.
while IFS=$'\t' read -r name what; do
  if [ -n "${PROOF_CASES:-}" ] && ! [[ $name =~ $PROOF_CASES ]]; then
    continue
  fi
  dir=$out/$name
  mkdir -p "$dir"
  if ! python3 "$here/cases.py" write "$name" "$root/rtl" "$dir" $mode > "$dir/cases.log" 2>&1; then
    echo "FAILED $name: no copies, see $dir/cases.log"
    failed=1
    continue
  fi

  cat > "$dir/miter.ys" <<YS
read_slang $root/rtl/rrf_pkg.sv $dir/gold.sv $dir/gate.sv --top gold --top gate
proc
chformal -remove
async2sync
opt_clean
miter -equiv -flatten -make_outputs gold gate miter
hierarchy -top miter
delete -output o:* w:trigger %d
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
  timeout $limit yosys-abc -c "read $dir/miter.aig; print_stats; strash; dprove -v" > "$dir/dprove.log" 2>&1
  seconds=$(printf '%.1f' "$(echo "$(date +%s.%N) - $start" | bc)")
  inputs=$(grep -o 'i/o = *[0-9]*/ *[0-9]*' "$dir/dprove.log" | head -1 | sed 's/.*\/ *//')
  if [ "$inputs" != 1 ]; then
    echo "FAILED $name ($what): the miter has ${inputs:-no} outputs, expected 1"
    failed=1
  elif grep -q '^Networks are equivalent' "$dir/dprove.log"; then
    echo "PROVED $name ($what): $(grep '^Networks are equivalent' "$dir/dprove.log"), $seconds s"
  elif grep -q 'Networks are not equivalent' "$dir/dprove.log"; then
    echo "FAILED $name ($what): $(grep -o 'was asserted in frame [0-9]*' "$dir/dprove.log" | head -1), $seconds s"
    failed=1
  else
    echo "FAILED $name ($what): undecided after $seconds s"
    failed=1
  fi
done < <(python3 "$here/cases.py" list)

exit $failed
