# ============================================================================
# check_clock_tree.tcl: skew, insertion, port registers and clock-pin slew
# ============================================================================

# Usage: CHECK_ODB=build/flow/6_final.odb openroad -exit scripts/check_clock_tree.tcl
#        (FLOW_BUILD, FLOW_HOME and SIGNOFF_SDC_TCL set as for the flow,
#        SPEF optional, CHECK_MODE=func or shift and CHECK_CORNER=slow or
#        typical for one session alone)

set skew_limit      80.0
set insertion_limit 350.0
set pair_limit      50.0
set port_share      0.05
set port_floor      30.0
set slew_limit      60.0
set domains         {core_clk ilkn_clk apb_clk}
set modes           {func shift}
set corners         {slow typical}

foreach name {CHECK_ODB FLOW_BUILD FLOW_HOME SIGNOFF_SDC_TCL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "check_clock_tree: FAIL, $name is not set"
    exit 1
  }
}
if {![file readable $::env(CHECK_ODB)]} {
  puts "check_clock_tree: FAIL, cannot read $::env(CHECK_ODB)"
  exit 1
}

# ----------------------------------------------------------------------------
# Both modes, both corners
# ----------------------------------------------------------------------------

# The two SDCs cannot share one timing session, because neither the case
# analysis nor the referenced input delays can be undone. Each mode runs in
# a session of its own at SS for the tree figures and at TT for the
# clock-pin slew.
if {![info exists ::env(CHECK_MODE)]} {
  set failed 0
  set sessions 0
  foreach mode $modes {
    foreach corner $corners {
      set ::env(CHECK_MODE) $mode
      set ::env(CHECK_CORNER) $corner
      incr sessions
      set status [catch {exec [info nameofexecutable] -no_init -exit -threads [ord::thread_count] \
                           [info script] 2>@1} output]
      set lines [lsearch -all -inline -not -exact [split $output "\n"] "child process exited abnormally"]
      set first [lsearch -regexp $lines {^mode }]
      if {$first < 0} {
        set first [expr {max(0, [llength $lines] - 20)}]
      }
      puts [join [lrange $lines $first end] "\n"]
      if {$status != 0 || ![regexp -line {^check_clock_tree: PASS} $output]} {
        incr failed
      }
    }
  }
  if {$failed > 0} {
    puts "check_clock_tree: FAIL in $failed of $sessions sessions"
    exit 1
  }
  puts "check_clock_tree: PASS in [join $modes { and }] at [join $corners { and }]"
  exit 0
}

set mode $::env(CHECK_MODE)
set corner [expr {[info exists ::env(CHECK_CORNER)] ? $::env(CHECK_CORNER) : "slow"}]
if {$mode ni $modes || $corner ni $corners} {
  puts "check_clock_tree: FAIL, unknown mode $mode or corner $corner"
  exit 1
}

# ----------------------------------------------------------------------------
# Views and parasitics
# ----------------------------------------------------------------------------

# The flow's views are SS alone. For TT the flow's file sets up nothing but
# its procedures and names, and the same releases are read at TT.
if {$corner eq "typical"} {
  set flow_corners {}
}
source [file join [file dirname [info script]] .. flow load.tcl]
source [file join [file dirname [info script]] check_parasitics.tcl]
if {$corner eq "typical"} {
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} $library_releases {
      read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_TT_nldm_${release}.lib*]
    }
  }
  foreach macro $macros {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
}
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]

# The SDCs place their port budgets at the mean register arrival, which they
# measure only with this flag set.
set ::clock_tree_built 1
read_sdc [file join [file dirname [info script]] .. constraints $mode.sdc]
set_propagated_clock [all_clocks]
set_flow_rc

# As in the clock stage, clock wires are estimated on the layers that the
# global router gives them, M2 to M5. A routed database is extracted.
set_wire_rc -clock -layers {M2 M3 M4 M5}

set parasitics [load_check_parasitics]

# ----------------------------------------------------------------------------
# Register clock pins by domain
# ----------------------------------------------------------------------------

# Each domain is the fanout of its clock port through buffers, inverters,
# the clock mux and the clock gates, up to the first clock pin of a register
# or RAM. The walk is structural, so the domains are the same in shift mode,
# where every root passes scan_clk. Inverting cells flip the parity, so that
# the rising edge at the register can be traced to its source edge.
set tree_pattern      {^(BUF|INV|CKINV|CKBUF|HB)}
set inverting_pattern {^(INV|CKINV|NAND|NOR|AOI|OAI|XNOR)}
set sinks {}
set rams {}
set tree_cells {}
foreach domain $domains {
  dict set tree_cells $domain 0
  set port [$block findBTerm $domain]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    puts "check_clock_tree: FAIL, no port $domain"
    exit 1
  }
  set front [list [list [$port getNet] 0]]
  set seen {}
  while {[llength $front] > 0} {
    set next {}
    foreach item $front {
      lassign $item net parity
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} continue
        set inst [$load getInst]
        set master [$inst getMaster]
        set cell [$master getName]
        if {[$master isBlock]} {
          lappend rams [list $domain [$inst getName]/[[$load getMTerm] getName] $parity]
          continue
        }
        if {[[$load getMTerm] getSigType] eq "CLOCK" && ![string match ICG* $cell]} {
          lappend sinks [list $domain [$inst getName]/[[$load getMTerm] getName] $parity]
          continue
        }
        if {[dict exists $seen $inst]} continue
        dict set seen $inst 1
        if {[regexp $tree_pattern $cell]} {
          dict incr tree_cells $domain
        }
        set flip [expr {$parity ^ [regexp $inverting_pattern $cell]}]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [list [$output getNet] $flip]
          }
        }
      }
    }
    set front $next
  }
}

