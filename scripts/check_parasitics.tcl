# ============================================================================
# check_parasitics.tcl: parasitics for the project's own database checks
# ============================================================================

# A SPEF given in the environment comes first. A routed database is
# extracted with the platform's rules; the global-route database is
# estimated from the guides that its stage wrote beside it, and any other
# from placement. Returns what was used, for the check's report.
proc load_check_parasitics {} {
  global platform
  if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
    read_spef $::env(SPEF)
    return "SPEF $::env(SPEF)"
  }
  if {[grt::have_detailed_routes]} {
    set spef [file join [file dirname $::env(CHECK_ODB)] check_[pid].spef]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    read_spef $spef
    file delete $spef
    return "extraction with the platform's rules"
  }
  if {[file tail $::env(CHECK_ODB)] eq "5_1_global_route.odb"} {
    set guides [file join [file dirname $::env(CHECK_ODB)] 5_1_route.guide]
    if {![file exists $guides]} {
      error "No guides $guides beside the global-route database"
    }
    read_guides $guides
    estimate_parasitics -global_routing
    return "global routing estimate from its guides"
  }
  estimate_parasitics -placement
  return "placement estimate"
}
