# ============================================================================
# eco_route.tcl: route of the post-route repair's edits
# ============================================================================

# Gives the nets that the repair rounds released new guides and routes them.
# The router's iterations also work on the violations that the route stage
# left, up to ECO_ITERATIONS.

source [file join [file dirname [info script]] load.tcl]

read_db $build/5_4_eco.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

# On a database with detailed routes, the global router routes only the
# nets without wires, around the wires of the others; some 2,700 nets after
# the two rounds of run r10. The incremental global route did not serve
# here: in the session of the resizer's edits it had not ended after 30
# minutes, and on a database read afresh it found no net to route. The
# edits lie among the wires of crowded places, where the grid shows
# overflow on almost no demand (8,098 on 2% usage in r10), so congestion is
# allowed and left to the detailed router.
global_route \
  -congestion_iterations 30 \
  -allow_congestion \
  -congestion_report_file $build/reports/5_5_eco_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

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
