# ============================================================================
# eco.tcl: post-route repair in functional mode
# ============================================================================

# Reads a routed database (ECO_IN: the route-fix stage's for the first
# functional round, the first functional round's for the second)
# and repairs slew, capacitance, setup and hold at both flow corners on its
# extracted parasitics, then routes the nets that the edits touched and
# those that the clock trunk rule left too close to its wires, and writes
# ECO_OUT.
#
# The repair times the nets that it adds or splits on the placement
# estimate until they are routed, and the router may take them longer (run
# r35: a new long-wire buffer's net routed 236.7 um), so the second round
# repairs what the first round's routes left, on their extracted
# parasitics.

set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_clearance.tcl]

# scan_en stays free, as in every stage from the clock tree on (see
# func.sdc).
set flow_scan_free 1
# The database read is ECO_IN's with the wide-wire rule's patches
# (flow/rule_patches.py, run by make), and the parasitics are ECO_IN's.
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $build/${eco_out}_in.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
# The placement estimate first and the SPEF over it: every routed net then
# keeps its extracted parasitics, and the repair's new and split nets get
# the placement estimate instead of none. With the SPEF alone, the gcd
# example's repair_design left 22 drivers unannotated and 6 partly so,
# where this order left the 13 of its unrouted ports (tests/cases/
# eco_estimate.sh); run r35's first round timed its new nets without
# wires (EST-0027) and saw +5.16 ps where the routed result gave -93.7 ps.
estimate_parasitics -placement
eco_begin $build/$eco_in.spef
eco_report "functional mode, before repair"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Pin swaps and buffer removal would change a locked cell's connections
# under its wires, so neither is used; gate cloning adds cells in crowded
# places for little gain here.
# The clock nets keep their wires, and every cell on them (tree buffers,
# clock gates, registers, latches, RAMs) its footprint. A register that the
# first round of run r35 resized to another footprint released all of its
# nets, and the router took clock_leaf_ilkn_12_net (24 registers of
# u_ingress.rx_data) from 33.1 um to 180.9 um: rx_data[85]'s clock came 95
# ps late through the wire, and its hold slack fell to -73.6 ps (func) and
# -129.5 ps (shift) at the slow corner.
set kept_clock [eco_keep_clock_nets]
set snapshot [eco_snapshot]
repair_design -slew_margin 10 -cap_margin 10 -max_utilization 75
eco_mend_slew BUFx12f_ASAP7_75t_R
repair_timing -setup -setup_margin 5 -repair_tns 100 -max_utilization 75 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5 -max_buffer_percent 5 -max_utilization 75 \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
eco_mend_hold HB4xp67_ASAP7_75t_R
eco_free_clock_nets $kept_clock
eco_legalise_and_release $snapshot
eco_report "functional mode, after repair (edited nets unrouted)"
# The wide-wire rule's clearance (flow/rule_clearance.py, run by make on
# the round's input database before the round): the released nets keep
# their guides, and the detailed router routes them with the edits.
eco_apply_clearance $build/reports/${eco_out}_clearance.txt
eco_route $eco_out
write_db $build/$eco_out.odb
