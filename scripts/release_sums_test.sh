#!/usr/bin/env bash
# Release sums on a good copy, a changed byte and a missing file
set -uo pipefail

build=$1
sums=$2
work=$3
shift 3
files=("$@")
python=${PYTHON:-python3}
passed=0
failed=0

# Copy the files into a scratch folder, so that no case touches the build
echo "release sums test: $sums, copying ${#files[@]} files from $build to $work"
rm -rf "$work"
mkdir -p "$work"
for name in "${files[@]}"; do
  [[ -f $build/$name ]] || { echo "release sums test: $build/$name not found"; echo "RELEASE SUMS TEST FAIL (cannot run)"; exit 1; }
  mkdir -p "$work/$(dirname "$name")"
  cp -L "$build/$name" "$work/$name"
done

# Run the check on the scratch folder and compare its verdict with the expected one
run_case() {
  local name=$1 expect=$2 reason=$3 log=$work/$1.log status=0
  echo "release sums test: $name, expecting $expect${reason:+ with '$reason'}"
  "$python" scripts/release_sums.py check --build "$work" --sums "$sums" "${files[@]}" > "$log" 2>&1 || status=$?
  if [[ $expect == pass && $status == 0 ]] && grep -q '^RELEASE SUMS PASS' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  elif [[ $expect == fail && $status != 0 ]] && grep -q '^RELEASE SUMS FAIL' "$log" && grep -qE "$reason" "$log"; then
    echo "PASS $name: $(grep -E "$reason" "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, expected $expect), see $log"
    tail -n 5 "$log"
    failed=$((failed + 1))
  fi
}

run_case unchanged pass ""

# Invert the lowest bit of the byte halfway through one file
target=${files[1]}
"$python" - "$work/$target" <<'PYTHON'
import os
import sys

path = sys.argv[1]
offset = os.path.getsize(path) // 2
with open(path, "r+b") as handle:
    handle.seek(offset)
    byte = handle.read(1)[0]
    handle.seek(offset)
    handle.write(bytes([byte ^ 1]))
print(f"release sums test: byte {offset} of {path} changed from {byte:#04x} to {byte ^ 1:#04x}")
PYTHON
run_case changed_byte fail "^FAIL $target: "
cp -L "$build/$target" "$work/$target"

# Drop one file
target=${files[-1]}
rm "$work/$target"
echo "release sums test: removed $work/$target"
run_case missing_file fail "^FAIL $target: missing"

echo "release sums test: $passed passed, $failed failed"
if ((failed)); then
  echo "RELEASE SUMS TEST FAIL"
  exit 1
fi
echo "RELEASE SUMS TEST PASS"
