#!/bin/bash
# CI entry on a stand-in make
set -uo pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
work=${1:-$root/build/verify/ci_run_test}
rm -rf "$work"
mkdir -p "$work/bin"
work=$(cd "$work" && pwd)

# Stand in for make: fail the targets named in FAIL_TARGETS, and know onebuffer-ci only when ONEBUFFER is set
cat > "$work/bin/make" <<'EOF'
#!/bin/bash
[ "$1" = --no-print-directory ] && shift
if [ "$1" = -q ]; then
  [ -n "${ONEBUFFER:-}" ] && exit 1
  echo "make: *** No rule to make target '$2'.  Stop."
  exit 2
fi
echo "stand-in make: $*"
case " ${FAIL_TARGETS:-} " in
  *" $1 "*) echo "stand-in make: $1 failed"; exit 2;;
esac
EOF
chmod +x "$work/bin/make"

failures=0

# Run the entry in a tree of its own and compare its exit code and lines
check() {
  local name=$1 expected_code=$2 fail_targets=$3 onebuffer=$4
  shift 4
  local tree=$work/$name code line
  mkdir -p "$tree/.ci"
  cp "$root/.ci/run" "$tree/.ci/run"
  echo "ci_run_test: $name"
  PATH="$work/bin:$PATH" FAIL_TARGETS="$fail_targets" ONEBUFFER="$onebuffer" bash "$tree/.ci/run" > "$tree.log" 2>&1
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
  echo "ok   $name (exit $code)"
}

check all_pass 0 "" "" '^11 passed, 0 failed$' 'onebuffer left out: no rule makes onebuffer-ci yet'
check onebuffer_rule 0 "" yes '^12 passed, 0 failed$' 'onebuffer passed in'
check flow_place_fails 1 ci-flow-place "" '^7 passed, 4 failed$' '==== flow-place: failed' \
  '==== flow-top: not run' '==== rows2-top: not run' 'group flow-checks not run: flow-place did not pass'
check shared_fails 1 ci-shared "" '^3 passed, 8 failed$' '==== grade-function: not run' '==== checks: passed'
check onebuffer_fails 1 onebuffer-ci yes '^11 passed, 1 failed$' '==== onebuffer: failed'

echo "$((5 - failures)) passed, $failures failed"
[ "$failures" = 0 ]
