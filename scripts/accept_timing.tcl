# ============================================================================
# accept_timing.tcl: port slacks of the acceptance top, one mode and corner
# ============================================================================

# ACCEPT_VIEW=abstract reads the top around the block's LEF and Liberty in
# OpenROAD, and sets the top registers' clock latencies from the block's
# insertion delay and the port budgets. ACCEPT_VIEW=flat reads the flat top
# with the block's netlist and SPEF in OpenSTA, with the same latencies.
# Either writes the setup and hold slack of every signal port.

foreach name {ACCEPT_DIR ACCEPT_VIEW ACCEPT_MODE ACCEPT_CORNER VIEWS_DIR FLOW_HOME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "accept_timing: FAIL, $name is not set"
    exit 1
  }
}
set work   $::env(ACCEPT_DIR)
set views  $::env(VIEWS_DIR)
set view   $::env(ACCEPT_VIEW)
set mode   $::env(ACCEPT_MODE)
set corner $::env(ACCEPT_CORNER)
set scene  ${mode}_$corner
set here   [file dirname [info script]]
set platform $::env(FLOW_HOME)/platforms/asap7

if {$view ni {abstract flat} || $mode ni {func shift} || $corner ni {SS TT FF}} {
  puts "accept_timing: FAIL, unknown view, mode or corner $view $mode $corner"
  exit 1
}

# ----------------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------------

# The kit's releases of each cell group, as the flow reads them.
set library_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}

if {$view eq "abstract"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach flavour {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
  }
  read_lef $views/mainsheet_idb.lef
}
foreach flavour {LVT RVT SLVT} {
  foreach {group release} $library_releases {
    read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${release}.lib*]
  }
}
if {$view eq "abstract"} {
  read_liberty -max $views/mainsheet_idb_$scene.lib
  read_liberty -min $views/mainsheet_idb_${scene}_early.lib
  read_verilog $work/accept_top.v
} else {
  foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  read_verilog $work/accept_flat.v
}
link_design accept_top
if {$view eq "flat"} {
  read_spef $work/accept_flat.spef
}

read_sdc $here/accept_$mode.sdc
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Ports and their budgets
# ----------------------------------------------------------------------------

set ports {}
set table [open $work/accept_ports.txt]
while {[gets $table line] >= 0} {
  if {[string match "#*" $line]} continue
  lappend ports $line
}
close $table
if {[llength $ports] == 0} {
  puts "accept_timing: FAIL, no ports in $work/accept_ports.txt"
  exit 1
}

# A port without a budget has an unclocked top register in this mode.
proc budget {name} {
  foreach {pattern clock in_max in_min out_max out_min} $::accept_budgets {
    if {[string match $pattern $name]} {
      return [list $clock $in_max $in_min $out_max $out_min]
    }
  }
  return ""
}

# ----------------------------------------------------------------------------
# Clock latencies of the top registers
# ----------------------------------------------------------------------------

# The chip's tree clocks each top register at the block's mean register
# arrival for its clock, as the views give it, moved by the outside budget:
# a launch register by the budget less its own clock-to-output, a capture
# register against the budget by its own setup or hold time. Setup takes a
# launch register's late latency and a capture register's early one, hold
# the other two. The latencies are found once, on the abstract, and the
# flat run reads them.
set latencies $work/latency_$scene.sdc

proc path_ends {pins side} {
  set ends {}
  foreach path [find_timing_paths -path_delay $side -to $pins -group_path_count [llength $pins] \
                  -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set arrival [get_property [lindex [get_property $path points] end] arrival]
    set slack [get_property $path slack]
    set required [expr {$side eq "max" ? $arrival + $slack : $arrival - $slack}]
    dict set ends [get_full_name [get_property $path endpoint]] $required
  }
  return $ends
}

