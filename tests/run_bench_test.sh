#!/usr/bin/env bash
# Bench script on a fake simulator and on broken benches
set -uo pipefail

usage() {
  cat <<'EOF'
usage: tests/run_bench_test.sh [--script PATH]

Runs the bench script (tests/run_bench.sh, or PATH) in a scratch tree with
three runs: on a fake simulator with every run passing, with the second run
stopping with only an %Error line, with no output, and with a compile error,
then in Verilator on a bench whose C++ does not compile. The script must
report each failed run or build with the reason visible, go on to the third
run and exit non-zero. Without --script it then runs the same cases on two
older copies of tests/run_bench.sh, which must fail the cases that each
missed: one with the excerpt grep as it was before it showed %Error lines,
and one that showed neither the simulator's nor the compiler's errors.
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
command -v verilator > /dev/null || { echo "RUN BENCH TEST FAIL (cannot run): verilator not found"; exit 1; }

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
    compile) echo "tb/assens_kse_tb.sv:12: error: no_such_signal is not declared"; exit 1 ;;
  esac
fi
echo "[      10.0 ns, clk 10] run $test"
echo "BENCH PASS"
EOF

# Lay out a tree with three runs, a bench that Verilator compiles but whose C++ does not, and the script
make_tree() {
  local tree=$1 source=$2
  mkdir -p "$tree/tests" "$tree/designs" "$tree/tb"
  cp "$source" "$tree/tests/run_bench.sh"
  cat > "$tree/designs/assens_kse.json" <<'EOF'
{
  "clocks": [{"name": "clk", "period_ns": 0.943}],
  "bench": {"plusargs": ["+test=first +case=smoke", "+test=second +case=smoke +seed=2", "+test=third +case=smoke +seed=3"]}
}
EOF
  cat > "$tree/tb/assens_kse_tb.sv" <<'EOF'
module assens_kse_tb;
  initial begin
    $c("no_such_function();");
    $finish;
  end
endmodule
EOF
  echo tb/assens_kse_tb.sv > "$tree/tb/bench.f"
}

# Run one case and check the exit status and every expected line of the output
# Arguments: tree, case, expected exit (zero or nonzero), failing run, fake mode, script options, then the lines.
check() {
  local tree=$1 name=$2 want_status=$3 failing=$4 mode=$5 options=$6
  shift 6
  local log=$tree.$name.log status=0 missing=()
  echo "run bench test: $name on $(basename "$tree")"
  (cd "$tree" && FAKE_FAILING=$failing FAKE_MODE=$mode SIMULATOR="bash $work/fake_simulator.sh" \
    bash tests/run_bench.sh $options) > "$log" 2>&1 || status=$?
  for line in "$@"; do
    grep -q -E "$line" "$log" || missing+=("$line")
  done
  if { { [ "$want_status" = zero ] && [ $status -eq 0 ]; } || { [ "$want_status" = nonzero ] && [ $status -ne 0 ]; }; } \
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

# Run the cases on one tree and list the failed ones in $tree.failed
run_cases() {
  local tree=$1 failed=()
  check "$tree" all_pass zero "" "" --simulator '^PASS test=first,' '^PASS test=second,' '^PASS test=third,' \
    '^3 passed, 0 failed$' || failed+=(all_pass)
  check "$tree" error_only nonzero second error --simulator '^FAIL test=second,case=smoke,seed=2 \(.*exit 1\)' \
    '^  %Error: tb/assens_kse_tb.sv:10: stopped$' '^PASS test=third,' '^2 passed, 1 failed$' || failed+=(error_only)
  check "$tree" silent nonzero second silent --simulator '^FAIL test=second,case=smoke,seed=2 \(.*exit 1\)' \
    '^PASS test=third,' '^2 passed, 1 failed$' || failed+=(silent)
  check "$tree" compile_error nonzero second compile --simulator '^FAIL test=second,case=smoke,seed=2 \(.*exit 1\)' \
    '^  tb/assens_kse_tb.sv:12: error: no_such_signal is not declared$' '^PASS test=third,' '^2 passed, 1 failed$' \
    || failed+=(compile_error)
  check "$tree" build_error nonzero "" "" "" '^  \S+\.cpp:[0-9]+:[0-9]+: error: .*no_such_function' \
    '^FAIL: the bench did not build' || failed+=(build_error)
  echo "${failed[*]}" > "$tree.failed"
  return ${#failed[@]}
}

# Cases on the script under test
make_tree "$work/under_test" "$script"
run_cases "$work/under_test"
failed=$?
echo "run bench test: $((5 - failed)) passed, $failed failed on $script"
if [ $failed -ne 0 ]; then
  echo "RUN BENCH TEST FAIL"
  exit 1
fi

# Same cases on older copies of the script, each of which must fail exactly the cases that it missed
if [ $before_fix -eq 1 ]; then
  run_line='    show_failure "$log" 5'
  build_line='    show_failure "$build/build.log" 20'
  for line in "$run_line" "$build_line"; do
    if [ "$(grep -c -x -F "$line" "$script")" != 1 ]; then
      echo "RUN BENCH TEST FAIL: '$line' was not found once in $script"
      exit 1
    fi
  done

  # Write a copy with the excerpt and build lines replaced: name, new run line, new build line
  older_copy() {
    local name=$1 new_run=$2 new_build=$3
    while IFS= read -r line; do
      if [ "$line" = "$run_line" ]; then
        printf '%s\n' "$new_run"
      elif [ "$line" = "$build_line" ]; then
        printf '%s\n' "$new_build"
      else
        printf '%s\n' "$line"
      fi
    done < "$script" > "$work/$name.sh"
    make_tree "$work/$name" "$work/$name.sh"
  }

  older_copy before_error_lines "    grep -E 'FAIL' \"\$log\" | head -5 | sed 's/^/  /'" "$build_line"
  older_copy before_compile_errors \
    "    grep -E 'FAIL|%Error|%Fatal|Assertion failed' \"\$log\" | head -5 | sed 's/^/  /' || true" \
    "    grep -E '^%Error' \"\$build/build.log\" | head -20"
  for pair in "before_error_lines:error_only silent compile_error" "before_compile_errors:compile_error build_error"; do
    name=${pair%%:*}
    expected=${pair#*:}
    echo "run bench test: the same cases on $name, where $expected must fail"
    run_cases "$work/$name"
    seen=$(cat "$work/$name.failed")
    echo "run bench test: $name failed: ${seen:-none}"
    if [ "$seen" != "$expected" ]; then
      echo "RUN BENCH TEST FAIL: $name should fail $expected"
      exit 1
    fi
  done
fi

echo "RUN BENCH TEST PASS"
