#!/bin/bash
# CI entry on a stand-in make
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/verify/ci_run_test}
rm -rf "$work"
mkdir -p "$work/bin"
work=$(cd "$work" && pwd)

# Stand in for make: hold every processor of the group for a moment, fail where another group holds one or where
# FUNCTION_CORES differs from nproc, and fail the targets named in FAIL_TARGETS
cat > "$work/bin/make" <<'EOF_MAKE'
#!/bin/bash
[ "$1" = --no-print-directory ] && shift
target=$1
shift
echo "stand-in make: $target $* on $(nproc) processors"
allowed=$(sed -n 's/^Cpus_allowed_list:[[:space:]]*//p' /proc/self/status)
held=()
for range in ${allowed//,/ }; do
  for ((cpu = ${range%-*}; cpu <= ${range#*-}; cpu++)); do
    if ! mkdir "$HELD/$cpu" 2>/dev/null; then
      echo "stand-in make: processor $cpu is held by $(cat "$HELD/$cpu/group")"
      exit 3
    fi
    echo "$target" > "$HELD/$cpu/group"
    held+=("$cpu")
  done
done
for word in "$@"; do
  if [[ $word == FUNCTION_CORES=* ]] && [ "${word#*=}" != "$(nproc)" ]; then
    echo "stand-in make: $word on $(nproc) processors"
    exit 4
  fi
done
sleep 0.5
for cpu in "${held[@]}"; do
  rm -r "${HELD:?}/$cpu"
done
case " ${FAIL_TARGETS:-} " in
  *" $target "*) echo "stand-in make: $target failed"; exit 2;;
esac
EOF_MAKE
chmod +x "$work/bin/make"

groups=$(sed -n '/^group_table=(/,/^)/p' "$root/.ci/run" | grep -c '^  "')
failures=0
count=0

# Run the entry in a tree of its own, on the processors given, and compare its exit code and lines
check() {
  local name=$1 cpus=$2 expected_code=$3 fail_targets=$4
  shift 4
  local tree=$work/$name code line
  count=$((count + 1))
  mkdir -p "$tree/.ci" "$work/$name.held"
  cp "$root/.ci/run" "$tree/.ci/run"
  echo "ci_run_test: $name on processors $cpus"
  PATH="$work/bin:$PATH" HELD="$work/$name.held" FAIL_TARGETS="$fail_targets" \
    taskset -c "$cpus" bash "$tree/.ci/run" > "$tree.log" 2>&1
  code=$?
  if [ "$code" != "$expected_code" ]; then
    echo "FAIL $name: exit $code, expected $expected_code"
    tail -n 20 "$tree.log"
    failures=$((failures + 1))
    return
  fi
  for line in "$@"; do
    if ! grep -q -- "$line" "$tree.log"; then
      echo "FAIL $name: no line matching '$line'"
      tail -n 20 "$tree.log"
      failures=$((failures + 1))
      return
    fi
  done
  echo "ok   $name (exit $code, $(grep -c ' started on ' "$tree.log") groups started)"
}

# Take every processor that the test may use, and the first three of them
allowed=$(sed -n 's/^Cpus_allowed_list:[[:space:]]*//p' /proc/self/status)
cpus=()
for range in ${allowed//,/ }; do
  for ((cpu = ${range%-*}; cpu <= ${range#*-}; cpu++)); do
    cpus+=("$cpu")
  done
done
all=$(IFS=,; echo "${cpus[*]}")
three=$(IFS=,; echo "${cpus[*]:0:3}")
if [ ${#cpus[@]} -lt 3 ]; then
  echo "FAIL: the test needs three processors, and only $allowed are allowed"
  exit 1
fi

# Give the counts that the entry should hand out on all of them
share() {
  local count=$((${#cpus[@]} * $1 / 100))
  [ $count -ge 1 ] || count=1
  echo $count
}
top_cores=$(share 40)
partition_cores=$(share 27)

check all_pass "$all" 0 "" "^$groups passed, 0 failed$" "ci:.* ${#cpus[@]} processors (${cpus[*]})" \
  "function-assens_kse started on $top_cores processor" "function-kse_partition started on $partition_cores processor" \
  'eco1-bite started on 2 processors' 'running threads of the groups median'
check few_processors "$three" 0 "" "^$groups passed, 0 failed$" "ci:.* 3 processors (${cpus[*]:0:3})" \
  'function-assens_kse started on 1 processor ([0-9]*)' "flow-place started on 3 processors ($three)"
check flow_place_fails "$all" 1 ci-flow-place "^$((groups - 5)) passed, 5 failed$" '==== flow-place: failed' \
  '==== flow-top: not run' '==== rows2-top: not run' '==== onebuffer: not run' \
  'group flow-checks not run: flow-place did not pass'
check shared_fails "$all" 1 ci-shared '^3 passed, 13 failed$' '==== grade-function: not run' '==== checks: passed' \
  '==== eco1-bite: not run'
check bite_fails "$all" 1 ci-onebuffer-bite "^$((groups - 1)) passed, 1 failed$" '==== onebuffer-bite: failed'

echo "$((count - failures)) passed, $failures failed"
[ "$failures" = 0 ]
