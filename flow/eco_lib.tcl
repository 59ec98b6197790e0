# ============================================================================
# eco_lib.tcl: procedures of the post-route repair stages
# ============================================================================

# A round of post-route repair reads a routed database, times it on
# extracted parasitics, edits the netlist, legalises only the cells that the
# edits added or resized, and takes the wires off every net whose pins
# changed, so that the incremental global route gives those nets new guides
# and the detailed router routes them again. Wires of untouched nets stay.

# ----------------------------------------------------------------------------
# Round
# ----------------------------------------------------------------------------

# A round reads the SPEF that eco_extract.tcl wrote from the same database,
# and holds the global route open around its edits, so that only the nets
# whose wires were taken off get new guides and are routed again.
proc eco_begin {spef} {
  global flow_corners
  foreach corner $flow_corners {
    read_spef -corner $corner $spef
  }
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.25
  global_route -start_incremental
}

# The incremental global route leaves a guide on every net of the die, and
# the detailed router takes each net with a guide as its own to route: on
# run r21's database the route of 156 hold buffers grew with the share of
# the die walked, to 32.1 GB at 30% of its first iteration, as a full route
# does (run r23). The router reads its guides from the database, so the
# guides of routed nets far from the edits are cleared before the route:
# it then routes the released nets and their neighbours and reads the
# other nets' wires as fixed. With every routed net's guide cleared, the
# small design of run r26 kept 4 violations to its tenth iteration, where
# the full set of guides reached 0 at the third, since the router cannot
# move a net without a guide; a routed net keeps its guide where one of its
# guide boxes comes within eco_guide_reach of a released net's guide.
# On the block this saved no memory: the route-fix route of run r32 held
# 30.8 GB at 30% of its first iteration with the far guides cleared, as
# r23's did with all of them, and it stopped on a pin of an unguided net
# far from the edits (DRT-1231). No stage calls the procedure any more;
# tests/cases/eco_guides.sh keeps run r26's cases.
set eco_guide_reach 2.0
proc eco_keep_guides_near_edits {} {
  global eco_guide_reach
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set tile [expr {int(2.0 * $eco_guide_reach * $units)}]
  set reach [expr {int($eco_guide_reach * $units)}]
  set tiles [dict create]
  set released 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] ne "NULL"} {
      continue
    }
    set guides [$net getGuides]
    if {[llength $guides] == 0} {
      continue
    }
    incr released
    foreach guide $guides {
      set box [$guide getBox]
      for {set x [expr {([$box xMin] - $reach) / $tile}]} {$x <= ([$box xMax] + $reach) / $tile} {incr x} {
        for {set y [expr {([$box yMin] - $reach) / $tile}]} {$y <= ([$box yMax] + $reach) / $tile} {incr y} {
          dict set tiles $x,$y 1
        }
      }
    }
  }
  set kept 0
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
      continue
    }
    set near 0
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      for {set x [expr {[$box xMin] / $tile}]} {!$near && $x <= [$box xMax] / $tile} {incr x} {
        for {set y [expr {[$box yMin] / $tile}]} {$y <= [$box yMax] / $tile} {incr y} {
          if {[dict exists $tiles $x,$y]} {
            set near 1
            break
          }
        }
      }
      if {$near} {
        break
      }
    }
    if {$near} {
      incr kept
    } else {
      $net clearGuides
      incr cleared
    }
  }
  puts "ECO: $released released nets to route, guides kept on $kept routed nets near them, cleared on $cleared"
}

# The edits lie among the wires of crowded places, where the grid shows
# overflow on almost no demand, so congestion is allowed and left to the
# detailed router.
proc eco_route {name} {
  global build
  global_route -end_incremental -allow_congestion \
    -congestion_report_file $build/reports/${name}_congestion.rpt
  # Every net keeps its guide, as in the route-fix stage (see route_fix.tcl).
  eco_release_unreached $build/reports/${name}_unreached.txt
  detailed_route \
    -output_drc           $build/reports/${name}_drc.rpt \
    -droute_end_iter      $::env(ECO_ITERATIONS) \
    -drc_report_iter_step 5 \
    -verbose 1
  if {![grt::have_detailed_routes]} {
    error "Detailed routing left nets unrouted"
  }
}

# ----------------------------------------------------------------------------
# Pins without an access point
# ----------------------------------------------------------------------------

