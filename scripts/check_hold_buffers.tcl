# ============================================================================
# check_hold_buffers.tcl: hold buffer area by path class
# ============================================================================

# Usage: CHECK_ODB=build/flow/6_final.odb openroad -exit scripts/check_hold_buffers.tcl
#        (FLOW_BUILD, FLOW_HOME and SIGNOFF_SDC_TCL set as for the flow,
#        SPEF optional)

set limit_pct 10.0
set classes   {crossing macro scan port other}

foreach name {CHECK_ODB FLOW_BUILD FLOW_HOME SIGNOFF_SDC_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_hold_buffers: FAIL, $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHECK_ODB)]} {
  puts "check_hold_buffers: FAIL, cannot read $::env(CHECK_ODB)"
  exit 1
}

source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] check_parasitics.tcl]
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

proc area_um2 {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

# ----------------------------------------------------------------------------
# Hold cells and cell area
# ----------------------------------------------------------------------------

# repair_timing names its hold buffers holdN, and the flow frees the HB
# delay cells for hold repair alone, so either mark makes a hold cell.
set cell_area 0.0
set hold_cells {}
set clock_tree 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $cell]} continue
  set cell_area [expr {$cell_area + [area_um2 $master]}]
  if {[string match HB* $cell] || ([regexp {(^|[./])hold\d+$} [$inst getName]] && [regexp {^(BUF|HB|CKBUF)} $cell])} {
    dict set hold_cells $inst 1
  }
  if {!$clock_tree && [regexp {^(BUF|INV|CKINV|CKBUF)} $cell]} {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {[[$load getMTerm] getSigType] eq "CLOCK" && ![[[$load getInst] getMaster] isBlock]} {
          set clock_tree 1
        }
      }
    }
  }
}

if {$cell_area == 0} {
  puts "check_hold_buffers: FAIL, no standard cells in $::env(CHECK_ODB)"
  exit 1
}

# ----------------------------------------------------------------------------
# Sinks of every hold cell
# ----------------------------------------------------------------------------

# The output of each hold cell is followed through further hold cells to the
# first pins that are no hold cell, or to an output port.
proc sinks_of {inst} {
  global hold_cells sink_memo
  if {[info exists sink_memo($inst)]} {
    return $sink_memo($inst)
  }
  set found {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set next [$load getInst]
      if {[dict exists $hold_cells $next]} {
        lappend found {*}[sinks_of $next]
      } else {
        lappend found [$next getName]/[[$load getMTerm] getName]
      }
    }
    foreach port [$net getBTerms] {
      if {[$port getIoType] in {OUTPUT INOUT}} {
        lappend found [$port getName]
      }
    }
  }
  set sink_memo($inst) [lsort -unique $found]
  return $sink_memo($inst)
}

# ----------------------------------------------------------------------------
# Timing for the crossing and port classes
# ----------------------------------------------------------------------------

set parasitics "no timing needed"
if {[dict size $hold_cells] > 0} {
  set ::clock_tree_built 1
  read_sdc [file join [file dirname [info script]] .. constraints func.sdc]
  set_propagated_clock [all_clocks]
  set_flow_rc
  set parasitics [load_check_parasitics]
}

# Class of one sink, from its kind or from the worst hold path that ends
# there: {class slack}.
proc classify {sink} {
  global block class_memo
  if {[info exists class_memo($sink)]} {
    return $class_memo($sink)
  }
  set class other
  set slack 1e30
  if {[string first / $sink] < 0} {
    set class port
  } else {
    set pin [get_pins $sink]
    set inst [$block findInst [file dirname $sink]]
    if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
      set class macro
    } elseif {[file tail $sink] eq "SI"} {
      set class scan
    }
    set worst ""
    foreach path [find_timing_paths -path_delay min -to $pin -group_path_count 1 -endpoint_path_count 1] {
      if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
        set worst $path
      }
    }
    if {$worst ne ""} {
      set slack [get_property $worst slack]
      if {$class eq "other"} {
        set start [get_full_name [get_property $worst startpoint]]
        set start_clock [get_property $worst startpoint_clock]
        set end_clock [get_property $worst endpoint_clock]
        if {[string first / $start] < 0} {
          set class port
        } elseif {$start_clock ne "" && $end_clock ne "" && [get_name $start_clock] ne [get_name $end_clock]} {
          set class crossing
        }
      }
    }
  }
  set class_memo($sink) [list $class $slack]
  return $class_memo($sink)
}

# ----------------------------------------------------------------------------
# Area by class
# ----------------------------------------------------------------------------

# A hold cell that serves several sinks takes the class of the sink with the
# least hold slack.
set areas {}
set counts {}
foreach class $classes {
  dict set areas $class 0.0
  dict set counts $class 0
}
set masters {}
dict for {inst flag} $hold_cells {
  set best ""
  foreach sink [sinks_of $inst] {
    set result [classify $sink]
    if {$best eq "" || [lindex $result 1] < [lindex $best 1]} {
      set best $result
    }
  }
  set class [expr {$best eq "" ? "other" : [lindex $best 0]}]
  set master [$inst getMaster]
  dict set areas $class [expr {[dict get $areas $class] + [area_um2 $master]}]
  dict incr counts $class
  dict incr masters [$master getName]
}

# ----------------------------------------------------------------------------
# Report and verdict
# ----------------------------------------------------------------------------

set total 0.0
puts "database   $::env(CHECK_ODB), func mode, $parasitics"
puts [format "standard-cell area %.1f um2, hold cells %d" $cell_area [dict size $hold_cells]]
dict for {master count} $masters {
  puts [format "  %-24s %7d" $master $count]
}
puts [format "%-10s %7s %10s %8s" class cells um2 share]
foreach class $classes {
  set area [dict get $areas $class]
  set total [expr {$total + $area}]
  puts [format "%-10s %7d %10.2f %7.2f%%" $class [dict get $counts $class] $area [expr {100.0 * $area / $cell_area}]]
}
set share [expr {100.0 * $total / $cell_area}]
puts [format "%-10s %7d %10.2f %7.2f%%" total [dict size $hold_cells] $total $share]

# Hold repair follows the clock tree, so on a database without a tree the
# figures above mean nothing.
if {!$clock_tree} {
  puts "check_hold_buffers: FAIL, $::env(CHECK_ODB) has no clock tree, so hold repair has not run"
  exit 1
}
if {$share >= $limit_pct} {
  puts [format "check_hold_buffers: FAIL, hold cells are %.2f%% of standard-cell area, limit %.0f%%" $share $limit_pct]
  exit 1
}
puts [format "check_hold_buffers: PASS, hold cells are %.2f%% of standard-cell area, limit %.0f%%" $share $limit_pct]