if {$view eq "abstract"} {
  set mean {}
  set clock_table [open $views/clocks_$scene.txt]
  gets $clock_table
  while {[gets $clock_table line] >= 0} {
    dict set mean [lindex $line 0] [lindex $line 4]
  }
  close $clock_table

  # Clock-to-output of a launch register into its port driver, late and
  # early; every launch register is the same cell with the same load.
  foreach entry $ports {
    lassign $entry index name direction
    if {$direction eq "input" && [budget $name] ne ""} {
      set launch accept_launch_$index
      break
    }
  }
  foreach side {max min} {
    set path [lindex [find_timing_paths -path_delay $side -from [get_pins $launch/CLK] \
                        -through [get_pins $launch/QN]] 0]
    if {$path eq ""} {
      puts "accept_timing: FAIL, no $side path from $launch"
      exit 1
    }
    foreach point [get_property $path points] {
      if {[get_full_name [get_property $point pin]] eq "$launch/QN"} {
        dict set clock_to_q $side [get_property $point arrival]
      }
    }
  }

  set captures {}
  foreach entry $ports {
    lassign $entry index name direction
    if {$direction eq "output"} {
      lappend captures [get_pins accept_capture_$index/D]
    }
  }
  set setup_required [path_ends $captures max]
  set hold_required [path_ends $captures min]

  set channel [open $latencies w]
  puts $channel "# Generated by scripts/accept_timing.tcl on the abstract; do not edit."
  puts $channel "# Clock latencies of the top registers, $mode mode at $corner."
  foreach entry $ports {
    lassign $entry index name direction
    if {[budget $name] eq ""} continue
    lassign [budget $name] clock in_max in_min out_max out_min
    if {![dict exists $mean $clock]} {
      puts "accept_timing: FAIL, no insertion delay of $clock in $views/clocks_$scene.txt"
      exit 1
    }
    lassign [dict get $::accept_clocks $clock] period setup_margin hold_margin
    set arrival [dict get $mean $clock]
    if {$direction eq "input"} {
      set late [expr {$arrival + $in_max - [dict get $clock_to_q max]}]
      set early [expr {$arrival + $in_min - [dict get $clock_to_q min]}]
      set pin accept_launch_$index/CLK
    } else {
      set pin accept_capture_$index/D
      if {![dict exists $setup_required $pin] || ![dict exists $hold_required $pin]} {
        # A constant output: no path reaches the register.
        continue
      }
      # With no latency, a setup check requires the data by the period less
      # the register's setup time and the uncertainty, and a hold check
      # after its hold time and the uncertainty.
      set setup_time [expr {$period - $setup_margin - [dict get $setup_required $pin]}]
      set hold_time [expr {[dict get $hold_required $pin] - $hold_margin}]
      set early [expr {$arrival - $out_max + $setup_time}]
      set late [expr {$arrival - $out_min - $hold_time}]
      set pin accept_capture_$index/CLK
    }
    puts $channel [format "set_clock_latency -max %.3f \[get_pins %s\]" $late $pin]
    puts $channel [format "set_clock_latency -min %.3f \[get_pins %s\]" $early $pin]
  }
  close $channel
}
if {![file readable $latencies]} {
  puts "accept_timing: FAIL, no latencies in $latencies; the abstract run writes them"
  exit 1
}
read_sdc $latencies

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------

# The slack of a port is that of the worst path through its top register's
# pin: the launch register's output, or the capture register's data input.
# INF marks a port that no timed path crosses.
set result $work/${view}_$scene.txt
set channel [open $result.tmp w]
puts $channel "# Generated by scripts/accept_timing.tcl; $view, $mode mode at $corner, slacks in ps."
foreach entry $ports {
  lassign $entry index name direction
  set pin [expr {$direction eq "input" ? "accept_launch_$index/QN" : "accept_capture_$index/D"}]
  set setup [get_property [get_pins $pin] slack_max]
  set hold [get_property [get_pins $pin] slack_min]
  puts $channel [format "%-24s %-6s %12s %12s" $name $direction $setup $hold]
}
close $channel
file rename -force $result.tmp $result
report_worst_slack -max
report_worst_slack -min
puts "accept_timing: $view $mode $corner written"
