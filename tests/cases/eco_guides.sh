#!/bin/bash
# ============================================================================
# eco_guides.sh: builds the flow scripts' gcd example and runs run r26's cases
# ============================================================================

# Usage, from the project's root: tests/cases/eco_guides.sh FOLDER
set -euo pipefail

if [ $# -ne 1 ] || [ -z "${FLOW_HOME:-}" ]; then
  echo "usage: tests/cases/eco_guides.sh FOLDER, with FLOW_HOME set" >&2
  exit 1
fi
build=$(realpath -m "$1")
mkdir -p "$build"

make -C "$FLOW_HOME" DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" \
  WORK_HOME="$build" NUM_CORES=3 route > "$build/gcd.log" 2>&1
base="$build/results/asap7/gcd/base"

run() {
  FLOW_BUILD="$build" GCD_DB="$base/5_2_route.odb" GCD_SDC="$base/5_route.sdc" CLEAR="$1" REACH="$2" \
    openroad -no_init -exit -threads 2 tests/cases/eco_guides.tcl > "$build/$3.log" 2>&1
  echo "== $3: $(grep -h 'DRT-0157' "$build/$3.log")"
  grep -h 'DRT-0199' "$build/$3.log" | awk '{printf "%s ", $NF}'
  echo
  grep -q "PROBE unrouted multi-pin nets 0" "$build/$3.log"
}
run 0 0 all_guides
run 1 0 none_on_routed
run 2 0.3 near_0.3
run 2 1.0 near_1.0
