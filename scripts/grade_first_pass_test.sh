#!/usr/bin/env bash
# Grade first-pass check on good and bad inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(realpath -m "${1:?usage: grade_first_pass_test.sh OUT}")
partition=$(realpath -m "$FIRST_PASS_PARTITION_DIR")
classes=$(realpath -m "$FIRST_PASS_CLASSES")
sdc=$(realpath -m "$SDC")
python=${PYTHON:-python3}
failed=()

rm -rf "$out"
mkdir -p "$out"

# Run the partition's session in a case folder: case, classes, SPEF
session() {
  local case=$1
  mkdir -p "$out/$case"
  PLATFORM_DIR=$PLATFORM_DIR TIMING_THREADS=4 FIRST_PASS_LEVEL=kse_partition FIRST_PASS_OUT=$out/$case \
    FIRST_PASS_CLASSES=$2 FIRST_PASS_NETLIST=$partition/final.v FIRST_PASS_SPEF=$3 FIRST_PASS_SDC=$sdc \
    $PNR -exit "$root/scripts/grade_first_pass.tcl" > "$out/$case/kse_partition.log" 2>&1
}

# Expect a case to fail with a message in its log
expect_fail() {
  local case=$1 status=$2 message=$3 log=$4
  if [[ $status != 0 ]] && grep -qF -- "$message" "$log"; then
    echo "first_pass_test: $case fails as it should: $(grep -F -- "$message" "$log" | head -1)"
  else
    echo "first_pass_test: $case FAIL: exit $status, no '$message'"
    failed+=("$case")
  fi
}

# Check the released partition
echo "first_pass_test: good, the released partition"
session good "$classes" "$partition/kse_partition_SS.spef"
status=$?
if [[ $status == 0 ]] && "$python" "$root/scripts/grade_first_pass.py" --out "$out/good" --levels kse_partition \
    > "$out/good/tables.log" 2>&1; then
  echo "first_pass_test: good passes: $(grep '^kse_partition: ' "$out/good/tables.log")"
else
  echo "first_pass_test: good FAIL: exit $status"
  tail -5 "$out/good/kse_partition.log" "$out/good/tables.log" 2> /dev/null
  failed+=(good)
fi

# Rename the adder's result registers in a copy of the classes
echo "first_pass_test: renamed, a class pattern that matches nothing"
mkdir -p "$out/renamed"
sed 's/u_adder\.result\[\*\]\*\/D/u_adder.outcome[*]*\/D/' "$classes" > "$out/renamed/classes.tcl"
grep -q 'u_adder.outcome' "$out/renamed/classes.tcl" || failed+=("renamed: the copy was not changed")
session renamed "$out/renamed/classes.tcl" "$partition/kse_partition_SS.spef"
expect_fail renamed $? "class adder: to {g_coeff[*].u_adder.outcome[*]*/D} matches nothing" "$out/renamed/kse_partition.log"

# Add a class whose starts and ends are real but never meet
echo "first_pass_test: pathless, a class without a path"
mkdir -p "$out/pathless"
{
  cat "$classes"
  echo 'lappend classes(kse_partition) {pathless "Ring registers to the adder results" {'
  echo '  {from {u_ring.g_config[*].value[*]*} to {g_coeff[*].u_adder.result[*]*/D}}'
  echo '}}'
} > "$out/pathless/classes.tcl"
session pathless "$out/pathless/classes.tcl" "$partition/kse_partition_SS.spef"
expect_fail pathless $? "class pathless matches no path" "$out/pathless/kse_partition.log"

# Point at parasitics that are not there
echo "first_pass_test: missing, no parasitics"
session missing "$classes" "$out/missing/kse_partition_SS.spef"
expect_fail missing $? "kse_partition_SS.spef not found" "$out/missing/kse_partition.log"

# Make tables of the failed session
echo "first_pass_test: tables, the tables of the failed session"
"$python" "$root/scripts/grade_first_pass.py" --out "$out/missing" --levels kse_partition > "$out/missing/tables.log" 2>&1
expect_fail tables $? "has no PASS line for kse_partition" "$out/missing/tables.log"

if ((${#failed[@]})); then
  echo "FIRST PASS TEST FAIL: ${failed[*]}"
  exit 1
fi
echo "FIRST PASS TEST PASS"
