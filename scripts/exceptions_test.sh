#!/usr/bin/env bash
# Test of the exception check on widened constraints and a missing crossing
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/exceptions_test}
passed=0
failed=0
rm -rf "$work"
mkdir -p "$work"

# Expect one run to end with the given status and print the given line
expect() {
  local name=$1 want=$2 line=$3
  shift 3
  echo "exceptions_test: $name"
  bash "$root/scripts/exceptions.sh" --out "$work/$name" "$@" > "$work/$name.out" 2>&1
  local got=$?
  if [[ $got -eq $want ]] && grep -qF -- "$line" "$work/$name.out"; then
    echo "PASS $name (exit $got)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $got, expected $want and \"$line\")"
    tail -5 "$work/$name.out"
    failed=$((failed + 1))
  fi
}

# Write the damaged inputs
# Each copy differs from the project's own in one place, and the copy is checked to differ.
copy_constraints() {
  mkdir -p "$work/$1/constraints"
  cp "$root"/constraints/*.sdc "$work/$1/constraints/"
}

copy_constraints widened
sed -i 's/^set_false_path -hold -from \[get_clocks clk\] -to \[get_clocks ring_clk\]$/set_false_path -hold -from [get_clocks clk]/' \
  "$work/widened/constraints/kse_partition.func.sdc"
copy_constraints reset_blanket
sed -i 's/^\(set_max_delay .*-from \[get_ports {rst_n ring_rst_n}\]\) -to .*$/\1/' \
  "$work/reset_blanket/constraints/assens_kse.func.sdc"
mkdir -p "$work/unqualified/signoff"
awk 'BEGIN { RS = ""; ORS = "\n\n" } !/scheme = "qualified"/' "$root/signoff/kse_partition.toml" \
  > "$work/unqualified/signoff/kse_partition.toml"
mkdir -p "$work/no_netlist/flow/kse_partition"
for pair in "widened/constraints/kse_partition.func.sdc constraints/kse_partition.func.sdc" \
    "reset_blanket/constraints/assens_kse.func.sdc constraints/assens_kse.func.sdc" \
    "unqualified/signoff/kse_partition.toml signoff/kse_partition.toml"; do
  set -- $pair
  if cmp -s "$work/$1" "$root/$2"; then
    echo "exceptions_test: $work/$1 was not changed"
    echo "EXCEPTIONS TEST FAIL"
    exit 1
  fi
done

# Run the check on the project's own inputs and on each damaged copy
expect good 0 "EXCEPTIONS PASS"
expect widened 1 "excepted endpoints in no crossing class" --levels kse_partition --sdc-dir "$work/widened/constraints"
expect reset_blanket 1 "u_core_reset_sync.u_bypass/A2 is no crossing register" \
  --levels assens_kse --sdc-dir "$work/reset_blanket/constraints"
expect unqualified 1 "excepted endpoints in no crossing class" \
  --levels kse_partition --config-dir "$work/unqualified/signoff"
expect no_netlist 1 "EXCEPTIONS FAIL (cannot run)" --levels kse_partition --flow-dir "$work/no_netlist/flow"
expect grade 0 "constraints/kse_partition_1200.shift.sdc:" --levels kse_partition --grade 1200
expect missing_grade 1 "signoff/kse_partition_9999.toml not found" --levels kse_partition --grade 9999

echo "$passed passed, $failed failed"
if ((failed)); then
  echo "EXCEPTIONS TEST FAIL"
  exit 1
fi
echo "EXCEPTIONS TEST PASS"
