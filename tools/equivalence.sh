#!/usr/bin/env bash
# Equivalence check with eqcheck

set -euo pipefail
if [[ $# -lt 3 ]]; then
  echo "usage: equivalence.sh LEVEL SYNTH_DIR WORK_DIR [MACRO.lib..] [--blackbox MODULE..]" >&2
  exit 2
fi
level=$1
synth=$2
shift 2
work_link=$1
shift
macros=()
boxes=()
while [[ $# -gt 0 ]]; do
  if [[ $1 == --blackbox ]]; then
    boxes+=(--blackbox "$2")
    shift 2
  else
    macros+=("$1")
    shift
  fi
done
: "${LEC:=eqcheck}" "${SYNTH:=gatesyn}" "${LIBRARY_DIR:?}"

# Work in the real folder, since eqcheck refuses a path through a link
mkdir -p "$work_link"
work=$(realpath "$work_link")
root=$(pwd)
rm -rf "$work/reference" "$work/netlist" "$work/stages"
mkdir -p "$work/reference" "$work/netlist"
echo "equivalence: $level, ${NETLIST:-$synth/synth.v}, in $work"

# Collect the real libraries, scan flops with their SE and SI pins
libraries=()
for flavour in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libraries+=($(realpath "$LIBRARY_DIR"/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*))
  done
done
for macro in "${macros[@]}"; do
  libraries+=("$(realpath "$macro")")
done
lib_words=()
for library in "${libraries[@]}"; do
  lib_words+=(--lib "$library")
done

# Write the reference from the RTL
mapfile -t sources < "$synth/files.txt"
sources=("${sources[@]/#/$root/}")
echo "equivalence: writing the reference"
"$SYNTH" ref --top "$level" "${lib_words[@]}" "${boxes[@]}" --ignore-assertions \
  --findings "$work/reference/findings.txt" -o "$work/reference/reference.v" "${sources[@]}" \
  > "$work/reference.log" 2>&1 || { tail -20 "$work/reference.log"; exit 1; }

# Let an x of the RTL take any value only where the reference says it has one
golden_x=free
if grep -E '^(x|undriven|full_case|parallel_case|z|latch) ' "$work/reference/findings.txt"; then
  golden_x=dont_care
fi
echo "equivalence: golden_x $golden_x"

# Copy the netlist and the stages below the work folder
cp "${NETLIST:-$synth/synth.v}" "$work/netlist/synth.v"
cp -r "$synth/stages" "$work/stages"

# Write the job
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['reference/reference.v', 'reference/reference.v.boxes']
  - ['netlist/synth.v', 'reference/reference.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: $golden_x
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['stages']
budget_wall_s: 3600
threads: 4
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Run the check; only exit 0 is a pass
echo "equivalence: running $LEC"
set +e
(cd "$work" && "$LEC" --config job.yaml)
status=$?
set -e
echo "equivalence: $level exit $status"
exit $status
