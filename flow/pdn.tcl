# ============================================================================
# pdn.tcl: power grid for mainsheet_idb
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M8 and M9 carry no signals, so they take 67% of their area as a mesh of
# 2.0 um straps at the wide-wire spacing of 1.0 um. M5 straps stand at
# 10.8 um, so that the M2 to M5 via stacks, which block M3 and M4 tracks,
# are half as many as at 5.4 um. M6 and M7 stand at 5.4 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.216 -pitch 10.800 -offset 2.400
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.288 -pitch 5.400 -offset 2.400
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.288 -pitch 5.400 -offset 2.400
add_pdn_stripe -grid core -layer M8 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 1.000
add_pdn_stripe -grid core -layer M9 -width 2.000 -spacing 1.000 -pitch 6.000 -offset 1.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the deck above M6: V6 cuts need the
# 0.078 pitch for their spacing, and V8 arrays the 0.114 pitch for the GDS
# wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# RAMs
# ----------------------------------------------------------------------------

# Every RAM supply pin is a set of M4 bars across the macro. M5 straps cross
# the bars from 0.3 um inside one end to 0.3 um inside the other, so that
# every bar of both nets is tied at both ends, and M6 straps join them to
# the core's M7. The reassembly state RAM draws the densest current, so its
# straps stand at half the pitch and it has M7 straps of its own.
proc strap_pitch {length target} {
  set span [expr {$length - 2 * 0.300 - 0.432}]
  set count [expr {int(ceil($span / $target))}]
  return [expr {floor(1000.0 * $span / $count) / 1000.0}]
}

set rams {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    dict set rams [$master getName] [list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]]
  }
}

dict for {master size} $rams {
  lassign $size width height
  set target [expr {$width * $height < 100.0 ? 2.7 : 5.4}]
  set across [strap_pitch $width $target]
  set along [strap_pitch $height $target]
  define_pdn_grid -name $master -voltage_domains CORE -macro -cells $master -halo {0.5 0.5 0.5 0.5}
  add_pdn_stripe -grid $master -layer M5 -width 0.216 -spacing 0.216 -pitch $across -offset 0.300
  add_pdn_stripe -grid $master -layer M6 -width 0.288 -spacing 0.144 -pitch $along -offset 0.300
  if {$target < 5.4} {
    add_pdn_stripe -grid $master -layer M7 -width 0.288 -spacing 0.144 -pitch $across -offset 0.300
    add_pdn_connect -grid $master -layers {M7 M8}
  }
  add_pdn_connect -grid $master -layers {M4 M5}
  add_pdn_connect -grid $master -layers {M5 M6}
  add_pdn_connect -grid $master -layers {M6 M7} -cut_pitch 0.078
}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops any drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells are not placed yet, so only the grid and the macros are checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/3_pdn.odb
