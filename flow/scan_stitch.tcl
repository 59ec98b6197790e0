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
# Order along a serpentine
# ----------------------------------------------------------------------------

# Each domain is walked along rows of stripes, left to right and back. The
# domains follow each other with the stripes running alternately up and
# down the core, so the step from one domain to the next stays short and a
# lockup is needed only where a chain spans two domains.
set core [$block getCoreArea]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

set order {}
set upward 1
foreach root [lsort -dictionary [dict keys $domains]] {
  set flops [dict get $domains $root]
  set stripes [expr {max(1, round(sqrt([llength $flops] * $core_height / $core_width)))}]
  set stripe_height [expr {$core_height / $stripes}]

  set keyed {}
  foreach flop $flops {
    lassign $flop x y inst
    set stripe [expr {min($stripes - 1, int(($y - $core_bottom) / $stripe_height))}]
    if {!$upward} {
      set stripe [expr {$stripes - 1 - $stripe}]
    }
    set along [expr {$stripe % 2 ? -$x : $x}]
    lappend keyed [list $stripe $along $inst]
  }
  foreach flop [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend order [lindex $flop 2]
  }
  set upward [expr {!$upward}]
}

# ----------------------------------------------------------------------------
# Cut into chains
# ----------------------------------------------------------------------------

# A chain must not end on the first stage of a synchroniser. Such a flop is
# moved behind the next flop of its chain that is not one.
set total [llength $order]
set chain_flops {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $total / $chains}]
  set last [expr {($chain + 1) * $total / $chains - 1}]
  set flops [lrange $order $first $last]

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
set chain 0
foreach flops $chain_flops {
  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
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

  puts [format "chain %2d  %5d flops" $chain [llength $flops]]
  incr chain
}
puts "lockup latches: $lockups"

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
