# ============================================================================
# check_hold_buffers.tcl: hold buffers by path class, with their slack
# ============================================================================

# Usage: CHECK_ODB=build/flow/6_final.odb openroad -exit scripts/check_hold_buffers.tcl
#        (FLOW_BUILD, FLOW_HOME and SIGNOFF_SDC_TCL set as for the flow,
#        SPEF optional)

set limit_pct 10.0
set classes   {crossing macro scan port other}
set scenes    {func_SS func_TT func_FF shift_SS shift_TT shift_FF}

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

# ----------------------------------------------------------------------------
# Every mode and corner
# ----------------------------------------------------------------------------

# Each mode and corner is timed in a session of its own, since neither the
# case analysis nor the referenced port delays of one mode can be undone,
# and sign-off times one corner at a time. The session of func mode at SS
# also classifies the hold cells and measures their area.
if {![info exists ::env(CHECK_SCENE)]} {
  set failed 0
  set slack {}
  set class_of {}
  set masters {}
  foreach scene $scenes {
    set ::env(CHECK_SCENE) $scene
    set status [catch {exec [info nameofexecutable] -no_init -exit -threads [ord::thread_count] \
                         [info script] 2>@1} output]
    set done 0
    foreach line [split $output "\n"] {
      switch -regexp -- $line {
        {^hold_slack } { dict set slack $scene [lindex $line 1] [lindex $line 2] }
        {^hold_class } { dict set class_of [lindex $line 1] [lrange $line 2 3] }
        {^hold_total } { lassign [lrange $line 1 end] cell_area clock_tree parasitics }
        {^hold_master } { dict set masters [lindex $line 1] [lindex $line 2] }
        {^hold_done$} { set done 1 }
        {^check_hold_buffers: FAIL} { puts $line }
      }
    }
    if {$status != 0 || !$done} {
      puts [join [lrange [split $output "\n"] end-20 end] "\n"]
      puts "check_hold_buffers: FAIL, the session of $scene did not finish"
      incr failed
    }
  }
  if {$failed > 0 || ![info exists cell_area]} {
    puts "check_hold_buffers: FAIL, $failed of [llength $scenes] sessions failed"
    exit 1
  }

  # Count, area and share of each class, and the worst hold slack of the
  # paths through its cells in every mode and corner.
  foreach class $classes {
    dict set count $class 0
    dict set area $class 0.0
    foreach scene $scenes {
      dict set worst $class $scene INF
    }
  }
  dict for {inst entry} $class_of {
    lassign $entry class cell_um2
    dict incr count $class
    dict set area $class [expr {[dict get $area $class] + $cell_um2}]
    foreach scene $scenes {
      if {![dict exists $slack $scene $inst]} {
        puts "check_hold_buffers: FAIL, no slack of $inst in $scene"
        exit 1
      }
      set value [dict get $slack $scene $inst]
      set now [dict get $worst $class $scene]
      if {$value ne "INF" && ($now eq "INF" || $value < $now)} {
        dict set worst $class $scene $value
      }
    }
  }

  puts "Hold buffers by path class, written by scripts/check_hold_buffers.tcl"
  puts "database   $::env(CHECK_ODB), $parasitics"
  puts [format "standard-cell area %.1f um2, hold cells %d" $cell_area [dict size $class_of]]
  dict for {master number} $masters {
    puts [format "  %-24s %7d" $master $number]
  }
  puts ""
  puts "Worst hold slack (ps) of the paths through each class's cells; INF where none is timed."
  set heading [format "%-9s %6s %9s %7s" class cells um2 share]
  foreach scene $scenes {
    append heading [format " %9s" [string map {_ " "} $scene]]
  }
  puts $heading
  set total_area 0.0
  foreach class $classes {
    set class_area [dict get $area $class]
    set total_area [expr {$total_area + $class_area}]
    set row [format "%-9s %6d %9.2f %6.2f%%" $class [dict get $count $class] $class_area \
               [expr {100.0 * $class_area / $cell_area}]]
    foreach scene $scenes {
      set value [dict get $worst $class $scene]
      if {$value eq "INF"} {
        append row [format " %9s" INF]
      } else {
        append row [format " %9.1f" $value]
      }
    }
    puts $row
  }
  set share [expr {100.0 * $total_area / $cell_area}]
  puts [format "%-9s %6d %9.2f %6.2f%%" total [dict size $class_of] $total_area $share]

  # Hold repair follows the clock tree, so on a database without a tree the
  # figures above mean nothing. The slacks are reported for the record;
  # sign-off judges hold.
  if {!$clock_tree} {
    puts "check_hold_buffers: FAIL, $::env(CHECK_ODB) has no clock tree, so hold repair has not run"
    exit 1
  }
  if {$share >= $limit_pct} {
    puts [format "check_hold_buffers: FAIL, hold cells are %.2f%% of standard-cell area, limit %.0f%%" $share $limit_pct]
    exit 1
  }
  puts [format "check_hold_buffers: PASS, hold cells are %.2f%% of standard-cell area, limit %.0f%%" $share $limit_pct]
  exit 0
}

set scene $::env(CHECK_SCENE)
if {$scene ni $scenes} {
  puts "check_hold_buffers: FAIL, unknown mode and corner $scene"
  exit 1
}
lassign [split $scene _] mode corner

# ----------------------------------------------------------------------------
# Views and parasitics
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] .. flow views_lib.tcl]
source [file join [file dirname [info script]] check_parasitics.tcl]
read_corner $corner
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
# Timing of the mode at the corner
# ----------------------------------------------------------------------------

set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
set_propagated_clock [all_clocks]
set_flow_rc

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so in shift mode every register behind a gate would go
# untimed, while sign-off times them. scan_en is freed after the shift
# constraints, as the flow's shift-mode repair does.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}
set parasitics [load_check_parasitics]

# The worst hold slack of the paths through each hold cell is the slack at
# its output.
foreach inst [dict keys $hold_cells] {
  set slack INF
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    set value [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_min]
    if {[string is double -strict $value] && abs($value) < 1e6 && ($slack eq "INF" || $value < $slack)} {
      set slack [format %.2f $value]
    }
  }
  puts "hold_slack [$inst getName] $slack"
}

if {$scene ne "func_SS"} {
  puts "hold_done"
  exit 0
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

# Class of one sink, from its kind or from the worst hold path that ends
# there in func mode at SS: {class slack}.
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
# Class of every hold cell
# ----------------------------------------------------------------------------

# A hold cell that serves several sinks takes the class of the sink with the
# least hold slack.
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
  puts [format "hold_class %s %s %.4f" [$inst getName] $class [area_um2 $master]]
  dict incr masters [$master getName]
}
dict for {master number} $masters {
  puts "hold_master $master $number"
}
puts "hold_total $cell_area $clock_tree [list "func mode classes at SS, $parasitics"]"
puts "hold_done"
