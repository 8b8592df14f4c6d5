#!/usr/bin/env bash
# Outline derivation test

set -u
work=$1
shift
mkdir -p "$work"
partition_settings=(flow/kse_partition/setup.tcl flow/rows2/kse_partition.tcl)
top_settings=(flow/assens_kse/setup.tcl flow/rows2/assens_kse.tcl)
failed=0

# run the check on one case and look for its failing line
expect() {
  local name=$1 want=$2
  shift 2
  local output code
  output=$(python3 scripts/derive_outline.py "$@" --check 2>&1)
  code=$?
  if [ -z "$want" ]; then
    if [ $code -eq 0 ]; then echo "ok   $name: passes"; else echo "BAD  $name: exit $code"; echo "$output"; failed=1; fi
  elif [ $code -ne 0 ] && grep -q "^$want" <<< "$output"; then
    echo "ok   $name: $(grep -m1 "^$want" <<< "$output")"
  else
    echo "BAD  $name: exit $code, no '$want'"
    echo "$output"
    failed=1
  fi
}

echo "set die_width 55.728" > "$work/wide.tcl"
echo "set partition_places {{4.32 4.32 R0} {4.32 97.2 R0} {129.006 95.04 MY} {129.006 4.32 MY}}" > "$work/places.tcl"
echo "set aspect_ratio 1.35" > "$work/flat.tcl"

expect "frozen settings" "" "$@" --partition-settings "${partition_settings[@]}" --top-settings "${top_settings[@]}"
expect "partition one site wider" "FAIL die_width" "$@" --partition-settings "${partition_settings[@]}" "$work/wide.tcl" \
  --top-settings "${top_settings[@]}"
expect "north-east partition a step lower" "FAIL partition_places" "$@" --partition-settings "${partition_settings[@]}" \
  --top-settings "${top_settings[@]}" "$work/places.tcl"
expect "partition at aspect 1.35, too low for the buffers" "FAIL buffers" "$@" \
  --partition-settings "${partition_settings[@]}" "$work/flat.tcl" --top-settings "${top_settings[@]}"
expect "missing netlist" "derive_outline: ERROR" "${@/synth.v/missing.v}" --partition-settings "${partition_settings[@]}" \
  --top-settings "${top_settings[@]}"
exit $failed
