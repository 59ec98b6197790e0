# ============================================================================
# check_utilization.tcl: core utilization against the outline's 52%
# ============================================================================

# Usage: CHECK_ODB=build/flow/6_final.odb openroad -exit scripts/check_utilization.tcl
#
# The outline was sized for 52%. Growth past that is reported, and the
# check fails above 70%, where routing congestion is expected to set in.

set start_pct 52.0
set limit_pct 70.0

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "check_utilization: FAIL, no readable database in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_utilization: FAIL, $::env(CHECK_ODB) holds no block"
  exit 1
}

proc area_um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# ----------------------------------------------------------------------------
# Areas
# ----------------------------------------------------------------------------

# Fill and decap (CORE SPACER in this kit) only occupy free sites, so they
# are left out.
set areas {cells 0.0 macros 0.0 taps 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master getType] eq "CORE_SPACER" || [regexp {^(FILLER|DECAP)} $name]} continue
  if {[$master isBlock]} {
    set kind macros
  } elseif {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* $name]} {
    set kind taps
  } else {
    set kind cells
  }
  dict set areas $kind [expr {[dict get $areas $kind] + [area_um2 $master]}]
}

set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
if {$core_area <= 0 || [dict get $areas cells] == 0} {
  puts "check_utilization: FAIL, no core area or no cells in $::env(CHECK_ODB)"
  exit 1
}

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------

set used [expr {[dict get $areas cells] + [dict get $areas macros] + [dict get $areas taps]}]
set utilization [expr {100.0 * $used / $core_area}]
set growth [expr {$utilization - $start_pct}]

puts "database   $::env(CHECK_ODB)"
puts [format "%-12s %12s %8s" part um2 core]
dict for {kind area} $areas {
  puts [format "%-12s %12.1f %7.2f%%" $kind $area [expr {100.0 * $area / $core_area}]]
}
puts [format "%-12s %12.1f %7.2f%%" used $used $utilization]
puts [format "%-12s %12.1f" core $core_area]
puts [format "utilization %.2f%%, start %.0f%%, growth %+.2f points" $utilization $start_pct $growth]

if {$utilization > $limit_pct} {
  puts [format "check_utilization: FAIL, %.2f%% is over %.0f%%" $utilization $limit_pct]
  exit 1
}
puts [format "check_utilization: PASS, %.2f%% (%+.2f points on %.0f%%), limit %.0f%%" \
        $utilization $growth $start_pct $limit_pct]
