#!/usr/bin/env bash
# Flat timing on good and broken inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_dir=$(realpath -m "${FLOW_DIR:-$root/build/flow}")
work=$root/build/timing/flat_test
passed=0
failed=0

for file in "$flow_dir/assens_kse/final.v" "$flow_dir/kse_partition/kse_partition_SS.spef"; do
  [[ -f $file ]] || { echo "flat test: $file not found"; echo "FLAT TIMING TEST FAIL (cannot run)"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Run one case and compare its verdict and reason with the expected ones
check() {
  local name=$1 expect=$2 reason=$3
  shift 3
  local log=$work/$name.log status=0
  echo "flat test: $name, expecting $expect${reason:+ with '$reason'}"
  "$@" --out "$work/$name" > "$log" 2>&1 || status=$?
  if [[ $expect == pass && $status == 0 ]] && grep -q '^FLAT TIMING PASS' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  elif [[ $expect == fail && $status != 0 ]] && grep -q '^FLAT TIMING FAIL' "$log" && grep -qE "$reason" "$log"; then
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

run=(bash "$root/scripts/flat_timing.sh" flat)

# Good inputs
check good pass "" "${run[@]}"

# Top parasitics at FF missing
missing=$(scratch_flow missing_spef)
rm "$missing/assens_kse/assens_kse_FF.spef"
check missing_spef fail "assens_kse_FF.spef not found" "${run[@]}" --flow-dir "$missing"

# Partition parasitics at SS without their first 200 nets
unannotated=$(scratch_flow unannotated)
rm "$unannotated/kse_partition/kse_partition_SS.spef"
awk '/^\*D_NET / { count++; skip = count <= 200 } !skip { print } /^\*END/ { skip = 0 }' "$flow_dir/kse_partition/kse_partition_SS.spef" > "$unannotated/kse_partition/kse_partition_SS.spef"
nets=$(grep -c '^\*D_NET' "$unannotated/kse_partition/kse_partition_SS.spef")
all=$(grep -c '^\*D_NET' "$flow_dir/kse_partition/kse_partition_SS.spef")
((all - nets == 200)) || { echo "FLAT TIMING TEST FAIL: $((all - nets)) nets taken out, not 200"; exit 1; }
check unannotated fail "func_SS FAIL: [0-9]+ drivers without full parasitics" "${run[@]}" --flow-dir "$unannotated"

# Core clock tightened to 800 ps
mkdir -p "$work/tight_clock/constraints"
sed 's/^set clk_period 943$/set clk_period 800/' "$root/constraints/assens_kse.func.sdc" \
  > "$work/tight_clock/constraints/assens_kse.func.sdc"
grep -q '^set clk_period 800$' "$work/tight_clock/constraints/assens_kse.func.sdc" \
  || { echo "FLAT TIMING TEST FAIL: no clock period to tighten"; exit 1; }
cp "$root/constraints/assens_kse.shift.sdc" "$work/tight_clock/constraints/"
check tight_clock fail "func_SS FAIL: setup slack -" "${run[@]}" --sdc-dir "$work/tight_clock/constraints"

# A grade's constraints, named after the grade, with the core clock at 800 ps
mkdir -p "$work/tight_grade/constraints"
for mode in func shift; do
  cp "$work/tight_clock/constraints/assens_kse.$mode.sdc" "$work/tight_grade/constraints/assens_kse_tight.$mode.sdc"
done
check tight_grade fail "func_SS FAIL: setup slack -" "${run[@]}" --sdc-dir "$work/tight_grade/constraints" --grade tight

# A grade without constraints of its own
check missing_grade fail "assens_kse_9999.func.sdc not found" "${run[@]}" --grade 9999

# Top netlist that connects a port the partition does not have
wrong_port=$(scratch_flow wrong_port)
rm "$wrong_port/assens_kse/final.v"
sed '/^ *kse_partition u_part1 (/,/;$/s/\.grp_load(/.grp_unload(/' "$flow_dir/assens_kse/final.v" > "$wrong_port/assens_kse/final.v"
grep -q 'grp_unload(' "$wrong_port/assens_kse/final.v" || { echo "FLAT TIMING TEST FAIL: no port renamed"; exit 1; }
check wrong_port fail "func_SS FAIL: [0-9]+ warnings" "${run[@]}" --flow-dir "$wrong_port"

# Partition netlist cut off halfway
truncated=$(scratch_flow truncated)
rm "$truncated/kse_partition/final.v"
lines=$(wc -l < "$flow_dir/kse_partition/final.v")
head -n $((lines / 2)) "$flow_dir/kse_partition/final.v" > "$truncated/kse_partition/final.v"
check truncated fail "func_SS FAIL: [0-9]+ errors" "${run[@]}" --flow-dir "$truncated"

echo "flat test: $passed passed, $failed failed"
if [[ $failed == 0 ]]; then
  echo "FLAT TIMING TEST PASS"
  exit 0
fi
echo "FLAT TIMING TEST FAIL"
exit 1
