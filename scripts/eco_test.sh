#!/usr/bin/env bash
# ECO stage test
set -uo pipefail

if [[ $# -ne 2 ]]; then
  echo "usage: eco_test.sh ROUTED_DATABASE WORK_DIR" >&2
  exit 2
fi
: "${PNR:?set PNR to the place-and-route command}"
: "${PYTHON:=python3}"
source_db=$1
work=$2
here=$(dirname "$0")
flow=$here/../flow/kse_partition
failures=0

fail() {
  echo "eco-test: FAIL, $1"
  failures=$((failures + 1))
}

# Damage a copy of the routed partition
rm -rf "$work"
mkdir -p "$work/damaged" "$work/bounded"
echo "eco-test: damaging a copy of $source_db in $work/damaged"
if ! ECO_TEST_SOURCE=$source_db RESULTS_DIR=$work/damaged timeout 600 $PNR -exit "$here/eco_damage.tcl" \
    > "$work/damage.log" 2>&1; then
  tail -n 20 "$work/damage.log"
  echo "eco-test: FAIL, the damage script stopped, see $work/damage.log"
  exit 1
fi
grep '^damage:' "$work/damage.log"
cp "$work/damaged/route.odb" "$work/bounded/route.odb"

# See the parasitics check stop when only one scene reads the wires
echo "eco-test: parasitics read into one scene only, which must stop"
mkdir -p "$work/one_scene"
if ECO_TEST_SOURCE=$source_db RESULTS_DIR=$work/one_scene timeout 600 $PNR -exit "$here/eco_one_scene.tcl" \
    > "$work/one_scene/eco.log" 2>&1; then
  fail "the parasitics check passed scenes without wires"
elif ! grep -q 'has no wire capacitance' "$work/one_scene/eco.log"; then
  tail -n 20 "$work/one_scene/eco.log"
  fail "the parasitics check stopped for another reason, see $work/one_scene/eco.log"
else
  grep -o 'scene .* has no wire capacitance.*' "$work/one_scene/eco.log" | head -n 1
fi

# Stop with no round allowed, because the damaged copy has violations
echo "eco-test: ECO with no round allowed, which must stop"
if ECO_ROUNDS=0 RESULTS_DIR=$work/bounded timeout 600 $PNR -exit "$flow/eco.tcl" > "$work/bounded/eco.log" 2>&1; then
  fail "the ECO passed a damaged layout without repairing it"
elif ! grep -q 'still open after 0 ECO rounds' "$work/bounded/eco.log"; then
  tail -n 20 "$work/bounded/eco.log"
  fail "the ECO stopped for another reason, see $work/bounded/eco.log"
else
  grep -o 'still open after 0 ECO rounds.*' "$work/bounded/eco.log" | head -n 1
fi

# Repair the damaged copy
echo "eco-test: ECO on the damaged copy"
start=$(date +%s)
if ! RESULTS_DIR=$work/damaged timeout 900 $PNR -exit "$flow/eco.tcl" > "$work/damaged/eco.log" 2>&1; then
  tail -n 20 "$work/damaged/eco.log"
  fail "the ECO stopped, see $work/damaged/eco.log"
fi
echo "eco-test: ECO took $(( $(date +%s) - start )) s"
sed -n '/^eco: /,$p' "$work/damaged/eco.rpt"
$PYTHON "$here/eco_check.py" --expect-repair "$work/damaged/eco.rpt" || fail "the repaired copy does not pass"

# See the report check fail on a report with a hold miss left
echo "eco-test: report check on a report with a hold miss left, which must fail"
awk '/^func +FF / && !done { $6 = "-1.0"; done = 1 } { print }' "$work/damaged/eco.rpt" > "$work/open.rpt"
if $PYTHON "$here/eco_check.py" --expect-repair "$work/open.rpt"; then
  fail "the report check passed a hold miss"
fi

if [[ $failures -ne 0 ]]; then
  echo "eco-test: FAIL, $failures failures"
  exit 1
fi
echo "eco-test: PASS"
