# ============================================================================
# global_place.tcl: timing-aware global placement of mainsheet_idb
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/4_1_scan.odb
read_sdc $::env(FLOW_SDC)
set_flow_rc
set_flow_dont_use

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals and clocks stay on M1 to M7, since M8 and M9 carry power. M1 holds
# the cell pins, so routing starts on M2.
set_routing_layers -signal M2-M7 -clock M4-M7

# ----------------------------------------------------------------------------
# Clock root
# ----------------------------------------------------------------------------

# The three clock muxes and the scan_clk gate that feeds them stand together
# at one root point, fixed before placement, so that every tree starts from
# the same point in both modes. The point lies where the wires from the
# core_clk and ilkn_clk ports are equally long, and the clock sinks' centroid
# is near it.
set block [ord::get_db_block]
proc port_center {name} {
  set box [[[ord::get_db_block] findBTerm $name] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
lassign [port_center core_clk] core_x core_y
lassign [port_center ilkn_clk] ilkn_x ilkn_y
set root_x [expr {($core_x + $ilkn_x) / 2}]
set root_y [expr {($core_y + $ilkn_y) / 2}]

set muxes {}
foreach root {core_clk_root ilkn_clk_root apb_clk_root} {
  foreach iterm [[$block findNet $root] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set muxes $root [$iterm getInst]
    }
  }
}
if {[dict size $muxes] != 3} {
  error "Clock muxes found: [dict size $muxes] of 3"
}

# The scan branch is the cell that drives a net shared by all three muxes
# and is reached from the scan_clk port, through its port buffer if there is
# one.
set scan_nets [list [[$block findBTerm scan_clk] getNet]]
set scan_branch ""
while {$scan_branch eq "" && [llength $scan_nets] > 0} {
  set next {}
  foreach net $scan_nets {
    foreach load [$net getITerms] {
      if {![$load isInputSignal]} continue
      set cell [$load getInst]
      set output [[$cell findITerm Y] getNet]
      set fed 0
      foreach iterm [$output getITerms] {
        if {[$iterm getInst] in [dict values $muxes]} {
          incr fed
        }
      }
      if {$fed == 3} {
        set scan_branch $cell
      } elseif {[string match BUF* [[$cell getMaster] getName]]} {
        lappend next $output
      }
    }
  }
  set scan_nets $next
}
if {$scan_branch eq ""} {
  error "No scan_clk branch feeds all three clock muxes"
}

# Scan branch at the root point, core mux east of it, ilkn mux west and apb
# mux on the row below. Gaps leave room for the AO21x2 that the clock stage
# puts in each mux's place, and the group steps east past any tap cell.
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set core_area [$block getCoreArea]
set snap_x [expr {[$core_area xMin] + $site_width * round(($root_x - [$core_area xMin]) / double($site_width))}]
set snap_y [expr {[$core_area yMin] + $row_height * round(($root_y - [$core_area yMin]) / double($row_height))}]
set slot [expr {[[[ord::get_db] findMaster AO21x2_ASAP7_75t_R] getWidth] + 2 * $site_width}]
set branch_width [[$scan_branch getMaster] getWidth]

set fixed {}
foreach inst [$block getInsts] {
  if {[$inst isFixed]} {
    set box [$inst getBBox]
    if {abs([$box yMin] - $snap_y) <= $row_height && abs([$box xMin] - $snap_x) < 20000} {
      lappend fixed [list [$box xMin] [$box xMax]]
    }
  }
}
set left [expr {$snap_x - $slot}]
set right [expr {$snap_x + $branch_width + 2 * $site_width + $slot}]
foreach span [lsort -integer -index 0 $fixed] {
  lassign $span low high
  if {$low < $right && $high > $left} {
    set shift [expr {$high + $site_width - $left}]
    incr snap_x $shift
    incr left $shift
    incr right $shift
  }
}

set places [list $scan_branch $snap_x $snap_y \
                 [dict get $muxes core_clk_root] [expr {$snap_x + $branch_width + 2 * $site_width}] $snap_y \
                 [dict get $muxes ilkn_clk_root] [expr {$snap_x - $slot}] $snap_y \
                 [dict get $muxes apb_clk_root] $snap_x [expr {$snap_y - $row_height}]]
foreach {cell x y} $places {
  foreach row [$block getRows] {
    if {[lindex [$row getOrigin] 1] == $y} {
      $cell setOrient [$row getOrient]
    }
  }
  $cell setLocation $x $y
  $cell setPlacementStatus FIRM
  puts [format "clock root %-12s %-20s at %8.3f %8.3f um" [$cell getName] [[$cell getMaster] getName] \
          [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

global_placement -density 0.70 -pad_left 1 -pad_right 1

estimate_parasitics -placement
report_design_area
report_tns
report_wns
write_db $build/4_2_global_place.odb
