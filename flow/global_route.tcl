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

# Cells that the repairs add or move are legalised, and their nets routed
# again, inside an incremental global route, twice in the stage as in run
# r21. Run r24 put a buffer halfway along each net still over the slew
# limit on the global route's parasitics (131 of them) and rerouted after
# each step: the incremental route then spent 77 minutes in its maze
# router, and with its overflow passes bounded it left 155 gcells over
# capacity and sent the Interlaken capture nets far around (slew 1,345 ps
# at u_ingress.align_data[337], setup -937 ps, hold -76 ps after repair).
# Those buffers and the extra reroutes are gone; the slew margin stays.
# Run r25 then ran repair_design a second time after hold repair (305
# buffers in 188 nets) before the last reroute, which came out at -184.6
# ps setup and -163.9 ps hold, with the ilkn_clk leaf net of the
# u_ingress.rx_data registers routed far round (491.5 ps clock-pin slew at
# TT); that pass is gone too.
proc reroute_edits {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}

estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min

# Slew and capacitance. Run r21 met the slew limit here and missed it on
# 313 pins at sign-off (worst 722 ps against 320 at SS): 101 inputs of
# long-wire buffers, whose wires repair_design judges on its own estimate
# rather than on the global route, and 57 pins of the weak hold buffers of
# the shift-mode round. The margin is 20% (10% in r21).
repair_design -slew_margin 20 -cap_margin 20 -max_utilization 75
reroute_edits

# Run r18 met setup here (0.0 ps) and missed it by 26.9 ps at sign-off on
# the routed and extracted database (u_reasm_buffer.read_line into rd_tag),
# so the margin covers that difference. Buffer removal is skipped so that
# the shift-mode hold buffers of the stage before stay.
repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_gate_cloning -skip_buffer_removal -max_utilization 75
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 10 -max_buffer_percent 20 -max_utilization 75
reroute_edits

report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout
write_guides $build/5_1_route.guide
write_db $build/5_1_global_route.odb
