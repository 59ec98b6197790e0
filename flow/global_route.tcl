# ============================================================================
# global_route.tcl: global routing and repair on its parasitics
# ============================================================================

set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

# scan_en stays free for hold repair of the shift paths (see func.sdc).
set flow_scan_free 1
read_db $build/5_cts_shift.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------

# Signals and clocks stay on M1 to M7 below the M8 and M9 power mesh.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow stops the stage, with its congestion report, before any repair.
file mkdir $build/reports
pin_access
global_route \
  -congestion_iterations 30 \
  -congestion_report_file $build/reports/5_1_congestion.rpt \
  -verbose

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

repair_design -slew_margin 10 -cap_margin 10
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
# Run r18 met setup here (0.0 ps) and missed it by 26.9 ps at sign-off on
# the routed and extracted database (u_reasm_buffer.read_line into rd_tag),
# so the margin covers that difference. Buffer removal is skipped so that
# the shift-mode hold buffers of the stage before stay.
repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -max_utilization 75
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -max_utilization 75
global_route -start_incremental
detailed_placement
global_route -end_incremental

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
write_guides $build/5_1_route.guide
write_db $build/5_1_global_route.odb
