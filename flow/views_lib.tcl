# ============================================================================
# views_lib.tcl: kit libraries of one corner for a session
# ============================================================================

set flow_corners {}
source [file join [file dirname [info script]] load.tcl]

# One corner alone (SS, TT or FF), in the kit's releases that the flow
# reads, with the RAMs' typical-only views.
proc read_corner {corner} {
  global platform library_releases macros
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} $library_releases {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
