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

# The feedthrough's nets run 90 um or more, and those of its second stage
# cross the RAM row to the south pins, where no buffer can stand.
# repair_design spends seconds on each of them looking for one, so they are
# left to the flops' own drive.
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

# scan_en reaches every scan flop and clock gate. Its tree is built with the
# chains after placement, so repair leaves it alone. buffer_ports skips it,
# because it is held by case analysis here.
set scan_enable_nets {scan_en}
puts "scan enable net held: [llength [[[[ord::get_db_block] findBTerm scan_en] getNet] getITerms]] loads"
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

# Setup repair waits for the clock tree. On this netlist repair_timing
# finished no pass in 10 minutes against 7,115 failing endpoints, and the
# placed paths are read here to guide the RTL instead.
estimate_parasitics -placement
report_design_area
report_tns
report_wns
write_db $build/4_place.odb
write_def $build/4_place.def
