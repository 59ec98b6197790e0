# ============================================================================
# floorplan.tcl: outline, macros, pins and taps for mainsheet_idb
# ============================================================================

source [file join [file dirname [info script]] load.tcl]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach macro $macros {
  read_lef $platform/lef/$macro.lef
}
read_verilog $::env(SYNTH_NETLIST)
link_design mainsheet_idb
read_sdc $::env(FLOW_SDC)

# Every endpoint is constrained before the scan pins exist, which stay open
# until stitching.
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Fixed from the first synthesis of the full RTL (172,464 cells), so that
# later netlists keep the outline. Cells and macros fill 52% of the core,
# which is 1.4 times as wide as it is tall, in whole rows and sites:
#   cells 21,585.4 um2, macros 15,688.7 um2, core 71,681 um2
#   height 226.530 um (839 rows), width 317.142 um (5,873 sites)
set first_cell_area 21585.4
set macro_area [expr {10 * 16.72 * 84.0 + 33.25 * 46.8 + 14.63 * 6.0}]
set core_area [expr {($first_cell_area + $macro_area) / 0.52}]
set core_height [expr {0.270 * ceil(sqrt($core_area / 1.4) / 0.270 - 1e-6)}]
set core_width [expr {0.054 * ceil(1.4 * $core_height / 0.054 - 1e-6)}]
set margin 2.160
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

set core [[ord::get_db_block] getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_middle [expr {($core_left + $core_right) / 2}]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# South row: five facing pairs flush with the south and east core edges, four
# buffer slices from the west and the descriptor banks at the east end. Bank 0
# is mirrored with its pins east, bank 1 has its pins west, and the channel
# between them holds the pair's registers. The channel is 15.0 um, so that
# its rows keep 14.0 um inside the 0.5 um halo.
set ram_width 16.720
set ram_height 84.000
set channel 15.000
set halo 0.500
set pair_width [expr {2 * $ram_width + $channel}]
set row_left [expr {$core_right - 5 * $pair_width}]

set pairs {}
foreach slice {0 1 2 3} {
  lappend pairs [list buffer $slice]
}
lappend pairs [list descriptor 0]

set pair_left $row_left
foreach pair $pairs {
  lassign $pair group slice
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "fakeram_256x128"} continue
    set name [$inst getName]
    set indices [regexp -all -inline {\[(\d+)\\?\]} $name]
    set bank [lindex $indices 1]
    if {$group eq "buffer" && (![string match u_reasm_buffer* $name] || [lindex $indices 3] != $slice)} continue
    if {$group eq "descriptor" && ![string match u_desc_prefetch* $name]} continue
    if {$bank == 0} {
      place_macro -macro_name $name -location [list $pair_left $core_bottom] -orientation MY
    } else {
      place_macro -macro_name $name -location [list [expr {$pair_left + $ram_width + $channel}] $core_bottom] -orientation R0
    }
  }
  set pair_left [expr {$pair_left + $pair_width}]
}

# Ring context flush with the north edge in the middle, pins east. One M4
# pitch comes off its height, so that the snap to the pin tracks keeps it
# inside the core.
set context [[ord::get_db_block] findInst [lindex [get_property [get_cells -hierarchical -filter "ref_name == fakeram7_64x256"] full_name] 0]]
place_macro -macro_name [$context getName] \
  -location [list [expr {$core_middle - 33.250 / 2}] [expr {$core_top - 46.800 - 0.048}]] -orientation MY

# Reassembly state at the west edge on top of the row, pins east. It sits
# 96 nm (two M4 pitches) in from the corner, so that the first M3 track
# east of it and the first M2 tracks below and above it lie 3 to 9 nm out
# and the next ones 39 nm or more. In run r37 the router left via line ends
# 13 to 17 nm from its edges (18 needed) on tracks 27 to 31 nm out.
set state [[ord::get_db_block] findInst [lindex [get_property [get_cells -hierarchical -filter "ref_name == fakeram7_64x28"] full_name] 0]]
set state_offset 0.096
place_macro -macro_name [$state getName] \
  -location [list [expr {$core_left + $state_offset}] [expr {$core_bottom + $ram_height + $state_offset}]] \
  -orientation MY

foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# The west end of the row is too narrow for a tapped row, so it is blocked.
if {$row_left - $core_left < 14.0} {
  create_blockage -region [list $core_left $core_bottom $row_left [expr {$core_bottom + $ram_height}]]
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

set die_top [expr {$core_top + $margin}]
set die_right [expr {$core_right + $margin}]
set ilkn_bottom [expr {$core_bottom + $ram_height + 8.0}]

# The pin constraints, for every port but those in leave_out (the clock
# ports once they are fixed, below).
proc constrain_pins {leave_out} {
  global ilkn_bottom die_top core_left core_middle core_right row_left
  set names {}
  foreach pattern {ilkn_* {axi_* core_clk core_rst_n} ft_in* {apb_* scan_*}} {
    lappend names [lmap port [get_ports $pattern] {
      set name [get_name $port]
      if {$name in $leave_out} continue
      set name
    }]
  }
  lassign $names ilkn_pins axi_pins ft_pins south_pins
  set_io_pin_constraint -pin_names $ilkn_pins -region left:$ilkn_bottom-$die_top
  set_io_pin_constraint -pin_names $axi_pins -region right:*

  # Each ft_out bit leaves the south edge below its ft_in bit, in the west
  # band beside the RAM row, so the bit runs straight down without crossing
  # a RAM. Over the RAM row no buffer can stand next to the stage-2 wires,
  # which missed the output budget by 318 ps at placement (run r03).
  set feedthrough_right [expr {$row_left - 1.0}]
  set mirrored {}
  for {set bit 0} {$bit < 576} {incr bit} {
    lappend mirrored "ft_in\[$bit\]" "ft_out\[$bit\]"
  }
  set_io_pin_constraint -mirrored_pins $mirrored
  set_io_pin_constraint -pin_names $ft_pins -region top:$core_left-$feedthrough_right

  set_io_pin_constraint -pin_names $south_pins -region bottom:[expr {$core_middle + 4.0}]-$core_right
}
constrain_pins {}

set pin_args {-hor_layers {M4 M6} -ver_layers {M5 M7} -min_distance 2 -min_distance_in_tracks}
place_pins {*}$pin_args

# The clock ports' wires take the trunk's non-default rule, whose spacing
# the pin pitch does not leave: run r21's route kept one M6 spacing
# violation between the ilkn_clk port's wire and the ilkn_fc_xon[0] pin
# beside it from its seventh iteration to its last. Each clock port keeps
# the place that the first placement gave it, and the other pins are placed
# again with a clear span of clock_pin_gap on either side of it.
set clock_pin_gap 1.5
set die [[ord::get_db_block] getDieArea]
set clock_pins {}
set excluded {}
array unset spans
foreach name {core_clk ilkn_clk apb_clk scan_clk} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set bpin [lindex [$bterm getBPins] 0]
  set box [lindex [$bpin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x0 [$box xMin]; set y0 [$box yMin]; set x1 [$box xMax]; set y1 [$box yMax]
  if {$x0 == [$die xMin]} {
    set edge left
  } elseif {$x1 == [$die xMax]} {
    set edge right
  } elseif {$y0 == [$die yMin]} {
    set edge bottom
  } elseif {$y1 == [$die yMax]} {
    set edge top
  } else {
    error "clock port $name is not on the die edge"
  }
  if {$edge in {left right}} {
    set along [ord::dbu_to_microns [expr {($y0 + $y1) / 2}]]
  } else {
    set along [ord::dbu_to_microns [expr {($x0 + $x1) / 2}]]
  }
  # Centres in whole database units would move a pin of odd width half a
  # unit, and place_pin then rounds its box across the die edge (run r24:
  # ilkn_clk at x = -1).
  set units [[ord::get_db_tech] getDbUnitsPerMicron]
  lappend clock_pins [list $name $layer \
    [expr {($x0 + $x1) / 2.0 / $units}] [expr {($y0 + $y1) / 2.0 / $units}] \
    [expr {double($x1 - $x0) / $units}] [expr {double($y1 - $y0) / $units}] \
    [list $x0 $y0 $x1 $y1]]
  lappend spans($edge) [list [expr {$along - $clock_pin_gap}] [expr {$along + $clock_pin_gap}]]
}
# Spans that overlap on one edge are joined, since the pin placer takes
# each as its own interval.
foreach edge [array names spans] {
  set joined {}
  foreach span [lsort -real -index 0 $spans($edge)] {
    lassign $span lo hi
    if {[llength $joined] > 0 && $lo <= [lindex $joined end 1]} {
      lset joined end 1 [expr {max($hi, [lindex $joined end 1])}]
    } else {
      lappend joined [list $lo $hi]
    }
  }
  foreach span $joined {
    lappend excluded -exclude $edge:[lindex $span 0]-[lindex $span 1]
  }
}
clear_io_pin_constraints
constrain_pins {core_clk ilkn_clk apb_clk scan_clk}
foreach pin $clock_pins {
  lassign $pin name layer x y w h
  place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $w $h]
}
place_pins {*}$pin_args {*}$excluded

# The second placement must keep each clock port where it was and leave its
# span free of other pins on every layer.
foreach pin $clock_pins {
  lassign $pin name layer x y w h first
  set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
  # place_pin may round an edge by one database unit (ilkn_clk's box of 69
  # units wide became 70), but the box must stay inside the die.
  set now [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  foreach a $first b $now {
    if {abs($a - $b) > 1} {
      error "clock port $name moved from box $first to $now (database units)"
    }
  }
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin]
      || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    error "clock port $name box $now reaches outside the die"
  }
  foreach bterm [[ord::get_db_block] getBTerms] {
    # The clock ports themselves stand apart by more than the rule's
    # spacing (apb_clk and scan_clk 0.864 um in run r24).
    if {[$bterm getName] in {core_clk ilkn_clk apb_clk scan_clk}} continue
    foreach bpin [$bterm getBPins] {
      foreach other [$bpin getBoxes] {
        set ox [ord::dbu_to_microns [expr {([$other xMin] + [$other xMax]) / 2}]]
        set oy [ord::dbu_to_microns [expr {([$other yMin] + [$other yMax]) / 2}]]
        if {abs($ox - $x) < $clock_pin_gap && abs($oy - $y) < $clock_pin_gap} {
          error "pin [$bterm getName] at ($ox, $oy) lies within $clock_pin_gap um of clock port $name"
        }
      }
    }
  }
  puts "clock port $name on $layer at ($x, $y), clear for $clock_pin_gap um each side"
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

# Rows under 14 um beside a macro would get no tap, so they are removed.
tapcell -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_L \
  -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo \
  -row_min_width 14.0

report_design_area
write_db $build/2_floorplan.odb
