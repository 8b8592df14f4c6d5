#!/usr/bin/env bash
# Reset check on RTL with a reset taken out, and without its inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=$root/build/verify/reset_x_test
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Copy the RTL and delete one reset assignment from a file, which must hold it exactly once
broken_copy() {
  local name=$1 file=$2 line=$3
  mkdir -p "$work/$name"
  cp "$root"/rtl/*.sv "$work/$name/"
  [[ $(grep -cxF "$line" "$work/$name/$file") == 1 ]] || return 1
  grep -vxF "$line" "$root/rtl/$file" > "$work/$name/$file"
}

# Run one case and compare its verdict and reason with the expected ones
check() {
  local name=$1 reason=$2
  shift 2
  local log=$work/$name.log status=0
  echo "reset x test: $name, expecting a failure with '$reason'"
  "$@" --out "$work/$name.run" > "$log" 2>&1 || status=$?
  if [[ $status != 0 ]] && grep -q '^CHECK RESET X FAIL' "$log" && grep -qE "$reason" "$log"; then
    echo "PASS $name: $(grep -E "$reason" "$log" | head -1 | sed 's/^ *//')"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status), see $log"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

broken_copy free_res_tvalid kse_acc_ctrl.sv "      res_tvalid <= 1'b0;" \
  || { echo "CHECK RESET X TEST FAIL: the reset of res_tvalid was not found once"; exit 1; }
broken_copy free_slot_full kse_acc_ctrl.sv "      slot_full <= 1'b0;" \
  || { echo "CHECK RESET X TEST FAIL: the reset of slot_full was not found once"; exit 1; }
broken_copy free_ring_ready kse_ring_top.sv "      ready_delay <= '0;" \
  || { echo "CHECK RESET X TEST FAIL: the reset of ready_delay was not found once"; exit 1; }
broken_copy missing_file kse_pkg.sv "package kse_pkg;" \
  || { echo "CHECK RESET X TEST FAIL: kse_pkg not found"; exit 1; }
rm "$work/missing_file/kse_ring_part.sv"

check free_res_tvalid "res_tvalid is not low at the end of the core reset" bash "$root/scripts/check_reset_x.sh" --only partition --rtl "$work/free_res_tvalid"
check free_slot_full "unknown core control output.*res_tvalid x" \
  bash "$root/scripts/check_reset_x.sh" --only partition --rtl "$work/free_slot_full"
check free_ring_ready "not low at the end of the reset.*ring_in_ready 1" bash "$root/scripts/check_reset_x.sh" --only top --rtl "$work/free_ring_ready"
check missing_file "cannot run" bash "$root/scripts/check_reset_x.sh" --rtl "$work/missing_file"
check no_simulator "cannot run" env SIMULATOR="$work/no-simulator sim" bash "$root/scripts/check_reset_x.sh"

echo "reset x test: $passed passed, $failed failed"
if [[ $failed == 0 ]]; then
  echo "CHECK RESET X TEST PASS"
  exit 0
fi
echo "CHECK RESET X TEST FAIL"
exit 1
