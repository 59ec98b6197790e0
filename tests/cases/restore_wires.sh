#!/bin/bash
# ============================================================================
# restore_wires.sh: the route-fix stage's restore of wires cut short
# ============================================================================

# Usage, from the project's root: tests/cases/restore_wires.sh FOLDER
# Takes the gcd example's routed database (routed by
# tests/cases/route_fix_gcd.sh into FOLDER, or routed here the same way),
# cuts the last path off one net's wire, adds a segment to another's, and
# cuts a third net's wire and takes one pin off it (restore_wires_edit.py),
# and runs flow/restore_wires.py. Passes when the cut net, and only it, gets
# its wire back; a missing database must stop
# the script. Prints one line a case and exits non-zero if any case comes
# out otherwise.
set -uo pipefail

if [ $# -ne 1 ] || [ -z "${FLOW_HOME:-}" ]; then
  echo "usage: tests/cases/restore_wires.sh FOLDER, with FLOW_HOME set" >&2
  exit 1
fi
dir=$(realpath -m "$1")
base="$dir/results/asap7/gcd/base"
mkdir -p "$dir/restore"
if [ ! -f "$base/5_2_route.odb" ]; then
  make -C "$FLOW_HOME" DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" \
    WORK_HOME="$dir" NUM_CORES=3 route > "$dir/gcd.log" 2>&1 || { echo "FAIL: gcd did not route"; exit 1; }
fi

failed=0
edits=$(openroad -python -exit tests/cases/restore_wires_edit.py "$base/5_2_route.odb" "$dir/restore/after.odb" 2>&1)
cut=$(sed -n 's/^CUT //p' <<< "$edits")
grown=$(sed -n 's/^GROWN //p' <<< "$edits")
split=$(sed -n 's/^SPLIT //p' <<< "$edits")
if [ -z "$cut" ] || [ -z "$grown" ] || [ -z "$split" ]; then
  echo "FAIL: edits not made: $edits"
  exit 1
fi

out=$(openroad -python -exit flow/restore_wires.py "$base/5_2_route.odb" "$dir/restore/after.odb" 2>&1)
rc=$?
if [ $rc -eq 0 ] && grep -q "^restore_wires: $cut had lost" <<< "$out" \
   && ! grep -q "^restore_wires: $grown had lost" <<< "$out" \
   && ! grep -q "^restore_wires: $split had lost" <<< "$out" \
   && grep -q "nets compared, 1 wires restored" <<< "$out"; then
  echo "pass: $cut cut short and restored, $grown grown and $split split and left"
else
  echo "FAIL: restore of $cut ($grown and $split left), exit $rc: $(grep '^restore_wires' <<< "$out")"
  failed=1
fi

out=$(openroad -python -exit flow/restore_wires.py "$base/5_2_route.odb" "$dir/restore/missing.odb" 2>&1)
rc=$?
if [ $rc -ne 0 ] && ! grep -q "wires restored" <<< "$out"; then
  echo "pass: missing database stops the script (exit $rc)"
else
  echo "FAIL: missing database, exit $rc: $(tail -n 3 <<< "$out")"
  failed=1
fi
exit $failed