# ----------------------------------------------------------------------------
# Latency at every register
# ----------------------------------------------------------------------------

# The late arrival of the rising edge at each clock pin, less the time of the
# source edge it comes from, is taken as the register's latency. Latches and
# falling-edge flops are measured on the same edge, which differs from their
# active one by the rise and fall imbalance of the tree only.
#
# With scan_en held at 1, OpenSTA takes the kit clock gate's conditional arc,
# which has a falling delay only, so no rising edge passes the gate in shift
# mode. Every register of that mode is then measured on the falling edge, so
# that gated and free registers are compared on the same edge, and the count
# of gated ones is given in a note.
proc latency {pin clock parity edges} {
  foreach edge $edges {
    set arrival [get_property $pin arrival_max_$edge]
    if {[string is double -strict $arrival] && abs($arrival) < 1e9} {
      set source [lindex {rise fall rise} [expr {$parity + ($edge eq "fall")}]]
      return [list [expr {$arrival - [sta::time_sta_ui [$clock time $source]]}] $edge]
    }
  }
  return {}
}

set falling 0
foreach edges {{rise fall} fall} {
  set latencies {}
  set by_clock {}
  set sink_clock {}
  set unclocked {}
  foreach sink $sinks {
    lassign $sink domain name parity
    set pin [get_pins $name]
    set clocks [get_property $pin clocks]
    set measured [expr {[llength $clocks] ? [latency $pin [lindex $clocks 0] $parity $edges] : {}}]
    if {[llength $measured] == 0} {
      lappend unclocked $name
      continue
    }
    if {[lindex $measured 1] eq "fall" && $edges ne "fall"} {
      incr falling
    }
    dict lappend latencies $domain [list [lindex $measured 0] $name]
    set clock [get_name [lindex $clocks 0]]
    dict lappend by_clock $clock [lindex $measured 0]
    dict set sink_clock $name [list $clock [lindex $measured 0]]
  }
  if {$falling == 0} break
}

set failures 0
proc fail {message} {
  global failures
  puts "  FAIL $message"
  incr failures
}

puts "mode $mode, corner [dict get {slow SS typical TT} $corner], $parasitics, propagated clocks"
if {$falling > 0} {
  puts "note: $falling registers see no rising clock edge, so every register is measured on the falling one"
}
if {[llength $unclocked] > 0} {
  fail "[llength $unclocked] register clock pins have no clock arrival, the first [lindex $unclocked 0]"
}

# ----------------------------------------------------------------------------
# Clock-pin slew at TT
# ----------------------------------------------------------------------------

# The TT session judges the slew at every register and RAM clock pin alone.
if {$corner eq "typical"} {
  puts [format "%-10s %9s %8s %6s  %s" domain pins max_ps over worst]
  foreach domain $domains {
    set worst 0.0
    set worst_pin ""
    set count 0
    set over 0
    foreach sink [concat $sinks $rams] {
      lassign $sink sink_domain name
      if {$sink_domain ne $domain} continue
      set slew [get_property [get_pins $name] slew_max]
      if {![string is double -strict $slew]} {
        fail "no slew at $name"
        continue
      }
      incr count
      if {$slew > $slew_limit} {
        incr over
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin $name
      }
    }
    puts [format "%-10s %9d %8.1f %6d  %s" $domain $count $worst $over $worst_pin]
    if {$count == 0} {
      fail "$domain has no clock pin with a slew"
    }
    if {$over > 0} {
      fail [format "%s: %d clock pins over %.0f ps at TT, worst %.1f ps" $domain $over $slew_limit $worst]
    }
  }
  if {$failures > 0} {
    puts "check_clock_tree: FAIL in $mode at TT, $failures failures"
    exit 1
  }
  puts "check_clock_tree: PASS in $mode at TT"
  exit 0
}

# ----------------------------------------------------------------------------
# Figures by domain
# ----------------------------------------------------------------------------

