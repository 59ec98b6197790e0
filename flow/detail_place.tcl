# ============================================================================
# detail_place.tcl: repair and legal placement of mainsheet_idb
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/4_2_global_place.odb
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Clock nets wait for the tree, and the ports keep their own buffers.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L
repair_design -slew_margin 20 -cap_margin 20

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
