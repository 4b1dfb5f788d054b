#!/bin/bash
# Place and route one seed, with a second run when timing-driven rip-up gives up
#
# usage: route_seed.sh TIME_LIMIT LOG 'ROUTER_OPTIONS' -- nextpnr-ecp5 ARGUMENTS...
#
# With --tmg-ripup, router2 keeps ripping up every arc with negative slack
# until none is left, and nextpnr 0.11.1 stops with "ERROR: giving up" at
# iteration 1000 when a clock cannot be met on the placement. That run leaves
# no routed design, report or timing figures, and on a loaded machine it can
# reach the time limit first. In either case the seed is placed and routed
# again, from the start and with the same seed, without the router options, so
# that its figures are still reported and its routed design can be checked.
# The run is also stopped when its rip-up stalls or diverges (below). The first run's log
# is kept beside the second's with the suffix _ripup.log, and the exit status
# is that of the run whose outputs remain.
set -u

if [ $# -lt 5 ] || [ "$4" != "--" ]; then
  echo "route_seed: FAIL: usage: route_seed.sh TIME_LIMIT LOG 'ROUTER_OPTIONS' -- nextpnr-ecp5 ARGUMENTS..."
  exit 2
fi
limit=$1
log=$2
options=$3
shift 4
first_log=${log%.log}_ripup.log
rm -f "$first_log"

# In the twelve measured runs of runs/pnr-full-twenty-fourth.md, the rip-up
# either ended on the first iteration without overuse or went on for hundreds
# of iterations with the same number of failing arcs on a legal routing. Such a
# run is stopped after PATIENCE iterations without overuse and with failing
# arcs, instead of running on to iteration 1000.
patience=${ROUTE_SEED_PATIENCE:-40}
stalled() {
  local count
  count=$(grep -c " overused=0 overuse=0 .*tmgfail=[1-9]" "$log" 2>/dev/null)
  [ "${count:-0}" -ge "$patience" ]
}

# On the filter netlist of runs/pnr-full-twenty-sixth.md the rip-up also
# diverged: on one seed the overused wires grew from 2,829 to over 10,000,
# and on another they hovered between 1 and 8 for 600 iterations. Such a run
# is stopped once the fewest overused wires seen has not fallen for
# OVERUSE_PATIENCE iterations.
overuse_patience=${ROUTE_SEED_OVERUSE_PATIENCE:-80}
diverged() {
  grep -o "iter=[0-9]* wires=[0-9]* overused=[0-9]*" "$log" 2>/dev/null \
    | tr '=' ' ' | awk -v patience="$overuse_patience" '
        NR == 1 || $6 < fewest { fewest = $6; at = $2 }
        { last = $2 }
        END { exit !(NR > 0 && last - at >= patience) }'
}

status=0
rm -f "$log"
# shellcheck disable=SC2086  # the router options are separate words
timeout "$limit" "$@" $options -l "$log" &
run=$!
stopped=0
while kill -0 $run 2>/dev/null; do
  if [ -n "$options" ] && stalled; then
    kill -TERM $run 2>/dev/null
    stopped=1
    break
  fi
  if [ -n "$options" ] && diverged; then
    kill -TERM $run 2>/dev/null
    stopped=2
    break
  fi
  sleep 2
done
wait $run || status=$?
if [ $stopped = 1 ]; then
  echo "route_seed: rip-up stalled, $patience iterations without overuse and with failing arcs" >> "$log"
  status=1
elif [ $stopped = 2 ]; then
  echo "route_seed: rip-up stalled, the fewest overused wires did not fall in $overuse_patience iterations" >> "$log"
  status=1
elif [ $status -eq 124 ] && [ -n "$options" ]; then
  echo "route_seed: stopped after $limit" >> "$log"
fi
if [ $status -ne 0 ] && [ -n "$options" ] && grep -q "ERROR: giving up\|^route_seed: stopped after\|^route_seed: rip-up stalled" "$log"; then
  mv "$log" "$first_log"
  echo "route_seed: the run with '$options' gave up, stalled or ran out of time ($first_log); placing and routing again without it"
  status=0
  timeout "$limit" "$@" -l "$log" || status=$?
fi
exit $status
