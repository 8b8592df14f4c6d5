#!/usr/bin/env bash
# Scan shift simulation of a final netlist
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: scan_shift.sh kse_partition|assens_kse [--netlist FILE] [--chains FILE] [--settings FILE ...]
  [--partition-settings FILE ...] [--out DIR] [--seed N]"
level=${1:-}
[[ $level == kse_partition || $level == assens_kse ]] || { echo "$usage"; echo "SCAN SHIFT FAIL: no level"; exit 1; }
shift

flow_dir=${FLOW_DIR:-$root/build/flow}
netlist=$flow_dir/$level/final.v
chains=$flow_dir/$level/chains.txt
out=$root/build/verify/scan/$level
seed=1
settings=()
partition_settings=()
while (($#)); do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --settings) settings+=("$2"); shift 2 ;;
    --partition-settings) partition_settings+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "$usage"; echo "SCAN SHIFT FAIL: unknown argument $1"; exit 1 ;;
  esac
done

stop() {
  echo "scan shift: $1"
  echo "SCAN SHIFT FAIL: $level (cannot run)"
  exit 1
}

# Take the chains of each level from its layout settings, a speed grade's given after the setup
((${#partition_settings[@]})) || partition_settings=("$root/flow/kse_partition/setup.tcl")
if ((${#settings[@]} == 0)); then
  if [[ $level == kse_partition ]]; then
    settings=("${partition_settings[@]}")
  else
    settings=("$root/flow/assens_kse/setup.tcl")
  fi
fi

# Check the tools and inputs
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
verilator=${VERILATOR:-verilator}
command -v "$verilator" > /dev/null || stop "$verilator not found"
command -v python3 > /dev/null || stop "python3 not found"
netlists=("$netlist")
blocks=()
models=("$root/sim/fakeregfile_128x64.sv")
if [[ $level == assens_kse ]]; then
  partition=$flow_dir/kse_partition
  netlists+=("$partition/final.v")
  blocks=(--block-chains "$partition/chains.txt" --block-copies 4 --block-settings "${partition_settings[@]}")
  models+=("$root/sim/fakeram7_2048x39.sv")
fi
for file in "${netlists[@]}" "$chains" "${models[@]}" "${settings[@]}" "${partition_settings[@]}"; do
  [[ -f $file ]] || stop "$file not found"
done
liberty=()
for group in SIMPLE AO OA INVBUF SEQ; do
  for flavour in RVT LVT SLVT; do
    file=$(ls "$platform"/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* 2> /dev/null | head -1)
    [[ -n $file ]] || stop "no TT Liberty for $group $flavour in $platform/lib/NLDM"
    liberty+=("$file")
  done
done
mkdir -p "$out"
echo "scan shift: $level, netlist $netlist, chains $chains"

# Write the cell models, the wrapper and the chain table
python3 "$root/scripts/scan_shift_cells.py" --netlist "${netlists[@]}" --liberty "${liberty[@]}" \
  --models "${models[@]}" --out "$out/cells.v" || stop "cell models not written"
python3 "$root/scripts/scan_shift_setup.py" --level "$level" --netlist "$netlist" --chains "$chains" \
  --settings "${settings[@]}" "${blocks[@]}" --out "$out" || stop "wrapper and table not written"
count=$(cat "$out/chains.count")

# Build, unless the same sources were built last time
sources=("$out/cells.v" "${models[@]}" "${netlists[@]}" "$out/scan_shift_dut.sv" "$root/tests/scan/scan_shift_tb.sv")
stamp=$(cat "${sources[@]}" | sha1sum | cut -d' ' -f1)-$count
objects=$out/obj
start=$(date +%s.%N)
if [[ -x $objects/Vscan_shift_tb && $(cat "$objects/stamp" 2> /dev/null) == "$stamp" ]]; then
  echo "scan shift: sources unchanged, reusing $objects"
else
  echo "scan shift: building with Verilator, log in $out/build.log"
  rm -rf "$objects"
  "$verilator" --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN \
      --x-initial unique --x-assign unique --build-jobs 4 -Mdir "$objects" \
      --top-module scan_shift_tb -GCHAINS="$count" "${sources[@]}" > "$out/build.log" 2>&1 \
    || { tail -20 "$out/build.log"; stop "build failed, see $out/build.log"; }
  echo "$stamp" > "$objects/stamp"
fi
built=$(date +%s.%N)
build_time=$(awk -v from="$start" -v to="$built" 'BEGIN { printf "%.2f", to - from }')
echo "scan shift: build took $build_time s"

# Shift from a random start state
echo "scan shift: simulating, log in $out/sim.log"
"$objects/Vscan_shift_tb" +chains="$out/chains.hex" +seed="$seed" +verilator+rand+reset+2 +verilator+seed+"$seed" \
  > "$out/sim.log" 2>&1
status=$?
finished=$(date +%s.%N)
sim_time=$(awk -v from="$built" -v to="$finished" 'BEGIN { printf "%.2f", to - from }')
grep '^scan shift\|^SCAN SHIFT' "$out/sim.log" | grep -v ' of [0-9]* cycles$'
echo "scan shift: simulation took $sim_time s"
if [[ $status == 0 ]] && grep -q '^SCAN SHIFT PASS' "$out/sim.log"; then
  echo "SCAN SHIFT PASS: $level, $count chains, build $build_time s, simulation $sim_time s"
  exit 0
fi
tail -5 "$out/sim.log"
echo "SCAN SHIFT FAIL: $level (exit $status), see $out/sim.log"
exit 1
