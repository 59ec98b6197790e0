# ============================================================================
# check_parasitics.tcl: parasitics for the project's own database checks
# ============================================================================

# A SPEF given in the environment comes first. A routed database is
# extracted with the platform's rules, a globally routed one estimated from
# its routes, and any other from placement. Returns what was used, for the
# check's report.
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
  if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    return "global routing estimate"
  }
  estimate_parasitics -placement
  return "placement estimate"
}
