#!/bin/bash
# Corrupted inputs of the fault simulator and the model writer, each of which must fail
# usage: bad_inputs.sh FAULTSIM MODEL PATTERNS FOLDER "MODEL_COMMAND" NETLIST

faultsim=$1
model=$2
patterns=$3
folder=$4
model_command=$5
netlist=$6
mkdir -p "$folder"
misses=0
passes=0

# expect NAME STATUS COMMAND...: STATUS is pass or fail
expect() {
  local name=$1 wanted=$2
  shift 2
  "$@" > "$folder/$name.log" 2>&1
  local status=$?
  local got=fail
  [ $status -eq 0 ] && got=pass
  if [ "$got" = "$wanted" ]; then
    passes=$((passes + 1))
    printf '%-28s exit %d, %s as expected: %s\n' "$name" $status "$got" "$(tail -1 "$folder/$name.log")"
  else
    misses=$((misses + 1))
    printf '%-28s exit %d, expected %s: %s\n' "$name" $status "$wanted" "$(tail -1 "$folder/$name.log")"
  fi
}

expect clean pass "$faultsim" "$model" "$patterns"

# pattern files
awk '!done && /^unload 0 / { n = split($3, bits, ""); for (i = 1; i <= n; i++) if (bits[i] != "X") { bits[i] = bits[i] == "1" ? "0" : "1"; break }
  line = "unload 0 "; for (i = 1; i <= n; i++) line = line bits[i]; print line; done = 1; next } { print }' \
  "$patterns" > "$folder/flipped_bit.txt"
awk '/^load 3 / && !done { print substr($0, 1, length($0) - 1); done = 1; next } { print }' "$patterns" > "$folder/short_load.txt"
awk '/^capture / && !done { sub(/ [a-z_]+=[01]+$/, ""); done = 1 } { print }' "$patterns" > "$folder/short_capture.txt"
sed 's/^chains \([0-9]*\) /chains 99 /' "$patterns" > "$folder/chain_count.txt"
head -c 20000 "$patterns" > "$folder/truncated_patterns.txt"
expect flipped_unload_bit fail "$faultsim" "$model" "$folder/flipped_bit.txt"
expect short_load_line fail "$faultsim" "$model" "$folder/short_load.txt"
expect capture_without_port fail "$faultsim" "$model" "$folder/short_capture.txt"
expect wrong_chain_count fail "$faultsim" "$model" "$folder/chain_count.txt"
expect truncated_patterns fail "$faultsim" "$model" "$folder/truncated_patterns.txt"

# model files
head -n -1 "$model" > "$folder/no_end.model"
awk '/^gate / && ++count == 200 { $NF = "?" } { print }' "$model" > "$folder/bad_program.model"
expect model_without_end fail "$faultsim" "$folder/no_end.model" "$patterns"
expect model_bad_operator fail "$faultsim" "$folder/bad_program.model" "$patterns"

# netlists
awk '/^ sg13g2_nand2_1 / && !done { sub(/sg13g2_nand2_1/, "sg13g2_nand2_9"); done = 1 } { print }' "$netlist" > "$folder/unknown_cell.v"
awk '/^ sg13g2_sdfrbpq_1 / && ++count == 5 { skip = 1 } skip && /;$/ { skip = 0; next } !skip { print }' "$netlist" \
  > "$folder/missing_flop.v"
# A spare inverter pair wired in behind the first delay buffer, as a metal ECO
# would, must be modelled as logic: the model writer counts it in use.
awk '/^ sg13g2_dlygate4sd2_1 hold/ && !found { found = 1; take = 1 }
  take && /\.X\(/ { net = $0; sub(/.*\.X\(/, "", net); sub(/\)\);.*/, "", net); sub(/\.X\([^)]*\)/, ".X(eco_in)"); take = 0 }
  /^ wire spare_00_tie0_lo;/ { print " wire eco_in;"; print " wire eco_mid;" }
  /^ sg13g2_inv_1 spare_00_inv0 / { sub(/\(\.A\([^)]*\)\);/, "(.A(eco_in), .Y(eco_mid));") }
  /^ sg13g2_inv_1 spare_00_inv1 / { sub(/\(\.A\([^)]*\)\);/, "(.A(eco_mid), .Y(" net "));") }
  { print }' "$netlist" > "$folder/spare_pair.v"
spares_in_use() {
  "$@" | tee /dev/stderr | grep -q ", 2 spare cells in use$"
}
expect netlist_clean pass $model_command --netlist "$netlist" -o "$folder/clean.model"
expect netlist_unknown_cell fail $model_command --netlist "$folder/unknown_cell.v" -o "$folder/unknown_cell.model"
expect netlist_missing_flop fail $model_command --netlist "$folder/missing_flop.v" -o "$folder/missing_flop.model"
expect spare_pair_in_use pass spares_in_use $model_command --netlist "$folder/spare_pair.v" -o "$folder/spare_pair.model"
expect spare_pair_not_wired fail spares_in_use $model_command --netlist "$netlist" -o "$folder/clean.model"

echo "$passes passed, $misses failed"
[ $misses -eq 0 ]
