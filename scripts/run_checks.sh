#!/usr/bin/env bash
# Run checks as make targets and tally them
set -uo pipefail
cd "$(dirname "$0")/.."

logs=build/checks
lane=""
while [ $# -gt 0 ]; do
  case "$1" in
    --logs) logs=$2; shift 2 ;;
    --lane) lane=$2; shift 2 ;;
    *) break ;;
  esac
done
mkdir -p "$logs"
rm -f "$logs"/*.log "$logs"/*.status

# run one target into its own log and status file
run_target() {
  local started=$SECONDS status
  make --no-print-directory "$1" > "$logs/$1.log" 2>&1
  status=$?
  echo "$status $((SECONDS - started))" > "$logs/$1.status"
  return "$status"
}

# start the long lane first, one target after another
if [ -n "$lane" ]; then
  echo "checks: starting $lane in the background"
  ( for target in $lane; do run_target "$target"; done ) &
  background=$!
fi

passed=0
failed=0
failures=()

# record one finished target from its status file
record() {
  local status seconds
  read -r status seconds < "$logs/$1.status" 2>/dev/null || { status=1; seconds=0; }
  echo "checks: $1 took $seconds s"
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1)); echo "checks: PASS $1"
  else
    failed=$((failed + 1)); failures+=("$1"); echo "checks: FAIL $1 (log $logs/$1.log)"
    tail -n 15 "$logs/$1.log" | sed 's/^/  | /'
  fi
}

for target in "$@"; do
  echo "checks: running $target"
  run_target "$target"
  record "$target"
done

# collect the long lane
if [ -n "$lane" ]; then
  echo "checks: waiting for $lane"
  wait "$background"
  for target in $lane; do
    grep -E "^(synth|pnr-seeds|signoff-seeds): " "$logs/$target.log" | tail -n 40
    record "$target"
  done
fi

if [ "$failed" -gt 0 ]; then
  echo "checks: failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
