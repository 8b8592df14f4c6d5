#!/usr/bin/env bash
# Control outputs after reset, in four states and from a random start state
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: check_reset_x.sh [--only top|partition] [--rtl DIR] [--out DIR] [--seed N]"
rtl=$root/rtl
out=$root/build/verify/reset_x
seed=1
only=
while (($#)); do
  case $1 in
    --only) only=$2; shift 2 ;;
    --rtl) rtl=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    *) echo "$usage"; echo "CHECK RESET X FAIL: unknown argument $1"; exit 1 ;;
  esac
done

[[ -z $only || $only == top || $only == partition ]] || { echo "$usage"; echo "CHECK RESET X FAIL: no level $only"; exit 1; }

stop() {
  echo "reset x: $1"
  echo "CHECK RESET X FAIL (cannot run)"
  exit 1
}

# Take the simulator's commands from the environment, as tools/ gives them: the first must accept
# -f FILE, --top NAME and --seed N, and the second holds the options of a random start, with MODULE and SEED
# in place of the design's module and the start's seed
simulator=${SIMULATOR:-}
random_start=${RANDOM_START:-}
[[ -n $simulator && -n $random_start ]] || stop "set SIMULATOR and RANDOM_START, as tools/verify.mk gives them"
command -v "${simulator%% *}" > /dev/null || stop "${simulator%% *} not found"
command -v python3 > /dev/null || stop "python3 not found"

# Write each bench's file list from its level's design description, with the RTL taken from rtl
mkdir -p "$out"
write_list() {
  local level=$1 bench=$2 list=$out/$1.f
  python3 - "$root/designs/$level.json" "$rtl" > "$list" <<'EOF' || return 1
import json, sys
design, rtl = sys.argv[1:]
for name in json.load(open(design))["files"]:
    print(f"{rtl}/{name[4:]}" if name.startswith("rtl/") else name)
EOF
  sed -i "s|^\([^/]\)|$root/\1|" "$list"
  ls "$root"/sim/*.sv >> "$list"
  echo "$root/$bench" >> "$list"
  while read -r file; do
    [[ -f $file ]] || { echo "reset x: $file not found"; return 1; }
  done < "$list"
}
write_list assens_kse tests/reset_x/reset_x_top_tb.sv || stop "top file list not written"
write_list kse_partition tests/reset_x/reset_x_part_tb.sv || stop "partition file list not written"

passed=0
failed=0

# Run one bench and count it only with its own pass line
run() {
  local name=$1 level=$2 bench=$3 run_seed=$4
  shift 4
  local log=$out/$name.log status=0
  echo "reset x: $name"
  (cd "$out" && $simulator -f "$out/$level.f" --top "$bench" --seed "$run_seed" "$@") > "$log" 2>&1 || status=$?
  grep '^reset x: \|^RESET X' "$log" | grep -v ' cycles after the release' | sed 's/^/  /'
  if [[ $status == 0 ]] && grep -q '^RESET X PASS' "$log" && ! grep -q '^RESET X FAIL' "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    grep -i 'error' "$log" | head -5 | sed 's/^/  /'
    echo "FAIL $name (exit $status), see $log"
    failed=$((failed + 1))
  fi
}

# Run a level in four states, then from three random start states
run_level() {
  local name=$1 level=$2 bench=$3
  run "${name}_four_state" "$level" "$bench" "$seed"
  for start in "$seed" $((seed + 1)) $((seed + 2)); do
    run "${name}_random_start_$start" "$level" "$bench" "$start" \
      $(echo "$random_start" | sed "s/MODULE/$level/g; s/SEED/$start/g")
  done
}

[[ $only == partition ]] || run_level top assens_kse reset_x_top_tb
[[ $only == top ]] || run_level partition kse_partition reset_x_part_tb

echo "reset x: $passed passed, $failed failed"
if [[ $failed == 0 ]]; then
  echo "CHECK RESET X PASS"
  exit 0
fi
echo "CHECK RESET X FAIL"
exit 1
