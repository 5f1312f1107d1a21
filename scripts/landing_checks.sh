#!/usr/bin/env bash
# The landing checks, in order. Each step's log is under build/ci, and a step
# that fails is counted while the rest still run.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failed_steps=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    passed=$((passed + 1))
    printf '%-22s pass  %4d s\n' "$name" $((SECONDS - start))
  else
    failed=$((failed + 1))
    failed_steps+=("$name")
    printf '%-22s FAIL  %4d s  (build/ci/%s.log)\n' "$name" $((SECONDS - start)) "$name"
    tail -15 "build/ci/$name.log" | sed 's/^/    /'
  fi
}

step model python3 -m pytest -q model
step solver-bins make --no-print-directory -f tools/sim.mk solver-bins
jobs=$(nproc)
step signoff-top-function signoff run signoff/rrf_top.toml --only lock,design,bench,coverage,mutants -j "$jobs" --out build/signoff/ci-top
step signoff-quad-function signoff run signoff/rrf_quad.toml --only lock,design --out build/signoff/ci-quad
step quad-placement make --no-print-directory -f flow/quad/quad.mk quad-place
step quad-legality env DEF=build/quad/views/rrf_quad_placed.def openroad -no_init -exit scripts/placed_check.tcl
step quad-equivalence make --no-print-directory -f flow/quad/quad.mk quad-equiv-placed
step quad-floorplan env LEVEL=quad DEF=build/quad/views/rrf_quad_placed.def openroad -no_init -exit scripts/floorplan_check.tcl
step signoff-quad-early signoff run signoff/rrf_quad.toml --early build/quad/views/rrf_quad_placed.def --out build/signoff/ci-quad-early
step top-synthesis make --no-print-directory -f flow/top/top.mk top-synth
step signoff-top-early signoff run signoff/rrf_top.toml --early build/top/synth/rrf_top.v --out build/signoff/ci-top-early

echo
if [ "$failed" -gt 0 ]; then
  echo "failed: ${failed_steps[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
