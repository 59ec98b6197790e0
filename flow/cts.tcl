# ============================================================================
# cts.tcl: clock trees and timing repair of mainsheet_idb
# ============================================================================

set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]

# scan_en stays free for hold repair of the shift paths (see func.sdc).
set flow_scan_free 1
read_db $build/4_place.odb
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7

# The global router puts clock wires on M2 to M5 (97% of the clock guides'
# length in run r09), so they are estimated at the mean of those layers.
set_wire_rc -clock -layers {M2 M3 M4 M5}

set block [ord::get_db_block]
set clock_roots {core_clk_root ilkn_clk_root apb_clk_root}

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------

# Synthesis maps each clock mux to an AO21x1, which took 142 ps to drive
# the root buffers. The strongest AO21, in SLVT, serves instead.
foreach root $clock_roots {
  foreach iterm [[$block findNet $root] getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
      regsub {x[0-9p]+_ASAP7_75t_[A-Z]+$} [[$mux getMaster] getName] {x2_ASAP7_75t_SL} stronger
      replace_cell [get_cells [$mux getName]] [lindex [get_lib_cells */$stronger] 0]
      puts "clock mux [$mux getName] on $root is $stronger"
    }
  }
}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# Leaf clusters, clock gate clones and trunk levels are built by location.
# The RAM clock pins are sinks of the register leaves like any flop.
source [file join [file dirname [info script]] clock_tree.tcl]
global_connect
detailed_placement

# ----------------------------------------------------------------------------
# Constraints with the tree
# ----------------------------------------------------------------------------

# Port budgets now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Root balance
# ----------------------------------------------------------------------------

# Each tree's latency is its mean register arrival less the arrival at its
# clock mux, which is the part that both modes share. The shorter trees get
# delay buffers between the mux and the root buffer until they are within
# 10 ps of the longest, so that scan_clk reaches every domain alike in shift
# mode and core_clk and ilkn_clk agree in func mode.
set mux_pins {}
foreach root $clock_roots {
  dict set mux_pins $root [get_full_name [get_pins -of_objects [get_nets $root] -filter "direction == output"]]
}

proc tree_latencies {label} {
  global mux_pins
  set latencies {}
  dict for {root name} $mux_pins {
    set mux_pin [get_pins $name]
    set clock [lindex [get_property $mux_pin clocks] 0]
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins] {
      set arrival [get_property $pin arrival_max_rise]
      if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
        set total [expr {$total + $arrival}]
        incr count
      }
    }
    if {$count == 0} {
      error "No registers timed below $root"
    }
    dict set latencies $root [expr {$total / $count - [get_property $mux_pin arrival_max_rise]}]
  }
  puts "tree latency $label: [join [lmap {root value} $latencies {format {%s %.1f ps} $root $value}] {, }]"
  return $latencies
}

# Each timing update after a clock edit takes a minute or more, so the
# buffers go in by batches sized from the last measured step. insert_buffer
# puts each new buffer at the driver's side of the mux's net. A tree stops
# when one more buffer would not bring it closer to the longest tree.
set delay_cell BUFx4_ASAP7_75t_SL
set latencies [tree_latencies "before balance"]
set longest [tcl::mathfunc::max {*}[dict values $latencies]]
set steps {}
set delays 0
for {set round 0} {$round < 5} {incr round} {
  set added {}
  foreach root $clock_roots {
    set short [expr {$longest - [dict get $latencies $root]}]
    set step [expr {[dict exists $steps $root] ? [dict get $steps $root] : 25.0}]
    set count [expr {int(round($short / $step))}]
    if {$count <= 0} continue
    set mux [sta::sta_to_db_inst [get_cells -of_objects [get_pins [dict get $mux_pins $root]]]]
    lassign [$mux getLocation] x y
    for {set index 0} {$index < $count} {incr index} {
      set net [get_full_name [get_nets -of_objects [get_pins [dict get $mux_pins $root]]]]
      insert_buffer -net $net -buffer_cell $delay_cell -buffer_name clock_delay_$delays \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
      incr delays
    }
    dict set added $root [list $count [dict get $latencies $root]]
  }
  if {[dict size $added] == 0} break
  estimate_parasitics -placement
  set latencies [tree_latencies "after $delays delay buffers"]
  dict for {root entry} $added {
    lassign $entry count before
    dict set steps $root [expr {max(5.0, ([dict get $latencies $root] - $before) / $count)}]
  }
}
detailed_placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
report_clock_latency
report_tns
report_wns
report_worst_slack -min
repair_timing -setup -setup_margin 10 -repair_tns 100 -skip_gate_cloning -max_utilization 75

# Hold repair pads a path at the driver of the net where its margin runs
# short. Where a scan input shares that net with functional loads, run r08
# got chains of three to five HB4xp67 there, about 115 ps each at the slow
# corner, in functional paths (setup -236 ps at global route). A scan input
# that misses hold first gets a delay cell of its own, beside it, so that
# the padding stays on the shift path.
set short_scan_inputs {}
foreach path [find_timing_paths -path_delay min -slack_max 15 -group_path_count 200000 -endpoint_path_count 1] {
  set pin [get_property $path endpoint]
  if {[string match */SI [get_full_name $pin]]} {
    lappend short_scan_inputs [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  }
}
set scan_delay_master [[ord::get_db] findMaster HB1xp67_ASAP7_75t_R]
set scan_delays 0
foreach inst $short_scan_inputs {
  set si [$inst findITerm SI]
  set net [$si getNet]
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] <= 2} {
    continue
  }
  lassign [$si getAvgXY] found x y
  set name scan_delay_$scan_delays
  incr scan_delays
  set cell [odb::dbInst_create $block $scan_delay_master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $si disconnect
  [$cell findITerm A] connect $net
  [$cell findITerm Y] connect $branch
  $si connect $branch
  $cell setLocation [expr {int($x)}] [expr {int($y)}]
  $cell setPlacementStatus PLACED
}
puts "Scan inputs short of hold: [llength $short_scan_inputs], given a delay cell of their own: $scan_delays"
global_connect
detailed_placement
estimate_parasitics -placement

# The HB delay cells are freed for hold repair alone, which pads the scan
# and crossing paths at the fast corner.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 15 -max_buffer_percent 20 -max_utilization 75
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
write_db $build/5_cts.odb
