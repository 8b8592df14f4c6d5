#!/usr/bin/env bash
# Digit broadcast skew on good and broken inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_dir=$(realpath -m "${FLOW_DIR:-$root/build/flow}")
work=$root/build/timing/skew_test
passed=0
failed=0

[[ -f $flow_dir/assens_kse/final.v ]] \
  || { echo "skew test: $flow_dir/assens_kse/final.v not found"; echo "DIGIT SKEW TEST FAIL (cannot run)"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

# Run one case and compare its verdict and reason with the expected ones
check() {
  local name=$1 expect=$2 reason=$3
  shift 3
  local log=$work/$name.log status=0
  echo "skew test: $name, expecting $expect${reason:+ with '$reason'}"
  "$@" --out "$work/$name" > "$log" 2>&1 || status=$?
  if [[ $expect == pass && $status == 0 ]] && grep -q '^DIGIT SKEW PASS' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  elif [[ $expect == fail && $status != 0 ]] && grep -q '^DIGIT SKEW FAIL' "$log" && grep -qE "$reason" "$log"; then
    echo "PASS $name: $(grep -E "$reason" "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, expected $expect${reason:+ with '$reason'}), see $log"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

# Copy the layout's outputs as links, for a case to replace one of them
scratch_flow() {
  local dir=$work/$1/flow level file
  for level in assens_kse kse_partition; do
    mkdir -p "$dir/$level"
    for file in "$flow_dir/$level/final.v" "$flow_dir/$level/${level}"_{SS,FF}.spef; do
      ln -s "$file" "$dir/$level/"
    done
  done
  echo "$dir"
}

# Functional constraints with extra lines at the end
scratch_constraints() {
  local dir=$work/$1/constraints
  mkdir -p "$dir"
  { cat "$root/constraints/assens_kse.func.sdc"; echo; echo "$2"; } > "$dir/assens_kse.func.sdc"
  echo "$dir"
}

run=(bash "$root/scripts/flat_timing.sh" skew)

# Good inputs
check good pass "" "${run[@]}"

# Partition parasitics at FF missing
missing=$(scratch_flow missing_spef)
rm "$missing/kse_partition/kse_partition_FF.spef"
check missing_spef fail "kse_partition_FF.spef not found" "${run[@]}" --flow-dir "$missing"

# Top netlist without u_part3
no_copy=$(scratch_flow no_copy)
rm "$no_copy/assens_kse/final.v"
awk '/^ *kse_partition u_part3 \(/ { skip = 1 } !skip { print } skip && /\);$/ { skip = 0 }' \
  "$flow_dir/assens_kse/final.v" > "$no_copy/assens_kse/final.v"
! grep -q 'u_part3 (' "$no_copy/assens_kse/final.v" || { echo "DIGIT SKEW TEST FAIL: u_part3 not taken out"; exit 1; }
check no_copy fail "func_SS FAIL: the top holds kse_partition as \{u_part0 u_part1 u_part2\}" \
  "${run[@]}" --flow-dir "$no_copy"

# Top netlist that ties the highest digit bit of u_part2 low
tied=$(scratch_flow tied_digit)
rm "$tied/assens_kse/final.v"
awk '/^ *kse_partition u_part2 \(/ { inside = 1 }
     inside && /\.grp_digit\(\{/ { sub(/\{[^,]*,/, "{1'"'"'b0,"); inside = 0 }
     { print }' "$flow_dir/assens_kse/final.v" > "$tied/assens_kse/final.v"
grep -q "grp_digit({1'b0," "$tied/assens_kse/final.v" || { echo "DIGIT SKEW TEST FAIL: no digit bit tied"; exit 1; }
check tied_digit fail "func_SS FAIL: no timed setup u_part2/grp_digit\[15\]" "${run[@]}" --flow-dir "$tied"

# A false path through the strobe of u_part1
false_path=$(scratch_constraints false_path "set_false_path -through [get_pins u_part1/grp_valid]")
check false_path fail "func_SS FAIL: no timed setup u_part1/grp_valid" "${run[@]}" --sdc-dir "$false_path"

# Two cycles for the first-group flag of u_part0
two_cycles=$(scratch_constraints two_cycles "set_multicycle_path 2 -setup -through [get_pins u_part0/grp_first]")
check two_cycles fail "func_SS FAIL: setup path .*group_first.* is captured at 1886.0 ps" "${run[@]}" --sdc-dir "$two_cycles"

echo "skew test: $passed passed, $failed failed"
if [[ $failed == 0 ]]; then
  echo "DIGIT SKEW TEST PASS"
  exit 0
fi
echo "DIGIT SKEW TEST FAIL"
exit 1
