#!/bin/bash
# Detailed route of an ECO round from RESULTS/6_eco_route_in.odb, tried again while the router stops on
# a pin without access (DRT-1231), with that pin's net cleared too. Usage: eco_route.sh LOGS STEM ORFS...
logs=$1
stem=$2
shift 2
pins=$(mktemp)
trap 'rm -f $pins' EXIT

for attempt in 1 2 3 4 5 6 7 8; do
  log=$logs/${stem}_route$attempt.log
  rm -f $log
  "$@" run RUN_SCRIPT=flow/eco_route.tcl RUN_LOG_NAME_STEM=${stem}_route$attempt ECO_ROUTE_PINS=$pins
  status=$?
  test -s $log || { echo "ECO route: no log $log"; exit 1; }
  if [ $status -eq 0 ] && ! grep -q "^\[ERROR" $log; then
    echo "ECO route: routed at try $attempt, $(grep -c . $pins) pins cleared"
    exit 0
  fi
  pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' $log | head -1)
  if [ -z "$pin" ] || grep -qxF "$pin" $pins; then
    echo "ECO route: try $attempt failed ($log)"
    exit 1
  fi
  echo "ECO route: try $attempt stopped on $pin, which is cleared in the next"
  echo "$pin" >> $pins
done
echo "ECO route: no route after $attempt tries"
exit 1
