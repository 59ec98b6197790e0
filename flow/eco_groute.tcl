# ============================================================================
# eco_groute.tcl: guides for the nets that the post-route repair released
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_db $build/5_4_eco.odb
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# On a database with detailed routes, the global router routes only the
# nets without wires, around the wires of the others: 3,406 nets after the
# two rounds of run r10. The incremental global route did not serve here:
# in the session of the resizer's edits it had not ended after 28 minutes,
# and on a database read afresh it found no net to route. The edits lie
# among the wires of crowded places, where the grid shows overflow on
# almost no demand, so congestion is allowed and left to the detailed
# router.
global_route \
  -congestion_iterations 30 \
  -allow_congestion \
  -congestion_report_file $build/reports/5_5_eco_congestion.rpt \
  -verbose
write_guides $build/5_5_eco.guide
write_db $build/5_5_eco_groute.odb
