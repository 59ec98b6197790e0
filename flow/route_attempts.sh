#!/bin/bash
# ============================================================================
# route_attempts.sh: runs a stage that routes a routed database's edits
# ============================================================================

# Usage: flow/route_attempts.sh ATTEMPTS THREADS BUILD STAGE SCRIPT [INPUT]
# Runs SCRIPT (the route-fix stage or a post-route repair round, whose log
# is BUILD/logs/STAGE.log) up to ATTEMPTS times. The detailed router can stop
# in its first iteration with DRT-1231, a pin without an access point, on a
# net that the stage did not touch (run r32: u_ingress.align_data[114]/SE,
# with and without the guides of far nets, with and without its own pin
# access). Each such pin goes into BUILD/reports/STAGE_unreached.txt, and
# the next attempt takes the wires off its net as well (eco_release_unreached
# in eco_lib.tcl), so that the router
# routes that net again. An attempt that fails for any other reason, or
# names no pin that is not already on the list, stops the stage. Every
# attempt appends its wall time and peak memory to BUILD/logs/stages.time,
# and a failed attempt's log is kept beside the stage's.
# With INPUT, the stage's input database, the list is kept for the next run
# of the stage on a database of the same content (its SHA-256 in
# BUILD/reports/STAGE_unreached.input): run r37's route-fix found one such
# pin per attempt, three in all, at 12 to 19 minutes an attempt, and a rerun
# of the stage on the same route database releases them at once.
set -uo pipefail

if [ $# -ne 5 ] && [ $# -ne 6 ]; then
  echo "usage: flow/route_attempts.sh ATTEMPTS THREADS BUILD STAGE SCRIPT [INPUT]" >&2
  exit 2
fi
attempts=$1
threads=$2
build=$3
stage=$4
script=$5
log=$build/logs/$stage.log
list=$build/reports/${stage}_unreached.txt
mkdir -p "$build/logs" "$build/reports"
stamp=$build/reports/${stage}_unreached.input
key=""
if [ $# -eq 6 ]; then
  key=$(sha256sum "$6" | cut -d' ' -f1) || { echo "$stage: input database $6 not readable" >&2; exit 2; }
fi
if [ -n "$key" ] && [ -f "$list" ] && [ -f "$stamp" ] && [ "$(cat "$stamp")" = "$key" ]; then
  echo "$stage: $(grep -c . "$list") pins without an access point carried from earlier attempts on the same input"
else
  : > "$list"
  if [ -n "$key" ]; then
    echo "$key" > "$stamp"
  else
    rm -f "$stamp"
  fi
fi

for ((attempt = 1; attempt <= attempts; attempt++)); do
  if /usr/bin/time -a -o "$build/logs/stages.time" -f "$stage.$attempt %e s %M KB" \
       openroad -no_init -exit -threads "$threads" "$script" > "$log" 2>&1; then
    echo "$stage: attempt $attempt passed"
    exit 0
  fi
  cp "$log" "$build/logs/$stage.$attempt.log"
  pins=$(flow/route_unreached.sh "$log") || {
    tail -n 30 "$log"
    echo "$stage: attempt $attempt failed, and not on a pin without an access point"
    exit 1
  }
  added=0
  for pin in $pins; do
    if ! grep -qxF -- "$pin" "$list"; then
      echo "$pin" >> "$list"
      added=$((added + 1))
      echo "$stage: attempt $attempt stopped on $pin (DRT-1231); its net loses its wires next"
    fi
  done
  if [ "$added" -eq 0 ]; then
    echo "$stage: attempt $attempt stopped again on pins already released: $pins"
    exit 1
  fi
done
echo "$stage: no attempt of $attempts passed"
exit 1
