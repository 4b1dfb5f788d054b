#!/bin/bash
# Stand-in for nextpnr-ecp5 in the route_seed.sh self test. It writes its log
# where -l names it, gives up like router2 when --tmg-ripup is given and
# STAND_IN_MODE is "give-up", runs for 30 s with it when STAND_IN_MODE is
# "slow", writes 60 stalled rip-up iterations and waits when STAND_IN_MODE is
# "stall", writes 100 iterations of growing overuse and waits when
# STAND_IN_MODE is "diverge", and fails on timing otherwise when STAND_IN_MODE
# is "fail".
log=
ripup=0
while [ $# -gt 0 ]; do
  case $1 in
    -l) log=$2; shift ;;
    --tmg-ripup) ripup=1 ;;
  esac
  shift
done
[ -n "$log" ] || { echo "stand-in: no -l"; exit 2; }
if [ "$ripup" = 1 ] && [ "${STAND_IN_MODE:-}" = slow ]; then
  echo "Info: routing" > "$log"
  sleep 30
  exit 0
fi
if [ "$ripup" = 1 ] && [ "${STAND_IN_MODE:-}" = stall ]; then
  for iter in $(seq 1 60); do
    echo "Info:     iter=$iter wires=10 overused=0 overuse=0 tmgfail=3 archfail=NA" >> "$log"
  done
  sleep 60
  exit 0
fi
if [ "$ripup" = 1 ] && [ "${STAND_IN_MODE:-}" = diverge ]; then
  for iter in $(seq 1 100); do
    echo "Info:     iter=$iter wires=10 overused=$((3000 + iter * 10)) overuse=1 tmgfail=3 archfail=NA" >> "$log"
  done
  sleep 60
  exit 0
fi
if [ "$ripup" = 1 ] && [ "${STAND_IN_MODE:-}" = give-up ]; then
  echo "ERROR: giving up" > "$log"
  exit 1
fi
echo "Info: routed, rip-up $ripup" > "$log"
[ "${STAND_IN_MODE:-}" = fail ] && exit 1
exit 0
