#!/usr/bin/env bash
# Port slack on the partitions' views against flat timing
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: port_gap.sh --top-dir DIR --partition-dir DIR [--stage final|global_route] [--out DIR]"
top_dir=
partition_dir=
stage=final
out=$root/build/port_gap
corners="SS FF"
groups="s_ct_tready s_body_tready m_res s_ct s_body m_res_tready"

stop() {
  echo "port gap: $1"
  echo "PORT GAP FAIL (cannot run)"
  exit 1
}

while (($#)); do
  case $1 in
    --top-dir) top_dir=$2; shift 2 ;;
    --partition-dir) partition_dir=$2; shift 2 ;;
    --stage) stage=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "$usage"; stop "unknown argument $1" ;;
  esac
done

# Check the tools and the stage's files
[[ -n ${STA:-} ]] || stop "set STA to the static timing command"
command -v "${STA%% *}" > /dev/null || stop "${STA%% *} not found"
[[ -d $top_dir && -d $partition_dir ]] || { echo "$usage"; stop "give the top's and the partition's folders"; }
case $stage in
  final) netlist=$top_dir/final.v; spef_name=assens_kse_CORNER.spef ;;
  global_route) netlist=$top_dir/global_route.v; spef_name=global_route_CORNER.spef ;;
  *) echo "$usage"; stop "unknown stage $stage" ;;
esac
levels=$out/levels
rm -rf "$out"
mkdir -p "$levels/assens_kse"
ln -s "$(readlink -f "$partition_dir")" "$levels/kse_partition"
[[ -f $netlist ]] || stop "$netlist not found"
ln -s "$(readlink -f "$netlist")" "$levels/assens_kse/final.v"
for corner in $corners; do
  spef=$top_dir/${spef_name/CORNER/$corner}
  [[ -f $spef ]] || stop "$spef not found"
  ln -s "$(readlink -f "$spef")" "$levels/assens_kse/assens_kse_$corner.spef"
done

# Time the stage flat and measure its clock arrivals, in the router's timer
failed=()
for check in flat balance; do
  echo "port gap: $check timing of the $stage stage"
  bash "$root/scripts/flat_timing.sh" $check --timer router --flow-dir "$levels" --out "$out/$check" > "$out/$check.log" 2>&1 \
    || failed+=("$check")
  tail -1 "$out/$check.log"
done

# Time the top on the partitions' views and flat, in sign-off's timer
for how in views flat; do
  for corner in $corners; do
    log=$out/${how}_func_$corner.log
    echo "port gap: func_$corner, partition $how, in sign-off's timer, log in $log"
    GAP_CORNER=$corner GAP_OUT=$out GAP_HOW=$how TOP_NETLIST=$levels/assens_kse/final.v \
      TOP_SPEF=$levels/assens_kse/assens_kse_$corner.spef PARTITION_VIEW=$partition_dir/kse_partition_$corner.lib \
      PARTITION_NETLIST=$partition_dir/final.v PARTITION_SPEF=$partition_dir/kse_partition_$corner.spef \
      GAP_SDC=$root/constraints/assens_kse.func.sdc \
      timeout 900 $STA -no_splash -threads ${TIMING_THREADS:-4} -exit "$root/scripts/port_gap_views.tcl" > "$log" 2>&1
    status=$?
    grep "^port gap: func_$corner " "$log" | tail -1
    if [[ $status != 0 ]] || ! grep -q "^port gap: func_$corner PASS$" "$log" || grep -qE '^\[ERROR|^Error' "$log"; then
      failed+=("${how}_func_$corner")
    fi
  done
done

# Write the summary
figure() {
  local value
  value=$(awk -v key="$2" '$1 == key { print $2 }' "$1" 2> /dev/null)
  echo "${value:--}"
}
difference() {
  if [[ $1 == - || $2 == - ]]; then echo -; else awk -v a="$1" -v b="$2" 'BEGIN { printf "%+.2f", b - a }'; fi
}
summary=$out/summary.txt
{
  echo "Worst setup slack in ps of the $stage stage of $top_dir, functional mode, by group of core clock ports:"
  echo "the top on the partitions' views and flat in sign-off's timer, and flat in the router's timer. The views"
  echo "leave out the paths between the partition's own registers."
  echo
  echo "| Corner | Paths | On views | Flat, sign-off's timer | Flat, router's timer | Router's less views |"
  echo "|---|---|---|---|---|---|"
  for corner in $corners; do
    views=$out/views_func_$corner.figures
    flat_sta=$out/flat_func_$corner.figures
    flat_figures=$out/flat/func_$corner.figures
    balance=$out/balance/func_$corner.figures
    a=$(figure "$views" setup_wns); b=$(figure "$flat_figures" setup_wns)
    echo "| $corner | all | $a | $(figure "$flat_sta" setup_wns) | $b | $(difference "$a" "$b") |"
    for group in $groups; do
      a=$(figure "$views" port_$group); b=$(figure "$balance" port_$group)
      echo "| $corner | $group | $a | $(figure "$flat_sta" port_$group) | $b | $(difference "$a" "$b") |"
    done
  done
  echo
  echo "| Corner | Flat mean arrival | Top's registers | Issue registers | Flat reference |"
  echo "|---|---|---|---|---|"
  for corner in $corners; do
    balance=$out/balance/func_$corner.figures
    echo "| $corner | $(figure "$balance" all_mean) | $(figure "$balance" top_mean) | $(figure "$balance" issue_mean) |" \
      "$(figure "$balance" reference_flat) |"
  done
  echo
  if ((${#failed[@]})); then
    echo "PORT GAP FAIL: ${failed[*]}"
  else
    echo "PORT GAP PASS"
  fi
} > "$summary"
cat "$summary"
((${#failed[@]} == 0))
