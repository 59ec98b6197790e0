# ============================================================================
# route_detours.tcl: nets whose global route leaves their pins' box
# ============================================================================

# Usage: source after a global route, or on a database that holds its guides;
#        report_route_detours REACH_UM LISTED prints the nets whose guides'
#        box reaches more than REACH_UM beyond their pins' box
proc report_route_detours {reach listed} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set counts {SIGNAL 0 CLOCK 0}
  set nets 0
  set worst {}
  foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ne "SIGNAL" && $type ne "CLOCK"} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    incr nets

    # Pins' box
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} {
      continue
    }
    set xs [lsort -integer $xs]
    set ys [lsort -integer $ys]
    set pins [expr {[lindex $xs end] - [lindex $xs 0] + [lindex $ys end] - [lindex $ys 0]}]

    # Guides' box
    set x0 1e12
    set y0 1e12
    set x1 -1e12
    set y1 -1e12
    foreach guide $guides {
      set box [$guide getBox]
      set x0 [expr {min($x0, [$box xMin])}]
      set y0 [expr {min($y0, [$box yMin])}]
      set x1 [expr {max($x1, [$box xMax])}]
      set y1 [expr {max($y1, [$box yMax])}]
    }
    set extra [expr {double($x1 - $x0 + $y1 - $y0 - $pins) / $dbu}]
    if {$extra > $reach} {
      dict incr counts $type
      lappend worst [list $extra [$net getName] $type [llength $xs] [expr {double($pins) / $dbu}]]
    }
  }
  if {$nets == 0} {
    error "report_route_detours: no net has guides"
  }
  puts [format "route detours: %d nets with guides, %d signal and %d clock nets over %.1f um beyond their pins' box" \
          $nets [dict get $counts SIGNAL] [dict get $counts CLOCK] $reach]
  foreach item [lrange [lsort -real -decreasing -index 0 $worst] 0 [expr {$listed - 1}]] {
    lassign $item extra name type pins span
    puts [format "  %-7s %4d pins  box %7.1f um  +%6.1f um  %s" $type $pins $span $extra $name]
  }
  foreach item $worst {
    lassign $item extra name type pins span
    if {$type eq "CLOCK"} {
      puts [format "  clock   %4d pins  box %7.1f um  +%6.1f um  %s" $pins $span $extra $name]
    }
  }
}
