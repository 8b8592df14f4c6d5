#!/usr/bin/env bash
# Hand-off read-back check on broken sets
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
handoff_dir=$root/build/handoff
out=$root/build/handoff_check_test
kit_liberty_dir=
other_config=
spare_flop=
spare_level=kse_partition
forward=()
while (($#)); do
  case $1 in
    --handoff-dir) handoff_dir=$(realpath -m "$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --signoff-dir|--flat-dir|--liberty-dir|--config) forward+=("$1" "$2"); shift 2 ;;
    --kit-liberty-dir) kit_liberty_dir=$2; shift 2 ;;
    --other-config) other_config=$2; shift 2 ;;
    --spare-flop) spare_flop=$2; shift 2 ;;
    --spare-level) spare_level=$2; shift 2 ;;
    *) echo "handoff test: unknown argument $1"; echo "HANDOFF CHECK TEST FAIL (cannot run)"; exit 1 ;;
  esac
done
[[ -f $handoff_dir/MANIFEST.rst ]] || { echo "handoff test: $handoff_dir/MANIFEST.rst not found";
  echo "HANDOFF CHECK TEST FAIL (cannot run)"; exit 1; }
[[ -f $kit_liberty_dir/asap7sc7p5t_SEQ_RVT_FF_nldm_220123.lib ]] || {
  echo "handoff test: give --kit-liberty-dir, the folder of the kit's own sequential libraries";
  echo "HANDOFF CHECK TEST FAIL (cannot run)"; exit 1; }
[[ -f $other_config ]] || {
  echo "handoff test: give --other-config, a configuration whose design runs at another period than the set's";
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

# Run the check on one broken set, which must fail with every expected reason: name, set, reasons, --, arguments
expect_fail() {
  local name=$1 dir=$2 status=0 reasons=() reason missing=()
  shift 2
  while (($#)) && [[ $1 != -- ]]; do
    reasons+=("$1")
    shift
  done
  shift
  local log=$out/$name.log
  echo "handoff test: $name, expecting a failure with '${reasons[*]}'"
  bash "$root/scripts/handoff_check.sh" --handoff-dir "$dir" "${forward[@]}" "$@" --out "$out/$name/check" > "$log" 2>&1 \
    || status=$?
  for reason in "${reasons[@]}"; do
    grep -qE "$reason" "$log" || missing+=("$reason")
  done
  if [[ $status != 0 ]] && grep -q '^HANDOFF CHECK FAIL' "$log" && ((${#missing[@]} == 0)); then
    echo "PASS $name:"
    for reason in "${reasons[@]}"; do
      echo "  $(grep -E "$reason" "$log" | head -1)"
    done
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status), see $log"
    for reason in "${missing[@]}"; do
      echo "  no line matching: $reason"
    done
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
expect_fail missing_budget "$budget" "kse_partition.func.sdc: [^ ]+ has no input delay -(min|max)" --

# Top's FF timing view missing
missing=$(scratch_set missing_file)
rm "$missing/assens_kse/assens_kse_FF.lib"
expect_fail missing_file "$missing" "assens_kse_FF.lib not found" --

# A level's netlist, the partition's unless another is named, with a spare flop clocked from its group's high
# tie, which must count as unclocked
if [[ -n $spare_flop ]]; then
  case $spare_level in
    kse_partition) spare_holder=partition ;;
    assens_kse) spare_holder=top ;;
    *) echo "handoff test: --spare-level $spare_level is no level"; echo "HANDOFF CHECK TEST FAIL (cannot run)"; exit 1 ;;
  esac
  untied=$(scratch_set untied_spare)
  netlist=$untied/$spare_level/$spare_level.v
  group=${spare_flop%_*}
  rm "$netlist"
  sed "s/^\( *[A-Za-z0-9_]* $spare_flop (\.CLK(\)${group}_lo)/\1${group}_hi)/" \
    "$handoff_dir/$spare_level/$spare_level.v" > "$netlist"
  grep -q "$spare_flop (.CLK(${group}_hi)" "$netlist" || {
    echo "handoff test: the set's $spare_holder has no $spare_flop clocked from ${group}_lo";
    echo "HANDOFF CHECK TEST FAIL (cannot run)"; exit 1; }
  expect_fail untied_spare "$untied" "${spare_level}_func_SS FAIL: 1 registers have no clock" --
fi

# Kit's own sequential libraries, on which scan_en at 1 stops the clock at every gate
expect_fail kit_liberty "$handoff_dir" "kse_partition_shift_FF FAIL: [0-9]+ registers have no clock" -- \
  --liberty-dir "$kit_liberty_dir"
if [[ -f $out/kit_liberty/check/summary.txt ]]; then
  grep -E '^\| kse_partition \| shift \| FF ' "$out/kit_liberty/check/summary.txt"
fi

# Partition's SDCs at the core period of the other configuration's design, as the flow wrote them when it took
# another grade's constraints: the clock, and the bounds between the clocks that are one core period
periods=$(scratch_set other_period)
for mode in func shift; do
  rm "$periods/kse_partition/kse_partition.$mode.sdc"
done
figures=$("${PYTHON:-python3}" - "$handoff_dir/kse_partition" "$periods/kse_partition" "$other_config" "$root" <<'EOF'
import json, re, sys, tomllib
from pathlib import Path
source, target, config, root = (Path(word) for word in sys.argv[1:])
design = json.loads((root / tomllib.loads(config.read_text())["design"]).read_text())
port, other = design["clocks"][0]["port"], design["clocks"][0]["period_ns"] * 1000.0
func = (source / "kse_partition.func.sdc").read_text()
own = float(re.search(rf"^create_clock .*-period ([\d.]+) \[get_ports \{{{port}\}}\]", func, re.M)[1])
for mode in ("func", "shift"):
    text = (source / f"kse_partition.{mode}.sdc").read_text()
    clocks = 1
    if mode == "func":
        text, clocks = re.subn(rf"^(create_clock .*-period )[\d.]+( \[get_ports \{{{port}\}}\])$",
                               rf"\g<1>{other:.4f}\2", text, flags=re.M)
    text, bounds = re.subn(rf"(-to \[get_clocks \{{\w+\}}\] ){own:.4f}$", rf"\g<1>{other:.4f}", text, flags=re.M)
    if clocks != 1 or bounds < 1:
        sys.exit(f"kse_partition.{mode}.sdc: {clocks} clocks and {bounds} bounds rewritten")
    (target / f"kse_partition.{mode}.sdc").write_text(text)
    print(f"handoff test: kse_partition.{mode}.sdc from {own:.2f} to {other:.2f} ps on {port}, {bounds} bounds",
          file=sys.stderr)
print(f"{port} {own:.2f} {other:.2f}")
EOF
) || { echo "handoff test: the SDCs at the other period were not written"; echo "HANDOFF CHECK TEST FAIL (cannot run)";
  exit 1; }
read -r port own other <<< "$figures"
expect_fail other_period "$periods" \
  "kse_partition.func.sdc: clock on $port is $other ps, the level's is $own ps" \
  "kse_partition.shift.sdc: bound from $port to [a-z_]+ is $other ps, one core period \($port\) is $own ps" \
  "kse_partition_func_SS: clock on $port is $other ps, the level's is $own ps" --

echo "handoff test: $passed passed, $failed failed"
if ((failed)); then
  echo "HANDOFF CHECK TEST FAIL"
  exit 1
fi
echo "HANDOFF CHECK TEST PASS"
