#!/usr/bin/env bash
# Patched bench against mutants of the RTL
set -uo pipefail

usage() {
  cat <<'EOF'
usage: eco/bench_bite.sh --source DIR --out DIR [--label ECO] [--run RUN]... [--reverse NAME=PATCH]... [PATCH]...

Copies the patched source tree DIR to OUT/patched and to OUT/NAME for every
mutant, applies the mutant's patch there (a PATCH is named by its file, a
--reverse one is applied backwards), and runs tests/run_bench.sh of each copy
on the simulator in $SIMULATOR. The patched copy must pass every run and each
mutant must fail at least one run with the bench's own verdict. Every run of
the design description is used unless --run names some. The verdict lines
name the ECO as --label gives it (ECO1 unless told).
EOF
}

source_dir=""
out=""
label=ECO1
runs=()
names=()
patches=()
directions=()

while [ $# -gt 0 ]; do
  case $1 in
    --source) source_dir=${2:?"--source needs a folder"}; shift 2 ;;
    --out) out=${2:?"--out needs a folder"}; shift 2 ;;
    --label) label=${2:?"--label needs a name"}; shift 2 ;;
    --run) runs+=("${2:?"--run needs a run name"}"); shift 2 ;;
    --reverse)
      spec=${2:?"--reverse needs NAME=PATCH"}
      names+=("${spec%%=*}"); patches+=("${spec#*=}"); directions+=(reverse); shift 2 ;;
    -h|--help) usage; exit 0 ;;
    -*) usage; exit 2 ;;
    *) names+=("$(basename "$1" .patch)"); patches+=("$1"); directions+=(forward); shift ;;
  esac
done

# Refuse to start without a tree, a simulator or a mutant
cannot_run() {
  echo "$label BENCH BITE FAIL: cannot run: $1"
  exit 1
}
[ -n "$source_dir" ] && [ -n "$out" ] || { usage; exit 2; }
[ -f "$source_dir/tests/run_bench.sh" ] || cannot_run "$source_dir/tests/run_bench.sh not found"
[ -n "${SIMULATOR:-}" ] || cannot_run "SIMULATOR is not set"
[ ${#names[@]} -gt 0 ] || cannot_run "no mutant given"
for index in "${!names[@]}"; do
  [ -f "${patches[$index]}" ] || cannot_run "mutant ${names[$index]}: ${patches[$index]} not found"
done
mkdir -p "$out"

# Copy the tree without its own build folder
make_copy() {
  local name=$1
  rm -rf "${out:?}/$name"
  mkdir -p "$out/$name"
  (cd "$source_dir" && tar cf - --exclude=./build .) | (cd "$out/$name" && tar xf -)
}

# Run the bench of one copy and collect its failed runs and first message
run_bench() {
  local name=$1 copy=$out/$1 line run log passed
  local status=0
  SIMULATOR="$SIMULATOR" bash "$copy/tests/run_bench.sh" --simulator "${runs[@]}" > "$copy/bench.txt" 2>&1 || status=$?
  run_total=-1
  run_failed=0
  failed_runs=()
  first_message=""
  no_verdict=()
  line=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$copy/bench.txt" | tail -n 1)
  if [ -n "$line" ]; then
    read -r passed _ run_failed _ <<< "${line//,/}"
    run_total=$((passed + run_failed))
  fi
  if [ $status -ne 0 ] && [ "$run_failed" -eq 0 ]; then
    run_total=-1
  fi

  # Take each failed run's name, and its first message from its log
  while read -r run log; do
    run=${run#test=}
    run=${run%%,*}
    failed_runs+=("$run")
    log=$copy/$log
    if ! grep -q -E 'BENCH FAIL|\] FAIL: ' "$log" 2>/dev/null; then
      no_verdict+=("$run")
    fi
    if [ -z "$first_message" ]; then
      first_message=$(grep -m 1 -E '\] FAIL: ' "$log" 2>/dev/null \
        || grep -m 1 -E 'BENCH FAIL|%Error|%Fatal|Assertion failed' "$log" 2>/dev/null \
        || tail -n 1 "$log" 2>/dev/null || echo "no log $log")
      first_message="$run: $first_message"
    fi
  done < <(sed -n 's/^FAIL \([^ ]*\) (.*, see \(.*\)$/\1 \2/p' "$copy/bench.txt")
}

total_start=$(date +%s)

# Patched copy first: the mutants prove nothing unless it passes
echo "bench bite: patched copy in $out/patched"
make_copy patched
start=$(date +%s)
run_bench patched
if [ "$run_total" -le 0 ] || [ "$run_failed" -ne 0 ]; then
  tail -n 5 "$out/patched/bench.txt"
  echo "$label BENCH BITE FAIL: the patched copy does not pass the bench, see $out/patched/bench.txt"
  exit 1
fi
echo "bench bite: patched copy passes $run_total runs ($(($(date +%s) - start)) s)"
expected_total=$run_total

caught=0
survived=()
broken=()
for index in "${!names[@]}"; do
  name=${names[$index]}
  patch_file=${patches[$index]}
  copy=$out/$name
  make_copy "$name"
  options=(-d "$copy" -p1 --batch --fuzz=0 --no-backup-if-mismatch)
  if [ "${directions[$index]}" = reverse ]; then
    options+=(--reverse)
    what="$patch_file applied in reverse"
  else
    options+=(--forward)
    what=$(head -n 1 "$patch_file")
  fi
  echo "bench bite: $name: $what"
  if ! patch "${options[@]}" < "$patch_file" > "$copy/patch.txt" 2>&1; then
    sed 's/^/  /' "$copy/patch.txt"
    echo "bench bite: $name: the patch does not apply"
    broken+=("$name")
    continue
  fi

  start=$(date +%s)
  run_bench "$name"
  seconds=$(($(date +%s) - start))
  if [ "$run_total" -ne "$expected_total" ]; then
    tail -n 5 "$copy/bench.txt" | sed 's/^/  /'
    echo "bench bite: $name: the bench did not report $expected_total runs, see $copy/bench.txt"
    broken+=("$name")
  elif [ "$run_failed" -eq 0 ]; then
    echo "bench bite: $name SURVIVED: all $run_total runs pass ($seconds s)"
    survived+=("$name")
  elif [ ${#no_verdict[@]} -gt 0 ]; then
    echo "bench bite: $name: runs failed without the bench's verdict: ${no_verdict[*]}, see $copy/bench.txt"
    echo "  first: $first_message"
    broken+=("$name")
  else
    caught=$((caught + 1))
    list=$(IFS=,; echo "${failed_runs[*]}")
    echo "bench bite: $name caught: $run_failed of $run_total runs fail ($seconds s): ${list//,/, }"
    echo "  first: $first_message"
  fi
done

echo "bench bite: ${#names[@]} mutants in $(($(date +%s) - total_start)) s"
if [ ${#survived[@]} -eq 0 ] && [ ${#broken[@]} -eq 0 ]; then
  echo "$label BENCH BITE PASS: $caught of ${#names[@]} mutants caught, the patched copy passes $expected_total runs"
  exit 0
fi
[ ${#survived[@]} -eq 0 ] || echo "bench bite: survived: ${survived[*]}"
[ ${#broken[@]} -eq 0 ] || echo "bench bite: not judged: ${broken[*]}"
echo "$label BENCH BITE FAIL: $caught of ${#names[@]} mutants caught"
exit 1
