# ============================================================================
# eco_guides.tcl: route of four buffers on gcd with some guides cleared (run r26)
# ============================================================================

# CLEAR=0 keeps every guide, 1 clears those of all routed nets, 2 keeps the
# routed nets within REACH um of the edits (eco_keep_guides_near_edits).
set plat $::env(FLOW_HOME)/platforms/asap7
source flow/load.tcl
read_db $::env(GCD_DB)
read_sdc $::env(GCD_SDC)
source $plat/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -start_incremental
# Edit: a buffer on four load pins of distinct nets
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {$count >= 4} break
  set m [[$inst getMaster] getName]
  if {![string match NAND2* $m] && ![string match NOR2* $m]} continue
  set iterm [$inst findITerm A]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
  set pin [get_pins [$inst getName]/A]
  lassign [$iterm getAvgXY] f x y
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location [list [expr {$x/1000.0}] [expr {$y/1000.0}]] -buffer_name probe_buf_$count -net_name probe_net_$count
  incr count
}
detailed_placement
# release nets of moved cells is skipped: the probe counts only what routes
global_route -end_incremental -allow_congestion
if {$::env(CLEAR) eq "2"} {
  source flow/eco_lib.tcl
  set ::eco_guide_reach $::env(REACH)
  eco_keep_guides_near_edits
}
set kept 0; set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[$net getWire] eq "NULL"} { incr kept } else {
    if {$::env(CLEAR) eq "1"} { $net clearGuides }
    incr cleared
  }
}
puts "PROBE nets without wires $kept, routed nets $cleared (guides cleared: $::env(CLEAR))"
detailed_route -droute_end_iter 10 -verbose 1
puts "PROBE have_detailed_routes [grt::have_detailed_routes]"
set unrouted 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { incr unrouted }
}
puts "PROBE unrouted multi-pin nets $unrouted"
