#!/bin/bash
# Core BIST with a stuck bit in one macro at a time, in Verilator on the RTL.
# usage: faults.sh BUILD_DIR
set -u

BUILD=$(realpath -m "${1:?usage: faults.sh BUILD_DIR}")
HERE=$(cd "$(dirname "$0")" && pwd)
ROOT=$(cd "$HERE/../../.." && pwd)
KIT=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cd "$ROOT" || exit 2
RTL_FILES=$(python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

mkdir -p "$BUILD"
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --top-module bist_fault_top_tb -Mdir "$BUILD/obj" -j 2 -MAKEFLAGS "OPT_FAST=-O1 OPT_GLOBAL=-O1" \
  "$KIT/RM_IHPSG13_2P_512x32_c2_bm_bist.v" "$KIT/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v" \
  tb/models/sg13g2_slgcp_1.v $RTL_FILES "$HERE/bist_fault_top_tb.sv" > "$BUILD/build.log" 2>&1 \
  || { tail -20 "$BUILD/build.log"; exit 2; }

start=$SECONDS
"$BUILD/obj/Vbist_fault_top_tb" > "$BUILD/faults.log" 2>&1
grep -E "^BENCH FAIL:|: BIST_FAIL" "$BUILD/faults.log"
result=$(grep "^BENCH" "$BUILD/faults.log" | tail -1)
printf 'faults  %d s  %s\n' $((SECONDS - start)) "${result:-no result}"
[ "$result" = "BENCH PASS" ]
