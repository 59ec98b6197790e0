# ============================================================================
# first_route.tcl: the global route stage's first route with given settings
# ============================================================================

# Usage, from the project's root: FIRST_DB=<shift-mode database> FIRST_OUT=DIR
#        FIRST_ADJUST="M2-M7 0.25" FIRST_ARGS="" FLOW_BUILD=DIR
#        FLOW_SDC=constraints/func.sdc openroad -exit tests/cases/first_route.tcl
set flow_corners {slow fast}
source flow/load.tcl
source [file join [file dirname [info script]] route_detours.tcl]

set flow_scan_free 1
read_db $::env(FIRST_DB)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use

# Layers
set_routing_layers -signal M2-M7 -clock M4-M7
foreach {layers adjustment} $::env(FIRST_ADJUST) {
  set_global_routing_layer_adjustment $layers $adjustment
}

# Route
file mkdir $::env(FIRST_OUT)
pin_access
set start [clock seconds]
global_route -congestion_iterations 30 -congestion_report_file $::env(FIRST_OUT)/congestion.rpt \
  -verbose {*}$::env(FIRST_ARGS)
puts "first route: [expr {[clock seconds] - $start}] s"

# Timing and detours
estimate_parasitics -global_routing
report_tns
report_wns
report_worst_slack -min
report_checks -path_delay max -group_path_count 8 -endpoint_path_count 1 -digits 1 -format end
report_checks -path_delay min -group_path_count 8 -endpoint_path_count 1 -digits 1 -format end
report_route_detours 20.0 10
write_guides $::env(FIRST_OUT)/route.guide
write_db $::env(FIRST_OUT)/first_route.odb
