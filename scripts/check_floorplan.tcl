# ============================================================================
# check_floorplan.tcl: placed design held to the floorplan rules
# ============================================================================

# Usage: CHECK_ODB=build/flow/4_2_global_place.odb openroad -exit scripts/check_floorplan.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  ord::dbu_to_microns $value
}

set core [$block getCoreArea]
set core_left [um [$core xMin]]
set core_bottom [um [$core yMin]]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]
set die_middle [um [expr {([$die xMin] + [$die xMax]) / 2}]]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------

set ratio [expr {$core_width / $core_height}]
if {abs($ratio - 1.4) > 0.01} {
  fail "core is [format %.3f $ratio]:1 wide to tall, not 1.4:1"
}

# The outline was sized for 52% of cells and macros over the core at the first
# synthesis. Scan flops, port buffers and repair add to that; past 70% the
# legaliser starts to cost timing.
set used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$used / ($core_width * $core_height)}]
puts [format "utilization %.1f%% (start 52%%)" [expr {100 * $utilization}]]
if {$utilization < 0.45 || $utilization > 0.70} {
  fail [format "utilization %.1f%% is outside 45%% to 70%%" [expr {100 * $utilization}]]
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set rams {}
set context ""
set state ""
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} continue
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "[$inst getName] is not fixed ([$inst getPlacementStatus])"
  }
  switch $master {
    fakeram_256x128 { lappend rams $inst }
    fakeram7_64x256 { set context $inst }
    fakeram7_64x28  { set state $inst }
    default         { fail "unexpected macro [$inst getName] ($master)" }
  }
}
if {[llength $rams] != 10 || $context eq "" || $state eq ""} {
  fail "expected 10 fakeram_256x128, one fakeram7_64x256 and one fakeram7_64x28"
}

# South row: pair k holds buffer slice k (k = 0..3) or the descriptor banks
# (k = 4), bank 0 mirrored on the west, bank 1 on the east.
set row {}
foreach inst $rams {
  set name [$inst getName]
  set indices [regexp -all -inline {\[(\d+)\\?\]} $name]
  set bank [lindex $indices 1]
  set pair [expr {[string match u_desc_prefetch* $name] ? 4 : [lindex $indices 3]}]
  set box [$inst getBBox]
  dict set row $pair $bank [list [um [$box xMin]] [um [$box xMax]] [$inst getOrient] $name]
  if {abs([um [$box yMin]] - $core_bottom) > 0.01} {
    fail "$name is not flush with the south core edge"
  }
  if {[$inst getOrient] ne [lindex {MY R0} $bank]} {
    fail "$name is [$inst getOrient], bank $bank must be [lindex {MY R0} $bank]"
  }
}
set previous ""
foreach pair {0 1 2 3 4} {
  if {![dict exists $row $pair 0] || ![dict exists $row $pair 1]} {
    fail "pair $pair is incomplete"
    continue
  }
  lassign [dict get $row $pair 0] west_left west_right
  lassign [dict get $row $pair 1] east_left east_right
  set channel [expr {$east_left - $west_right}]
  if {$channel < 14.0} {
    fail "pair $pair has a channel of [format %.3f $channel] um, under 14"
  }
  if {$previous ne "" && abs($west_left - $previous) > 0.01} {
    fail "pair $pair does not stand against pair [expr {$pair - 1}]"
  }
  set previous $east_right
}
if {$previous ne "" && abs($previous - $core_right) > 0.01} {
  fail "the descriptor pair is not flush with the east core edge"
}

