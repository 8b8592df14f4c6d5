#!/usr/bin/env bash
# Clock tree report
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: clock_tree.sh [--flow-dir DIR] [--sdc-dir DIR] [--setup-dir DIR] [--grade GRADE] [--grade-settings DIR]
  [--out DIR] [--levels 'LEVEL ...'] [--judge-only]"
flow_dir=$root/build/flow
sdc_dir=$root/constraints
setup_dir=$root/flow
grade=
grade_settings=
out=$root/build/clock_tree
levels="kse_partition assens_kse"
corners="SS FF"
judge_only=0

stop() {
  echo "clock-tree: $1"
  echo "CLOCK TREE FAIL (cannot run)"
  exit 1
}

while (($#)); do
  case $1 in
    --flow-dir) flow_dir=$2; shift 2 ;;
    --sdc-dir) sdc_dir=$2; shift 2 ;;
    --setup-dir) setup_dir=$2; shift 2 ;;
    --grade) grade=$2; shift 2 ;;
    --grade-settings) grade_settings=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --levels) levels=$2; shift 2 ;;
    --judge-only) judge_only=1; shift ;;
    *) echo "$usage"; stop "unknown argument $1" ;;
  esac
done
python=${PYTHON:-python3}
command -v "$python" > /dev/null || stop "$python not found"

# Read each level's aims, then a speed grade's settings over them as the flow reads them
# Each must be set exactly once in the level's setup, as a plain number of ps, and at most once in the grade's.
declare -A slew_aims skew_aims aim_files
read_aim() {
  local file=$1 name=$2 optional=${3:-} values
  [[ -f $file ]] || stop "$file not found"
  values=$(awk -v name="$name" '$1 == "set" && $2 == name { print $3 }' "$file")
  if [[ -z $values && -n $optional ]]; then
    return
  fi
  if [[ -z $values ]]; then
    stop "$file has no line 'set $name VALUE', so the clock trees cannot be judged"
  fi
  if [[ $(wc -l <<< "$values") != 1 ]]; then
    stop "$file sets $name more than once"
  fi
  [[ $values =~ ^[0-9]+(\.[0-9]+)?$ ]] || stop "$file sets $name to '$values', which is not a number of ps"
  aim=$values
}
for level in $levels; do
  files=("$setup_dir/$level/setup.tcl")
  [[ -n $grade_settings ]] && files+=("$grade_settings/$level.tcl")
  aim=
  read_aim "${files[0]}" clock_slew_aim
  [[ -n $grade_settings ]] && read_aim "${files[1]}" clock_slew_aim optional
  slew_aims[$level]=$aim
  read_aim "${files[0]}" clock_skew_aim
  [[ -n $grade_settings ]] && read_aim "${files[1]}" clock_skew_aim optional
  skew_aims[$level]=$aim
  aim_files[$level]=$(for file in "${files[@]}"; do realpath -m --relative-to="$root" "$file"; done | paste -sd, | sed 's/,/ then /')
  echo "clock-tree: $level aims at ${files[*]}: slew ${slew_aims[$level]} ps at SS, skew ${skew_aims[$level]} ps"
done

