#!/usr/bin/env bash
# Placed database checks
set -uo pipefail

if [[ $# -ne 3 ]]; then
  echo "usage: check_placed.sh DATABASE SDC NETLIST_OUT" >&2
  exit 2
fi
: "${PNR:?set PNR to the place-and-route command}"
log="${3%.v}.check.log"
mkdir -p "$(dirname "$3")"

# Run the checks in the place-and-route tool
echo "check_placed: $1 with $2"
DATABASE=$1 SDC_FILE=$2 NETLIST_OUT=$3 EXCUSED_ENDPOINTS="${EXCUSED_ENDPOINTS:-}" \
  timeout 900 $PNR -exit "$(dirname "$0")/check_placed.tcl" > "$log" 2>&1
status=$?
grep '^check:' "$log"

# Fail on a constraint that matches nothing
missed=$(grep -E 'WARNING STA-[0-9]+\].* not found' "$log")
if [[ -n $missed ]]; then
  echo "$missed"
  echo "check_placed: FAIL, constraints match nothing"
  exit 1
fi
if [[ $status -ne 0 ]] || ! grep -q '^check: PASS' "$log"; then
  echo "check_placed: FAIL, see $log"
  exit 1
fi
echo "check_placed: PASS"
