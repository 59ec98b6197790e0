# ============================================================================
# route_fix_lib.tcl: procedures of the route-fix stage
# ============================================================================

# The detailed router can end with a few violations that it does not clear
# in dozens of further iterations. On run r30 two M3 spacing violations
# stood from iteration 16 and one to iteration 53, each between a signal
# wire or pin access and the M3 pad of a grid via stack (M2 to M5, one at
# every rail under each M5 strap), beside a dense cluster of inverters. The
# route stage therefore stops after ROUTE_ITERATIONS, and the route-fix
# stage is meant to clear what is left: it moves the cells whose pins sit
# beside such a pad away from it, takes the wires off the nets named in the
# violations, and routes them again. It does so on the gcd example
# (tests/cases/route_fix_gcd.sh). On the block's routed database (runs r32
# and r33) its route stopped on a pin without an access point far from the
# edits (DRT-1231), which route_attempts.sh now handles by a further
# attempt.

# ----------------------------------------------------------------------------
# Violation report
# ----------------------------------------------------------------------------

# Reads the router's violation report. Returns a list of markers, each a
# dict with type, layer, box {x1 y1 x2 y2} in microns, and nets (the net
# names among its sources). Every line must be one of the report's three
# kinds; anything else stops the stage.
proc route_fix_read_markers {path} {
  if {![file readable $path]} {
    error "route_fix: violation report $path not found"
  }
  set markers {}
  set marker {}
  set number {-?[0-9]+(?:\.[0-9]+)?}
  set f [open $path]
  set line_no 0
  while {[gets $f line] >= 0} {
    incr line_no
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> type]} {
      if {[dict size $marker] > 0} {
        error "route_fix: $path line $line_no: marker without a box"
      }
      set marker [dict create type [string trim $type] nets {} sources {}]
    } elseif {[regexp {^\s+srcs:(.*)$} $line -> sources]} {
      if {[dict size $marker] == 0} {
        error "route_fix: $path line $line_no: sources before a violation type"
      }
      foreach source [split [string trim $sources]] {
        if {$source eq ""} {
          continue
        }
        if {![regexp {^([a-z]+):(.+)$} $source -> kind name]} {
          close $f
          error "route_fix: $path line $line_no: unread source '$source'"
        }
        dict lappend marker sources $source
        if {$kind eq "net"} {
          dict lappend marker nets $name
        }
      }
    } elseif {[regexp "^\\s+bbox = \\(($number), ($number)\\) - \\(($number), ($number)\\) on Layer (\\S+)\\s*\$" \
                 $line -> x1 y1 x2 y2 layer]} {
      if {[dict size $marker] == 0} {
        close $f
        error "route_fix: $path line $line_no: box before a violation type"
      }
      dict set marker box [list $x1 $y1 $x2 $y2]
      dict set marker layer $layer
      lappend markers $marker
      set marker {}
    } else {
      close $f
      error "route_fix: $path line $line_no: unread line '$line'"
    }
  }
  close $f
  if {[dict size $marker] > 0} {
    error "route_fix: $path: last marker without a box"
  }
  return $markers
}

# ----------------------------------------------------------------------------
# Geometry
# ----------------------------------------------------------------------------

proc route_fix_grow {box reach} {
  lassign $box x1 y1 x2 y2
  list [expr {$x1 - $reach}] [expr {$y1 - $reach}] [expr {$x2 + $reach}] [expr {$y2 + $reach}]
}

# Overlap of two boxes in microns, edges included.
proc route_fix_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  expr {$ax1 <= $bx2 && $bx1 <= $ax2 && $ay1 <= $by2 && $by1 <= $ay2}
}

proc route_fix_box_um {rect units} {
  list [expr {double([$rect xMin]) / $units}] [expr {double([$rect yMin]) / $units}] \
       [expr {double([$rect xMax]) / $units}] [expr {double([$rect yMax]) / $units}]
}