# Run one timer session a level and corner
failed=()
if ((!judge_only)); then
  [[ -n ${PNR:-} ]] || stop "set PNR to the place-and-route command, as tools/tools.mk gives it"
  command -v "${PNR%% *}" > /dev/null || stop "${PNR%% *} not found"
  [[ -d ${PLATFORM_DIR:-} ]] || stop "set PLATFORM_DIR to the ASAP7 platform"
  for level in $levels; do
    inputs=("$flow_dir/$level/final.odb" "$sdc_dir/$level${grade:+_$grade}.func.sdc")
    for corner in $corners; do
      inputs+=("$flow_dir/$level/${level}_$corner.spef")
      [[ $level == assens_kse ]] && inputs+=("$flow_dir/kse_partition/kse_partition_$corner.lib")
    done
    for file in "${inputs[@]}"; do
      [[ -f $file ]] || stop "$file not found"
    done
  done
  mkdir -p "$out"
  rm -f "$out"/*.log "$out"/*.rpt "$out"/summary.txt

  for level in $levels; do
    for corner in $corners; do
      session=${level}_$corner
      log=$out/$session.log
      echo "clock-tree: $level $corner, log in $log"
      start=$SECONDS
      CLOCK_LEVEL=$level CLOCK_CORNER=$corner CLOCK_SDC=$sdc_dir/$level${grade:+_$grade}.func.sdc CLOCK_REPORT=$out/$session.rpt \
        CLOCK_SLEW_AIM=${slew_aims[$level]} FLOW_DIR=$flow_dir TIMING_THREADS=${TIMING_THREADS:-4} \
        timeout 900 $PNR -exit "$root/scripts/clock_tree.tcl" 2>&1 | tee "$log" | grep --line-buffered "^clock-tree: "
      status=${PIPESTATUS[0]}
      echo "clock-tree: $level $corner took $((SECONDS - start)) s, exit $status"

      # Judge the session by its exit, its verdict and its log
      # Every warning fails but the one for the tap cell, which has no timing.
      errors=$(grep -E '^\[ERROR|^Error' "$log")
      warnings=$(grep -E '^\[WARNING|^Warning' "$log" | grep -v '^\[WARNING ORD-2011\] LEF master TAPCELL_ASAP7_75t_R ')
      if [[ -n $errors ]]; then
        echo "$errors" | head -10
        echo "clock-tree: $level $corner FAIL: $(echo "$errors" | wc -l) errors"
      fi
      if [[ -n $warnings ]]; then
        echo "$warnings" | head -10
        echo "clock-tree: $level $corner FAIL: $(echo "$warnings" | wc -l) warnings"
      fi
      if [[ $status != 0 || -n $errors || -n $warnings ]] || ! grep -q "^clock-tree: $level $corner PASS$" "$log"; then
        failed+=("$session")
      fi
    done
  done
fi

# Judge the reports and write the summary
aims=()
for level in $levels; do
  aims+=("$level" "${slew_aims[$level]}" "${skew_aims[$level]}" "${aim_files[$level]}")
done
"$python" - "$out" "$corners" "${failed[*]}" "${aims[@]}" << 'EOF'
import pathlib
import re
import sys

out = pathlib.Path(sys.argv[1])
corners = sys.argv[2].split()
failed_sessions = set(sys.argv[3].split())
aims = {}
arguments = sys.argv[4:]
for index in range(0, len(arguments), 4):
    level, slew, skew, source = arguments[index:index + 4]
    aims[level] = (float(slew), float(skew), source)

value = r"(-?\d+(?:\.\d+)?)"
patterns = {
    "head": rf"clock-tree report (\S+) (\S+)",
    "file": r"(database|parasitics|constraints) (\S+)",
    "aim": rf"slew_aim {value}",
    "clock": r"clock (\S+) port (\S+)",
    "tree": r"tree (\S+) level (\d+) (buffer|inverter|gate) (\S+) (\d+)",
    "sinks": r"sinks (\S+) (register|macro|partition) (\d+)(?: depth (\d+) to (\d+))?",
    "leaves": rf"leaves (\S+) (buffer|inverter|gate) (\d+)(?: least (\d+) most (\d+) mean {value})?",
    "direct": r"leaves (\S+) port (\d+)",
    "insertion": rf"insertion (\S+) (register|macro|partition|gate) (?:none|least {value} at (\S+) most {value} at (\S+))",
    "inside": rf"inside (\S+) (\S+) port {value} registers least {value} most {value}",
    "skew": rf"skew (\S+) (?:none|{value} from (\S+) to (\S+))",
    "slew": rf"slew (\S+) {value} at (\S+)",
    "over": rf"over (\S+) {value} at (\S+)",
    "gate_slew": rf"gate_slew (\S+) {value} at (\S+)",
    "end": r"end",
}
required = ["sinks", "leaves", "insertion", "skew", "slew"]


def read_report(path, level, corner):
    problems = []
    report = {"clocks": {}, "files": {}}
    clock = None
    lines = path.read_text().splitlines()
    if not lines or lines[-1] != "end":
        problems.append(f"{path} does not end with its end line")
    for line_number, line in enumerate(lines, 1):
        for kind, pattern in patterns.items():
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            problems.append(f"{path} line {line_number} not parsed: {line}")
            continue
        fields = match.groups()
        if kind == "head":
            if fields != (level, corner):
                problems.append(f"{path} is the report of {' '.join(fields)}")
            continue
        if kind == "file":
            report["files"][fields[0]] = fields[1]
            continue
        if kind in ("aim", "end"):
            continue
        if kind == "clock":
            clock = {"port": fields[1], "tree": [], "seen": set(), "sinks": {}, "leaves": {}, "insertion": {},
                     "inside": [], "over": [], "skew": None, "slew": None, "gate_slew": None}
            report["clocks"][fields[0]] = clock
            continue
        if clock is None or report["clocks"].get(fields[0]) is not clock:
            problems.append(f"{path} line {line_number} is not under its clock: {line}")
            continue
        clock["seen"].add(kind)
        if kind == "tree":
            clock["tree"].append((int(fields[1]), fields[2], fields[3], int(fields[4])))
        elif kind == "sinks":
            clock["sinks"][fields[1]] = (int(fields[2]), fields[3], fields[4])
        elif kind == "leaves":
            clock["leaves"][fields[1]] = fields[2:]
        elif kind == "direct":
            clock["leaves"]["port"] = (fields[1],)
        elif kind == "insertion":
            clock["insertion"][fields[1]] = fields[2:]
        elif kind == "inside":
            clock["inside"].append((fields[1], float(fields[2]), float(fields[3]), float(fields[4])))
        elif kind == "skew":
            clock["skew"] = None if fields[1] is None else (float(fields[1]), fields[2], fields[3])
        elif kind in ("slew", "gate_slew"):
            clock[kind] = (float(fields[1]), fields[2])
        elif kind == "over":
            clock["over"].append((float(fields[1]), fields[2]))
    for name in ("clk", "ring_clk"):
        if name not in report["clocks"]:
            problems.append(f"{path} has no clock {name}")
    for name, clock in report["clocks"].items():
        for kind in required:
            if kind not in clock["seen"]:
                problems.append(f"{path} has no {kind} line for {name}")
        if not clock["tree"]:
            problems.append(f"{path} has no tree cells for {name}")
    return report, problems


def figure(value):
    return "-" if value is None else f"{value:.1f}"


def span(fields):
    if not fields or fields[0] is None:
        return "-"
    return f"{float(fields[0]):.1f} to {float(fields[2]):.1f}"


findings = []
tables = []
for level in aims:
    slew_aim, skew_aim, source = aims[level]
    rows = []
    tree_rows = []
    inside_rows = []
    for corner in corners:
        session = f"{level}_{corner}"
        path = out / f"{session}.rpt"
        if session in failed_sessions:
            findings.append(f"{level} {corner} FAIL: the timer session failed, see {out / (session + '.log')}")
        if not path.exists():
            findings.append(f"{level} {corner} FAIL: {path} not written")
            continue
        report, problems = read_report(path, level, corner)
        findings += [f"{level} {corner} FAIL: {problem}" for problem in problems]
        for name, clock in report["clocks"].items():
            where = f"{level} {corner} {name}"
            sinks = sum(count for count, *_ in clock["sinks"].values())
            if not sinks:
                findings.append(f"{where} FAIL: the clock has no sinks")
            if clock["skew"] is None:
                findings.append(f"{where} FAIL: no register or macro sink to judge skew at")
            elif clock["skew"][0] > skew_aim:
                skew, early, late = clock["skew"]
                findings.append(f"{where} FAIL: skew {skew:.1f} ps from {early} to {late}, over the {skew_aim:g} ps aim")
            if corner == "SS":
                over = {pin: slew for slew, pin in clock["over"] if slew > slew_aim}
                if clock["slew"] and clock["slew"][0] > slew_aim:
                    over.setdefault(clock["slew"][1], clock["slew"][0])
                for pin, slew in sorted(over.items(), key=lambda item: -item[1]):
                    findings.append(f"{where} FAIL: slew {slew:.1f} ps at {pin}, over the {slew_aim:g} ps aim")
            buffers = sum(count for _, kind, _, count in clock["tree"] if kind != "gate")
            gates = sum(count for _, kind, _, count in clock["tree"] if kind == "gate")
            depth = max((level_ for level_, *_ in clock["tree"]), default=0)
            per_leaf = []
            for kind in ("buffer", "inverter", "gate"):
                leaves = clock["leaves"].get(kind, ())
                if len(leaves) == 4 and leaves[1]:
                    per_leaf.append(f"{leaves[0]} {kind}s: {leaves[1]} / {leaves[2]} / {leaves[3]}")
            per_leaf = ", ".join(per_leaf) or "-"
            counts = " / ".join(str(clock["sinks"].get(kind, (0,))[0]) for kind in ("register", "macro", "partition"))
            rows.append(f"| {corner} | {name} | {buffers} | {gates} | {depth} | {counts} | {per_leaf} |"
                        f" {span(clock['insertion'].get('register'))} | {span(clock['insertion'].get('macro'))} |"
                        f" {span(clock['insertion'].get('gate'))} | {span(clock['insertion'].get('partition'))} |"
                        f" {figure(clock['skew'][0] if clock['skew'] else None)} |"
                        f" {figure(clock['slew'][0] if clock['slew'] else None)} at {clock['slew'][1] if clock['slew'] else '-'} |")
            if corner == corners[0]:
                by_level = {}
                for level_, kind, master, count in clock["tree"]:
                    by_level.setdefault(level_, []).append(f"{count} {master}")
                for level_ in sorted(by_level):
                    tree_rows.append(f"| {name} | {level_} | {', '.join(by_level[level_])} |")
            for pin, port, least, most in clock["inside"]:
                inside_rows.append(f"| {corner} | {name} | {pin} | {port:.1f} | {least:.1f} to {most:.1f} |")
    tables += [f"## {level}", "",
               f"Aims from {source}: slew {slew_aim:g} ps at every sink at SS, skew {skew_aim:g} ps"
               " over register and macro clock pins at each corner.", "",
               "| Corner | Clock | Buffers | Gates | Levels | Sinks: registers / macros / partitions |"
               " Sinks a leaf: least / most / mean | Insertion at registers | At macros | At clock gates |"
               " At partition ports | Skew | Largest sink slew |",
               "|---|---|---|---|---|---|---|---|---|---|---|---|---|", *rows, ""]
    tables += ["| Clock | Level | Buffers, inverters and clock gates |", "|---|---|---|", *tree_rows, ""]
    if inside_rows:
        tables += ["The partitions' registers, at the port's insertion plus the clock tree path of the partition's view:",
                   "", "| Corner | Clock | Port | Port insertion | Registers inside |", "|---|---|---|---|---|",
                   *inside_rows, ""]

summary = ["Clock trees of the final layouts with their extracted parasitics, functional mode (scan shift uses the",
           "same trees). Insertion is the clock's rising edge at the pin from the clock port, midway between early",
           "and late with the constraints' derates, in ps.", "", *tables]
summary += [f"clock-tree: {finding}" for finding in findings]
summary.append("CLOCK TREE FAIL" if findings else "CLOCK TREE PASS")
(out / "summary.txt").write_text("\n".join(summary) + "\n")
print("\n".join(summary))
sys.exit(1 if findings else 0)
EOF
