# ============================================================================
# clock_tree.tcl: leaf clusters, clock gate clones and trunks
# ============================================================================

# Sourced by cts.tcl on the placed database, before the tree is timed.

set db [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

# Leaf size and trunk levels follow the clock tree derivation of the
# specification. Each trunk level is its fanout, its cluster diameter
# (width plus height, um) and its buffer.
set leaf_size      24
set leaf_diameter  24.0
set leaf_buffer    BUFx4_ASAP7_75t_SL
set ram_buffer     BUFx6f_ASAP7_75t_SL
set trunk_levels {
  {12  50.0 BUFx12f_ASAP7_75t_SL}
  {10 120.0 BUFx16f_ASAP7_75t_SL}
  { 4 200.0 BUFx16f_ASAP7_75t_SL}
  { 4 400.0 BUFx16f_ASAP7_75t_SL}
}
set root_fanout    4
set root_buffer    BUFx24_ASAP7_75t_SL
set trunk_rule     clock_trunk
set port_spacing   100.0
set port_repeater  BUFx12f_ASAP7_75t_SL

# A clock gate is sized by the sinks of its cluster, up to the count on the
# left, so that a small cluster's gate is about as slow as a full leaf.
set leaf_gates {
   4 ICGx1_ASAP7_75t_SL
  12 ICGx2_ASAP7_75t_SL
  24 ICGx4_ASAP7_75t_SL
}

# ----------------------------------------------------------------------------
# Clusters by location
# ----------------------------------------------------------------------------

# Splits points {item x y} at the median of the longer side until every
# group holds at most size points within the diameter. A group of n points
# is cut in the ratio of the groups that its halves will need, so that all
# groups of a level come out about equally full.
proc split_by_location {points size diameter} {
  set count [llength $points]
  set xs [lsort -real [lmap point $points {lindex $point 1}]]
  set ys [lsort -real [lmap point $points {lindex $point 2}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {$count <= 1 || ($count <= $size && $width + $height <= $diameter)} {
    return [list $points]
  }
  set groups [expr {max(2, ($count + $size - 1) / $size)}]
  set cut [expr {max(1, min($count - 1, round(double($count) * ($groups / 2) / $groups)))}]
  set sorted [lsort -real -index [expr {$width >= $height ? 1 : 2}] $points]
  concat [split_by_location [lrange $sorted 0 [expr {$cut - 1}]] $size $diameter] \
         [split_by_location [lrange $sorted $cut end] $size $diameter]
}

proc centroid {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 1]}]
    set y [expr {$y + [lindex $point 2]}]
  }
  list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

