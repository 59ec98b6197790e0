# ============================================================================
# detail_place.tcl: repair and legal placement of mainsheet_idb
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/4_2_global_place.odb
read_sdc $::env(FLOW_SDC)

# scan_en stays unbuffered until the chains are stitched, so setup repair
# here works on the functional paths alone. Shift paths run at 10 ns.
set_case_analysis 0 [get_ports scan_en]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Clock nets wait for the tree, and the ports keep their own buffers.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# The nets from the feedthrough's second stage cross the RAM row to the south
# pins, where no buffer can stand. repair_design spends seconds on each of
# them looking for one, so they are left to the stage-2 flops' own drive.
set feedthrough_nets {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match "u_feedthrough.*" [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isOutputSignal] && $net ne "NULL" && ![string match "u_feedthrough.*" [$net getName]]} {
      lappend feedthrough_nets [$net getName]
    }
  }
}
puts "feedthrough output nets held: [llength $feedthrough_nets]"
set_dont_touch [get_nets $feedthrough_nets]

# scan_en reaches every scan flop and clock gate, behind its port buffer. Its
# tree is built with the chains after placement, so repair leaves it alone.
set scan_enable_nets {scan_en}
set port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
foreach load [$port_net getITerms] {
  foreach iterm [[$load getInst] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend scan_enable_nets [[$iterm getNet] getName]
    }
  }
}
puts "scan enable nets held: $scan_enable_nets"
set_dont_touch [get_nets $scan_enable_nets]

repair_design -slew_margin 20 -cap_margin 20
unset_dont_touch [get_nets $feedthrough_nets]
unset_dont_touch [get_nets $scan_enable_nets]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 10 -max_passes 200
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns
report_wns
write_db $build/4_place.odb
write_def $build/4_place.def