# The centre in x of the supply net's special wires and vias that touch the
# marker, or "" when none does.
proc route_fix_supply_x {net marker units} {
  set box [route_fix_grow [dict get $marker box] 0.05]
  set sum 0.0
  set count 0
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      set shape [route_fix_box_um $wire $units]
      if {[route_fix_overlap $shape $box]} {
        set sum [expr {$sum + ([lindex $shape 0] + [lindex $shape 2]) / 2.0}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return ""
  }
  expr {$sum / $count}
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

# A cell of a signal net named in a marker against a supply net is moved
# away from the supply's shapes when one of its pins on that net lies within
# route_fix_pin_reach of the marker: route_fix_move_sites sites in x, to the
# side of the marker away from the supply. Legalisation then settles it;
# a placement blockage on the place that the cell left keeps the legaliser
# from putting it back, and route_fix_legalise removes it afterwards.
# Returns the moved cells.
set route_fix_pin_reach 0.3
set route_fix_move_sites 8

set route_fix_blockages {}

proc route_fix_move_cells {markers} {
  global route_fix_pin_reach route_fix_move_sites
  set block [ord::get_db_block]
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved [dict create]
  foreach marker $markers {
    set supply ""
    set signals {}
    foreach name [dict get $marker nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route_fix: marker net $name not in the design"
      }
      if {[$net getSigType] in {POWER GROUND}} {
        set supply $net
      } else {
        lappend signals $net
      }
    }
    if {$supply eq "" || [llength $signals] == 0} {
      continue
    }
    set supply_x [route_fix_supply_x $supply $marker $units]
    if {$supply_x eq ""} {
      puts "route_fix: no [$supply getName] shape found at marker [dict get $marker box]"
      continue
    }
    lassign [dict get $marker box] x1 y1 x2 y2
    set step [expr {(($x1 + $x2) / 2.0 >= $supply_x ? 1 : -1) * $route_fix_move_sites * $site_width}]
    set reach [route_fix_grow [dict get $marker box] $route_fix_pin_reach]
    foreach net $signals {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[dict exists $moved [$inst getName]] || [$inst getPlacementStatus] ne "PLACED"
            || [[$inst getMaster] isBlock]} {
          continue
        }
        set near [route_fix_overlap [route_fix_box_um [$iterm getBBox] $units] $reach]
        if {$near} {
          set old [$inst getBBox]
          lappend ::route_fix_blockages [odb::dbBlockage_create $block [$old xMin] [$old yMin] [$old xMax] [$old yMax]]
          lassign [$inst getLocation] x y
          $inst setLocation [expr {$x + int($step)}] $y
          dict set moved [$inst getName] $inst
          puts "route_fix: [$inst getName] ([[$inst getMaster] getName]) moved [expr {double($step) / $units}] um from [$supply getName] at marker [dict get $marker box]"
        }
      }
    }
  }
  return [dict values $moved]
}

# Legalises the moved cells with every other cell locked, then removes the
# blockages on the places that they left and takes the wires off the nets
# of every cell that moved.
proc route_fix_legalise {snapshot moved} {
  set locked [eco_lock_unchanged $snapshot]
  foreach inst $moved {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  eco_unlock $locked
  foreach blockage $::route_fix_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set ::route_fix_blockages {}
  check_placement
  eco_release_changed_nets $snapshot
}

# Takes the wires off the signal nets named in the markers, so that the
# router places them again around the violation. Every other net keeps its
# wire and its guide, and the router's later iterations may rip up and
# reroute those near a violation as well. Run r33 first released every
# net with a guide within 1.0 um of a marker as well (471 nets): their
# route in the crowded north-west fell only from 2,719 violations to 355 in
# twelve iterations, all of them within x 40 to 60 um and y 200 to 240 um.
# Returns the count.
proc route_fix_release_nets {markers} {
  set block [ord::get_db_block]
  set released 0
  foreach marker $markers {
    foreach name [dict get $marker nets] {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        error "route_fix: marker net $name not in the design"
      }
      if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
        continue
      }
      odb::dbWire_destroy [$net getWire]
      incr released
    }
  }
  puts "route_fix: wires taken off $released nets named in the violations"
  return $released
}
