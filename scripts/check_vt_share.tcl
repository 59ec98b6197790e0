# ============================================================================
# check_vt_share.tcl: SLVT share of the standard cells
# ============================================================================

# Usage: CHECK_ODB=build/flow/6_final.odb openroad -exit scripts/check_vt_share.tcl

set limit_pct 32.0

if {![info exists ::env(CHECK_ODB)] || ![file readable $::env(CHECK_ODB)]} {
  puts "check_vt_share: FAIL, no readable database in CHECK_ODB"
  exit 1
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "check_vt_share: FAIL, $::env(CHECK_ODB) holds no block"
  exit 1
}

# ----------------------------------------------------------------------------
# Count by flavour
# ----------------------------------------------------------------------------

# Taps, fill and decap (CORE SPACER in this kit) and the RAMs are no logic
# cells, so they stay out of both counts.
set flavours {L 0 R 0 SL 0 other 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} continue
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    dict incr flavours $flavour
  } else {
    dict incr flavours other
  }
}

if {$cells == 0} {
  puts "check_vt_share: FAIL, no standard cells in $::env(CHECK_ODB)"
  exit 1
}

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------

puts "database   $::env(CHECK_ODB)"
puts [format "%-10s %8s %8s" flavour cells share]
dict for {flavour count} $flavours {
  puts [format "%-10s %8d %7.2f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}
puts [format "%-10s %8d" total $cells]

set share [expr {100.0 * [dict get $flavours SL] / $cells}]
if {$share > $limit_pct} {
  puts [format "check_vt_share: FAIL, SLVT %.2f%% of cells, over %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "check_vt_share: PASS, SLVT %.2f%% of cells, limit %.0f%%" $share $limit_pct]
