# ============================================================================
# detail_route.tcl: detailed routing and antenna check
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/5_1_global_route.odb
read_guides $build/5_1_route.guide
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route \
  -output_drc           $build/reports/5_2_route_drc.rpt \
  -droute_end_iter      $::env(ROUTE_ITERATIONS) \
  -drc_report_iter_step 5 \
  -verbose 1

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# The kit's technology LEF carries no antenna rules, so the check is run for
# the record and finds nothing to repair.
check_antennas -report_file $build/reports/5_2_antennas.rpt

if {![grt::have_detailed_routes]} {
  error "Detailed routing left nets unrouted"
}
report_design_area
write_db $build/5_2_route.odb