if {$context ne ""} {
  set box [$context getBBox]
  set middle [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {abs([um [$box yMax]] - $core_top) > 0.1 || [um [$box yMax]] > $core_top} {
    fail "[$context getName] is not flush with the north core edge"
  }
  if {abs($middle - ($core_left + $core_right) / 2) > 2.0} {
    fail "[$context getName] is not in the middle of the north edge"
  }
}

set row_top [expr {$core_bottom + 84.0}]
if {$state ne ""} {
  set box [$state getBBox]
  # The RAM stands 96 nm off the corner to keep its edges clear of the
  # first routing tracks (flow/floorplan.tcl).
  if {[um [$box xMin]] < $core_left - 0.01 || [um [$box xMin]] - $core_left > 0.1 ||
      [um [$box yMin]] < $row_top - 0.01} {
    fail "[$state getName] is not within 0.1 um of the west core edge above the RAM row"
  }
  if {[$state getOrient] ne "MY"} {
    fail "[$state getName] is [$state getOrient], its pins must face east (MY)"
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Rows keep 0.5 um from every macro, and none is narrower than 14 um, since a
# narrower row would get no tap.
set halo 0.5
set crowded {}
foreach row_object [$block getRows] {
  set box [$row_object getBBox]
  set left [um [$box xMin]]
  set right [um [$box xMax]]
  set bottom [um [$box yMin]]
  set top [um [$box yMax]]
  if {$right - $left < 14.0 - 0.001} {
    fail "row [$row_object getName] is [format %.3f [expr {$right - $left}]] um wide"
  }
  foreach inst [concat $rams [list $context $state]] {
    if {$inst eq ""} continue
    set macro [$inst getBBox]
    if {$left < [um [$macro xMax]] + $halo - 0.001 && $right > [um [$macro xMin]] - $halo + 0.001 &&
        $bottom < [um [$macro yMax]] + $halo - 0.001 && $top > [um [$macro yMin]] - $halo + 0.001} {
      dict lappend crowded [$inst getName] [$row_object getName]
    }
  }
}

dict for {name rows} $crowded {
  fail "[llength $rows] rows enter the halo of $name, the first [lindex $rows 0]"
}

# Macros lie inside the core and apart.
set fixed [concat $rams [list $context $state]]
foreach inst $fixed {
  if {$inst eq ""} continue
  set box [$inst getBBox]
  if {[um [$box xMin]] < $core_left - 0.001 || [um [$box xMax]] > $core_right + 0.001 ||
      [um [$box yMin]] < $core_bottom - 0.001 || [um [$box yMax]] > $core_top + 0.001} {
    fail "[$inst getName] leaves the core"
  }
  foreach other $fixed {
    if {$other eq "" || $other eq $inst} continue
    set next [$other getBBox]
    if {[$box xMin] < [$next xMax] && [$box xMax] > [$next xMin] && [$box yMin] < [$next yMax] && [$box yMax] > [$next yMin]} {
      fail "[$inst getName] overlaps [$other getName]"
    }
  }
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

proc side_of {box} {
  global die
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set feedthrough {}
foreach term [$block getBTerms] {
  set name [$term getName]
  if {[$term getSigType] in {POWER GROUND}} continue
  set pins [$term getBPins]
  if {[llength $pins] != 1} {
    fail "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set side [side_of $box]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]

  if {[string match ilkn_* $name]} {
    set rule [list west {M4 M6}]
    if {$y < $row_top} {
      fail "$name is beside the RAM row (y = $y)"
    }
  } elseif {[string match axi_* $name] || $name in {core_clk core_rst_n}} {
    set rule [list east {M4 M6}]
  } elseif {[string match ft_in* $name]} {
    set rule [list north {M5 M7}]
    dict set feedthrough [string range $name 5 end] in [list $x $layer]
    if {$x > $die_middle} {
      fail "$name is in the east half"
    }
  } elseif {[string match ft_out* $name]} {
    set rule [list south {M5 M7}]
    dict set feedthrough [string range $name 6 end] out [list $x $layer]
  } elseif {[string match apb_* $name] || [string match scan_* $name]} {
    set rule [list south {M5 M7}]
    if {$x < $die_middle} {
      fail "$name is in the west half"
    }
  } else {
    fail "$name belongs to no interface"
    continue
  }
  lassign $rule wanted layers
  if {$side ne $wanted} {
    fail "$name is on the $side edge, not $wanted"
  }
  if {$layer ni $layers} {
    fail "$name is on $layer, not [join $layers { or }]"
  }
}

# Each ft_out bit stands straight below its ft_in bit, on the same layer.
dict for {bit ends} $feedthrough {
  if {![dict exists $ends in] || ![dict exists $ends out]} {
    fail "ft bit $bit lacks a pin"
  } elseif {[dict get $ends in] ne [dict get $ends out]} {
    fail "ft_in$bit and ft_out$bit differ: [dict get $ends in] against [dict get $ends out]"
  }
}

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

# Signals and clocks route on M1 to M7. Every stage that sets routing layers
# must stop at M7, and only the power grid may use M8 and M9.
set stages [glob -nocomplain [file join [file dirname [info script]] .. flow *.tcl]]
set settings 0
foreach stage $stages {
  set channel [open $stage]
  set text [read $channel]
  close $channel
  foreach {line layers} [regexp -all -inline {set_routing_layers[^\n]*-signal\s+(\S+)} $text] {
    incr settings
    if {![regexp {^M[1-7]-M7$} $layers]} {
      fail "[file tail $stage] routes signals on $layers"
    }
  }
  foreach {line layers} [regexp -all -inline {set_routing_layers[^\n]*-clock\s+(\S+)} $text] {
    if {![regexp {^M[1-7]-M[1-7]$} $layers]} {
      fail "[file tail $stage] routes clocks on $layers"
    }
  }
}
if {$settings == 0} {
  fail "no flow stage sets the signal routing layers"
}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      fail "[$net getName] has wire on [[$shape getTechLayer] getName]"
      break
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: passed"
