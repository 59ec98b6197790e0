#!/usr/bin/env bash
# ============================================================================
# scan_shift.sh: Icarus shift simulation of a scan-stitched netlist
# ============================================================================

# Usage: scripts/scan_shift.sh NETLIST [WORK_DIR]

set -euo pipefail

netlist=${1:?netlist}
work=${2:-build/scan_sim}
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell

[ -f "$netlist" ] || { echo "SCAN SHIFT FAIL: no netlist $netlist"; exit 1; }
mkdir -p "$work"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# The kit models only the RVT cells, so the LVT and SLVT names are made from
# them. Taps and fillers come from the empty models. Flop and latch outputs
# get 100 ps, because at zero delay a flop behind more clock buffers or
# gates than its neighbour would sample the neighbour's new value.
models=$work/cells.v
: > "$models"
for file in "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_RVT_*.v "$cells"/empty.v; do
  for flavour in R L SL; do
    sed -E -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" \
           -e 's/^(\s*buf) \((QN?), /\1 #0.1 (\2, /' "$file" >> "$models"
  done
done

# ----------------------------------------------------------------------------
# Build and run
# ----------------------------------------------------------------------------

flops=$(grep -cE '^\s*SDFHx[0-9]+_ASAP7_75t_[A-Z]+\s' "$netlist" || true)
echo "netlist $netlist: $flops scan flops"

start=$(date +%s)
iverilog -g2012 -o "$work/scan_shift.vvp" -s scan_shift_tb \
  "$models" macros/*.sv tb/scan_shift_tb.sv "$netlist" > "$work/build.log" 2>&1 ||
  { tail -n 30 "$work/build.log"; echo "SCAN SHIFT FAIL: build"; exit 1; }
built=$(date +%s)
echo "built in $((built - start)) s"

vvp -n "$work/scan_shift.vvp" +flops="$flops" > "$work/run.log" 2>&1 || true
echo "ran in $(($(date +%s) - built)) s"
grep -E '^(chain|shifting|SCAN)' "$work/run.log" || true

# A run passes only on its own PASS line with no FAIL before it.
if grep -q "SCAN SHIFT FAIL" "$work/run.log" || ! grep -qx "SCAN SHIFT PASS" "$work/run.log"; then
  tail -n 5 "$work/run.log"
  echo "SCAN SHIFT FAIL"
  exit 1
fi
