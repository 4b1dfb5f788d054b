#!/bin/bash
# Self test of route_seed.sh with a stand-in for nextpnr
# usage: route_seed_selftest.sh WORK_DIR
set -u
work=$1
rm -rf "$work"; mkdir -p "$work"
route=scripts/flow/route_seed.sh
stand_in=tests/cases/route/stand_in_nextpnr.sh
failures=0
fail() { echo "route-seed-selftest: FAIL: $*"; failures=$((failures + 1)); }

# a run that meets timing keeps its one log
STAND_IN_MODE=pass $route 1m "$work/a.log" --tmg-ripup -- $stand_in -q > "$work/a.out" 2>&1 \
  || fail "a passing run returned $?"
grep -q "rip-up 1" "$work/a.log" || fail "the passing run did not get the router options"
[ -e "$work/a_ripup.log" ] && fail "a passing run left a rip-up log"

# a run that gives up is run again without the options, and its log is kept
STAND_IN_MODE=give-up $route 1m "$work/b.log" --tmg-ripup -- $stand_in -q > "$work/b.out" 2>&1 \
  || fail "the second run after giving up returned $?"
grep -q "giving up" "$work/b_ripup.log" 2>/dev/null || fail "the first run's log was not kept"
grep -q "rip-up 0" "$work/b.log" || fail "the second run had the router options"

# a run that reaches the time limit is run again without the options
STAND_IN_MODE=slow $route 2s "$work/f.log" --tmg-ripup -- $stand_in -q > "$work/f.out" 2>&1 \
  || fail "the second run after the time limit returned $?"
grep -q "stopped after 2s" "$work/f_ripup.log" 2>/dev/null || fail "the timed-out run's log was not kept"
grep -q "rip-up 0" "$work/f.log" || fail "the second run after the time limit had the router options"

# a run whose rip-up stalls is stopped and run again without the options
STAND_IN_MODE=stall $route 1m "$work/g.log" --tmg-ripup -- $stand_in -q > "$work/g.out" 2>&1 \
  || fail "the second run after a stall returned $?"
grep -q "rip-up stalled" "$work/g_ripup.log" 2>/dev/null || fail "the stalled run's log was not kept"
grep -q "rip-up 0" "$work/g.log" || fail "the second run after a stall had the router options"

# a run whose overuse grows is stopped and run again without the options
STAND_IN_MODE=diverge $route 1m "$work/h.log" --tmg-ripup -- $stand_in -q > "$work/h.out" 2>&1 \
  || fail "the second run after a divergence returned $?"
grep -q "fewest overused wires did not fall" "$work/h_ripup.log" 2>/dev/null || fail "the diverging run's log was not kept"
grep -q "rip-up 0" "$work/h.log" || fail "the second run after a divergence had the router options"

# a timing failure without giving up is not run again, and fails
if STAND_IN_MODE=fail $route 1m "$work/c.log" --tmg-ripup -- $stand_in -q > "$work/c.out" 2>&1; then
  fail "a failing run passed"
fi
[ -e "$work/c_ripup.log" ] && fail "a failing run that did not give up was run again"

# a call without the separator is refused
if $route 1m "$work/d.log" --tmg-ripup $stand_in > "$work/d.out" 2>&1; then
  fail "a call without -- passed"
fi

# the summary refuses a rip-up log that does not show the router giving up
echo "Info: nothing" > "$work/e_ripup.log"
# (with the router options given as the flow gives them)
if python3 scripts/flow/pnr_summary.py --log "$work/a.log" --router-options="--tmg-ripup" \
    --ripup-log "$work/e_ripup.log" > "$work/e.out" 2>&1; then
  fail "the summary took a rip-up log without 'giving up'"
fi
grep -q "is not the log of a run that gave up" "$work/e.out" || fail "the summary did not refuse the rip-up log: $(head -n 1 "$work/e.out")"
grep -q -- '--router-options="$(PNR_ROUTER_OPTIONS)"' mk/flow.mk \
  || fail "mk/flow.mk does not give the router options to the summary as one argument"


if [ $failures -ne 0 ]; then
  echo "route-seed-selftest: FAIL: $failures of 8 cases"
  exit 1
fi
echo "route-seed-selftest: PASS: 8 cases (pass, give up, time limit, stall, divergence, timing failure, usage, summary)"
