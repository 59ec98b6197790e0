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
# M2 to M4 keep a quarter of their tracks back for the detailed router.
# M5 to M7 keep 5%: the first route of run r24 used 26.8%, 21.9% and 10.3%
# of them, and with a quarter held back there as well the route's overflow
# passes sent 1,092 nets more than 20 um round (their guides' box against
# their pins' box) on the RAM row and the west Interlaken band. With 5% on
# the upper three (run r28, same database) 476 nets went round, the wire
# length fell from 1,978,061 to 1,908,621 um and the worst setup slack of
# the first route rose from -199.9 to -87.4 ps.
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.05

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Overflow stops the stage, with its congestion report, before any repair.
file mkdir $build/reports
pin_access
proc route_all {} {
  global build
  global_route \
    -congestion_iterations 30 \
    -congestion_report_file $build/reports/5_1_congestion.rpt \
    -verbose
}
route_all

# ----------------------------------------------------------------------------
# Repair on global route parasitics
# ----------------------------------------------------------------------------

# Cells that the repairs add or move are legalised, and then every net is
# routed again from scratch, so that the nets of the edits take their share
# of the tracks in the same negotiation as the rest. Run r24 rerouted the
# edits alone inside an incremental global route: with 131 mid-net slew
# buffers that spent 77 minutes in its maze router, and bounded it left 155
# gcells over capacity. Without those buffers (runs r25 and r27) the stage
# met setup and hold before its last incremental reroute (+25.1 and +3.5
# ps) and ended at -276.6 and -200.0 ps after it: setup repair had resized
# 54 scan flops, 14 of them u_ingress.rx_data registers, which put their
# clock leaf nets among the edits, and clock_leaf_ilkn_12_net (25 pins in a
# 29.3 um half-perimeter box) came back with 208.6 um of guides, while the
# first full route had kept it inside its box. A full route of the 187,000
# nets takes about 5 minutes here.
proc reroute_edits {} {
  detailed_placement
  route_all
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
