#!/usr/bin/env bash
# Bench bite check on a mutant that changes nothing, a patch that does not apply, one that does not compile
# and a missing simulator
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
source_dir=${1:?"usage: eco/bench_bite_test.sh PATCHED_TREE WORK [ECO RTL_PATCH]"}
work=${2:?"usage: eco/bench_bite_test.sh PATCHED_TREE WORK [ECO RTL_PATCH]"}
label=${3:-ECO1}
applied=${4:-$root/eco/eco1/rtl.patch}
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Write a mutant that only adds a comment to the core's control
mkdir -p "$work/null/a/rtl" "$work/null/b/rtl"
cp "$source_dir/rtl/kse_control.sv" "$work/null/a/rtl/"
{ cat "$source_dir/rtl/kse_control.sv"; echo "// unchanged"; } > "$work/null/b/rtl/kse_control.sv"
{
  echo "A comment at the end of the core's control, which no run can see"
  (cd "$work/null" && diff -ru a/rtl b/rtl) | sed 's/^\(---\|+++\) \([^\t]*\)\t.*/\1 \2/'
} > "$work/comment_only.patch"
grep -q '^+// unchanged$' "$work/comment_only.patch" || { echo "$label BENCH BITE TEST FAIL: no comment mutant"; exit 1; }

# Write a mutant that the simulator cannot compile
sed 's|^+// unchanged$|+unchanged|' "$work/comment_only.patch" | sed '1s/.*/A stray word at the end of the core'"'"'s control/' \
  > "$work/no_compile.patch"
grep -q '^+unchanged$' "$work/no_compile.patch" || { echo "$label BENCH BITE TEST FAIL: no stray word mutant"; exit 1; }

# Run one case and compare its verdict and reason with the expected ones
check() {
  local name=$1 reason=$2
  shift 2
  local log=$work/$name.log status=0
  echo "bench bite test: $name, expecting a failure with '$reason'"
  "$@" > "$log" 2>&1 || status=$?
  if [[ $status != 0 ]] && grep -q "^$label BENCH BITE FAIL" "$log" && grep -qE "$reason" "$log"; then
    echo "PASS $name: $(grep -E "$reason" "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status), see $log"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

bite=(bash "$root/eco/bench_bite.sh" --source "$source_dir" --label "$label" --run smoke)
check survivor "comment_only SURVIVED" "${bite[@]}" --out "$work/survivor" "$work/comment_only.patch"
check not_applied "$(basename "$applied" .patch): the patch does not apply" "${bite[@]}" --out "$work/not_applied" \
  "$applied"
check no_compile "no_compile: runs failed without the bench's verdict: smoke" "${bite[@]}" --out "$work/no_compile" \
  "$work/no_compile.patch"
check no_simulator "the patched copy does not pass" env SIMULATOR="$work/no-simulator sim" \
  "${bite[@]}" --out "$work/no_simulator" "$work/comment_only.patch"

echo "bench bite test: $passed passed, $failed failed"
if [[ $failed == 0 ]]; then
  echo "$label BENCH BITE TEST PASS"
  exit 0
fi
echo "$label BENCH BITE TEST FAIL"
exit 1
