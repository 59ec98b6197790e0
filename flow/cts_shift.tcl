# ============================================================================
# cts_shift.tcl: timing repair in scan shift mode after the clock trees
# ============================================================================

# The other stages time functional mode only, with scan_en free so that
# the shift paths between neighbouring flops get hold repair at the
# functional clocks. In shift mode every tree runs from scan_clk, whose
# arrivals differ from the functional ones (run r18: ilkn_clk insertion
# 444.6 ps in shift against 401.7 ps in functional mode at SS), and the
# ports take the shift constraints' budgets. Run r18 met functional hold at
# sign-off but missed shift hold by 69.7 ps at SS on up to 446 endpoints
# (ilkn_rx_data inputs into u_ingress.rx_data), which only the post-route
# round repaired, and its route failed. This round repairs shift mode on
# the placement estimate, before the global route, so that the route takes
# its buffers with the rest; the global route stage then repairs
# functional setup with them in place.

set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

read_db $build/5_cts.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so with scan_en at its shift-mode value every register behind
# a gate would go untimed here, while sign-off times them (see
# eco_shift.tcl).
unset_case_analysis [get_ports scan_en]
set_flow_rc
set_wire_rc -clock -layers {M2 M3 M4 M5}
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

estimate_parasitics -placement
puts "== shift mode, before repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min

# The hold margin is the clock stage's, for the same placement estimate.
unset_dont_use [get_lib_cells */HB*]
repair_timing -setup -setup_margin 10 -skip_gate_cloning -max_utilization 75
repair_timing -hold -hold_margin 15 -max_buffer_percent 10 -max_utilization 75
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
puts "== shift mode, after repair"
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
write_db $build/5_cts_shift.odb
