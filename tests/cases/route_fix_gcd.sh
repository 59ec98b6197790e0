#!/bin/bash
# ============================================================================
# route_fix_gcd.sh: the route-fix stage on the flow scripts' gcd example
# ============================================================================

# Usage, from the project's root: tests/cases/route_fix_gcd.sh FOLDER
# Routes gcd with the flow scripts (or reuses FOLDER's route), writes a
# violation report with one M3 spacing marker between a signal pin and the
# M3 pad of a VDD via stack, as the route stage of run r30 left, and runs
# flow/route_fix.tcl on it. Passes when the pin's cell moved and the router
# ends with no violation.
set -euo pipefail

if [ $# -ne 1 ] || [ -z "${FLOW_HOME:-}" ]; then
  echo "usage: tests/cases/route_fix_gcd.sh FOLDER, with FLOW_HOME set" >&2
  exit 1
fi
dir=$(realpath -m "$1")
mkdir -p "$dir/fix/reports"
base="$dir/results/asap7/gcd/base"
if [ ! -f "$base/5_2_route.odb" ]; then
  make -C "$FLOW_HOME" DESIGN_CONFIG="$FLOW_HOME/designs/asap7/gcd/config.mk" \
    WORK_HOME="$dir" NUM_CORES=3 route > "$dir/gcd.log" 2>&1
fi
ln -sfn "$base/5_2_route.odb" "$dir/fix/5_2_route.odb"

# The first signal pin within 0.25 um east of a VDD M3 pad, and a marker
# in the 15 nm gap at the pad's east edge.
cat > "$dir/fix/find.tcl" <<'TCL'
read_db $::env(FIX_DIR)/5_2_route.odb
set block [ord::get_db_block]
set pads {}
foreach swire [[$block findNet VDD] getSWires] {
  foreach wire [$swire getWires] {
    if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M3"} {
      lappend pads [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
    }
  }
}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    lassign [$iterm getAvgXY] found x y
    foreach pad $pads {
      lassign $pad x1 y1 x2 y2
      if {$x > $x2 && $x - $x2 < 250 && $y > $y1 - 200 && $y < $y2 + 200} {
        puts [format "MARKER %s %s %.4f %.4f %.4f %.4f" [$net getName] [$inst getName] \
          [expr {$x2 / 1000.0}] [expr {$y1 / 1000.0}] [expr {($x2 + 15) / 1000.0}] [expr {$y2 / 1000.0}]]
        exit
      }
    }
  }
}
puts "MARKER none"
TCL
line=$(FIX_DIR="$dir/fix" openroad -no_init -exit -threads 1 "$dir/fix/find.tcl" 2>&1 | grep '^MARKER')
read -r _ net inst x1 y1 x2 y2 <<< "$line"
if [ "$net" = none ]; then
  echo "FAIL: no signal pin beside a VDD pad in gcd"
  exit 1
fi
printf 'violation type: Metal Spacing\n\tsrcs: net:%s net:VDD\n\tbbox = (%s, %s) - (%s, %s) on Layer M3\n' \
  "$net" "$x1" "$y1" "$x2" "$y2" > "$dir/fix/reports/5_2_route_drc.rpt"

FLOW_BUILD="$dir/fix" ROUTE_FIX_ITERATIONS=10 openroad -no_init -exit -threads 2 flow/route_fix.tcl > "$dir/fix/route_fix.log" 2>&1
grep '^route_fix:' "$dir/fix/route_fix.log"
grep -q "^route_fix: $inst (.*) moved" "$dir/fix/route_fix.log" || { echo "FAIL: $inst not moved"; exit 1; }
grep -q '^route_fix: 0 violations left' "$dir/fix/route_fix.log" || { echo "FAIL: violations left"; exit 1; }
echo "pass: $inst moved, no violation left"
