# ============================================================================
# global_place.tcl: timing-aware global placement of mainsheet_idb
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/4_1_scan.odb
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_flow_dont_use

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals and clocks stay on M1 to M7, since M8 and M9 carry power. M1 holds
# the cell pins, so routing starts on M2.
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -density 0.70 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_tns
report_wns
write_db $build/4_2_global_place.odb
