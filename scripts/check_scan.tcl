# ============================================================================
# check_scan.tcl: scan chains and scan_en traced in a database
# ============================================================================

# Usage: CHECK_ODB=build/flow/6_final.odb openroad -exit scripts/check_scan.tcl

read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set chains 24
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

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

# Scan inputs that a net reaches through buffers and inverters: flop SI,
# lockup D and scan_out ports. Repair and hold buffers may stand on the way.
proc scan_sinks {net} {
  set sinks {}
  set open [list $net]
  set seen [dict create]
  while {[llength $open] > 0} {
    set open [lassign $open net]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[string match "scan_out*" [$bterm getName]]} {
        lappend sinks [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend sinks [list flop $inst]
      } elseif {[string match DLL* $master] && $pin eq "D"} {
        lappend sinks [list lockup $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend open $output
        }
      }
    }
  }
  return $sinks
}

# ----------------------------------------------------------------------------
# Scan flops and domains
# ----------------------------------------------------------------------------

set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
puts "scan flops: [dict size $flops]"
if {[dict size $flops] == 0} {
  fail "no scan flops in $::env(CHECK_ODB)"
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "chain $chain: scan_in\[$chain\] missing or unconnected"
    lappend lengths 0
    continue
  }

  set net [$port getNet]
  set length 0
  set lockups 0
  set launch ""
  set held ""
  set first ""
  set ended 0
  while {!$ended} {
    set sinks [scan_sinks $net]
    if {[llength $sinks] != 1} {
      fail "chain $chain: net [$net getName] reaches [llength $sinks] scan inputs after $length flops"
      break
    }
    lassign [lindex $sinks 0] kind object

    switch $kind {
      port {
        if {[$object getName] ne "scan_out\[$chain\]"} {
          fail "chain $chain: ends at [$object getName]"
        }
        set ended 1
      }
      lockup {
        if {$launch eq ""} {
          fail "chain $chain: lockup [$object getName] has no launching flop"
        } elseif {[clock_root [[$object findITerm CLK] getNet]] ne [clock_root [[$launch findITerm CLK] getNet]]} {
          fail "chain $chain: lockup [$object getName] is not on the clock of [$launch getName]"
        }
        set held $object
        incr lockups
        set net [[$object findITerm Q] getNet]
      }
      flop {
        set name [$object getName]
        if {![dict exists $flops $name] || [dict get $flops $name] != 0} {
          fail "chain $chain: $name is met a second time"
          break
        }
        dict set flops $name 1
        if {$launch ne "" && $held eq ""} {
          if {[clock_root [[$launch findITerm CLK] getNet]] ne [clock_root [[$object findITerm CLK] getNet]]} {
            fail "chain $chain: [$launch getName] to $name changes domain without a lockup"
          }
        }
        if {$first eq ""} {
          set first $name
        }
        set launch $object
        set held ""
        incr length
        set net [[$object findITerm QN] getNet]
      }
    }
    if {$net eq "NULL"} {
      fail "chain $chain: open output after $length flops"
      break
    }
  }

  # The last flop feeds scan_out, and the crossing rules forbid that for a
  # synchroniser's first stage.
  if {$launch ne "" && [string match "*sync*stage1*" [$launch getName]]} {
    fail "chain $chain: ends on synchroniser first stage [$launch getName]"
  }
  set last [expr {$launch eq "" ? "-" : [$launch getName]}]
  puts [format "chain %2d  %5d flops  %d lockups  %s .. %s" $chain $length $lockups $first $last]
  lappend lengths $length
}

set missing 0
dict for {name seen} $flops {
  if {!$seen} {
    if {$missing < 10} {
      puts "  not on a chain: $name"
    }
    incr missing
  }
}
if {$missing > 0} {
  fail "$missing scan flops are on no chain"
}

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "chain lengths $shortest to $longest"
if {$longest > 1.05 * $shortest} {
  fail "chain lengths $shortest to $longest differ by more than 5%"
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# Every scan flop and clock gate takes SE from scan_en through buffers only.
set scan_enable [[$block findBTerm scan_en] getNet]
set reached [dict create [$scan_enable getName] 1]
set open [list $scan_enable]
while {[llength $open] > 0} {
  set open [lassign $open net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL" && ![dict exists $reached [$output getName]]} {
        dict set reached [$output getName] 1
        lappend open $output
      }
    }
  }
}
set unreached 0
foreach inst [$block getInsts] {
  if {![regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} continue
  set net [[$inst findITerm SE] getNet]
  if {$net eq "NULL" || ![dict exists $reached [$net getName]]} {
    if {$unreached < 10} {
      puts "  SE not from scan_en: [$inst getName]"
    }
    incr unreached
  }
}
if {$unreached > 0} {
  fail "$unreached scan flops and clock gates have SE off scan_en"
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "SCAN CHECK FAIL ($failures misses)"
  exit 1
}
puts "SCAN CHECK PASS"
