#!/usr/bin/env bash
# Port gap comparison on broken inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
top_dir=$1
partition_dir=$2
out=$3
rm -rf "$out"
mkdir -p "$out"
failed=0

expect_fail() {
  local name=$1 pattern=$2
  shift 2
  echo "port gap test: $name"
  if bash "$root/scripts/port_gap.sh" "$@" --out "$out/$name" > "$out/$name.log" 2>&1; then
    echo "port gap test: FAIL: $name passed"
    failed=1
  elif ! grep -q "$pattern" "$out/$name.log"; then
    echo "port gap test: FAIL: $name failed without '$pattern'"
    tail -3 "$out/$name.log"
    failed=1
  else
    echo "port gap test: $name fails as it must: $(grep "$pattern" "$out/$name.log" | tail -1)"
  fi
}

# a stage whose netlist is not there
expect_fail no_netlist "PORT GAP FAIL (cannot run)" --top-dir "$out" --partition-dir "$partition_dir" --stage final

# a partition folder without its timing views
mkdir -p "$out/partition"
for file in "$partition_dir"/*; do
  case $file in
    *.lib) ;;
    *) ln -s "$(readlink -f "$file")" "$out/partition/" ;;
  esac
done
expect_fail no_views "PORT GAP FAIL: views_func_SS views_func_FF" --top-dir "$top_dir" --partition-dir "$out/partition"

if ((failed)); then
  echo "PORT GAP TEST FAIL"
  exit 1
fi
echo "PORT GAP TEST PASS"
