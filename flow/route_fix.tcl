# ============================================================================
# route_fix.tcl: clears the violations that the detailed route left
# ============================================================================

# Reads the route stage's database and its last violation report. With no
# violation the database passes on unchanged. Otherwise the cells whose
# pins stand beside a supply shape named in a violation move away from it,
# the nets named in the violations lose their wires, and the router
# routes them again with the rest of the die's wires held (see
# route_fix_lib.tcl).

source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] route_fix_lib.tcl]

read_db $build/5_2_route.odb
set markers [route_fix_read_markers $build/reports/5_2_route_drc.rpt]
puts "route_fix: [llength $markers] violations in the route stage's report"
foreach marker $markers {
  puts "route_fix:   [dict get $marker type] on [dict get $marker layer] at [dict get $marker box]: [dict get $marker sources]"
}

if {[llength $markers] > 0} {
  # Same layers and track reserves as the global route stage.
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M4 0.25
  set_global_routing_layer_adjustment M5-M7 0.05
  global_route -start_incremental

  set snapshot [eco_snapshot]
  set moved [route_fix_move_cells $markers]
  puts "route_fix: [llength $moved] cells moved"
  route_fix_legalise $snapshot $moved

  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/5_2_route_fix_congestion.rpt
  route_fix_release_nets $markers
  eco_release_unreached $build/reports/5_2_route_fix_unreached.txt
  # Every net keeps the guide of the incremental global route: clearing
  # the guides of routed nets far from the edits saved no memory (30.8 GB
  # at 30% of the first iteration in run r32, 31.0 GB with every guide in
  # run r33). In both runs the router stopped on the same scan-enable pin
  # far from the edits (DRT-1231); route_attempts.sh runs the stage
  # again with that pin's net released as well.
  # The router computes its access points again, for the moved cells.
  detailed_route \
    -output_drc           $build/reports/5_2_route_fix_drc.rpt \
    -droute_end_iter      $::env(ROUTE_FIX_ITERATIONS) \
    -drc_report_iter_step 5 \
    -verbose 1
  if {![grt::have_detailed_routes]} {
    error "Detailed routing left nets unrouted"
  }
  set left [route_fix_read_markers $build/reports/5_2_route_fix_drc.rpt]
  puts "route_fix: [llength $left] violations left"
} else {
  # The next stage reads the fix stage's report either way.
  file copy -force $build/reports/5_2_route_drc.rpt $build/reports/5_2_route_fix_drc.rpt
}
write_db $build/5_2_route_fix.odb
