#!/usr/bin/env bash
# Flat timing and digit broadcast skew
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: flat_timing.sh flat|skew|balance [--flow-dir DIR] [--sdc-dir DIR] [--grade GRADE] [--timer router|signoff]
  [--out DIR]"
check=${1:-}
# Flat timing runs in sign-off's timer, as the read-back of the partitions' views does, so that the two differ
# by the views alone. The router's timer captures an output at its reference register's early clock.
case $check in
  flat) title="FLAT TIMING"; script=$root/scripts/flat_timing.tcl; modes="func shift"; timer=signoff ;;
  skew) title="DIGIT SKEW"; script=$root/scripts/digit_skew.tcl; modes="func"; timer=router ;;
  balance) title="CLOCK BALANCE"; script=$root/scripts/clock_balance.tcl; modes="func"; timer=router ;;
  *) echo "$usage"; echo "FLAT TIMING FAIL (cannot run)"; exit 1 ;;
esac
shift
flow_dir=$root/build/flow
sdc_dir=$root/constraints
grade=
out=$root/build/timing/$check
corners="SS FF"

stop() {
  echo "$check: $1"
  echo "$title FAIL (cannot run)"
  exit 1
}

while (($#)); do
  case $1 in
    --flow-dir) flow_dir=$2; shift 2 ;;
    --sdc-dir) sdc_dir=$2; shift 2 ;;
    --grade) grade=$2; shift 2 ;;
    --timer) timer=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "$usage"; stop "unknown argument $1" ;;
  esac
done

# Check the tool and the inputs
case $timer in
  router)
    [[ -n ${PNR:-} ]] || stop "set PNR to the place-and-route command, as tools/tools.mk gives it"
    tool="$PNR -exit" ;;
  signoff)
    [[ -n ${STA:-} ]] || stop "set STA to the static timing command"
    tool="$STA -no_splash -threads ${TIMING_THREADS:-4} -exit" ;;
  *) echo "$usage"; stop "unknown timer $timer" ;;
esac
command -v "${tool%% *}" > /dev/null || stop "${tool%% *} not found"
[[ -d ${PLATFORM_DIR:-} ]] || stop "set PLATFORM_DIR to the ASAP7 platform"
top_netlist=$flow_dir/assens_kse/final.v
partition_netlist=$flow_dir/kse_partition/final.v
inputs=("$top_netlist" "$partition_netlist")
for corner in $corners; do
  inputs+=("$flow_dir/assens_kse/assens_kse_$corner.spef" "$flow_dir/kse_partition/kse_partition_$corner.spef")
done
# Take a speed grade's constraints, named after the grade, where one is given
sdc_name=assens_kse${grade:+_$grade}
for mode in $modes; do
  inputs+=("$sdc_dir/$sdc_name.$mode.sdc")
done
for file in "${inputs[@]}"; do
  [[ -f $file ]] || stop "$file not found"
