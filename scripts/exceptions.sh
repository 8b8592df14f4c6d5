#!/usr/bin/env bash
# Timing exceptions by endpoint
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
usage="usage: exceptions.sh [--flow-dir DIR] [--sdc-dir DIR] [--config-dir DIR] [--grade GRADE] [--out DIR] [--levels 'LEVEL ...']"
flow_dir=$root/build/flow
sdc_dir=$root/constraints
config_dir=$root/signoff
grade=
out=$root/build/exceptions
levels="kse_partition assens_kse"
modes="func shift"

stop() {
  echo "exceptions: $1"
  echo "EXCEPTIONS FAIL (cannot run)"
  exit 1
}

while (($#)); do
  case $1 in
    --flow-dir) flow_dir=$2; shift 2 ;;
    --sdc-dir) sdc_dir=$2; shift 2 ;;
    --config-dir) config_dir=$2; shift 2 ;;
    --grade) grade=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --levels) levels=$2; shift 2 ;;
    *) echo "$usage"; stop "unknown argument $1" ;;
  esac
done

# Check the tool and the inputs
[[ -n ${PNR:-} ]] || stop "set PNR to the place-and-route command, as tools/tools.mk gives it"
command -v "${PNR%% *}" > /dev/null || stop "${PNR%% *} not found"
[[ -d ${PLATFORM_DIR:-} ]] || stop "set PLATFORM_DIR to the ASAP7 platform"
python=${PYTHON:-python3}

# Take a speed grade's constraints and configurations, named after the grade, where one is given
declare -A names
for level in $levels; do
  names[$level]=$level${grade:+_$grade}
  for file in "$flow_dir/$level/final.v" "$flow_dir/$level/${level}_SS.spef" "$config_dir/${names[$level]}.toml"; do
    [[ -f $file ]] || stop "$file not found"
  done
  for mode in $modes; do
    [[ -f $sdc_dir/${names[$level]}.$mode.sdc ]] || stop "$sdc_dir/${names[$level]}.$mode.sdc not found"
  done
