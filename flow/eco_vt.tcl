# ============================================================================
# eco_vt.tcl: threshold swaps on the routed database, last repair stage
# ============================================================================

# Reads the shift round's database (ECO_IN) with its extracted parasitics
# and swaps cells to their SLVT twins, in place, where functional setup or
# slew still misses: each logic cell on the worst path into an endpoint
# below eco_vt_setup_margin at the slow corner, and the driver of each pin
# over its slew limit (see eco_vt_swap for the cells that stay). The twin has the same size and pin shapes (checked for
# each swap), so no cell moves and no wire changes, and the parasitics
# that the swaps are timed on are the final ones. Then any swapped cell on
# a functional hold path below zero at either corner goes back. Writes
# ECO_OUT, and the swaps that stand to reports/ECO_OUT_swaps.txt.
#
# The repair rounds before it time the nets that they add on the placement
# estimate, and their routes come out longer (run r35: the second round
# saw +6.6 ps and its routes gave -34.2 ps of setup on seven endpoints, and
# four of its slew buffers' inputs reached 351 to 358 ps), so misses of a
# few tens of picoseconds and a few slew pins are left after the last
# round; a swap adds no net and so repairs them on exact parasitics.

set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]

set flow_scan_free 1
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $build/$eco_in.odb
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
set_flow_rc
set_flow_dont_use
foreach corner $flow_corners {
  read_spef -corner $corner $build/$eco_in.spef
}
eco_report "functional mode, before threshold swaps"

set eco_vt_setup_margin 5.0
# Sign-off read run r37's input-port paths (ft_in into u_feedthrough.stage1)
# 8 ps worse than this stage did and found no register path short, so the
# paths from input ports get a margin of their own.
set eco_vt_port_margin 15.0
set eco_vt_passes 6
set eco_vt_swapped [dict create]

# The SLVT twin of a master of another flavour, or "" where there is none.
proc eco_vt_twin {master_name} {
  if {![regexp {^(.+)_ASAP7_75t_(L|R)$} $master_name -> base]} {
    return ""
  }
  set twin [[ord::get_db] findMaster ${base}_ASAP7_75t_SL]
  if {$twin eq "NULL"} {
    return ""
  }
  return $twin
}

# True when two masters have the same size and the same pin shapes.
proc eco_vt_same_shapes {a b} {
  if {[$a getWidth] != [$b getWidth] || [$a getHeight] != [$b getHeight]} {
    return 0
  }
  foreach mterm [$a getMTerms] {
    set other [$b findMTerm [$mterm getName]]
    if {$other eq "NULL"} {
      return 0
    }
    set shapes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    set others {}
    foreach mpin [$other getMPins] {
      foreach box [$mpin getGeometry] {
        lappend others [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    if {[lsort $shapes] ne [lsort $others]} {
      return 0
    }
  }
  return 1
}

# Swaps one cell to its twin. Cells that shift-mode hold depends on stay,
# since this stage times the functional mode only: registers (a faster
# clock-to-output shortens the scan path to the next register's SI), the
# HB delay cells that the rounds put in for hold, and any cell that drives
# an SI pin. Clock-network cells and cells without a twin stay too.
# Returns 1 when the cell was swapped.
proc eco_vt_swap {inst} {
  global eco_vt_swapped
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isSequential] || [string match HB* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    if {[$net getSigType] eq "CLOCK"} {
      return 0
    }
    foreach load [$net getITerms] {
      if {[[$load getMTerm] getName] eq "SI"} {
        return 0
      }
    }
  }
  set twin [eco_vt_twin [$master getName]]
  if {$twin eq ""} {
    return 0
  }
  if {![eco_vt_same_shapes $master $twin]} {
    error "eco_vt: [$twin getName] differs from [$master getName] in size or pin shapes"
  }
  dict set eco_vt_swapped [$inst getName] [$master getName]
  replace_cell [get_cells [$inst getName]] [lindex [get_lib_cells */[$twin getName]] 0]
  return 1
}

proc eco_vt_inst_of_pin {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} {
    return ""
  }
  return [$iterm getInst]
}

# ----------------------------------------------------------------------------
# Setup and slew
# ----------------------------------------------------------------------------

# The instances that drive the pins of the paths' points. A path object
# lives only until the next search or netlist change (run r38: a swap
# while the paths of a second search were read stopped the stage in
# OpenSTA's path properties), so each list is read into names first.
proc eco_vt_path_drivers {paths} {
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin direction] ne "output"} {
        continue
      }
      set inst [eco_vt_inst_of_pin $pin]
      if {$inst ne ""} {
        lappend names [$inst getName]
      }
    }
  }
  return $names
}

for {set pass 1} {$pass <= $eco_vt_passes} {incr pass} {
  set count 0
  set paths [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
               -slack_max $eco_vt_setup_margin]
  set endpoints [llength $paths]
  set names [eco_vt_path_drivers $paths]
  set paths [find_timing_paths -from [all_inputs] -path_delay max -group_path_count 5000 \
               -endpoint_path_count 1 -slack_max $eco_vt_port_margin]
  incr endpoints [llength $paths]
  lappend names {*}[eco_vt_path_drivers $paths]
  set paths {}
  set block [ord::get_db_block]
  foreach name [lsort -unique $names] {
    if {![dict exists $eco_vt_swapped $name]} {
      incr count [eco_vt_swap [$block findInst $name]]
    }
  }
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set slew_pins 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr slew_pins
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      continue
    }
    set net [[sta::sta_to_db_pin $pin] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal] && ![dict exists $eco_vt_swapped [$inst getName]]} {
        incr count [eco_vt_swap $inst]
      }
    }
  }
  if {$slew_pins == 0 && [sta::max_slew_violation_count] > 0} {
    error "eco_vt: [sta::max_slew_violation_count] slew violations but none read from the report"
  }
  puts "eco_vt: pass $pass, $endpoints setup endpoints below $eco_vt_setup_margin ps, $slew_pins slew pins, $count cells swapped"
  if {$count == 0} {
    break
  }
}

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------

# A swapped cell on a functional hold path below zero goes back to its
# first master.
set restored 0
set names {}
foreach path [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 -slack_max 0] {
  foreach point [get_property $path points] {
    set inst [eco_vt_inst_of_pin [get_property $point pin]]
    if {$inst ne "" && [dict exists $eco_vt_swapped [$inst getName]]} {
      lappend names [$inst getName]
    }
  }
}
foreach name [lsort -unique $names] {
  set inst [[ord::get_db_block] findInst $name]
  set first [dict get $eco_vt_swapped $name]
  if {[[$inst getMaster] getName] ne $first} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */$first] 0]
    incr restored
  }
}
set kept [expr {[dict size $eco_vt_swapped] - $restored}]
puts "eco_vt: $kept cells swapped to SLVT, $restored swapped back for hold"
eco_report "functional mode, after threshold swaps"
# The swaps that stand, with each cell's first master, for the shift-mode
# check that follows (flow/eco_vt_shift.tcl).
set out [open $build/reports/${eco_out}_swaps.txt w]
dict for {name first} $eco_vt_swapped {
  if {[[[[ord::get_db_block] findInst $name] getMaster] getName] ne $first} {
    puts $out "$name $first"
  }
}
close $out
write_db $build/$eco_out.odb
