#!/usr/bin/env bash
# Partition unit testbenches
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/rtl_part/unit}
seed=${UNIT_SEED:-1}

# Take the simulator's command from the environment; it must accept -f FILE,
# --top NAME, -GNAME=VALUE and plusargs
simulator=${SIMULATOR:?"set SIMULATOR to the simulator command, as tools/ gives it"}
command -v verilator > /dev/null || { echo "FAIL: verilator not found"; exit 1; }

passed=0
failed=0
mkdir -p "$build"

# Write a copy of the package with another GROUP_ROWS
package_for() {
  local rows=$1
  mkdir -p "$build/g$rows"
  sed "s/localparam int GROUP_ROWS = [0-9]*;/localparam int GROUP_ROWS = $rows;/" \
    "$root/rtl/kse_pkg.sv" > "$build/g$rows/kse_pkg.sv"
  grep -q "GROUP_ROWS = $rows;" "$build/g$rows/kse_pkg.sv" || { echo "FAIL: GROUP_ROWS not set"; exit 1; }
}

# Write the file list of a bench
write_list() {
  local list=$1 rows=$2
  shift 2
  {
    echo "$build/g$rows/kse_pkg.sv"
    for file in "$@"; do
      echo "$root/$file"
    done
  } > "$list"
}

# Run one bench on both simulators, expecting pass or fail
run_bench() {
  local name=$1 top=$2 list=$3 expect=$4
  shift 4
  local parameters=() plusargs=("+seed=$seed")
  for word in "$@"; do
    case $word in
      -G*) parameters+=("$word") ;;
      +*) plusargs+=("$word") ;;
    esac
  done

  local log="$build/$name.sim.log" status=0
  echo "running $name on the simulator"
  (cd "$build" && $simulator -f "$list" --top "$top" "${parameters[@]}" "${plusargs[@]}") > "$log" 2>&1 || status=$?
  record "$name simulator" "$expect" "$status" "$log"

  local objects="$build/obj_$name"
  log="$build/$name.verilator.log"
  status=0
  echo "running $name on Verilator"
  {
    verilator --binary --timing --timescale 1ns/1ps -Wno-fatal --build-jobs 4 -Mdir "$objects" --top-module "$top" \
      "${parameters[@]}" -f "$list" &&
    "$objects/V$top" "${plusargs[@]}"
  } > "$log" 2>&1 || status=$?
  record "$name Verilator" "$expect" "$status" "$log"
}

# Count a run as passed only with the bench's own summary line
record() {
  local label=$1 expect=$2 status=$3 log=$4
  local summary
  summary=$(grep -E "[0-9]+ passed, [0-9]+ failed" "$log" | tail -1 || true)
  if [[ $expect == pass && $status == 0 && $summary =~ " 0 failed" ]]; then
    echo "PASS $label: $summary"
    passed=$((passed + 1))
  elif [[ $expect == fail && $status != 0 && -n $summary && ! $summary =~ " 0 failed" ]]; then
    echo "PASS $label: the inverted value was caught ($summary)"
    passed=$((passed + 1))
  else
    echo "FAIL $label (exit $status, expected $expect), see $log"
    tail -5 "$log"
    failed=$((failed + 1))
  fi
}

expander_files=(rtl/kse_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv rtl/kse_expander.sv
                tests/unit/kse_unit_pkg.sv tests/unit/kse_expander_tb.sv)
lint_files=(rtl/kse_sync.sv rtl/kse_clock_gate.sv rtl/kse_expander.sv rtl/kse_mac_lane.sv
            rtl/kse_coeff_adder.sv rtl/kse_acc_ctrl.sv rtl/kse_acc_ram.sv rtl/kse_ring_part.sv
            rtl/kse_partition.sv sim/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv)
memory_files=(rtl/kse_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_128x64.sv
              sim/fakeram7_2048x39.sv rtl/kse_acc_ram.sv rtl/kse_ibuf_ram.sv
              tests/unit/kse_memory_gate_tb.sv)
partition_files=(rtl/kse_sync.sv rtl/kse_clock_gate.sv sim/ICGx1_ASAP7_75t_R.sv
                 sim/fakeregfile_128x64.sv rtl/kse_expander.sv rtl/kse_mac_lane.sv
                 rtl/kse_coeff_adder.sv rtl/kse_acc_ctrl.sv rtl/kse_acc_ram.sv
                 rtl/kse_ring_part.sv rtl/kse_partition.sv
                 tests/unit/kse_unit_pkg.sv tests/unit/kse_partition_tb.sv)

# Lint the partition at every GROUP_ROWS
for rows in 2 3 4; do
  package_for "$rows"
  log="$build/lint_g$rows.log"
  echo "linting the partition at GROUP_ROWS $rows"
  if verilator --lint-only -Wall --top-module kse_partition "$root/tests/unit/lint.vlt" \
       "$build/g$rows/kse_pkg.sv" "${lint_files[@]/#/$root/}" > "$log" 2>&1; then
    echo "PASS lint G=$rows"
    passed=$((passed + 1))
  else
    echo "FAIL lint G=$rows, see $log"
    failed=$((failed + 1))
  fi
done

# Check the expander against the bit-serial model, and see one inverted
# expected value fail
package_for 4
write_list "$build/expander.f" 4 "${expander_files[@]}"
for rows in 2 3 4; do
  run_bench "expander_g$rows" kse_expander_tb "$build/expander.f" pass "-GROUNDS=$((32 * rows))"
done
run_bench expander_inverted kse_expander_tb "$build/expander.f" fail "-GROUNDS=96" "+flip=500"

# Check the gated memory wrappers, edge by edge, and see one inverted
# expected value fail
write_list "$build/memory.f" 4 "${memory_files[@]}"
run_bench memory_gate kse_memory_gate_tb "$build/memory.f" pass
run_bench memory_gate_inverted kse_memory_gate_tb "$build/memory.f" fail "+flip=700"

# Check the partition against the key switch computed in the bench
for rows in 2 3 4; do
  package_for "$rows"
  write_list "$build/partition_g$rows.f" "$rows" "${partition_files[@]}"
  run_bench "partition_g$rows" kse_partition_tb "$build/partition_g$rows.f" pass
done
run_bench partition_inverted kse_partition_tb "$build/partition_g4.f" fail "+flip=150"

echo "unit: $passed passed, $failed failed"
[[ $failed == 0 ]]
