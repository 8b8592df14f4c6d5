#!/usr/bin/env bash
# Test of the placed database checks on damaged inputs
set -uo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: test_check_placed.sh DATABASE SDC WORK_DIR" >&2
  exit 2
fi
database=$1
sdc=$2
work=$3
here=$(dirname "$0")
passed=0
failed=0
mkdir -p "$work"

# Expect one run to end with the given status
expect() {
  local name=$1 want=$2
  shift 2
  "$@" > "$work/$name.out" 2>&1
  local got=$?
  if [[ $got -eq $want ]]; then
    echo "PASS $name (exit $got)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got, expected $want)"
    tail -5 "$work/$name.out"
    failed=$((failed + 1))
  fi
}

# Write the damaged inputs
sed '/^set_output_delay.*core_out$/d' "$sdc" > "$work/untimed.sdc"
{ cat "$sdc"; echo 'set_false_path -from [get_ports no_such_port]'; } > "$work/unmatched.sdc"
DATABASE=$database OUT_DIR=$work timeout 600 $PNR -exit "$here/make_bad_placed.tcl" > "$work/make_bad.log" 2>&1 \
  || { echo "FAIL writing the damaged databases"; exit 1; }

# Run the check on each
expect good 0 "$here/check_placed.sh" "$database" "$sdc" "$work/good/placed.v"
expect untimed 1 "$here/check_placed.sh" "$database" "$work/untimed.sdc" "$work/untimed/placed.v"
expect unmatched 1 "$here/check_placed.sh" "$database" "$work/unmatched.sdc" "$work/unmatched/placed.v"
expect overlap 1 "$here/check_placed.sh" "$work/overlap.odb" "$sdc" "$work/overlap/placed.v"
expect unpowered 1 "$here/check_placed.sh" "$work/unpowered.odb" "$sdc" "$work/unpowered/placed.v"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
