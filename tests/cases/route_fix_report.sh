#!/bin/bash
# ============================================================================
# route_fix_report.sh: the route-fix stage's readers of the router's output
# ============================================================================

# Usage, from the project's root: tests/cases/route_fix_report.sh FOLDER
# A report in the router's form gives its markers; a line of another form, a
# marker without a box and a missing report each stop the reader. A log
# with DRT-1231 lines gives their pins (flow/route_unreached.sh); a log
# without one, a DRT-1231 line of another form and a missing log each give
# a failing exit. Prints one line a case and exits non-zero if any case
# comes out otherwise.
set -uo pipefail

if [ $# -ne 1 ]; then
  echo "usage: tests/cases/route_fix_report.sh FOLDER" >&2
  exit 1
fi
dir=$(realpath -m "$1")
mkdir -p "$dir"

printf 'violation type: Metal Spacing\n\tsrcs: net:_027175_ net:VDD\n\tbbox = (48.0780, 217.3330) - (48.0930, 217.3670) on Layer M3\nviolation type: Lef58EolKeepOut\n\tsrcs: net:net984 net:net9008\n\tbbox = (47.2610, 218.5440) - (47.2930, 218.5440) on Layer M4\n' > "$dir/good.rpt"
printf 'violation type: Metal Spacing\n\tsrcs: net:VSS net:net9222\n\tbox (47.6460, 221.9230) on M3\n' > "$dir/bad_line.rpt"
printf 'violation type: Metal Spacing\n\tsrcs: net:VSS net:net9222\n' > "$dir/no_box.rpt"

failed=0
expect() {
  local name=$1 want=$2 report=$3
  local got
  got=$(tclsh <<TCL 2>&1
source flow/route_fix_lib.tcl
if {[catch {route_fix_read_markers $report} markers]} {
  puts "error: \$markers"
} else {
  puts "markers [llength \$markers]"
  foreach m \$markers { puts "  [dict get \$m layer] [dict get \$m box] [dict get \$m nets]" }
}
TCL
)
  if [[ "$got" == $want* ]]; then
    echo "pass: $name (${got%%$'\n'*})"
  else
    echo "FAIL: $name, wanted '$want', got: $got"
    failed=1
  fi
}
expect "two markers read" "markers 2" "$dir/good.rpt"
expect "unread line stops" "error: route_fix: $dir/bad_line.rpt line 3: unread line" "$dir/bad_line.rpt"
expect "marker without a box stops" "error: route_fix: $dir/no_box.rpt: last marker without a box" "$dir/no_box.rpt"
expect "missing report stops" "error: route_fix: violation report $dir/missing.rpt not found" "$dir/missing.rpt"

# Pins without an access point, from a router log.
printf '[INFO DRT-0195] Start 0th optimization iteration.\n[ERROR DRT-1231] Pin u_ingress.align_data\\[114\\]$_DFF_P_/SE does not have access point\n[ERROR DRT-1231] Pin hold9222/A does not have access point\n[ERROR DRT-1231] Pin hold9222/A does not have access point\nError: route_fix.tcl, 59 DRT-1231\n' > "$dir/unreached.log"
printf '[INFO DRT-0195] Start 0th optimization iteration.\nError: route_fix.tcl, 52 DRT-0073\n' > "$dir/other.log"
printf '[ERROR DRT-1231] Pin without a name\n' > "$dir/odd.log"
unreached() {
  local name=$1 want_rc=$2 want_out=$3 log=$4
  local out rc
  out=$(flow/route_unreached.sh "$log" 2>&1)
  rc=$?
  # A wanted text with a * is a pattern, any other is taken as it stands.
  local match=0
  if [[ "$want_out" == *'*'* ]]; then
    [[ "$out" == $want_out ]] && match=1
  else
    [ "$out" = "$want_out" ] && match=1
  fi
  if [ "$rc" -eq "$want_rc" ] && [ "$match" -eq 1 ]; then
    echo "pass: $name (exit $rc)"
  else
    echo "FAIL: $name, wanted exit $want_rc and '$want_out', got exit $rc: $out"
    failed=1
  fi
}
unreached "DRT-1231 pins read once each" 0 $'hold9222/A\nu_ingress.align_data\\[114\\]$_DFF_P_/SE' "$dir/unreached.log"
unreached "log without DRT-1231 fails" 1 "" "$dir/other.log"
unreached "unread DRT-1231 line stops" 3 "route_unreached: unread line: *" "$dir/odd.log"
unreached "missing log stops" 2 "route_unreached: log * not readable" "$dir/missing.log"
exit $failed
