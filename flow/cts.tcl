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
estimate_parasitics -placement

set block [ord::get_db_block]
set clock_roots {core_clk_root ilkn_clk_root apb_clk_root}

# ----------------------------------------------------------------------------
# Clock muxes
# ----------------------------------------------------------------------------

# Synthesis maps each clock mux to an AO21x1, which took 142 ps to drive
# the root buffers. The strongest AO21 serves instead.
foreach root $clock_roots {
  foreach iterm [[$block findNet $root] getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
      regsub {x[0-9p]+_ASAP7} [[$mux getMaster] getName] {x2_ASAP7} stronger
      replace_cell [get_cells [$mux getName]] [lindex [get_lib_cells */$stronger] 0]
      puts "clock mux [$mux getName] on $root is $stronger"
    }
  }
}

# ----------------------------------------------------------------------------
# RAM clock pins
# ----------------------------------------------------------------------------

# The tree builder would put the twelve RAMs on a macro tree of their own,
# clocked well ahead of the registers. Their pins come off before the tree
# and go onto the register tree afterwards.
set ram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ram_clocks [list $inst [[$pin getNet] getName]]
  $pin disconnect
}
puts "RAM clock pins held off the tree: [llength $ram_clocks]"

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# One tree grows below each clock mux. SLVT buffers keep the insertion
# delay down, and the sink clusters are left to the tool.
clock_tree_synthesis \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
  -root_buf BUFx16f_ASAP7_75t_SL \
  -sink_clustering_enable \
  -repair_clock_nets

# ----------------------------------------------------------------------------
# RAMs onto the register tree
# ----------------------------------------------------------------------------

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# The root of a clock net is the mux output that its chain of buffers hangs
# from, found by walking the drivers upwards.
proc clock_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

# Leaf buffers drive registers directly.
set leaves {}
foreach inst [$block getInsts] {
  if {![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
puts "Leaf clock buffers: [llength $leaves]"

# Each RAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest leaf of its root, so that it sits at the leaves'
# level of the tree and sees the registers' latency.
set leaf_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set branches 0
foreach entry $ram_clocks {
  lassign $entry ram root
  set pin [$ram findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    set feed [[$leaf findITerm A] getNet]
    if {[clock_root $feed] ne $root} {
      continue
    }
    set location [$leaf getLocation]
    set distance [expr {abs([lindex $location 0] - $x) + abs([lindex $location 1] - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $feed
    }
  }
  if {$best eq ""} {
    error "No leaf of $root for [$ram getName]"
  }
  set name clkbuf_ram_$branches
  incr branches
  set buffer [odb::dbInst_create $block $leaf_master $name]
  set branch [odb::dbNet_create $block ${name}_net]
  $branch setSigType CLOCK
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $branch
  $pin connect $branch
  $buffer setLocation [expr {int($x)}] [expr {int($y)}]
  $buffer setPlacementStatus PLACED
  puts [format "%-60s fed from %-36s %6.1f um" [$ram getName] [$best getName] [expr {$best_distance / 1000.0}]]
}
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
# ilkn_clk against core_clk
# ----------------------------------------------------------------------------

# Data crosses between the two related clocks in both directions with only
# the pair's 10 ps of hold uncertainty, so their mean register latencies
# must agree. The tree builder balances each root alone, so the shorter
# tree gets delay buffers at its root until the means are within 10 ps.
proc mean_latency {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    error "No registers on $clock"
  }
  return [expr {$total / $count}]
}

set core_mean [mean_latency core_clk]
set ilkn_mean [mean_latency ilkn_clk]
puts [format "mean latency before balance: core_clk %.1f ps, ilkn_clk %.1f ps" $core_mean $ilkn_mean]
set shorter [expr {$ilkn_mean < $core_mean ? "ilkn_clk_root" : "core_clk_root"}]
set sign [expr {$ilkn_mean < $core_mean ? 1.0 : -1.0}]
set location [[net_driver [$block findNet $shorter]] getLocation]
set x [expr {[lindex $location 0] / 1000.0}]
set y [expr {[lindex $location 1] / 1000.0}]

# Each timing update after a clock edit takes a minute or more, so the
# buffers go in by batches of 60% of the remaining difference at the last
# measured step, then singly. A buffer is never taken out again: the flow's
# buffer removal took clock buffers with it.
set delays 0
set step 20.0
set difference [expr {$sign * ($core_mean - $ilkn_mean)}]
for {set round 0} {$round < 8 && $difference > 10.0} {incr round} {
  set before $difference
  set batch [expr {max(1, int(0.6 * $difference / $step))}]
  for {set index 0} {$index < $batch} {incr index} {
    insert_buffer -net $shorter -buffer_cell BUFx4_ASAP7_75t_SL -buffer_name clkdelay_${shorter}_$delays -location [list $x $y]
    incr delays
  }
  estimate_parasitics -placement
  set core_mean [mean_latency core_clk]
  set ilkn_mean [mean_latency ilkn_clk]
  set difference [expr {$sign * ($core_mean - $ilkn_mean)}]
  set step [expr {max(5.0, ($before - $difference) / $batch)}]
  puts [format "%d delay buffers on %s: core_clk %.1f ps, ilkn_clk %.1f ps" $delays $shorter $core_mean $ilkn_mean]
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