proc gate_for {sinks} {
  global db leaf_gates
  foreach {count name} $leaf_gates {
    if {$sinks <= $count} break
  }
  $db findMaster $name
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    lassign [[$iterm getInst] getLocation] x y
  }
  list $iterm [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Places an instance centred on a point in um, for the legaliser to settle.
proc place_at {inst x y} {
  set master [$inst getMaster]
  $inst setLocation [expr {[ord::microns_to_dbu $x] - [$master getWidth] / 2}] \
                    [expr {[ord::microns_to_dbu $y] - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# A new driver of the given group's pins, at their centroid. Returns its
# input pin as a point for the level above.
proc drive_group {master name points input} {
  global block
  lassign [centroid $points] x y
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  foreach point $points {
    set iterm [lindex $point 0]
    $iterm disconnect
    $iterm connect $net
  }
  place_at $inst $x $y
  list [$inst findITerm $input] $x $y
}

# Splits the wire from a net's driver to one load with repeaters at most
# port_spacing um apart, with one at the driver's end if first is 1.
# Returns the nets of the chain.
proc repeat_wire {net load from_x from_y to_x to_y name first} {
  global block db port_spacing port_repeater
  set core [$block getCoreArea]
  set distance [expr {abs($to_x - $from_x) + abs($to_y - $from_y)}]
  set segments [expr {max(1, int(ceil($distance / $port_spacing)))}]
  set repeaters [expr {$segments - 1 + $first}]
  set nets [list [$net getName]]
  $load disconnect
  for {set index 0} {$index < $repeaters} {incr index} {
    set share [expr {double($index + 1 - $first) / $segments}]
    set x [expr {min(max($from_x + $share * ($to_x - $from_x), [ord::dbu_to_microns [$core xMin]] + 1.0), [ord::dbu_to_microns [$core xMax]] - 1.0)}]
    set y [expr {min(max($from_y + $share * ($to_y - $from_y), [ord::dbu_to_microns [$core yMin]] + 1.0), [ord::dbu_to_microns [$core yMax]] - 1.0)}]
    set repeater [odb::dbInst_create $block [$db findMaster $port_repeater] ${name}_$index]
    [$repeater findITerm A] connect $net
    set net [odb::dbNet_create $block ${name}_${index}_net]
    $net setSigType CLOCK
    [$repeater findITerm Y] connect $net
    place_at $repeater $x $y
    lappend nets [$net getName]
  }
  $load connect $net
  puts [format "%-24s %5.1f um, %d repeaters" $name $distance $repeaters]
  return $nets
}

# ----------------------------------------------------------------------------
# Port branches
# ----------------------------------------------------------------------------

# M4 and M5 take rectangles only, and a double-width wire there made a Rect
# Only violation at every bend (run r15), so only M6 and M7 are widened.
# The kit's deck forbids even multiples of the minimum width on M6 (M6.W.3
# on run r18's double-width trunk), so the trunk is three wide.
create_ndr -name $trunk_rule -width {M6:M7 *3} -spacing {M4:M7 *2}
set trunk_nets {}

# Each clock port reaches the root point through repeaters at most 100 um
# apart, the first at the port, so that the port's driver sees one short
# wire. A port buffer left by the placement stage on scan_clk becomes a
# repeater of the same size.
set repeater_master [$db findMaster $port_repeater]
foreach port {core_clk ilkn_clk apb_clk scan_clk} {
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] != 1} {
    error "Clock port $port has [llength $loads] loads, expected one"
  }
  set load [lindex $loads 0]
  if {[string match BUF* [[[$load getInst] getMaster] getName]]} {
    set output [[[$load getInst] findITerm Y] getNet]
    [$load getInst] swapMaster $repeater_master
    lappend trunk_nets [$output getName]

    # The scan branch that the port buffer feeds takes its SLVT twin.
    foreach iterm [$output getITerms] {
      set cell [$iterm getInst]
      if {[$iterm isInputSignal] && [regsub {_75t_[LR]$} [[$cell getMaster] getName] {_75t_SL} twin]} {
        $cell swapMaster [$db findMaster $twin]
      }
    }
  }
  lassign [pin_point $load] - to_x to_y
  set box [$bterm getBBox]
  set from_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set from_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  lappend trunk_nets {*}[repeat_wire $net $load $from_x $from_y $to_x $to_y clock_port_$port 1]
}

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

foreach root $clock_roots {
  regsub {_clk_root$} $root {} domain
  set root_net [$block findNet $root]

  # Sinks by gate
  set free {}
  set gates {}
  foreach iterm [$root_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
      lappend free [pin_point $iterm]
      continue
    }
    set sinks {}
    foreach load [[[$inst findITerm GCLK] getNet] getITerms] {
      if {![$load isInputSignal]} continue
      if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
        error "Clock gate [[$load getInst] getName] stands behind another, [$inst getName]"
      }
      lappend sinks [pin_point $load]
    }
    lappend gates [list $inst $sinks]
  }

  # A RAM clock pin loads 25 fF, as much as a full leaf, so each RAM has a
  # leaf buffer of its own beside its pin.
  set nodes {}
  set leaves 0
  set registers {}
  foreach point $free {
    if {[[[[lindex $point 0] getInst] getMaster] isBlock]} {
      lappend nodes [drive_group [$db findMaster $ram_buffer] clock_leaf_${domain}_$leaves [list $point] A]
      incr leaves
    } else {
      lappend registers $point
    }
  }

  # Leaves of free registers
  foreach group [split_by_location $registers $leaf_size $leaf_diameter] {
    lappend nodes [drive_group [$db findMaster $leaf_buffer] clock_leaf_${domain}_$leaves $group A]
    incr leaves
  }

  # A gate whose sinks spread past one leaf is cloned, with the same enable
  # and test enable, once for every further cluster.
  set clones 0
  foreach entry $gates {
    lassign $entry gate sinks
    set enable [[$gate findITerm ENA] getNet]
    set test_enable [[$gate findITerm SE] getNet]
    set clock_pin [$gate findITerm CLK]
    $clock_pin disconnect
    set groups [split_by_location $sinks $leaf_size $leaf_diameter]
    $gate swapMaster [gate_for [llength [lindex $groups 0]]]
    set output [[$gate findITerm GCLK] getNet]
    $output setSigType CLOCK
    lassign [centroid [lindex $groups 0]] x y
    place_at $gate $x $y
    lappend nodes [list $clock_pin $x $y]
    foreach group [lrange $groups 1 end] {
      set clone [odb::dbInst_create $block [gate_for [llength $group]] [$gate getName]_clone_$clones]
      [$clone findITerm ENA] connect $enable
      [$clone findITerm SE] connect $test_enable
      set net [odb::dbNet_create $block [$gate getName]_clone_${clones}_net]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $net
      }
      lassign [centroid $group] x y
      place_at $clone $x $y
      lappend nodes [list [$clone findITerm CLK] $x $y]
      incr clones
    }
  }
  puts [format "%-14s %6d free sinks on %4d leaves, %4d clock gates with %4d clones" \
          $root [llength $free] $leaves [llength $gates] $clones]

  # Trunk levels up to the root buffer
  set level 0
  while {[llength $nodes] > $root_fanout} {
    lassign [lindex $trunk_levels [expr {min($level, [llength $trunk_levels] - 1)}]] fanout diameter master
    incr level
    set above {}
    set index 0
    foreach group [split_by_location $nodes $fanout $diameter] {
      set name clock_trunk_${domain}_${level}_$index
      lappend above [drive_group [$db findMaster $master] $name $group A]
      if {$diameter >= 100.0} {
        lappend trunk_nets ${name}_net
      }
      incr index
    }
    puts [format "%-14s level %d: %4d %s" $root $level [llength $above] $master]
    set nodes $above
  }

  # The root buffer stands at the centroid of the top level and is fed from
  # the clock mux by a repeated wire.
  set mux ""
  foreach iterm [$root_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set mux [$iterm getInst]
    }
  }
  set name clock_root_${domain}
  lassign [drive_group [$db findMaster $root_buffer] $name $nodes A] input to_x to_y
  $input connect $root_net
  lappend trunk_nets ${name}_net
  lassign [pin_point [$mux findITerm Y]] - from_x from_y
  lappend trunk_nets {*}[repeat_wire $root_net $input $from_x $from_y $to_x $to_y clock_branch_$domain 0]
  puts [format "%-14s root %s drives %d nodes" $root $root_buffer [llength $nodes]]
}

# ----------------------------------------------------------------------------
# Trunk routing rule
# ----------------------------------------------------------------------------

# Trunk nets of clusters 100 um wide and more, the root branches and the
# port branches take double width and spacing.
foreach name $trunk_nets {
  assign_ndr -ndr $trunk_rule -net $name
}
puts "trunk nets under $trunk_rule: [llength $trunk_nets]"
