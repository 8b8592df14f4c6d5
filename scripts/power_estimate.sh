#!/usr/bin/env bash
# Partition power from the workload's activity
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: power_estimate.sh [--netlist FILE] [--spef-dir DIR] [--sdc FILE] [--period-ns N] [--limit-mw N] [--out DIR]"
flow_dir=${FLOW_DIR:-$root/build/flow}
netlist=$flow_dir/kse_partition/final.v
spef_dir=$flow_dir/kse_partition
out=$root/build/verify/power
level=kse_partition
scope=power_window.bench.dut.u_part0
corners="TT SS"
macro_mw=3.0
macro_count=2
sdc=$root/constraints/kse_partition.func.sdc
period_ns=0.943
# upper end of the plan's 20 to 24 mW, from which the M8 and M9 mesh is sized
limit_mw=24
while (($#)); do
  case $1 in
    --netlist) netlist=$2; shift 2 ;;
    --spef-dir) spef_dir=$2; shift 2 ;;
    --sdc) sdc=$2; shift 2 ;;
    --period-ns) period_ns=$2; shift 2 ;;
    --limit-mw) limit_mw=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "$usage"; echo "POWER ESTIMATE FAIL: unknown argument $1"; exit 1 ;;
  esac
done

stop() {
  echo "power: $1"
  echo "POWER ESTIMATE FAIL (cannot run)"
  exit 1
}

# Take the simulator's commands from the environment, as tools/ gives them: the first must accept
# -f FILE, --top NAME, --seed N and plusargs, and the second holds the options that write the activity of
# SCOPE to FILE from FROM_PS on
simulator=${SIMULATOR:-}
activity_options=${ACTIVITY_OPTIONS:-}
sta=${STA:-sta}
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
library_dir=$platform/lib/NLDM
macro_lib=$library_dir/fakeregfile_128x64.lib
lef=$flow_dir/kse_partition/kse_partition.lef
[[ $period_ns =~ ^[0-9]*\.?[0-9]+$ ]] && awk -v period="$period_ns" 'BEGIN { exit !(period > 0) }' \
  || stop "the clock period '$period_ns' is not a positive number of ns"
[[ -n $simulator && -n $activity_options ]] || stop "set SIMULATOR and ACTIVITY_OPTIONS, as tools/verify.mk gives them"
command -v "${simulator%% *}" > /dev/null || stop "${simulator%% *} not found"
command -v "$sta" > /dev/null || stop "$sta not found"
command -v python3 > /dev/null || stop "python3 not found"
for file in "$netlist" "$lef" "$macro_lib" "$sdc" "$root/tb/bench.f" "$root/tests/power/power_window.sv" \
    $(for corner in $corners; do echo "$spef_dir/kse_partition_$corner.spef"; done); do
  [[ -f $file ]] || stop "$file not found"
done
liberty=()
for group in SIMPLE AO OA INVBUF SEQ; do
  for flavour in RVT LVT SLVT; do
    file=$(ls "$library_dir"/asap7sc7p5t_${group}_${flavour}_TT_nldm_2*.lib* 2> /dev/null | head -1)
    [[ -n $file ]] || stop "no TT Liberty for $group $flavour in $library_dir"
    liberty+=("$file")
  done
done
mkdir -p "$out"
echo "power: workload clock at $period_ns ns, constraints $sdc"
plusargs=(+test=workload +case=sustained +period_ns=$period_ns)

