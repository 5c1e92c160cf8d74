#!/bin/sh
# Citrine-SRP detailed route with retries
# Usage: flow/detailed_route.sh ROUTE_DIR OPENROAD_COMMAND...
# An antenna round's incremental route can stop with DRT-1231 on a pin of a net that it ripped up. Each attempt
# that stops so adds the pins that it names to the list, whose nets then lose their wires ahead of that route.
route_dir=$1
shift
attempts=$(awk '$1 == "set" && $2 == "route_attempts" {print $3}' flow/config.tcl)
test -n "$attempts" || { echo "detailed_route: no route_attempts in flow/config.tcl"; exit 1; }
pins=$route_dir/reroute_pins.txt
rm -f "$pins"

attempt=1
while [ "$attempt" -le "$attempts" ]; do
  log=$route_dir/detailed_route_$attempt.log
  echo "detailed_route: attempt $attempt"
  if "$@" -log "$log" flow/detailed_route.tcl; then
    cp "$log" "$route_dir/detailed_route.log"
    exit 0
  fi
  found=$(sed -n 's/.*DRT-1231\] Pin \(.*\) does not have access point.*/\1/p' "$log")
  if [ -z "$found" ]; then
    echo "detailed_route: attempt $attempt failed without DRT-1231, see $log"
    exit 1
  fi
  echo "$found" >> "$pins"
  echo "detailed_route: attempt $attempt stopped at $(echo "$found" | tr '\n' ' ')"
  attempt=$((attempt + 1))
done
echo "detailed_route: $attempts attempts stopped with DRT-1231, pins in $pins"
exit 1