done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.status "$out"/*.progress "$out"/*.figures "$out"/*.rpt "$out"/*.unannotated.txt \
  "$out"/summary.txt

# Run one session a mode and corner, all side by side
run_session() {
  local mode=$1 corner=$2 session=${1}_$2 start=$SECONDS status
  TIMING_MODE=$mode TIMING_CORNER=$corner TIMING_OUT=$out TIMING_THREADS=${TIMING_THREADS:-4} TIMING_TIMER=$timer \
    TOP_NETLIST=$top_netlist TOP_SPEF=$flow_dir/assens_kse/assens_kse_$corner.spef \
    PARTITION_NETLIST=$partition_netlist PARTITION_SPEF=$flow_dir/kse_partition/kse_partition_$corner.spef \
    TIMING_SDC=$sdc_dir/$sdc_name.$mode.sdc \
    timeout 900 $tool "$script" > "$out/$session.log" 2>&1
  status=$?
  echo "$status" > "$out/$session.status"
  grep "^$check: $session " "$out/$session.log" | grep -v ' reading '
  echo "$check: $session took $((SECONDS - start)) s, exit $status"
}

sessions=()
for mode in $modes; do
  for corner in $corners; do
    sessions+=("${mode}_$corner")
    echo "$check: ${mode}_$corner, log in $out/${mode}_$corner.log"
    run_session "$mode" "$corner" > "$out/${mode}_$corner.progress" &
  done
done
wait

failed=()
for session in "${sessions[@]}"; do
  log=$out/$session.log
  cat "$out/$session.progress"
  status=$(cat "$out/$session.status" 2> /dev/null || echo none)

  # Judge the session by its exit, its verdict and its log
  # Every warning fails but the one for the tap cell, which has no timing, and two of sign-off's timer's:
  # the kit's Liberty gives some cells a timing group from an output, and a search between ports or cells
  # meets paths between clk and ring_clk, which have no common period and which the constraints bound by
  # set_max_delay both ways. A port that the two netlists disagree on, a net that nothing drives or
  # parasitics that miss the netlist are only warnings, and each leaves paths untimed.
  errors=$(grep -E '^\[ERROR|^Error' "$log")
  warnings=$(grep -E '^\[WARNING|^Warning' "$log" | grep -vE '^\[WARNING ORD-2011\] LEF master TAPCELL_ASAP7_75t_R |^Warning 198: .*, module TAPCELL_ASAP7_75t_R not found\. |^Warning 1212: .*, timing group from output port\.$|^Warning 1010: No common period was found between clocks clk and ring_clk\.$')
  if [[ -n $errors ]]; then
    echo "$errors" | head -10
    echo "$check: $session FAIL: $(echo "$errors" | wc -l) errors"
  fi
  if [[ -n $warnings ]]; then
    echo "$warnings" | head -10
    echo "$check: $session FAIL: $(echo "$warnings" | wc -l) warnings"
  fi
  if [[ $status != 0 || -n $errors || -n $warnings ]] || ! grep -q "^$check: $session PASS$" "$log" \
      || [[ ! -f $out/$session.figures ]]; then
    failed+=("$session")
  fi
done

# Write the summary
figure() {
  local value
  value=$(awk -v key="$2" '$1 == key { print $2 }' "$out/$1.figures" 2> /dev/null)
  echo "${value:--}"
}
summary=$out/summary.txt
{
  echo "Inputs: $top_netlist ($(date -r "$top_netlist" '+%Y-%m-%d %H:%M')) and $partition_netlist" \
    "($(date -r "$partition_netlist" '+%Y-%m-%d %H:%M')), with their parasitics at each corner."
  if [[ -n $grade ]]; then
    echo "Constraints of the $grade grade: $(printf '%s\n' $modes | sed "s/.*/$sdc_name.&.sdc/" | paste -sd, | sed 's/,/, /g')."
  fi
  echo
  if [[ $check == flat ]]; then
    echo "Flat timing of assens_kse with u_part0 to u_part3 from their own netlist and parasitics, 5% OCV,"
    echo "clocks propagated. Slack in ps; \"into\", \"out of\" and \"between\" are paths across the partitions' pins."
    echo
    echo "| Mode | Corner | Setup WNS | Setup TNS | Hold WNS | Hold TNS | Into, setup / hold | Out of, setup / hold | Between, setup / hold | Unannotated |"
    echo "|---|---|---|---|---|---|---|---|---|---|"
    for mode in $modes; do
      for corner in $corners; do
        session=${mode}_$corner
        echo "| $mode | $corner | $(figure $session setup_wns) | $(figure $session setup_tns) |" \
          "$(figure $session hold_wns) | $(figure $session hold_tns) |" \
          "$(figure $session into_setup) / $(figure $session into_hold) |" \
          "$(figure $session out_of_setup) / $(figure $session out_of_hold) |" \
          "$(figure $session between_setup) / $(figure $session between_hold) | $(figure $session unannotated) |"
      done
    done
    echo
    echo "Port delays count from the register nearest the mean clock arrival of the flat design, the partitions'"
    echo "registers included:"
    echo
    for mode in $modes; do
      for corner in $corners; do
        session=${mode}_$corner
        echo "- $mode $corner: clk from $(figure $session reference_clk), ring_clk from $(figure $session reference_ring_clk)"
      done
    done
  elif [[ $check == balance ]]; then
    echo "Clock arrival of clk at every rising-edge register of the flat design, functional mode, 5% OCV, midway"
    echo "between early and late, as the constraints' mean-arrival reference measures it. Times in ps. The top's"
    echo "registers are the ones that timing on the partitions' views sees, and the issue registers are among them."
    echo
    echo "| Corner | Group | Registers | Mean | Lowest | Highest | Deviation |"
    echo "|---|---|---|---|---|---|---|"
    for corner in $corners; do
      session=func_$corner
      for group in all top issue top_other u_part0 u_part1 u_part2 u_part3; do
        echo "| $corner | $group | $(figure $session ${group}_count) | $(figure $session ${group}_mean) |" \
          "$(figure $session ${group}_low) | $(figure $session ${group}_high) | $(figure $session ${group}_deviation) |"
      done
    done
    echo
    echo "| Corner | Top's mean after the flat mean | Flat reference | Its arrival | Reference on the views | Its arrival |"
    echo "|---|---|---|---|---|---|"
    for corner in $corners; do
      session=func_$corner
      echo "| $corner | $(figure $session gap) | $(figure $session reference_flat) | $(figure $session reference_flat_arrival) |" \
        "$(figure $session reference_views) | $(figure $session reference_views_arrival) |"
    done
  else
    echo "Group broadcast from the top's issue registers to the port registers of u_part0 to u_part3, functional"
    echo "mode, 5% OCV. Clock arrival is midway between early and late; data arrival is late for setup and early"
    echo "for hold. Times in ps."
    echo
    echo "| Corner | Partition | Bits timed | Setup / hold paths | Registers | Clock arrival | Data arrival, late | Data arrival, early | Setup slack | Hold slack |"
    echo "|---|---|---|---|---|---|---|---|---|---|"
    for corner in $corners; do
      session=func_$corner
      for copy in u_part0 u_part1 u_part2 u_part3; do
        echo "| $corner | $copy | $(figure $session ${copy}_bits) |" \
          "$(figure $session ${copy}_setup_paths) / $(figure $session ${copy}_hold_paths) | $(figure $session ${copy}_registers) |" \
          "$(figure $session ${copy}_clock_min) to $(figure $session ${copy}_clock_max) |" \
          "$(figure $session ${copy}_late_min) to $(figure $session ${copy}_late_max) |" \
          "$(figure $session ${copy}_early_min) to $(figure $session ${copy}_early_max) |" \
          "$(figure $session ${copy}_setup) | $(figure $session ${copy}_hold) |"
      done
    done
    echo
    echo "| Corner | Launch clock | Capture clock spread, all registers | Between partition middles | One bit's data, late | One bit's data, early |"
    echo "|---|---|---|---|---|---|"
    for corner in $corners; do
      session=func_$corner
      echo "| $corner | $(figure $session launch_min) to $(figure $session launch_max) | $(figure $session clock_spread) |" \
        "$(figure $session clock_copy_spread) | $(figure $session late_spread) | $(figure $session early_spread) |"
    done
    echo
    echo "Neither the plan nor the interface specification bounds the spread, so it is reported without a limit."
  fi
  echo
  if ((${#failed[@]})); then
    echo "$title FAIL: ${failed[*]}"
  else
    echo "$title PASS"
  fi
} > "$summary"
cat "$summary"

if ((${#failed[@]})); then
  exit 1
fi
