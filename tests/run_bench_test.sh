#!/usr/bin/env bash
# Bench script on a fake simulator
set -uo pipefail

usage() {
  cat <<'EOF'
usage: tests/run_bench_test.sh [--script PATH]

Runs the bench script (tests/run_bench.sh, or PATH) in a scratch tree with
three runs on a fake simulator: every run passing, the second run stopping
with only an %Error line, and the second run stopping with no output. The
script must report the failed run, go on to the third and exit non-zero.
Without --script it then runs the same cases on a copy of tests/run_bench.sh
with its excerpt grep as it was before it showed %Error lines, which must
fail them.
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)
script=$root/tests/run_bench.sh
before_fix=1
while [ $# -gt 0 ]; do
  case $1 in
    --script) script=${2:?"--script needs a path"}; before_fix=0; shift 2 ;;
    -h|--help) usage; exit 0 ;;
    *) usage; exit 2 ;;
  esac
done
[ -f "$script" ] || { echo "RUN BENCH TEST FAIL: $script not found"; exit 1; }

work=$root/build/verify/run_bench_test
rm -rf "$work"
mkdir -p "$work"

# Write the fake simulator: the run named in FAKE_FAILING stops as FAKE_MODE says, every other run passes
cat > "$work/fake_simulator.sh" <<'EOF'
#!/usr/bin/env bash
test=""
for word in "$@"; do
  case $word in
    +test=*) test=${word#+test=} ;;
  esac
done
if [ "$test" = "${FAKE_FAILING:-}" ]; then
  case ${FAKE_MODE:-} in
    error) echo "%Error: tb/assens_kse_tb.sv:10: stopped"; exit 1 ;;
    silent) exit 1 ;;
  esac
fi
echo "[      10.0 ns, clk 10] run $test"
echo "BENCH PASS"
EOF

# Lay out a tree with three runs and the script under test
make_tree() {
  local tree=$1 source=$2
  mkdir -p "$tree/tests" "$tree/designs"
  cp "$source" "$tree/tests/run_bench.sh"
  cat > "$tree/designs/assens_kse.json" <<'EOF'
{
  "clocks": [{"name": "clk", "period_ns": 0.943}],
  "bench": {"plusargs": ["+test=first +case=smoke", "+test=second +case=smoke +seed=2", "+test=third +case=smoke +seed=3"]}
}
EOF
}

passed=0
failed=0

# Run one case and check the exit status and every expected line of the output
check() {
  local tree=$1 name=$2 want_status=$3 failing=$4 mode=$5
  shift 5
  local log=$tree.$name.log status=0 missing=()
  echo "run bench test: $name on $(basename "$tree")"
  FAKE_FAILING=$failing FAKE_MODE=$mode SIMULATOR="bash $work/fake_simulator.sh" \
    bash "$tree/tests/run_bench.sh" --simulator > "$log" 2>&1 || status=$?
  for line in "$@"; do
    grep -q -E "$line" "$log" || missing+=("$line")
  done
  if { [ "$want_status" = zero ] && [ $status -eq 0 ]; } || { [ "$want_status" = nonzero ] && [ $status -ne 0 ]; } \
     && [ ${#missing[@]} -eq 0 ]; then
    echo "PASS $name: exit $status, $(tail -n 1 "$log")"
    return 0
  fi
  echo "FAIL $name: exit $status, see $log"
  if { [ "$want_status" = zero ] && [ $status -ne 0 ]; } || { [ "$want_status" = nonzero ] && [ $status -eq 0 ]; }; then
    echo "  exit status should be $want_status"
  fi
  for line in "${missing[@]}"; do
    echo "  no line matching: $line"
  done
  tail -n 3 "$log" | sed 's/^/  | /'
  return 1
}

# Run the three cases on one tree and count the failed ones
run_cases() {
  local tree=$1 count=0
  check "$tree" all_pass zero "" "" '^PASS test=first,' '^PASS test=second,' '^PASS test=third,' \
    '^3 passed, 0 failed$' || count=$((count + 1))
  check "$tree" error_only nonzero second error '^FAIL test=second,case=smoke,seed=2 \(.*exit 1\)' \
    '^  %Error: tb/assens_kse_tb.sv:10: stopped$' '^PASS test=third,' '^2 passed, 1 failed$' || count=$((count + 1))
  check "$tree" silent nonzero second silent '^FAIL test=second,case=smoke,seed=2 \(.*exit 1\)' \
    '^PASS test=third,' '^2 passed, 1 failed$' || count=$((count + 1))
  return $count
}

# Cases on the script under test
make_tree "$work/under_test" "$script"
run_cases "$work/under_test"
failed=$?
passed=$((3 - failed))
echo "run bench test: $passed passed, $failed failed on $script"
if [ $failed -ne 0 ]; then
  echo "RUN BENCH TEST FAIL"
  exit 1
fi

# Same cases on the excerpt grep as it was before the fix, which must stop at the second run
if [ $before_fix -eq 1 ]; then
  fixed_line="    grep -E 'FAIL|%Error|%Fatal|Assertion failed' \"\$log\" | head -5 | sed 's/^/  /' || true"
  old_line="    grep -E 'FAIL' \"\$log\" | head -5 | sed 's/^/  /'"
  if [ "$(grep -c -x -F "$fixed_line" "$script")" != 1 ]; then
    echo "RUN BENCH TEST FAIL: the excerpt grep was not found once in $script"
    exit 1
  fi
  mkdir -p "$work/before_fix/tests"
  while IFS= read -r line; do
    if [ "$line" = "$fixed_line" ]; then
      printf '%s\n' "$old_line"
    else
      printf '%s\n' "$line"
    fi
  done < "$script" > "$work/before_fix.sh"
  make_tree "$work/before_fix" "$work/before_fix.sh"
  echo "run bench test: the same cases before the fix, where error_only and silent must fail"
  run_cases "$work/before_fix"
  old_failed=$?
  echo "run bench test: $((3 - old_failed)) passed, $old_failed failed before the fix"
  if [ $old_failed -ne 2 ]; then
    echo "RUN BENCH TEST FAIL: the script before the fix should fail the error_only and silent cases"
    exit 1
  fi
fi

echo "RUN BENCH TEST PASS"
