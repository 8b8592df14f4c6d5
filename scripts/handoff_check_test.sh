#!/usr/bin/env bash
# Hand-off read-back check on broken sets
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
handoff_dir=$root/build/handoff
out=$root/build/handoff_check_test
kit_liberty_dir=
spare_flop=
forward=()
while (($#)); do
  case $1 in
    --handoff-dir) handoff_dir=$(realpath -m "$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --signoff-dir|--flat-dir|--liberty-dir) forward+=("$1" "$2"); shift 2 ;;
    --kit-liberty-dir) kit_liberty_dir=$2; shift 2 ;;
    --spare-flop) spare_flop=$2; shift 2 ;;
    *) echo "handoff test: unknown argument $1"; echo "HANDOFF CHECK TEST FAIL (cannot run)"; exit 1 ;;
  esac
done
[[ -f $handoff_dir/MANIFEST.rst ]] || { echo "handoff test: $handoff_dir/MANIFEST.rst not found";
  echo "HANDOFF CHECK TEST FAIL (cannot run)"; exit 1; }
[[ -f $kit_liberty_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib ]] || {
  echo "handoff test: give --kit-liberty-dir, the folder of the kit's own sequential libraries";
  echo "HANDOFF CHECK TEST FAIL (cannot run)"; exit 1; }
rm -rf "$out"
mkdir -p "$out"
passed=0
failed=0

# Link the set into a case's folder, for the case to replace one file
scratch_set() {
  local dir=$out/$1/handoff
  mkdir -p "$dir"
  cp -as "$handoff_dir"/. "$dir"/
  echo "$dir"
}

# Run the check on one broken set, which must fail for the expected reason
expect_fail() {
  local name=$1 reason=$2 dir=$3 status=0
  shift 3
  local log=$out/$name.log
  echo "handoff test: $name, expecting a failure with '$reason'"
  bash "$root/scripts/handoff_check.sh" --handoff-dir "$dir" "${forward[@]}" "$@" --out "$out/$name/check" > "$log" 2>&1 \
    || status=$?
  if [[ $status != 0 ]] && grep -q '^HANDOFF CHECK FAIL' "$log" && grep -qE "$reason" "$log"; then
    echo "PASS $name: $(grep -E "$reason" "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status), see $log"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

# Partition's functional SDC without its first port budget line
budget=$(scratch_set missing_budget)
sdc=$budget/kse_partition/kse_partition.func.sdc
rm "$sdc"
awk '!done && /^set_input_delay / { done = 1; print "dropped: " $0 > "/dev/stderr"; next } { print }' \
  "$handoff_dir/kse_partition/kse_partition.func.sdc" > "$sdc" 2> "$out/missing_budget.dropped"
grep -q '^dropped: ' "$out/missing_budget.dropped" || { echo "handoff test: no set_input_delay line to drop";
  echo "HANDOFF CHECK TEST FAIL (cannot run)"; exit 1; }
sed 's/^dropped: /handoff test: dropped /' "$out/missing_budget.dropped" | cut -c1-160
expect_fail missing_budget "kse_partition.func.sdc: [^ ]+ has no input delay -(min|max)" \
  "$budget"

# Top's FF timing view missing
missing=$(scratch_set missing_file)
rm "$missing/assens_kse/assens_kse_FF.lib"
expect_fail missing_file "assens_kse_FF.lib not found" "$missing"

# Partition's netlist with a spare flop clocked from its group's high tie, which must count as unclocked
if [[ -n $spare_flop ]]; then
  untied=$(scratch_set untied_spare)
  netlist=$untied/kse_partition/kse_partition.v
  group=${spare_flop%_*}
  rm "$netlist"
  sed "s/^\( *[A-Za-z0-9_]* $spare_flop (\.CLK(\)${group}_lo)/\1${group}_hi)/" \
    "$handoff_dir/kse_partition/kse_partition.v" > "$netlist"
  grep -q "$spare_flop (.CLK(${group}_hi)" "$netlist" || {
    echo "handoff test: the set's partition has no $spare_flop clocked from ${group}_lo";
    echo "HANDOFF CHECK TEST FAIL (cannot run)"; exit 1; }
  expect_fail untied_spare "kse_partition_func_SS FAIL: 1 registers have no clock" "$untied"
fi

# Kit's own sequential libraries, on which scan_en at 1 stops the clock at every gate
expect_fail kit_liberty "kse_partition_shift_FF FAIL: [0-9]+ registers have no clock" "$handoff_dir" \
  --liberty-dir "$kit_liberty_dir"
if [[ -f $out/kit_liberty/check/summary.txt ]]; then
  grep -E '^\| kse_partition \| shift \| FF ' "$out/kit_liberty/check/summary.txt"
fi

echo "handoff test: $passed passed, $failed failed"
if ((failed)); then
  echo "HANDOFF CHECK TEST FAIL"
  exit 1
fi
echo "HANDOFF CHECK TEST PASS"