# Reads the pins that earlier attempts' routers stopped on (DRT-1231; see
# route_attempts.sh), one instance/pin a line as the router names them,
# and takes the wires off their nets. A missing list is an empty one; a pin
# that is not in the design stops the stage. Returns the count of nets.
proc eco_release_unreached {path} {
  if {![file exists $path]} {
    return 0
  }
  set block [ord::get_db_block]
  set f [open $path]
  set released 0
  while {[gets $f line] >= 0} {
    set line [string trim $line]
    if {$line eq ""} {
      continue
    }
    set slash [string last / $line]
    set inst [$block findInst [string range $line 0 [expr {$slash - 1}]]]
    if {$slash < 1 || $inst eq "NULL"} {
      close $f
      error "eco_release_unreached: pin '$line' of $path not in the design"
    }
    set iterm [$inst findITerm [string range $line [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      close $f
      error "eco_release_unreached: pin '$line' of $path not in the design or on no net"
    }
    set net [$iterm getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
    puts "ECO: [$net getName] of $line loses its wires (no access point in an earlier attempt)"
  }
  close $f
  return $released
}

proc eco_report {title} {
  puts "== $title ([clock format [clock seconds] -format %T])"
  report_tns
  report_wns
  report_worst_slack -max
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance
}

# ----------------------------------------------------------------------------
# Slew leftovers
# ----------------------------------------------------------------------------

# repair_design judges a net on its own wire estimate, so a routed net
# that the router took far around its pins keeps its extracted slew. On
# run r15 such nets (scan and port wires of 300 um between two buffers 140
# um apart) made most of the 213 pins over the slew limit. The load pins
# still over the limit get one buffer for each net, halfway between its
# driver and their centre, which splits the net and sends both halves back
# to the router.
proc eco_mend_slew {cell {prefix eco}} {
  set pins {}
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  set pins [lsort -unique $pins]
  if {[llength $pins] == 0 && [sta::max_slew_violation_count] > 0} {
    error "eco_mend_slew: [sta::max_slew_violation_count] slew violations but none read from the report"
  }
  # The load pins over the limit, by net: one buffer takes all of a net's
  # (run r38: ten buffers, one for each load of one net, kept the net's
  # long wire and added ten inputs to it, 884.6 ps after the route).
  set by_net [dict create]
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [get_property $pin direction] ne "input"} {
      continue
    }
    dict lappend by_net [[[sta::sta_to_db_pin $pin] getNet] getName] $name
  }
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set block [ord::get_db_block]
  set count 0
  dict for {net_name loads} $by_net {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver ne ""} {
      lassign [$driver getAvgXY] found driver_x driver_y
    } else {
      # An input port drives the net (run r37: hold cells on ilkn_rx_data
      # nets, 473.7 ps at SS), so the halfway point is taken from its pin.
      set port ""
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT" && [llength [$bterm getBPins]] > 0} {
          set port $bterm
        }
      }
      if {$port eq ""} {
        continue
      }
      set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
      set driver_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set driver_y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    # Halfway from the driver to the loads' centre.
    set load_x 0.0
    set load_y 0.0
    foreach name $loads {
      lassign [[sta::sta_to_db_pin [get_pins $name]] getAvgXY] found x y
      set load_x [expr {$load_x + $x}]
      set load_y [expr {$load_y + $y}]
    }
    set load_x [expr {$load_x / [llength $loads]}]
    set load_y [expr {$load_y / [llength $loads]}]
    set x [expr {($load_x + $driver_x) / 2.0 / $units}]
    set y [expr {($load_y + $driver_y) / 2.0 / $units}]
    insert_buffer -buffer_cell $cell -load_pins $loads -location [list $x $y] \
      -buffer_name ${prefix}_slew_$count -net_name ${prefix}_slew_net_$count
    incr count
  }
  puts "$prefix: $count buffers for [llength $pins] pins over the slew limit"
}

# ----------------------------------------------------------------------------
# Hold leftovers
# ----------------------------------------------------------------------------

