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
write_guides $build/5_5_eco_all.guide

# write_guides writes a guide for every net, the routed ones included, and
# the detailed router routes every net that has a guide again over its
# own wires: on run r18 that gave 2.9 million violations and 34 GB at 40%
# of the first iteration, as run r10's route of the edits grew. Only the
# nets without wires keep their guides.
set unrouted [dict create]
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] eq "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set unrouted [$net getName] 1
  }
}
set source [open $build/5_5_eco_all.guide]
set target [open $build/5_5_eco.guide w]
set kept 0
while {[gets $source line] >= 0} {
  set name $line
  if {[gets $source line] < 0 || $line ne "("} {
    error "Guide file: no guide after net $name"
  }
  set body {}
  while {[gets $source line] >= 0 && $line ne ")"} {
    lappend body $line
  }
  if {[dict exists $unrouted $name]} {
    puts $target $name
    puts $target "("
    puts $target [join $body "\n"]
    puts $target ")"
    incr kept
  }
}
close $source
close $target
file delete $build/5_5_eco_all.guide
puts "ECO: guides kept for $kept of [dict size $unrouted] nets without wires"
if {$kept == 0} {
  error "No guide written for the nets without wires"
}
write_db $build/5_5_eco_groute.odb
