#!/usr/bin/env bash
# Top-level testbench runs
set -euo pipefail

usage() {
  cat <<'EOF'
usage: tests/run_bench.sh [--random-start SEED] [--simulator] [--no-build] [RUN ...]

Builds tb/bench.f with Verilator in build/bench/ and runs every run that
designs/assens_kse.json lists, or only the named ones (resets, r5, ...).

  --random-start SEED  start every register from random values (seeded)
  --simulator          run on the four-state simulator in $SIMULATOR instead;
                       a random start then takes the options in $RANDOM_START,
                       with SEED and MODULE in them replaced
  --no-build           reuse the last Verilator build
EOF
}

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
build=build/bench
random_seed=""
use_simulator=0
build_first=1
selected=()

while [ $# -gt 0 ]; do
  case $1 in
    --random-start) random_seed=${2:?"--random-start needs a seed"}; shift 2 ;;
    --simulator) use_simulator=1; shift ;;
    --no-build) build_first=0; shift ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) selected+=("$1"); shift ;;
  esac
done

# Read the runs and the core clock's period from the design description
mapfile -t runs < <(python3 -c '
import json, sys
design = json.load(open("designs/assens_kse.json"))
print(design["clocks"][0]["period_ns"])
for plusargs in design["bench"]["plusargs"]:
    print(plusargs)
')
period=${runs[0]}
runs=("${runs[@]:1}")
if [ ${#runs[@]} -eq 0 ]; then
  echo "FAIL: designs/assens_kse.json lists no bench runs"
  exit 1
fi

# Keep the runs named on the command line
if [ ${#selected[@]} -gt 0 ]; then
  kept=()
  for run in "${runs[@]}"; do
    for name in "${selected[@]}"; do
      if [[ " $run " == *" +test=$name "* ]]; then
        kept+=("$run")
      fi
    done
  done
  if [ ${#kept[@]} -ne ${#selected[@]} ]; then
    echo "FAIL: not every named run is in designs/assens_kse.json: ${selected[*]}"
    exit 1
  fi
  runs=("${kept[@]}")
fi

mkdir -p "$build/logs"

# Show the lines of a log that say why it failed, the compiler's errors among them, or its last lines where none does
failure_lines='FAIL|%Error|%Fatal|Assertion failed|(^|[^A-Za-z])(fatal )?error:'
show_failure() {
  local log=$1 count=$2 found
  found=$(grep -E "$failure_lines" "$log" | head -n "$count" || true)
  if [ -n "$found" ]; then
    sed 's/^/  /' <<< "$found"
  else
    tail -n "$count" "$log" | sed 's/^/  | /'
  fi
}

# Build once
if [ $use_simulator -eq 0 ] && [ $build_first -eq 1 ]; then
  echo "building the bench with Verilator in $build/obj"
  start=$(date +%s.%N)
  if ! verilator --binary --timing -Wno-fatal -j 4 --timescale 1ns/1ps \
       --top-module assens_kse_tb -f tb/bench.f --Mdir "$build/obj" -o bench \
       > "$build/build.log" 2>&1; then
    show_failure "$build/build.log" 20
    echo "FAIL: the bench did not build, see $build/build.log"
    exit 1
  fi
  printf 'built in %.1f s\n' "$(echo "$(date +%s.%N) - $start" | bc)"
fi
if [ $use_simulator -eq 0 ] && [ ! -x "$build/obj/bench" ]; then
  echo "FAIL: no bench in $build/obj, build it first"
  exit 1
fi
if [ $use_simulator -eq 1 ]; then
  : "${SIMULATOR:?set SIMULATOR to the four-state simulator command, as tools/ gives it}"
  if [ -n "$random_seed" ]; then
    : "${RANDOM_START:?set RANDOM_START to the simulator options of a random start, as tools/ gives them}"
  fi
fi

passed=0
failed=0
total_start=$(date +%s.%N)
for run in "${runs[@]}"; do
  read -r -a plusargs <<< "$run"
  name=$(tr -d '+' <<< "$run" | tr ' ' ',')
  log="$build/logs/$(tr -c 'A-Za-z0-9_=,\n-' '_' <<< "$name").log"
  seed=$(sed -n 's/.*+seed=\([0-9]*\).*/\1/p' <<< "$run")
  seed=${seed:-1}

  # Pick the simulator and the start state
  if [ $use_simulator -eq 1 ]; then
    command=($SIMULATOR -f tb/bench.f --top assens_kse_tb --seed "$seed")
    if [ -n "$random_seed" ]; then
      start_options=${RANDOM_START//SEED/$random_seed}
      command+=(${start_options//MODULE/assens_kse})
    fi
  else
    command=("$build/obj/bench")
    if [ -n "$random_seed" ]; then
      command+=(+verilator+rand+reset+2 "+verilator+seed+$random_seed")
    fi
  fi
  command+=("${plusargs[@]}" "+period_ns=$period")

  echo "running $name${random_seed:+ from random start $random_seed}"
  start=$(date +%s.%N)
  status=0
  "${command[@]}" > "$log" 2>&1 || status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # Pass as sign-off does: the last line is BENCH PASS and nothing failed
  last=$(grep -v '^- ' "$log" | grep -v 'S i m u l a t i o n' | tail -n 1 || true)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %s (%.1f s)\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %s (%.1f s, exit %d), see %s\n' "$name" "$seconds" "$status" "$log"
    show_failure "$log" 5
  fi
  grep -h '^FIGURE' "$log" | sed 's/^/  /' || true
done

printf 'runs took %.1f s\n' "$(echo "$(date +%s.%N) - $total_start" | bc)"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
