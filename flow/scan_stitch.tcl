# ============================================================================
# scan_stitch.tcl: scan chains, lockup latches and scan_en tree
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/4_2_global_place.odb

set db [ord::get_db]
set block [ord::get_db_block]
set chains 24

# Walks from a clock net back through buffers, inverters and clock gates to
# the cell that starts the tree, which is the domain's clock mux.
proc clock_root {net} {
  global root_of
  set start [$net getName]
  if {[info exists root_of($start)]} {
    return $root_of($start)
  }
  set root "port"
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} break
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      set root [$driver getName]
      break
    }
  }
  set root_of($start) $root
  return $root
}

# Location of an instance, in microns
proc where {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# Centre of a port's pin, in microns
proc pin_where {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
       [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc manhattan {from to} {
  expr {abs([lindex $from 0] - [lindex $to 0]) + abs([lindex $from 1] - [lindex $to 1])}
}

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set domains [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq "port"} {
    error "Scan flop [$inst getName] has no clock mux behind its clock"
  }
  lassign [where $inst] x y
  dict lappend domains $root [list $x $y $inst]
}

set domain_of [dict create]
dict for {root flops} $domains {
  set label [[[[$block findInst $root] findITerm Y] getNet] getName]
  puts [format "domain %-16s %6d flops (%s)" $label [llength $flops] $root]
  foreach flop $flops {
    dict set domain_of [lindex $flop 2] $root
  }
}

# ----------------------------------------------------------------------------
# Centre of the scan pins
# ----------------------------------------------------------------------------

# The scan pins sit under the south RAM row, so every chain reaches its pins
# past the top of the macro above them, and the chains fan out from there.
set core [$block getCoreArea]
set pin_x {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_(in|out)\[} [$bterm getName]]} {
    lassign [pin_where $bterm] x centre_y
    lappend pin_x $x
  }
}
if {[llength $pin_x] != 2 * $chains} {
  error "Found [llength $pin_x] scan_in and scan_out pins, not [expr {2 * $chains}]"
}
set centre_x [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]

foreach inst [$block getInsts] {
  if {![$inst isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMin] == [$core yMin] && [ord::dbu_to_microns [$box xMin]] <= $centre_x
      && $centre_x <= [ord::dbu_to_microns [$box xMax]]} {
    set centre_y [expr {max($centre_y, [ord::dbu_to_microns [$box yMax]])}]
  }
}
puts [format "chains fan out from %.1f %.1f um" $centre_x $centre_y]

# ----------------------------------------------------------------------------
# Order by angle around the centre
# ----------------------------------------------------------------------------

# Angles run from east over north to west and on below the centre, so that
# the flops of the west band beside the RAM row follow the west side.
set core_root ""
dict for {root flops} $domains {
  if {$core_root eq "" || [llength $flops] > [llength [dict get $domains $core_root]]} {
    set core_root $root
  }
}
set pi [expr {acos(-1)}]

# The apb and ilkn flops are drawn together in the order, each cluster that
# no gap of 20 degrees splits at its median angle. A chain then changes
# domain only where it takes such a cluster, and a lockup stands there.
set cluster_gap [expr {20 * $pi / 180}]
set keyed {}
dict for {root flops} $domains {
  set members {}
  foreach flop $flops {
    lassign $flop x y inst
    set angle [expr {atan2($y - $centre_y, $x - $centre_x)}]
    if {$angle < -$pi / 2} {
      set angle [expr {$angle + 2 * $pi}]
    }
    lappend members [list $angle [expr {hypot($x - $centre_x, $y - $centre_y)}] $inst $root]
  }
  set members [lsort -real -index 0 $members]

  if {$root eq $core_root} {
    foreach member $members {
      lappend keyed [list [lindex $member 0] {*}$member]
    }
    continue
  }
  set clusters [dict create]
  set cluster 0
  set previous ""
  foreach member $members {
    if {$previous ne "" && [lindex $member 0] - $previous > $cluster_gap} {
      incr cluster
    }
    dict lappend clusters $cluster $member
    set previous [lindex $member 0]
  }
  dict for {cluster members} $clusters {
    set median [lindex $members [expr {[llength $members] / 2}] 0]
    foreach member $members {
      lappend keyed [list $median {*}$member]
    }
    puts [format "cluster of %4d %s flops at %5.1f degrees" [llength $members] \
      [[[[$block findInst $root] findITerm Y] getNet] getName] [expr {$median * 180 / $pi}]]
  }
}
set order [lsort -real -index 0 $keyed]

# ----------------------------------------------------------------------------
# Cut into petals
# ----------------------------------------------------------------------------

# Each chain takes an equal share of the angle order and walks it as a
# petal: out from the centre along its eastern half and back along its
# western half. A walk crosses rings one flop pitch deep, with the angle
# running back and forth from ring to ring. The flops of a cluster are
# walked inward at the petal's tip.
set pitch [expr {sqrt([ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]] / [llength $order])}]

proc ring_walk {members direction} {
  global pitch
  set keyed {}
  foreach member $members {
    lassign $member key angle radius inst
    set ring [expr {int($radius / $pitch)}]
    lappend keyed [list $ring [expr {$ring % 2 ? -$angle : $angle}] $inst]
  }
  lmap member [lsort -$direction -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $member 2}
}

