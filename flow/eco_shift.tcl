# ============================================================================
# eco_shift.tcl: post-route hold repair in scan shift mode
# ============================================================================

# In shift mode every tree runs from scan_clk through its clock mux, and the
# core tree's insertion there exceeds the APB tree's by some 260 ps (run
# r09), so paths from APB registers into core registers and RAM inputs miss
# hold at FF. The flow's earlier stages time functional mode only. This
# round, the last of the post-route repair, adds hold buffers under the
# shift constraints and routes them. It reads ECO_IN (the second
# functional round's database, with the clock trunk rule's patches; see
# the Makefile) and writes ECO_OUT.

set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_clearance.tcl]
source [file join [file dirname [info script]] eco_reference.tcl]

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $build/${eco_out}_in.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

set_flow_rc
set_flow_dont_use
# As in flow/eco.tcl: the placement estimate for the new nets, the SPEF
# for the routed ones.
estimate_parasitics -placement
eco_begin $build/$eco_in.spef
# How far the port budgets' reference register lies after the mean with
# the parasitics (flow/eco_reference.tcl), read in the state in which the
# SDC picked it, with scan_en held.
set reference_late [eco_reference_late scan_clk]
# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so with scan_en at its shift-mode value every register behind
# a gate would go untimed here, while sign-off times them. scan_en is freed
# for this round, as the functional stages leave it free: on run r09's
# database the round then finds the APB-to-core paths (held_wdata into
# ctx_wdata, -185.8 ps at SS) that sign-off reports, and which the round
# of run r10 could not see.
unset_case_analysis [get_ports scan_en]
eco_report "shift mode, before repair"

# ----------------------------------------------------------------------------
# Hold repair
# ----------------------------------------------------------------------------

set snapshot [eco_snapshot]
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -max_utilization 75 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
eco_mend_hold HB4xp67_ASAP7_75t_R

# The delay cells sit at the registers and leave long port nets before
# them (run r37: 473.7 ps of slew at SS on ilkn_rx_data[165]), which the
# slew mend splits. The paths from input ports are then padded, after the
# slew mend, whose buffers speed them up, to 10 ps plus the amount by
# which the port budgets' reference register lies after the mean: on the
# route database of commit 9677771 that register lies 18.31 ps after the
# mean at SS and 14.18 ps at FF, and sign-off read -1.94 ps of shift hold
# at FF on ilkn_rx_data[196] on the database that the flow of commit
# bce24b8 builds from an empty folder, whose shift round had padded the
# ports to 20 ps against that register: about 8 ps more than the lateness
# at FF. The 10 ps cover that with the round's 5 ps. The pad is HB1xp67, 11.6 to 22.2 ps at
# FF and 22.5 to 47.8 ps at SS for 5 to 40 ps of input slew (Liberty, least
# load), against 33.8 to 47.9 and 67.1 to 99.5 ps for HB4xp67, since the
# same cells lie on the ports' functional setup paths: the paths from
# ft_in and axi_* inputs have 49.6 and 32.0 ps of setup at SS on that
# route database, and 186 ft_in and 262 axi_* paths there lie below 40 ps
# of shift hold against the late reference.
eco_mend_slew BUFx12f_ASAP7_75t_R shift
set port_starts {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en scan_mode}} {
    lappend port_starts $port
  }
}
set port_margin [expr {10.0 + $reference_late}]
puts [format "shift round: input ports padded to %.2f ps of hold" $port_margin]
eco_mend_hold HB1xp67_ASAP7_75t_R $port_margin $port_starts eco_port_hold
eco_legalise_and_release $snapshot
eco_report "shift mode, after repair (edited nets unrouted)"
eco_apply_clearance $build/reports/${eco_out}_clearance.txt
eco_route $eco_out
write_db $build/$eco_out.odb
