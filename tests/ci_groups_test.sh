#!/bin/bash
# CI group check on bad groups, a bad entry and broken make files
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/verify/ci_groups_test}
rm -rf "$work"
mkdir -p "$work"
work=$(cd "$work" && pwd)
cd "$root"

# Read a group list as make expands it
group_list() {
  make --no-print-directory -qp __none__ 2>/dev/null | sed -n "s/^$1 := //p"
}

# Write a make file that adds rules to the project's
extra() {
  local name=$1
  shift
  printf '%s\n' "$@" > "$work/$name.mk"
  echo "-f Makefile -f $work/$name.mk"
}

failures=0
count=0

# Run the check and compare its exit code and its lines
check() {
  local name=$1 expected_code=$2 expected=$3
  shift 3
  local log=$work/$name.log code
  count=$((count + 1))
  echo "ci_groups_test: $name"
  python3 scripts/check_ci_groups.py "$@" > "$log" 2>&1
  code=$?
  if [ "$code" != "$expected_code" ] || ! grep -q -- "$expected" "$log"; then
    echo "FAIL $name: exit $code, expected $expected_code and a line matching '$expected'"
    tail -n 10 "$log"
    failures=$((failures + 1))
    return
  fi
  echo "ok   $name: $(grep -m 1 -- "$expected" "$log")"
}

# Leave spare-check-test out of its group, then put it in a second one
place=$(group_list CI_GRADE_PLACE)
top=$(group_list CI_ROWS2_TOP)
if [[ " $place " != *" spare-check-test "* ]] || [ -z "$top" ]; then
  echo "FAIL: CI_GRADE_PLACE does not hold spare-check-test, or CI_ROWS2_TOP is empty"
  exit 1
fi
left_out=$(sed 's/ *\bspare-check-test\b//' <<< "$place")

# Write an entry that leaves out one group, and one whose row of that group lacks a column
sed '/^  "eco1-bite /d' .ci/run > "$work/run"
grep -q '"eco2-bite ' "$work/run" && ! grep -q '"eco1-bite ' "$work/run" || { echo "FAIL: no entry without eco1-bite"; exit 1; }
sed 's/^  "eco1-bite .*/  "eco1-bite shared ci-eco1-bite"/' .ci/run > "$work/short_row"
grep -q '^  "eco1-bite shared ci-eco1-bite"$' "$work/short_row" || { echo "FAIL: no entry with a short row"; exit 1; }

check own 0 '^CI GROUPS PASS'
check left_out 1 'spare-check-test (from grade-ci) is in no group' -- "CI_GRADE_PLACE=$left_out"
check two_groups 1 'spare-check-test (from ci-grade-place) is in 2 groups: grade-place, rows2-top' \
  -- "CI_ROWS2_TOP=$top spare-check-test"
# shellcheck disable=SC2046
check outside_groups 1 'stray-check (from test) is in no group' \
  -- $(extra outside 'test: stray-check' 'stray-check:' '	@true')
# shellcheck disable=SC2046
check stray_aggregate 1 'aggregate stray-ci is not a prerequisite of make test' \
  -- $(extra aggregate '.PHONY: stray-ci' 'stray-ci: model-test')
check entry_without_group 1 "$work/run does not run group eco1-bite" --entry "$work/run"
check entry_short_row 1 'unparsed row of the table in .*short_row: "eco1-bite shared ci-eco1-bite"' --entry "$work/short_row"
# shellcheck disable=SC2046
check broken_make 1 "cannot read make's database" -- $(extra broken '$(error broken on purpose)')

echo "$((count - failures)) passed, $failures failed"
[ "$failures" = 0 ]