# A chain must not end on the first stage of a synchroniser. Such a flop is
# moved behind the next flop of its chain that is not one.
set total [llength $order]
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]

  set core_members {}
  set cluster_members [dict create]
  foreach member [lrange $order $first $last] {
    set root [lindex $member 4]
    if {$root eq $core_root} {
      lappend core_members $member
    } else {
      dict lappend cluster_members $root $member
    }
  }
  set half [expr {[llength $core_members] / 2}]
  set flops [ring_walk [lrange $core_members 0 $half-1] increasing]
  dict for {root members} $cluster_members {
    lappend flops {*}[ring_walk $members decreasing]
  }
  lappend flops {*}[ring_walk [lrange $core_members $half end] decreasing]

  set end [expr {[llength $flops] - 1}]
  set swap $end
  while {$swap > 0 && [string match "*sync*stage1*" [[lindex $flops $swap] getName]]} {
    incr swap -1
  }
  if {$swap != $end} {
    set moved [lindex $flops $swap]
    set flops [lreplace $flops $swap $swap]
    lappend flops $moved
    puts "chain $chain ends on [$moved getName] in place of a synchroniser"
  }
  lappend chain_flops $flops
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

# Every flop's QN drives the next flop's SI. Where the two flops sit in
# different domains, a DLLx1 on the launching clock holds the bit for half
# a cycle, so the skew between the domain trees cannot cause a hold miss.
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
set lockups 0
set pin_in_total 0.0
set pin_out_total 0.0
set link_total 0.0
set link_worst 0.0
set chain 0
foreach flops $chain_flops {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  set chain_lockups $lockups
  set launch ""
  set position 0
  foreach flop $flops {
    if {$launch ne "" && [dict get $domain_of $launch] ne [dict get $domain_of $flop]} {
      set lockup [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$position"]
      set held [odb::dbNet_create $block "scan_lockup_${chain}_${position}_q"]
      [$lockup findITerm D] connect $previous
      [$lockup findITerm CLK] connect [[$launch findITerm CLK] getNet]
      [$lockup findITerm Q] connect $held
      lassign [$launch getLocation] x y
      $lockup setLocation [expr {$x + [[$launch getMaster] getWidth]}] $y
      $lockup setPlacementStatus PLACED
      set previous $held
      incr lockups
    }
    [$flop findITerm SI] connect $previous

    if {$launch ne ""} {
      set link [manhattan [where $launch] [where $flop]]
      set link_total [expr {$link_total + $link}]
      set link_worst [expr {max($link_worst, $link)}]
    }

    set output [[$flop findITerm QN] getNet]
    if {$output eq "NULL"} {
      set output [odb::dbNet_create $block "scan_chain_${chain}_$position"]
      [$flop findITerm QN] connect $output
    }
    set previous $output
    set launch $flop
    incr position
  }

  # The RTL ties scan_out low through a port buffer. Its input moves from
  # the tie to the chain's last QN.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set port_buffer ""
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set port_buffer [$iterm getInst]
    }
  }
  if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
    error "scan_out\[$chain\] is not driven by a buffer"
  }
  set constant [[$port_buffer findITerm A] getNet]
  foreach iterm [$constant getITerms] {
    if {[$iterm isOutputSignal] && ![string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      error "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not a tie"
    }
  }
  [$port_buffer findITerm A] disconnect
  [$port_buffer findITerm A] connect $previous

  set pin_in [manhattan [pin_where $scan_in] [where [lindex $flops 0]]]
  set pin_out [manhattan [where [lindex $flops end]] [pin_where [$block findBTerm "scan_out\[$chain\]"]]]
  set pin_in_total [expr {$pin_in_total + $pin_in}]
  set pin_out_total [expr {$pin_out_total + $pin_out}]
  puts [format "chain %2d  %5d flops  %d lockups  %6.1f um from scan_in  %6.1f um to scan_out" \
    $chain [llength $flops] [expr {$lockups - $chain_lockups}] $pin_in $pin_out]
  incr chain
}
puts "lockup latches: $lockups"
puts [format "scan wires: %.0f um from scan_in, %.0f um to scan_out, %.0f um between flops (longest %.1f um)" \
  $pin_in_total $pin_out_total $link_total $link_worst]

# ----------------------------------------------------------------------------
# Tie cells
# ----------------------------------------------------------------------------

# Synthesis leaves one tie cell for each constant value: in run r08 one
# TIELOx1 drove 139 pins across the die (RAM inputs, reset flops and port
# buffers) with 13.9 ns of slew. Once the scan stages have moved the clock
# gates' test enables and the scan outputs off it, each remaining load gets
# a tie cell of its own beside it, which detailed placement legalizes.
set tie_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master] && $master ni $tie_masters} {
    lappend tie_masters $master
  }
}
foreach master $tie_masters {
  set port [expr {[string match TIEHI* $master] ? "H" : "L"}]
  repair_tie_fanout -separation 1.0 [lindex [get_lib_pins */$master/$port] 0]
}

# ----------------------------------------------------------------------------
# scan_en tree
# ----------------------------------------------------------------------------

# The same tree by location that the flow gives other wide nets
source [file join [file dirname [info script]] fanout_tree.tcl]
set scan_enable [[$block findBTerm scan_en] getNet]
set loads [llength [$scan_enable getITerms]]
lassign [build_fanout_tree $scan_enable scan_en] leaves branches
puts "scan_en tree: $loads loads, $leaves leaf buffers, $branches branch buffers on the port"

global_connect
write_db $build/4_3_stitch.odb
