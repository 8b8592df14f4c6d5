#!/usr/bin/env bash
# Clock tree report on good and broken inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_dir=$(realpath -m "${FLOW_DIR:-$root/build/flow}")
work=$root/build/clock_tree/test
level=kse_partition
weak_pin='g_bank[0].u_bank.u_macro/wclk'
weak_master=ICGx1_ASAP7_75t_R
passed=0
failed=0

stop() {
  echo "clock tree test: $1"
  echo "CLOCK TREE TEST FAIL (cannot run)"
  exit 1
}

[[ -n ${PNR:-} ]] || stop "set PNR to the place-and-route command, as tools/tools.mk gives it"
[[ -f $flow_dir/$level/final.odb ]] || stop "$flow_dir/$level/final.odb not found"
rm -rf "$work"
mkdir -p "$work"

# Run one case and compare its verdict and reason with the expected ones
check() {
  local name=$1 expect=$2 reason=$3
  shift 3
  local log=$work/$name.log status=0
  echo "clock tree test: $name, expecting $expect${reason:+ with '$reason'}"
  "$@" --levels $level --out "$work/$name" > "$log" 2>&1 || status=$?
  if [[ $expect == pass && $status == 0 ]] && grep -q '^CLOCK TREE PASS$' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  elif [[ $expect == fail && $status != 0 ]] && grep -q '^CLOCK TREE FAIL' "$log" && grep -qE "$reason" "$log"; then
    echo "PASS $name: $(grep -E "$reason" "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, expected $expect${reason:+ with '$reason'}), see $log"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

# Link the level's layout outputs, for a case to replace one of them
scratch_flow() {
  local dir=$work/$1/flow file
  mkdir -p "$dir/$level"
  for file in "$flow_dir/$level/final.odb" "$flow_dir/$level/${level}"_{SS,FF}.spef; do
    ln -s "$file" "$dir/$level/"
  done
  echo "$dir"
}

# Copy the level's setup with the given aims in place of its own
scratch_setup() {
  local dir=$work/$1/setup
  mkdir -p "$dir/$level"
  grep -vE '^set clock_(slew|skew)_aim ' "$root/flow/$level/setup.tcl" > "$dir/$level/setup.tcl"
  [[ -n $2 ]] && echo "set clock_slew_aim $2" >> "$dir/$level/setup.tcl"
  [[ -n $3 ]] && echo "set clock_skew_aim $3" >> "$dir/$level/setup.tcl"
  echo "$dir"
}

# Copy the good case's reports, for the judge alone to read again
scratch_reports() {
  mkdir -p "$work/$1"
  cp "$work"/good/${level}_*.rpt "$work/$1"/ 2> /dev/null
}

run=(bash "$root/scripts/clock_tree.sh")

# Good inputs
check good pass "" "${run[@]}" --flow-dir "$flow_dir"

# The clock gate of an accumulator clock pin swapped for the weakest one
weak=$(scratch_flow weak_leaf)
rm "$weak/$level/final.odb"
echo "clock tree test: weak_leaf, swapping the clock driver of $weak_pin for $weak_master"
DAMAGE_PIN=$weak_pin DAMAGE_MASTER=$weak_master DAMAGE_SOURCE=$flow_dir/$level/final.odb \
  DAMAGE_OUT=$weak/$level/final.odb timeout 600 $PNR -exit "$root/scripts/clock_tree_damage.tcl" \
  > "$work/weak_leaf_damage.log" 2>&1
grep '^damage:' "$work/weak_leaf_damage.log"
[[ -f $weak/$level/final.odb ]] || stop "the damage script wrote no database, see $work/weak_leaf_damage.log"
check weak_leaf fail "$level SS clk FAIL: slew [0-9.]+ ps at g_bank\[0\]\.u_bank\.u_macro/wclk, over the" \
  "${run[@]}" --flow-dir "$weak"

# Slew aim missing from the setup
no_aim=$(scratch_setup missing_aim "" 30)
check missing_aim fail "has no line 'set clock_slew_aim VALUE'" "${run[@]}" --flow-dir "$flow_dir" --setup-dir "$no_aim"

# Parasitics at FF missing
no_spef=$(scratch_flow missing_spef)
rm "$no_spef/$level/${level}_FF.spef"
check missing_spef fail "${level}_FF.spef not found" "${run[@]}" --flow-dir "$no_spef"

# Skew aim below the tree's skew, judged on the good reports
tight=$(scratch_setup tight_skew 1000 5)
scratch_reports tight_skew
check tight_skew fail "$level SS clk FAIL: skew [0-9.]+ ps from .* over the 5 ps aim" \
  "${run[@]}" --setup-dir "$tight" --judge-only

# A report line that the judge does not know
loose=$(scratch_setup unparsed 1000 1000)
scratch_reports unparsed
sed -i '0,/^skew clk /s//skew_clk /' "$work/unparsed/${level}_FF.rpt"
check unparsed fail "${level}_FF.rpt line [0-9]+ not parsed: skew_clk" "${run[@]}" --setup-dir "$loose" --judge-only

# A grade's skew aim over a loose setup, judged on the good reports
loose_grade=$(scratch_setup grade_skew 1000 1000)
mkdir -p "$work/grade_skew/grade"
echo "set clock_skew_aim 5" > "$work/grade_skew/grade/$level.tcl"
scratch_reports grade_skew
check grade_skew fail "$level SS clk FAIL: skew [0-9.]+ ps from .* over the 5 ps aim" \
  "${run[@]}" --setup-dir "$loose_grade" --grade-settings "$work/grade_skew/grade" --judge-only

# A grade without settings for the level
mkdir -p "$work/no_grade_settings"
check no_grade_settings fail "no_grade_settings/$level.tcl not found" \
  "${run[@]}" --grade-settings "$work/no_grade_settings" --judge-only

# A grade without constraints of its own
check missing_grade fail "${level}_9999.func.sdc not found" "${run[@]}" --flow-dir "$flow_dir" --grade 9999

echo "clock tree test: $passed passed, $failed failed"
if ((failed)); then
  echo "CLOCK TREE TEST FAIL"
  exit 1
fi
echo "CLOCK TREE TEST PASS"
