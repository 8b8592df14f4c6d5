#!/usr/bin/env bash
# Feed point check test

set -u
def=$1
bumps=$2
work=$3
mkdir -p "$work"
failed=0

# run the check on one case and look for its verdict
expect() {
  local name=$1 want=$2
  shift 2
  local output
  output=$(python3 scripts/ir_sources.py check "$@" 2>&1)
  local code=$?
  if { [ "$want" = PASS ] && [ $code -eq 0 ]; } || { [ "$want" = FAIL ] && [ $code -ne 0 ]; }; then
    echo "ok   $name: $(tail -n 1 <<< "$output")"
  else
    echo "BAD  $name: exit $code, wanted $want"
    echo "$output"
    failed=1
  fi
}

# keep the middle point of each pad row, as one point a strap at the pad's centre
python3 - "$bumps" "$work/centres.toml" <<'PYTHON'
import collections, sys, tomllib
sources = tomllib.load(open(sys.argv[1], "rb"))["power"]["sources"]
with open(sys.argv[2], "w") as out:
    out.write("[power]\n")
    for net, points in sources.items():
        rows = collections.defaultdict(list)
        for layer, x, y in points:
            rows[(x, round(y // 25))].append(y)
        kept = []
        for (x, _), ys in sorted(rows.items()):
            ys.sort()
            kept.append(f'["M9", {x:.3f}, {ys[len(ys) // 2]:.3f}]')
        out.write(f"sources.{net} = [\n  " + ",\n  ".join(kept) + ",\n]\n")
PYTHON

# move one point off its strap
python3 - "$bumps" "$work/off_strap.toml" <<'PYTHON'
import re, sys
text = open(sys.argv[1]).read()
print(re.sub(r'\["M9", ([\d.]+),', lambda m: f'["M9", {float(m.group(1)) + 3.125:.3f},', text, count=1), end="",
      file=open(sys.argv[2], "w"))
PYTHON

printf '[power]\n' > "$work/empty.toml"

expect "committed map" PASS --def "$def" --bumps "$bumps"
expect "one point a strap at the pad's centre" FAIL --def "$def" --bumps "$work/centres.toml"
expect "a point off its strap" FAIL --def "$def" --bumps "$work/off_strap.toml"
expect "no sources" FAIL --def "$def" --bumps "$work/empty.toml"
expect "missing DEF" FAIL --def "$work/missing.def" --bumps "$bumps"

if [ $failed -ne 0 ]; then
  echo "IR SOURCES TEST FAIL"
  exit 1
fi
echo "IR SOURCES TEST PASS"
