#!/usr/bin/env bash
# Hand-off read-back check
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: handoff_check.sh [--handoff-dir DIR] [--signoff-dir DIR] [--flat-dir DIR] [--liberty-dir DIR]
  [--config FILE ...] [--out DIR]"
handoff_dir=$root/build/handoff
liberty_dir=$root/build/handoff_liberty
signoff_dir=$root/build/signoff
flat_dir=$root/build/timing/flat
out=$root/build/handoff_check
configs=()
levels="kse_partition assens_kse"
modes="func shift"
corners="SS FF"

stop() {
  echo "handoff check: $1"
  echo "HANDOFF CHECK FAIL (cannot run)"
  exit 1
}

while (($#)); do
  case $1 in
    --handoff-dir) handoff_dir=$2; shift 2 ;;
    --signoff-dir) signoff_dir=$2; shift 2 ;;
    --flat-dir) flat_dir=$2; shift 2 ;;
    --liberty-dir) liberty_dir=$2; shift 2 ;;
    --config) configs+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "$usage"; stop "unknown argument $1" ;;
  esac
done

# Take the levels' periods from the 1.06 GHz grade's configurations unless others are given
if ((${#configs[@]} == 0)); then
  configs=("$root/signoff/kse_partition.toml" "$root/signoff/assens_kse.toml")
fi

# Check the tools
[[ -n ${PNR:-} ]] || stop "set PNR to the place-and-route command, as tools/tools.mk gives it"
[[ -n ${STA:-} ]] || stop "set STA to the static timing command"
for command in "${PNR%% *}" "${STA%% *}" "${PYTHON:-python3}"; do
  command -v "$command" > /dev/null || stop "$command not found"
done
[[ -d ${PLATFORM_DIR:-} ]] || stop "set PLATFORM_DIR to the ASAP7 platform"
[[ -d $handoff_dir ]] || stop "$handoff_dir not found"
[[ -d $liberty_dir ]] || stop "$liberty_dir not found, the sequential libraries of scripts/handoff_liberty.py"
python=${PYTHON:-python3}
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.figures "$out"/*.rpt "$out"/summary.txt
failed=()

# Judge one session by its exit, its verdict and its log
# A tap cell without timing, a library group of a cell that the netlist does not use and a design linked
# without LEF are expected; every other warning fails the session.
judge() {
  local session=$1 status=$2 log=$3 errors warnings
  errors=$(grep -E '^\[ERROR|^Error' "$log")
  warnings=$(grep -E '^\[WARNING|^Warning' "$log" | grep -vE 'TAPCELL_ASAP7_75t_R|STA-1122|LPN-0068|^Warning 1212: ')
  if [[ -n $errors ]]; then
    echo "$errors" | head -10
    echo "handoff check: $session FAIL: $(echo "$errors" | wc -l) errors"
  fi
  if [[ -n $warnings ]]; then
    echo "$warnings" | head -10
    echo "handoff check: $session FAIL: $(echo "$warnings" | wc -l) warnings"
  fi
  if [[ $status != 0 || -n $errors || -n $warnings ]] || ! grep -q "^handoff check: $session PASS$" "$log"; then
    failed+=("$session")
  fi
}

# Run one session in a tool, with its log in the output folder
session() {
  local name=$1 tool=$2 status
  shift 2
  local log=$out/$name.log
  env HANDOFF_SESSION="$name" "$@" \
    timeout 900 $tool "$root/scripts/handoff_check.tcl" > "$log" 2>&1
  status=$?
  grep "^handoff check: $name " "$log" | grep -v ' reading '
  judge "$name" "$status" "$log"
}

# Check the set against its manifest
echo "handoff check: files of $handoff_dir against its manifest"
"$python" "$root/scripts/handoff_check.py" files --handoff-dir "$handoff_dir" --config "${configs[@]}" || failed+=(files)

# Load every abstract and timing view into a fresh session
for level in $levels; do
  session "${level}_lef" "$PNR -exit" HANDOFF_TASK=lef HANDOFF_FILE="$handoff_dir/$level/$level.lef"
  for corner in SS TT FF; do
    session "${level}_lib_$corner" "$PNR -exit" HANDOFF_TASK=liberty HANDOFF_FILE="$handoff_dir/$level/${level}_$corner.lib"
  done
done

# Time each level, mode and corner from the set alone, one session each
echo "handoff check: sequential libraries from $liberty_dir"
for level in $levels; do
  for mode in $modes; do
    for corner in $corners; do
      name=${level}_${mode}_$corner
      session "$name" "$STA -no_splash -threads ${HANDOFF_THREADS:-4} -exit" HANDOFF_TASK=timing HANDOFF_LEVEL="$level" HANDOFF_MODE="$mode" \
        HANDOFF_CORNER="$corner" HANDOFF_DIR="$handoff_dir" HANDOFF_OUT="$out/$name.figures" \
        HANDOFF_LIBERTY_DIR="$liberty_dir" PLATFORM_DIR="$PLATFORM_DIR"
    done
  done
done

# Compare with sign-off and with flat timing
summary=$out/summary.txt
{
  "$python" "$root/scripts/handoff_check.py" compare --out "$out" --signoff-dir "$signoff_dir" --flat-dir "$flat_dir" \
    --config "${configs[@]}" || failed+=(figures)
  echo
  if ((${#failed[@]})); then
    echo "HANDOFF CHECK FAIL: ${failed[*]}"
  else
    echo "HANDOFF CHECK PASS"
  fi
} > "$summary"
cat "$summary"

if ((${#failed[@]})); then
  exit 1
fi
