#!/bin/bash
# ============================================================================
# plan_queue.sh: builds the plan queue case
# ============================================================================

# Usage, from the project's root: tests/cases/plan_queue.sh FOLDER
set -euo pipefail

if [ $# -ne 1 ] || [ -z "${FLOW_HOME:-}" ]; then
  echo "usage: tests/cases/plan_queue.sh FOLDER, with FLOW_HOME set" >&2
  exit 1
fi
build=$(realpath -m "$1")
mkdir -p "$build"

# Synthesis with the block's own settings
make -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$build/orfs" NUM_CORES=2 \
  DESIGN_NAME=plan_queue DESIGN_NICKNAME=plan_queue \
  VERILOG_FILES="$PWD/tests/cases/plan_queue.sv" \
  SDC_FILE="$PWD/tests/cases/plan_queue.sdc" \
  "$build/orfs/results/asap7/plan_queue/base/1_2_yosys.v" > "$build/synth.log" 2>&1 \
  || { tail -n 20 "$build/synth.log"; exit 1; }
cp "$build/orfs/results/asap7/plan_queue/base/1_2_yosys.v" "$build/1_synth.v"

# Database for the sign-off command
CASE_BUILD="$build" openroad -no_init -exit tests/cases/plan_queue.tcl > "$build/odb.log" 2>&1 \
  || { tail -n 20 "$build/odb.log"; exit 1; }
test -s "$build/final.odb"
