#!/usr/bin/env bash
# Power estimate on broken inputs and against a tight limit
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_dir=${FLOW_DIR:-$root/build/flow}
netlist=$flow_dir/kse_partition/final.v
work=$root/build/verify/power_test
passed=0
failed=0

[[ -f $netlist ]] || { echo "power test: $netlist not found"; echo "POWER ESTIMATE TEST FAIL (cannot run)"; exit 1; }
rm -rf "$work"
mkdir -p "$work/no_spef"

# Run one case and compare its verdict and reason with the expected ones
check() {
  local name=$1 reason=$2
  shift 2
  local log=$work/$name.log status=0
  echo "power test: $name, expecting a failure with '$reason'"
  "$@" > "$log" 2>&1 || status=$?
  if [[ $status != 0 ]] && grep -q '^POWER ESTIMATE FAIL' "$log" && grep -qE "$reason" "$log"; then
    echo "PASS $name: $(grep -E "$reason" "$log" | head -1 | sed 's/^ *//')"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status), see $log"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

# Netlist whose expander registers lost their RTL names
sed 's/\\g_coeff\[\([01]\)\]\.u_expander\./\\g_coeff[\1].u_expander_renamed./' "$netlist" > "$work/renamed.v"
grep -q 'u_expander_renamed' "$work/renamed.v" || { echo "POWER ESTIMATE TEST FAIL: no expander register renamed"; exit 1; }

check no_spef "cannot run" bash "$root/scripts/power_estimate.sh" --spef-dir "$work/no_spef" --out "$work/run"
check no_simulator "cannot run" env SIMULATOR="$work/no-simulator sim" bash "$root/scripts/power_estimate.sh" --out "$work/run"
check no_grade_sdc "kse_partition_9999.func.sdc not found" \
  bash "$root/scripts/power_estimate.sh" --sdc "$root/constraints/kse_partition_9999.func.sdc" --out "$work/run"
check bad_period "not a positive number of ns" bash "$root/scripts/power_estimate.sh" --period-ns 0 --out "$work/run"
check renamed_registers "registers were found" \
  bash "$root/scripts/power_estimate.sh" --netlist "$work/renamed.v" --out "$work/run"
check tight_limit "above the plan's 10 mW" bash "$root/scripts/power_estimate.sh" --limit-mw 10 --out "$work/run"

echo "power test: $passed passed, $failed failed"
if [[ $failed == 0 ]]; then
  echo "POWER ESTIMATE TEST PASS"
  exit 0
fi
echo "POWER ESTIMATE TEST FAIL"
exit 1
