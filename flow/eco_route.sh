#!/bin/sh
# Citrine-SRP ECO route with retries
# Usage: flow/eco_route.sh ROUND ECO_DIR OPENROAD_COMMAND...
# Each attempt that stops with DRT-1231 adds the pins that it names to the round's list, whose nets then lose their
# wires too. When the attempts run out, or a route fails otherwise, every net is routed again.
round=$1
eco_dir=$2
shift 2
attempts=$(awk '$1 == "set" && $2 == "eco_route_attempts" {print $3}' flow/config.tcl)
test -n "$attempts" || { echo "eco_route: no eco_route_attempts in flow/config.tcl"; exit 1; }
pins=$eco_dir/eco_reroute_pins_$round.txt
rm -f "$pins"

attempt=1
while [ "$attempt" -le "$attempts" ]; do
  log=$eco_dir/eco_route_${round}_$attempt.log
  echo "eco_route: round $round, attempt $attempt"
  if ECO_ROUND=$round "$@" -log "$log" flow/eco_route.tcl; then
    exit 0
  fi
  found=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$found" ]; then
    echo "eco_route: round $round, attempt $attempt failed without DRT-1231"
    break
  fi
  echo "$found" >> "$pins"
  echo "eco_route: round $round, attempt $attempt stopped at $(echo "$found" | tr '\n' ' ')"
  attempt=$((attempt + 1))
done

echo "eco_route: round $round, every net routed again"
ECO_ROUND=$round ECO_FULL_ROUTE=1 "$@" -log "$eco_dir/eco_route_full_$round.log" flow/eco_route.tcl
