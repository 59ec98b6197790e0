# ============================================================================
# views_sdc.tcl: signed-off constraints of one mode, resolved
# ============================================================================

# The mode's SDC is read as sign-off reads it, on the extracted database at
# SS, TT and FF, and written out whole: environment.sdc inlined and every
# budget's reference register named, the register nearest the mean clock
# arrival at all three corners.
set flow_corners {}
source [file join [file dirname [info script]] load.tcl]
set views $::env(VIEWS_DIR)
set mode  $::env(VIEWS_MODE)

define_corners SS TT FF
foreach corner {SS TT FF} {
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} $library_releases {
      read_liberty -corner $corner [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    }
  }
  foreach macro $macros {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(VIEWS_ODB)
read_spef $views/mainsheet_idb.spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc -no_timestamp $views/mainsheet_idb_$mode.sdc
