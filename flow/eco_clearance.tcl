# ============================================================================
# eco_clearance.tcl: the functional repair rounds' clock nets and the
# wide-wire rule's clearance list
# ============================================================================

# Sourced by the functional repair rounds (flow/eco.tcl); the list comes
# from flow/rule_clearance.py, which make runs on the round's input
# database.

# Marks every clock net and every cell with a pin on one as not to be
# touched, so that the repair neither resizes nor buffers them and no
# clock net loses its wires. Returns the nets and cells marked.
proc eco_keep_clock_nets {} {
  set nets {}
  set insts [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      dict set insts [$iterm getInst] 1
    }
  }
  set insts [dict keys $insts]
  foreach net $nets {
    $net setDoNotTouch 1
  }
  foreach inst $insts {
    $inst setDoNotTouch 1
  }
  puts "ECO: [llength $nets] clock nets and [llength $insts] cells on them kept as they are"
  return [list $nets $insts]
}

# Clears the marks of eco_keep_clock_nets, so that the database is written
# without them.
proc eco_free_clock_nets {kept} {
  lassign $kept nets insts
  foreach net $nets {
    $net setDoNotTouch 0
  }
  foreach inst $insts {
    $inst setDoNotTouch 0
  }
}

# Applies the list of flow/rule_clearance.py: raises a rule's spacing on a
# layer to the table's, puts a port's net on the default rule, and takes
# the wires off each listed net, so that the router routes those nets
# again under the raised spacing. Any other line, or a name that is not in
# the design, stops the stage. Returns the count of nets released.
proc eco_apply_clearance {path} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set f [open $path]
  set lines [split [string trim [read $f]] \n]
  close $f
  set released 0
  foreach line $lines {
    set kind [lindex $line 0]
    if {$kind eq ""} {
      continue
    }
    if {$kind eq "spacing" && [llength $line] == 4} {
      lassign $line - name layer_name value
      set rule [$block findNonDefaultRule $name]
      set layer [$tech findLayer $layer_name]
      if {$rule eq "NULL" || $layer eq "NULL" || [$rule getLayerRule $layer] eq "NULL"} {
        error "eco_apply_clearance: no rule $name on $layer_name ($path)"
      }
      set layer_rule [$rule getLayerRule $layer]
      puts "ECO: rule $name on $layer_name spaced [$layer_rule getSpacing] -> $value"
      $layer_rule setSpacing $value
      continue
    }
    if {$kind ni {port net} || [llength $line] != 2} {
      error "eco_apply_clearance: line '$line' of $path not read"
    }
    set net [$block findNet [lindex $line 1]]
    if {$net eq "NULL"} {
      error "eco_apply_clearance: net [lindex $line 1] of $path not in the design"
    }
    if {$kind eq "port"} {
      $net setNonDefaultRule NULL
      puts "ECO: port net [$net getName] on the default rule"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr released
    }
    puts "ECO: [$net getName] loses its wires ($kind clearance)"
  }
  return $released
}
