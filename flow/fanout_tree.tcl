# ============================================================================
# fanout_tree.tcl: buffer trees by location for wide nets
# ============================================================================

# Groups items {x y object} by square bins of the given pitch, each bin cut
# by x into groups of at most limit items.
proc cluster {items pitch limit} {
  set bins [dict create]
  foreach item $items {
    lassign $item x y
    dict lappend bins [list [expr {int($y / $pitch)}] [expr {int($x / $pitch)}]] $item
  }
  set groups {}
  foreach key [lsort -dictionary [dict keys $bins]] {
    set members [lsort -real -index 0 [dict get $bins $key]]
    set count [llength $members]
    set parts [expr {($count + $limit - 1) / $limit}]
    for {set part 0} {$part < $parts} {incr part} {
      lappend groups [lrange $members [expr {$part * $count / $parts}] [expr {($part + 1) * $count / $parts - 1}]]
    }
  }
  return $groups
}

# Outlines of the macros, found once
proc macro_boxes {} {
  global fanout_macro_boxes
  if {![info exists fanout_macro_boxes]} {
    set fanout_macro_boxes {}
    foreach inst [[ord::get_db_block] getInsts] {
      if {[[$inst getMaster] isBlock]} {
        lappend fanout_macro_boxes [$inst getBBox]
      }
    }
  }
  return $fanout_macro_boxes
}

# Drives the group's objects from a new buffer at their centroid. A
# centroid over a macro is moved to the member nearest to it, since the
# legaliser searches only a short way.
proc drive_group {name master group} {
  set block [ord::get_db_block]
  set blocks [macro_boxes]
  set sum_x 0.0
  set sum_y 0.0
  foreach item $group {
    set sum_x [expr {$sum_x + [lindex $item 0]}]
    set sum_y [expr {$sum_y + [lindex $item 1]}]
  }
  set x [expr {$sum_x / [llength $group]}]
  set y [expr {$sum_y / [llength $group]}]
  set x_dbu [ord::microns_to_dbu $x]
  set y_dbu [ord::microns_to_dbu $y]
  foreach box $blocks {
    if {$x_dbu >= [$box xMin] && $x_dbu <= [$box xMax] && $y_dbu >= [$box yMin] && $y_dbu <= [$box yMax]} {
      set nearest [lindex [lsort -real -index 0 [lmap item $group {
        list [expr {hypot([lindex $item 0] - $x, [lindex $item 1] - $y)}] [lindex $item 0] [lindex $item 1]
      }]] 0]
      lassign $nearest -> x y
      set x_dbu [ord::microns_to_dbu $x]
      set y_dbu [ord::microns_to_dbu $y]
    }
  }

  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block "${name}_out"]
  [$buffer findITerm Y] connect $net
  $buffer setLocation $x_dbu $y_dbu
  $buffer setPlacementStatus PLACED
  foreach item $group {
    set iterm [lindex $item 2]
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
  }
  list $x $y [$buffer findITerm A]
}

# Replaces the loads of a net by two levels of buffers: leaves of about
# 12 um that drive up to 40 pins each, and branches of about 80 um that
# drive up to 40 leaves. The net keeps its driver and then feeds only the
# branches. Returns the number of leaves and branches.
proc build_fanout_tree {net prefix} {
  set db [ord::get_db]
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend loads [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y] $iterm]
    }
  }

  set leaves {}
  foreach group [cluster $loads 12.0 40] {
    lappend leaves [drive_group "${prefix}_leaf_[llength $leaves]" [$db findMaster BUFx4_ASAP7_75t_L] $group]
  }
  set branches 0
  foreach group [cluster $leaves 80.0 40] {
    set input [lindex [drive_group "${prefix}_branch_$branches" [$db findMaster BUFx6f_ASAP7_75t_L] $group] 2]
    $input connect $net
    incr branches
  }
  list [llength $leaves] $branches
}
