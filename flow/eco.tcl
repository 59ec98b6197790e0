# ============================================================================
# eco.tcl: post-route repair in functional mode
# ============================================================================

# Reads the routed database of the shift-mode hold round and repairs slew,
# capacitance, setup and hold at both flow corners on its extracted
# parasitics, then routes the nets that the edits touched and those that
# the clock trunk rule left too close to its wires.

set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_clearance.tcl]

# scan_en stays free, as in every stage from the clock tree on (see
# func.sdc).
set flow_scan_free 1
read_db $build/5_3_eco_shift.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
eco_begin $build/5_3_eco_shift.spef
eco_report "functional mode, before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Pin swaps and buffer removal would change a locked cell's connections
# under its wires, so neither is used; gate cloning adds cells in crowded
# places for little gain here.
set snapshot [eco_snapshot]
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 75
eco_mend_slew BUFx12f_ASAP7_75t_R
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -max_utilization 75 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
eco_mend_hold HB4xp67_ASAP7_75t_R
eco_legalise_and_release $snapshot
eco_report "functional mode, after repair (edited nets unrouted)"
# The wide-wire rule's clearance (flow/rule_clearance.py, run by make on
# the round's input database before the round): the released nets keep
# their guides, and the detailed router routes them with the edits.
eco_apply_clearance $build/reports/5_4_eco_clearance.txt
eco_route 5_4_eco
write_db $build/5_4_eco.odb
