# ============================================================================
# accept_compare.tcl: port slacks on the abstract against flat timing
# ============================================================================

# Reads ACCEPT_DIR/abstract_MODE_CORNER.txt and flat_MODE_CORNER.txt for
# both modes at SS, TT and FF, and fails when a port's setup or hold slack
# differs by more than ACCEPT_MARGIN_PS plus ACCEPT_MARGIN_PS_PER_FF for
# each fF of the port's capacitance in the model, when a port is timed on
# one side only, or when a file is missing or a line unparsed.

foreach name {ACCEPT_DIR VIEWS_DIR ACCEPT_MARGIN_PS ACCEPT_MARGIN_PS_PER_FF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "accept_compare: FAIL, $name is not set"
    exit 1
  }
}
set work   $::env(ACCEPT_DIR)
set margin $::env(ACCEPT_MARGIN_PS)
set per_ff $::env(ACCEPT_MARGIN_PS_PER_FF)
set failed 0

# Pin capacitance of every port in one model.
proc pin_loads {file} {
  global failed
  set loads {}
  if {![file readable $file]} {
    puts "accept_compare: FAIL, cannot read $file"
    incr failed
    return $loads
  }
  set channel [open $file]
  set pin ""
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} continue
    if {$pin ne "" && [regexp {^\s*capacitance\s*:\s*([0-9.eE+-]+);} $line -> load]} {
      dict set loads $pin $load
      set pin ""
    }
  }
  close $channel
  return $loads
}

proc slack_value {text} {
  expr {$text eq "INF" || [string is double -strict $text]}
}

proc read_slacks {file} {
  global failed
  set slacks {}
  if {![file readable $file]} {
    puts "accept_compare: FAIL, cannot read $file"
    incr failed
    return $slacks
  }
  set channel [open $file]
  while {[gets $channel line] >= 0} {
    if {[string match "#*" $line]} continue
    if {![regexp {^(\S+)\s+(input|output)\s+(\S+)\s+(\S+)$} $line -> name direction setup hold]
        || ![slack_value $setup] || ![slack_value $hold]} {
      puts "accept_compare: FAIL, unparsed line in $file: $line"
      incr failed
      continue
    }
    dict set slacks $name [list $direction $setup $hold]
  }
  close $channel
  if {[dict size $slacks] == 0} {
    puts "accept_compare: FAIL, no ports in $file"
    incr failed
  }
  return $slacks
}

# ----------------------------------------------------------------------------
# Each mode and corner
# ----------------------------------------------------------------------------

puts [format "%-6s %-6s %-6s %7s %10s %10s %9s %9s  %-24s %6s" mode corner check ports abstract flat "diff" "margin" "port" misses]
foreach mode {func shift} {
  foreach corner {SS TT FF} {
    set abstract [read_slacks $work/abstract_${mode}_$corner.txt]
    set flat [read_slacks $work/flat_${mode}_$corner.txt]
    set loads [pin_loads $::env(VIEWS_DIR)/mainsheet_idb_${mode}_$corner.lib]
    if {[dict size $abstract] == 0 || [dict size $flat] == 0 || [dict size $loads] == 0} continue
    if {[lsort [dict keys $abstract]] ne [lsort [dict keys $flat]]} {
      puts "accept_compare: FAIL, $mode $corner: the two runs list different ports"
      incr failed
      continue
    }
    foreach check {setup hold} position {1 2} {
      set compared 0
      set misses 0
      set worst_abstract INF
      set worst_flat INF
      set largest 0.0
      set largest_port "-"
      set largest_margin 0.0
      set excess -1e30
      dict for {name entry} $abstract {
        set left [lindex $entry $position]
        set right [lindex [dict get $flat $name] $position]
        if {$left eq "INF" && $right eq "INF"} continue
        if {$left eq "INF" || $right eq "INF"} {
          puts "  $mode $corner $check $name: timed on one side only ($left against $right)"
          incr misses
          continue
        }
        if {![dict exists $loads $name]} {
          puts "accept_compare: FAIL, $name has no pin in the $mode $corner model"
          incr failed
          continue
        }
        incr compared
        if {$worst_abstract eq "INF" || $left < $worst_abstract} { set worst_abstract $left }
        if {$worst_flat eq "INF" || $right < $worst_flat} { set worst_flat $right }
        set difference [expr {$left - $right}]
        set allowed [expr {$margin + $per_ff * [dict get $loads $name]}]
        if {abs($difference) - $allowed > $excess} {
          set excess [expr {abs($difference) - $allowed}]
          set largest $difference
          set largest_port $name
          set largest_margin $allowed
        }
        if {abs($difference) > $allowed} {
          if {$misses < 5} {
            puts [format "  %s %s %s %s: %+.1f ps against %.1f" $mode $corner $check $name $difference $allowed]
          }
          incr misses
        }
      }
      if {$compared == 0} {
        puts "accept_compare: FAIL, $mode $corner: no port is timed for $check"
        incr failed
      }
      puts [format "%-6s %-6s %-6s %7d %10.1f %10.1f %+9.1f %9.1f  %-24s %6d" $mode $corner $check $compared \
              $worst_abstract $worst_flat $largest $largest_margin $largest_port $misses]
      if {$misses > 0} {
        incr failed
      }
    }
  }
}

if {$failed > 0} {
  puts "accept_compare: FAIL, $failed mode, corner and check sets miss the margin or could not be read"
  exit 1
}
puts "accept_compare: PASS, every port's setup and hold slack on the abstract within $margin ps + $per_ff ps/fF of flat timing"
