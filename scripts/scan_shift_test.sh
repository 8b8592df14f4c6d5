#!/usr/bin/env bash
# Scan shift simulation on good and broken inputs
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
flow_dir=${FLOW_DIR:-$root/build/flow}
netlist=$flow_dir/kse_partition/final.v
chains=$flow_dir/kse_partition/chains.txt
top_netlist=$flow_dir/assens_kse/final.v
top_chains=$flow_dir/assens_kse/chains.txt
setup=$root/flow/kse_partition/setup.tcl
work=$root/build/verify/scan_test
passed=0
failed=0

for file in "$netlist" "$chains" "$top_netlist" "$top_chains" "$setup"; do
  [[ -f $file ]] || { echo "scan shift test: $file not found"; echo "SCAN SHIFT TEST FAIL (cannot run)"; exit 1; }
done
rm -rf "$work"
mkdir -p "$work"

# Run one case and compare its verdict and reason with the expected ones
check() {
  local name=$1 expect=$2 reason=$3
  shift 3
  local log=$work/$name.log status=0
  echo "scan shift test: $name, expecting $expect"
  "$@" > "$log" 2>&1 || status=$?
  if [[ $expect == pass && $status == 0 ]] && grep -q '^SCAN SHIFT PASS' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  elif [[ $expect == fail && $status != 0 ]] && grep -q '^SCAN SHIFT FAIL' "$log" && grep -qE "$reason" "$log"; then
    echo "PASS $name: $(grep -E "$reason" "$log" | head -1)"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $status, expected $expect with '$reason'), see $log"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

# Chain 3 one flop shorter in the table than in the netlist
awk '/^chain 3 / { sub(/flops 264 inversions 264/, "flops 263 inversions 263"); print; skip = 1; next }
     /^chain / { skip = 0 }
     skip && !dropped { dropped = 1; next }
     { print }' "$chains" > "$work/short_chain.txt"
grep -q '^chain 3 .*flops 263 inversions 263' "$work/short_chain.txt" || { echo "SCAN SHIFT TEST FAIL: chain 3 not found"; exit 1; }

# Chain 5 with one inversion too many
sed '/^chain 5 /s/inversions 264/inversions 265/' "$chains" > "$work/wrong_parity.txt"
grep -q '^chain 5 .*inversions 265' "$work/wrong_parity.txt" || { echo "SCAN SHIFT TEST FAIL: chain 5 not found"; exit 1; }

# Netlist whose chain 2 skips its hundredth flop
python3 - "$netlist" "$chains" "$work/skipped_flop.v" <<'EOF' || { echo "SCAN SHIFT TEST FAIL: broken netlist not written"; exit 1; }
import re, sys
netlist, chains, out = sys.argv[1:]
names, current = [], None
for line in open(chains):
    if line.startswith("chain "):
        current = line.split()[1]
    elif line.startswith(" ") and current == "2":
        names.append(line.strip())
text = open(netlist).read()

def scan_input(name):
    match = re.search(r"\\" + re.escape(name) + r" \s*\((.*?)\);", text, re.S)
    pin = re.search(r"\.SI\(([^)]*)\)", match[1])
    return match.start(1) + pin.start(1), match.start(1) + pin.end(1)

skipped_start, skipped_end = scan_input(names[99])
next_start, next_end = scan_input(names[100])
text = text[:next_start] + text[skipped_start:skipped_end] + text[next_end:]
open(out, "w").write(text)
print(f"skipped {names[99]}")
EOF

# Kit copy whose sequential TT Liberty lost every clock gating kind
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
broken_kit=$work/no_gate_kind_kit/lib/NLDM
mkdir -p "$broken_kit"
for file in "$platform"/lib/NLDM/*; do
  ln -s "$file" "$broken_kit/$(basename "$file")"
done
for file in "$platform"/lib/NLDM/asap7sc7p5t_SEQ_*_TT_nldm_2*.lib; do
  rm "$broken_kit/$(basename "$file")"
  sed '/clock_gating_integrated_cell/d' "$file" > "$broken_kit/$(basename "$file")"
done
if grep -q clock_gating_integrated_cell "$broken_kit"/asap7sc7p5t_SEQ_*_TT_nldm_2*.lib \
    || ! grep -q clock_gate_out_pin "$broken_kit"/asap7sc7p5t_SEQ_SLVT_TT_nldm_2*.lib; then
  echo "SCAN SHIFT TEST FAIL: gating kinds not removed"
  exit 1
fi

# Speed grades' settings that give the partition ten chains, and chain 9 on the core clock
echo "set scan_chains {clk {0 1 2 3 4 5 6 7 8} ring_clk {9}}" > "$work/ten_chains.tcl"
echo "set scan_chains {clk {0 1 2 3 4 5 6 7 8 9} ring_clk {10}}" > "$work/chain_9_on_clk.tcl"

check good pass "" bash "$root/scripts/scan_shift.sh" kse_partition --out "$work/run"
check ten_chains fail "chains.txt has 11 chains and the settings .* give 10; ports that differ: 10 \(ring_clk against none\)" \
  bash "$root/scripts/scan_shift.sh" kse_partition --settings "$setup" --settings "$work/ten_chains.tcl" --out "$work/none"
check chain_9_on_clk fail "ports that differ: 9 \(ring_clk against clk\)" \
  bash "$root/scripts/scan_shift.sh" kse_partition --settings "$setup" --settings "$work/chain_9_on_clk.tcl" \
  --out "$work/none"
check top_ten_chains fail "kse_partition/chains.txt has 11 chains and the settings .* give 10" \
  bash "$root/scripts/scan_shift.sh" assens_kse --partition-settings "$setup" --partition-settings "$work/ten_chains.tcl" \
  --out "$work/top_none"
check short_chain fail "chain 3: .* FAIL" \
  bash "$root/scripts/scan_shift.sh" kse_partition --chains "$work/short_chain.txt" --out "$work/run"
check wrong_parity fail "chain 5: .* FAIL" \
  bash "$root/scripts/scan_shift.sh" kse_partition --chains "$work/wrong_parity.txt" --out "$work/run"
check skipped_flop fail "chain 2: .* FAIL" \
  bash "$root/scripts/scan_shift.sh" kse_partition --netlist "$work/skipped_flop.v" --out "$work/broken"
check no_gate_kind fail "has a clock gate output but no clock gating kind" \
  env PLATFORM_DIR="$work/no_gate_kind_kit" bash "$root/scripts/scan_shift.sh" kse_partition --out "$work/none"
check no_netlist fail "cannot run" \
  bash "$root/scripts/scan_shift.sh" kse_partition --netlist "$work/none.v" --out "$work/none"
check no_chains fail "cannot run" \
  bash "$root/scripts/scan_shift.sh" kse_partition --chains "$work/none.txt" --out "$work/none"
check no_simulator fail "cannot run" \
  env VERILATOR="$work/no-verilator" bash "$root/scripts/scan_shift.sh" kse_partition --out "$work/none"

echo "scan shift test: $passed passed, $failed failed"
if [[ $failed == 0 ]]; then
  echo "SCAN SHIFT TEST PASS"
  exit 0
fi
echo "SCAN SHIFT TEST FAIL"
exit 1
