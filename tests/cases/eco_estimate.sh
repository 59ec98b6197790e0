#!/bin/bash
# ============================================================================
# eco_estimate.sh: the functional repair round's parasitics for new nets
# ============================================================================

# Usage, from the project's root: tests/cases/eco_estimate.sh FOLDER
# Takes the gcd example's routed database (routed into FOLDER as
# tests/cases/restore_wires.sh does), extracts its SPEF, and runs
# tests/cases/eco_estimate.tcl in both orders. Passes when, with the
# placement estimate before the SPEF (flow/eco.tcl's order), the repair's
# buffers add no unannotated or partly unannotated driver and a net that
# the repair leaves alone keeps its extracted wire capacitance, and when
# the SPEF alone (the order before run r35) fails the same test, as it
# must. A missing database stops the script.
set -uo pipefail

if [ $# -ne 1 ] || [ -z "${FLOW_HOME:-}" ]; then
  echo "usage: tests/cases/eco_estimate.sh FOLDER, with FLOW_HOME set" >&2
  exit 1
fi
dir=$(realpath -m "$1")
base="$dir/results/asap7/gcd/base"
if [ ! -f "$base/5_2_route.odb" ]; then
  echo "FAIL: no routed gcd database in $base (run tests/cases/restore_wires.sh $1 first)"
  exit 1
fi
mkdir -p "$dir/estimate"
spef="$dir/estimate/gcd.spef"
cat > "$dir/estimate/extract.tcl" <<TCL
read_db $base/5_2_route.odb
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $FLOW_HOME/platforms/asap7/rcx_patterns.rules
write_spef $spef
TCL
openroad -no_init -exit "$dir/estimate/extract.tcl" > "$dir/estimate/extract.log" 2>&1 && [ -s "$spef" ] \
  || { echo "FAIL: extraction of the gcd database"; exit 1; }

# Prints "good" when the repair left the annotation and the untouched
# net's capacitance as they were, "bad" otherwise; nothing when a line is
# missing.
verdict() {
  local out
  out=$(ORDER=$1 ODB="$base/5_2_route.odb" SDC="$base/5_route.sdc" SPEF="$spef" \
    openroad -no_init -exit tests/cases/eco_estimate.tcl 2>&1)
  local before after cap_before cap_after
  before=$(sed -n 's/^ANNOTATION before //p' <<< "$out")
  after=$(sed -n 's/^ANNOTATION after //p' <<< "$out")
  cap_before=$(sed -n 's/^CAP before _000_ //p' <<< "$out")
  cap_after=$(sed -n 's/^CAP after _000_ //p' <<< "$out")
  if [ -z "$before" ] || [ -z "$after" ] || [ -z "$cap_before" ] || [ -z "$cap_after" ]; then
    echo "unread"
  elif [ "$before" = "$after" ] && [ "$cap_before" = "$cap_after" ]; then
    echo "good ($before -> $after, _000_ $cap_before -> $cap_after)"
  else
    echo "bad ($before -> $after, _000_ $cap_before -> $cap_after)"
  fi
}

failed=0
estimate=$(verdict estimate)
case $estimate in
  good*) echo "pass: estimate before the SPEF: $estimate" ;;
  *) echo "FAIL: estimate before the SPEF: $estimate"; failed=1 ;;
esac
spef_only=$(verdict spef)
case $spef_only in
  bad*) echo "pass: the SPEF alone is caught: $spef_only" ;;
  *) echo "FAIL: the SPEF alone not caught: $spef_only"; failed=1 ;;
esac
exit $failed
