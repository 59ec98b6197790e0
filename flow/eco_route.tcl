# ============================================================================
# eco_route.tcl: detailed route of the post-route repair's edits
# ============================================================================

# Routes the nets that the repair rounds released on their new guides. The
# router's iterations also work on the violations that the route stage
# left, up to ECO_ITERATIONS.

source [file join [file dirname [info script]] load.tcl]

read_db $build/5_5_eco_groute.odb
read_guides $build/5_5_eco.guide
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route \
  -output_drc           $build/reports/5_5_eco_route_drc.rpt \
  -droute_end_iter      $::env(ECO_ITERATIONS) \
  -drc_report_iter_step 5 \
  -verbose 1
if {![grt::have_detailed_routes]} {
  error "Detailed routing left nets unrouted"
}
report_design_area
write_db $build/5_5_eco_route.odb