done
mkdir -p "$out"
rm -f "$out"/*.log "$out"/*.tsv "$out"/*.sdc "$out"/*.crossings "$out"/summary.txt "$out"/exceptions.rst

# Write each level's crossings as Tcl lists
for level in $levels; do
  config=$config_dir/${names[$level]}.toml
  "$python" - "$config" > "$out/$level.crossings" << 'EOF' || stop "$config not read"
import sys
import tomllib

with open(sys.argv[1], "rb") as handle:
    config = tomllib.load(handle)


def tcl_list(names):
    return "{" + " ".join("{" + name + "}" for name in names) + "}"


for crossing in config.get("crossing", []):
    fields = [crossing["scheme"]] + [crossing.get(key, []) for key in ("from", "to", "gated_by", "modes")]
    print("{" + " ".join([fields[0]] + [tcl_list(names) for names in fields[1:]]) + "}")
EOF
  echo "exceptions: $level, $(wc -l < "$out/$level.crossings") crossings from $config"
done

# Run one session a level and mode
failed=()
for level in $levels; do
  for mode in $modes; do
    session=$level.$mode
    log=$out/$session.log
    sdc=$(realpath "$sdc_dir/${names[$level]}.$mode.sdc")
    label=${sdc#"$root"/}
    echo "exceptions: $session, log in $log"
    start=$SECONDS
    EXCEPTIONS_LEVEL=$level EXCEPTIONS_MODE=$mode EXCEPTIONS_SDC=$sdc \
      EXCEPTIONS_SDC_LABEL=$label EXCEPTIONS_CROSSINGS=$out/$level.crossings \
      EXCEPTIONS_OUT=$out FLOW_DIR=$flow_dir TIMING_THREADS=${TIMING_THREADS:-4} \
      timeout 900 $PNR -exit "$root/scripts/exceptions.tcl" 2>&1 | tee "$log" | grep --line-buffered "^exceptions: $session "
    status=${PIPESTATUS[0]}
    echo "exceptions: $session took $((SECONDS - start)) s, exit $status"

    # Judge the session by its exit, its verdict and its log
    # Every warning fails but the one for the tap cell, which has no timing.
    errors=$(grep -E '^\[ERROR|^Error' "$log")
    warnings=$(grep -E '^\[WARNING|^Warning' "$log" | grep -v '^\[WARNING ORD-2011\] LEF master TAPCELL_ASAP7_75t_R ')
    if [[ -n $errors ]]; then
      echo "$errors" | head -10
      echo "exceptions: $session FAIL: $(echo "$errors" | wc -l) errors"
    fi
    if [[ -n $warnings ]]; then
      echo "$warnings" | head -10
      echo "exceptions: $session FAIL: $(echo "$warnings" | wc -l) warnings"
    fi
    if [[ $status != 0 || -n $errors || -n $warnings ]] || ! grep -q "^exceptions: $session PASS$" "$log" \
        || [[ ! -f $out/$session.tsv ]]; then
      failed+=("$session")
    fi
  done
done

# Write the summary and the tables for doc/constraints.rst
"$python" - "$out" $levels << 'EOF' || failed+=("tables")
import pathlib
import re
import sys

out = pathlib.Path(sys.argv[1])
titles = {"kse_partition": "Partition", "assens_kse": "Top"}
modes = {"func": "functional", "shift": "scan shift"}


def table(headers, rows):
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [headers] + rows:
        lines += [f"   {'*' if index == 0 else ' '} - {cell}" for index, cell in enumerate(row)]
    return lines + [""]


summary = []
document = []
for level in sys.argv[2:]:
    exceptions = []
    groups = {}
    for mode in modes:
        path = out / f"{level}.{mode}.tsv"
        if not path.exists():
            sys.exit(f"exceptions: {path} not written")
        for line in path.read_text().splitlines():
            kind, _, mode, where, *rest = line.split("\t")
            if kind == "exception":
                exceptions.append([mode, where, *rest, []])
            else:
                group, count, crossing, sources = rest
                exceptions[-1][-1].append(group)
                groups.setdefault((group, count, crossing, sources), []).append((mode, where))
    total = sum(int(exception[5]) for exception in exceptions)
    summary.append(f"{level}: {len(exceptions)} exceptions cover {total} endpoints")
    title = titles.get(level, level)
    rows = []
    for mode, where, command, side, described, count, ends in exceptions:
        file, line = where.rsplit(":", 1)
        summary.append(f"  {where} {command} ({side}) {described}: {count}")
        rows.append([f"``{command}``, ``{pathlib.Path(file).name}`` line {line}", modes[mode], f"``{described}``",
                     count, ", ".join(f"``{end}``" for end in ends)])
    document += [title, "~" * len(title), ""]
    document += table(["Exception", "Mode", "Paths", "Endpoints", "Register groups"], rows)
    rows = []
    for (group, count, crossing, sources), places in groups.items():
        lines = "; ".join(f"{modes[mode]} " + ", ".join(where.rsplit(":", 1)[1] for place, where in places if place == mode)
                          for mode in modes if any(place == mode for place, _ in places))
        starts = re.sub(r"(\S+) \((\d+)\)", r"``\1`` (\2)", sources)
        rows.append([f"``{group}``", count, starts, crossing, lines])
        summary.append(f"    {group}: {count}, {crossing}, from {sources}")
    document += table(["Register group", "Endpoints", "Start points", "Crossing", "Lines"], rows)
(out / "summary.txt").write_text("\n".join(summary) + "\n")
(out / "exceptions.rst").write_text("\n".join(document))
print("\n".join(summary))
print(f"exceptions: tables for doc/constraints.rst in {out / 'exceptions.rst'}")
EOF

if ((${#failed[@]})); then
  echo "EXCEPTIONS FAIL: ${failed[*]}"
  exit 1
fi
echo "EXCEPTIONS PASS"