# repair_timing -hold can leave endpoints short of hold (RSZ-0064), as the
# shift round did on run r09's database (-24.0 ps at a scan input). Each
# register or macro pin still below zero gets a delay cell of its own in
# front of it, placed at the pin, for up to three passes; the legalisation
# that follows moves the new cells. Output ports are left as they are.
# With a margin in ps and a list of start points, the same is done for the
# paths from those points that are short of the margin, with its own names.
proc eco_mend_hold {cell {margin 0.0} {from {}} {prefix eco_hold}} {
  set from_option {}
  if {[llength $from] > 0} {
    set from_option [list -from $from]
  }
  for {set pass 1} {$pass <= 3} {incr pass} {
    set ends [find_timing_paths {*}$from_option -path_delay min -group_path_count 2000 -endpoint_path_count 1 \
                -slack_max $margin]
    if {[llength $ends] == 0} {
      break
    }
    set count 0
    foreach end $ends {
      set pin [get_property $end endpoint]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        # An output port: its hold is the port's budget, left to the report.
        continue
      }
      lassign [$iterm getAvgXY] found x y
      set units [[ord::get_db_tech] getDbUnitsPerMicron]
      insert_buffer -buffer_cell $cell -load_pins $pin \
        -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name ${prefix}_${pass}_$count -net_name ${prefix}_net_${pass}_$count
      incr count
    }
    puts "ECO: hold pass $pass, $count delay cells on endpoints below $margin ps"
    if {$count == 0} {
      break
    }
  }
  report_worst_slack -min
}

# ----------------------------------------------------------------------------
# Change tracking
# ----------------------------------------------------------------------------

proc eco_signal_net {net} {
  expr {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}}
}

# The state that decides whether a net's wires still fit: each cell's
# master, origin and orientation, and each signal net's pins.
proc eco_snapshot {} {
  set block [ord::get_db_block]
  set cells [dict create]
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$block getNets] {
    if {![eco_signal_net $net]} {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set nets [$net getName] [lsort $pins]
  }
  return [list $cells $nets]
}

# A master swap between threshold flavours keeps every pin's shape, so the
# cell's wires still fit.
proc eco_same_footprint {old new} {
  regsub {_ASAP7_75t_(L|R|SL)$} $old {} old_base
  regsub {_ASAP7_75t_(L|R|SL)$} $new {} new_base
  expr {$old_base eq $new_base}
}

# Cells that were placed before the edits and kept their shape, or were
# swapped between flavours in place, are locked, so that legalisation moves
# only new and reshaped cells. Cells that were locked or fixed before stay
# as they were.
proc eco_lock_unchanged {snapshot} {
  set cells [lindex $snapshot 0]
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
      continue
    }
    if {[$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    set old_master [lindex [dict get $cells $name] 0]
    if {[eco_same_footprint $old_master [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc eco_unlock {locked} {
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# Takes the wires off each signal net whose pins changed, or that reaches a
# cell that is new, moved, re-oriented or changed shape. The resizer already
# takes them off the nets that its buffers split; this catches the nets of
# cells that legalisation moved. Returns the count.
proc eco_release_changed_nets {snapshot} {
  lassign $snapshot cells nets
  set block [ord::get_db_block]
  set changed_cells [dict create]
  set new_cells 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {![dict exists $cells $name]} {
      dict set changed_cells $name 1
      incr new_cells
      continue
    }
    lassign [dict get $cells $name] old_master old_location old_orient
    if {$old_location ne [lindex $now 1] || $old_orient ne [lindex $now 2]
        || ![eco_same_footprint $old_master [lindex $now 0]]} {
      dict set changed_cells $name 1
    }
  }
  set released 0
  foreach net [$block getNets] {
    if {![eco_signal_net $net]} {
      continue
    }
    set pins {}
    set touched 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins "$inst_name/[[$iterm getMTerm] getName]"
      if {[dict exists $changed_cells $inst_name]} {
        set touched 1
      }
    }
    set name [$net getName]
    if {![dict exists $nets $name] || [dict get $nets $name] ne [lsort $pins]} {
      set touched 1
    }
    set wire [$net getWire]
    if {$touched && $wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr released
    }
  }
  set others [expr {[dict size $changed_cells] - $new_cells}]
  puts "ECO: $new_cells new cells, $others moved or reshaped; wires taken off $released more nets"
  return $released
}

# Legalises the new and reshaped cells, then releases the nets that they
# touch. A slew buffer goes in at the middle of its net, which may lie
# over a RAM: with the default reach (500 sites, 100 rows) the legaliser
# found no site for eco_slew_3423352 in run r35 (DPL-0036), so it may go
# up to 1,000 sites and 400 rows; it takes the nearest free site all the
# same.
proc eco_legalise_and_release {snapshot} {
  set locked [eco_lock_unchanged $snapshot]
  detailed_placement -max_displacement {1000 400}
  eco_unlock $locked
  check_placement
  eco_release_changed_nets $snapshot
}
