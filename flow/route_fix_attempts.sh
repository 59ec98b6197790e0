#!/bin/bash
# ============================================================================
# route_fix_attempts.sh: runs the route-fix stage until its route passes
# ============================================================================

# Usage: flow/route_fix_attempts.sh ATTEMPTS THREADS BUILD
# Runs flow/route_fix.tcl up to ATTEMPTS times. The detailed router can stop
# in its first iteration with DRT-1231, a pin without an access point, on a
# net that the stage did not touch (run r32: u_ingress.align_data[114]/SE,
# with and without the guides of far nets, with and without its own pin
# access). Each such pin goes into BUILD/reports/5_2_route_fix_unreached.txt;
# the next attempt takes the wires off its net as well, so that the router
# routes that net again. An attempt that fails for any other reason, or
# names no pin that is not already on the list, stops the stage. Every
# attempt appends its wall time and peak memory to BUILD/logs/stages.time,
# and a failed attempt's log is kept beside the stage's.
set -uo pipefail

if [ $# -ne 3 ]; then
  echo "usage: flow/route_fix_attempts.sh ATTEMPTS THREADS BUILD" >&2
  exit 2
fi
attempts=$1
threads=$2
build=$3
log=$build/logs/5_2_route_fix.log
list=$build/reports/5_2_route_fix_unreached.txt
mkdir -p "$build/logs" "$build/reports"
: > "$list"

for ((attempt = 1; attempt <= attempts; attempt++)); do
  if /usr/bin/time -a -o "$build/logs/stages.time" -f "5_2_route_fix.$attempt %e s %M KB" \
       openroad -no_init -exit -threads "$threads" flow/route_fix.tcl > "$log" 2>&1; then
    echo "route_fix: attempt $attempt passed"
    exit 0
  fi
  cp "$log" "$build/logs/5_2_route_fix.$attempt.log"
  pins=$(flow/route_fix_unreached.sh "$log") || {
    tail -n 30 "$log"
    echo "route_fix: attempt $attempt failed, and not on a pin without an access point"
    exit 1
  }
  added=0
  for pin in $pins; do
    if ! grep -qxF -- "$pin" "$list"; then
      echo "$pin" >> "$list"
      added=$((added + 1))
      echo "route_fix: attempt $attempt stopped on $pin (DRT-1231); its net loses its wires next"
    fi
  done
  if [ "$added" -eq 0 ]; then
    echo "route_fix: attempt $attempt stopped again on pins already released: $pins"
    exit 1
  fi
done
echo "route_fix: no attempt of $attempts passed"
exit 1
