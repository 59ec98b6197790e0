#!/bin/bash
# ============================================================================
# unpacked_flag_array.sh: builds the unpacked flag array case
# ============================================================================

# Usage, from the project's root: tests/cases/unpacked_flag_array.sh FOLDER
set -euo pipefail

if [ $# -ne 1 ] || [ -z "${FLOW_HOME:-}" ]; then
  echo "usage: tests/cases/unpacked_flag_array.sh FOLDER, with FLOW_HOME set" >&2
  exit 1
fi
build=$(realpath -m "$1")
mkdir -p "$build"

# Synthesis with the block's own settings
make -C "$FLOW_HOME" DESIGN_CONFIG="$PWD/flow/config.mk" WORK_HOME="$build/orfs" NUM_CORES=2 \
  DESIGN_NAME=unpacked_flag_array DESIGN_NICKNAME=unpacked_flag_array \
  VERILOG_FILES="$PWD/tests/cases/unpacked_flag_array.sv" \
  SDC_FILE="$PWD/tests/cases/unpacked_flag_array.sdc" \
  "$build/orfs/results/asap7/unpacked_flag_array/base/1_2_yosys.v" > "$build/synth.log" 2>&1 \
  || { tail -n 20 "$build/synth.log"; exit 1; }
cp "$build/orfs/results/asap7/unpacked_flag_array/base/1_2_yosys.v" "$build/1_synth.v"

# Database for the sign-off command
CASE_BUILD="$build" openroad -no_init -exit tests/cases/unpacked_flag_array.tcl > "$build/odb.log" 2>&1 \
  || { tail -n 20 "$build/odb.log"; exit 1; }
test -s "$build/final.odb"