puts [format "%-10s %9s %6s %8s %8s %8s %8s" domain registers tree min_ps max_ps skew_ps mean_ps]
set means {}
foreach domain $domains {
  set buffers [dict get $tree_cells $domain]
  if {![dict exists $latencies $domain]} {
    puts [format "%-10s %9d %6d %8s %8s %8s %8s" $domain 0 $buffers - - - -]
    fail "$domain reaches no clocked register"
    continue
  }
  set values [lsort -real -index 0 [dict get $latencies $domain]]
  set early [lindex $values 0]
  set late [lindex $values end]
  set total 0.0
  foreach value $values {
    set total [expr {$total + [lindex $value 0]}]
  }
  set mean [expr {$total / [llength $values]}]
  dict set means $domain $mean
  set skew [expr {[lindex $late 0] - [lindex $early 0]}]
  puts [format "%-10s %9d %6d %8.1f %8.1f %8.1f %8.1f" $domain [llength $values] $buffers \
          [lindex $early 0] [lindex $late 0] $skew $mean]
  puts "  earliest [lindex $early 1]"
  puts "  latest   [lindex $late 1]"
  if {$buffers == 0} {
    fail "$domain has no clock tree (no buffer or inverter between its port and its registers)"
    continue
  }
  if {$skew > $skew_limit} {
    fail [format "%s skew %.1f ps is over %.0f ps" $domain $skew $skew_limit]
  }
  if {[lindex $late 0] > $insertion_limit} {
    fail [format "%s insertion delay %.1f ps is over %.0f ps" $domain [lindex $late 0] $insertion_limit]
  }
}

# RAM clock pins hang on the register trees. Their latency is listed for
# reference and is not part of the register skew.
foreach ram $rams {
  lassign $ram domain name parity
  set pin [get_pins $name]
  set clocks [get_property $pin clocks]
  set measured [expr {[llength $clocks] ? [latency $pin [lindex $clocks 0] $parity $edges] : {}}]
  if {[llength $measured] == 0} continue
  puts [format "macro %-8s %8.1f %s" $domain [lindex $measured 0] $name]
}

# ----------------------------------------------------------------------------
# Core and ilkn pair
# ----------------------------------------------------------------------------

if {[dict exists $means core_clk] && [dict exists $means ilkn_clk]} {
  set difference [expr {[dict get $means core_clk] - [dict get $means ilkn_clk]}]
  puts [format "pair core_clk - ilkn_clk mean insertion %+.1f ps (limit %.0f, planned 15)" $difference $pair_limit]
  if {abs($difference) > $pair_limit} {
    fail [format "core and ilkn means differ by %.1f ps, over %.0f ps" [expr {abs($difference)}] $pair_limit]
  }
} else {
  fail "core and ilkn means cannot be compared"
}

# ----------------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------------

# Port budgets count from the mean arrival of their clock, so every register
# that launches to an output or captures from an input must lie within 5% of
# that clock's period (at least 30 ps) of the mean. Clock, reset and mode
# inputs have no budget of this kind.
set clock_means {}
dict for {clock values} $by_clock {
  dict set clock_means $clock [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}
set registers {}
dict for {name entry} $sink_clock {
  dict set registers [string range $name 0 [expr {[string last / $name] - 1}]] $name
}
set port_pins {}

# Forward from the inputs through combinational cells to the first register
set front {}
foreach port [all_inputs] {
  if {![regexp {_clk$|_rst_n$|^scan_mode$|^scan_en$} [get_name $port]]} {
    lappend front [[$block findBTerm [get_name $port]] getNet]
  }
}
set visited {}
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach load [$net getITerms] {
      if {![$load isInputSignal] || [[$load getMTerm] getSigType] eq "CLOCK"} continue
      set inst [$load getInst]
      set name [$inst getName]
      if {[dict exists $registers $name]} {
        dict set port_pins [dict get $registers $name] 1
        continue
      }
      if {[dict exists $visited $name] || [[$inst getMaster] isBlock] || [string match ICG* [[$inst getMaster] getName]]} continue
      dict set visited $name 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend next [$output getNet]
        }
      }
    }
  }
  set front $next
}

# Backward from the outputs to the last register
set front [lmap port [all_outputs] {[$block findBTerm [get_name $port]] getNet}]
set visited {}
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set name [$inst getName]
      if {[dict exists $registers $name]} {
        dict set port_pins [dict get $registers $name] 1
        continue
      }
      if {[dict exists $visited $name] || [[$inst getMaster] isBlock]} continue
      dict set visited $name 1
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend next [$input getNet]
        }
      }
    }
  }
  set front $next
}
if {[dict size $port_pins] == 0} {
  fail "no register on a port path"
}
set spread {}
foreach name [dict keys $port_pins] {
  lassign [dict get $sink_clock $name] clock value
  set offset [expr {$value - [dict get $clock_means $clock]}]
  if {![dict exists $spread $clock] || abs($offset) > abs([lindex [dict get $spread $clock] 0])} {
    dict set spread $clock [list $offset $name]
  }
  dict incr port_counts $clock
}
dict for {clock entry} $spread {
  lassign $entry offset name
  set limit [expr {max($port_floor, $port_share * [get_property [get_clocks $clock] period])}]
  puts [format "port %-9s %6d registers, worst %+.1f ps from the mean (limit %.0f) %s" \
          $clock [dict get $port_counts $clock] $offset $limit $name]
  if {abs($offset) > $limit} {
    fail [format "%s port register %s lies %.1f ps from the mean, over %.0f ps" $clock $name $offset $limit]
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_clock_tree: FAIL in $mode at SS, $failures failures"
  exit 1
}
puts "check_clock_tree: PASS in $mode at SS"