# Run the workload with the RTL and with the partitions' netlist, each in two passes: the first marks the
# window from the end of the first result to the end of the last, so that it holds whole key switches in
# the steady state, and the second writes the activity of the first partition over it
run_workload() {
  local source=$1 list=$2
  local log=$out/$source.workload.log status=0
  echo "power: $source workload run, log in $log"
  (cd "$root" && $simulator -f "$list" --top power_window --seed 1 "${plusargs[@]}") > "$log" 2>&1 || status=$?
  grep '^FIGURE\|^BENCH' "$log" | sed 's/^/power:   /'
  [[ $status == 0 ]] && grep -q '^BENCH PASS' "$log" && ! grep -q '^BENCH FAIL' "$log" \
    || stop "the $source workload run did not pass (exit $status), see $log"
  mapfile -t ends < <(sed -n 's/^power window: result [0-9]* ends at \([0-9]*\) ps$/\1/p' "$log")
  ((${#ends[@]} >= 2)) || stop "the $source workload gave ${#ends[@]} results, and the window needs two"
  echo "power: $source window from ${ends[0]} ps to ${ends[-1]} ps, $((${#ends[@]} - 1)) key switches"

  local activity=$out/$source.saif options
  options=$(echo "$activity_options" | sed "s|FILE|$activity|g; s|SCOPE|$scope|g; s|FROM_PS|${ends[0]}|g")
  echo "power: $source activity run, log in $out/$source.activity.log"
  rm -f "$activity"
  (cd "$root" && $simulator -f "$list" --top power_window --seed 1 "${plusargs[@]}" +window_last=${#ends[@]} \
     $options) > "$out/$source.activity.log" 2>&1 || stop "the $source activity run failed"
  [[ -f $activity ]] || stop "$activity not written"

  python3 "$root/scripts/power_estimate_activity.py" --source "$source" --activity "$activity" --scope "$scope" \
    --netlist "$netlist" --module "$level" --out "$out/$source.netlist.saif" \
    --min-coverage "$([[ $source == rtl ]] && echo 0.95 || echo 0.99)" | sed 's/^/power:   /'
  [[ ${PIPESTATUS[0]} == 0 ]] || { echo "POWER ESTIMATE FAIL: the $source activity did not fit the netlist"; exit 1; }
}

sed "s|^|$root/|" "$root/tb/bench.f" > "$out/rtl.f"
echo "$root/tests/power/power_window.sv" >> "$out/rtl.f"
run_workload rtl "$out/rtl.f"

# Simulate every partition as its netlist, with cells written from Liberty
python3 "$root/scripts/scan_shift_cells.py" --netlist "$netlist" --liberty "${liberty[@]}" \
  --models "$root/sim/fakeregfile_128x64.sv" --out "$out/cells.v" | sed 's/^/power:   /'
[[ ${PIPESTATUS[0]} == 0 ]] || stop "cell models not written"
{
  grep -v '/kse_partition\.sv$' "$out/rtl.f"
  echo "$netlist"
  echo "$out/cells.v"
} > "$out/netlist.f"
run_workload netlist "$out/netlist.f"

# Analyse each activity at each corner
for source in netlist rtl; do
  for corner in $corners; do
    log=$out/power_${source}_$corner.log
    echo "power: $source activity at $corner, log in $log"
    POWER_CORNER=$corner LIBRARY_DIR=$library_dir MACRO_LIBS=$macro_lib NETLIST=$netlist LEVEL=$level SDC=$sdc \
      SPEF=$spef_dir/kse_partition_$corner.spef SAIF=$out/$source.netlist.saif POWER_JSON=$out/power_${source}_$corner.json \
      "$sta" -no_init -threads 4 -exit "$root/scripts/power_estimate.tcl" > "$log" 2>&1
    [[ -f $out/power_${source}_$corner.json ]] && ! grep -q '^Error' "$log" \
      || { grep '^Error\|FAIL' "$log"; stop "power analysis of the $source activity at $corner failed"; }
    grep -A2 '^Annotated' "$log" | sed 's/^/power:   /'
  done
done

# Sum the cells, put the macros at their planned figure, and judge the netlist's own activity at TT
python3 - "$out" "$lef" "$macro_mw" "$macro_count" "$limit_mw" $corners <<'EOF'
import json, re, sys
out, lef, macro_mw, macro_count, limit_mw, *corners = sys.argv[1:]
macro_mw, macro_count, limit_mw = float(macro_mw), int(macro_count), float(limit_mw)
width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(lef).read()).groups())
area = width * height * 1e-6
planned = macro_mw * macro_count
print(f"power: outline {width:.2f} x {height:.2f} um, {area:.6f} mm2; macros at {macro_mw:.1f} mW each")
print(f"power: {'activity':9} {'corner':6} {'sequential':>10} {'combin.':>8} {'clock':>6} {'internal':>8} "
      f"{'switching':>9} {'leakage':>7} {'cells':>6} {'macros':>6} {'total':>6} {'W/mm2':>6}  mW")
totals = {}
for source in ("netlist", "rtl"):
    for corner in corners:
        report = json.load(open(f"{out}/power_{source}_{corner}.json"))
        groups = ("Sequential", "Combinational", "Clock")
        cells = {key: sum(report[group][key] for group in groups) * 1e3
                 for key in ("internal", "switching", "leakage", "total")}
        total = cells["total"] + planned
        totals[source, corner] = total
        print(f"power: {source:9} {corner:6} {report['Sequential']['total'] * 1e3:10.2f} "
              f"{report['Combinational']['total'] * 1e3:8.2f} {report['Clock']['total'] * 1e3:6.2f} "
              f"{cells['internal']:8.2f} {cells['switching']:9.2f} {cells['leakage']:7.3f} {cells['total']:6.2f} "
              f"{planned:6.2f} {total:6.2f} {total / 1e3 / area:6.2f}")
report = json.load(open(f"{out}/power_netlist_TT.json"))
print(f"power: the macros' own Liberty gives {report['Macro']['total'] * 1e3:.2f} mW for both at TT, not counted")
total = totals["netlist", "TT"]
with open(f"{out}/summary.txt", "w") as summary:
    for (source, corner), value in totals.items():
        summary.write(f"{source} {corner} {value:.2f} mW {value / 1e3 / area:.2f} W/mm2\n")
if total > limit_mw:
    print(f"POWER ESTIMATE FAIL: {total:.2f} mW at TT is above the plan's {limit_mw:g} mW per partition")
    sys.exit(1)
print(f"POWER ESTIMATE PASS: {total:.2f} mW at TT ({total / 1e3 / area:.2f} W/mm2), "
      f"within the plan's {limit_mw:g} mW per partition")
EOF
