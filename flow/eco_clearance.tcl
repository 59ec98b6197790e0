# ============================================================================
# eco_clearance.tcl: the functional repair rounds' clock nets and the
# wide-wire rule's clearance list
# ============================================================================

# Sourced by the functional repair rounds (flow/eco.tcl); the list comes
# from flow/rule_clearance.py, which make runs on the round's input
# database.

# Marks every clock net as not to be touched, so that the repair neither
# buffers nor rewires one, and records the master of every cell with a pin
# on one (tree buffers, clock gates, registers, latches, RAMs). The cells
# themselves stay free: a register marked so takes no hold buffer before
# its data pin either (RSZ-3006). Returns the nets and the masters.
proc eco_keep_clock_nets {} {
  set nets {}
  set masters [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    # A net that is marked already (flow/rule_patches.py) keeps its mark.
    if {![$net isDoNotTouch]} {
      lappend nets $net
      $net setDoNotTouch 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      dict set masters [$inst getName] [[$inst getMaster] getName]
    }
  }
  # Sequential cells of another size are barred for the round, so that
  # the repair does not count on resizing a register that would then be
  # given its master back.
  set families [dict create]
  dict for {name master} $masters {
    set lib_master [[ord::get_db] findMaster $master]
    if {[$lib_master isSequential] && [regexp {^([A-Za-z0-9]+?)x[0-9p]+(f?)_ASAP7} $master - family]} {
      dict set families $family 1
    }
  }
  foreach family [dict keys $families] {
    set_dont_use [get_lib_cells */${family}x*]
  }
  puts "ECO: [llength $nets] clock nets kept as they are, [dict size $masters] cells on them;\
    other sizes of [lsort [dict keys $families]] barred"
  return [list $nets $masters]
}

# Gives each cell on a clock net that the repair resized to another
# footprint its master back (a swap between threshold flavours stays), so
# that no clock net loses its wires, and clears the nets' marks, so that
# the database is written without them. Returns the count of cells.
proc eco_free_clock_nets {kept} {
  lassign $kept nets masters
  set block [ord::get_db_block]
  set restored 0
  dict for {name master} $masters {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco_free_clock_nets: $name is no longer in the design"
    }
    set now [[$inst getMaster] getName]
    if {$now ne $master && ![eco_same_footprint $master $now]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
  foreach net $nets {
    $net setDoNotTouch 0
  }
  puts "ECO: $restored cells on clock nets given their masters back"
  return $restored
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
    # The name as written: a Tcl list read would drop the backslashes of an
    # escaped bus bit (u_ingress.rx_data\[111\] in run r37's second round).
    set name [string trim [string range [string trim $line] [string length $kind] end]]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco_apply_clearance: net $name of $path not in the design"
    }
    # A net that flow/rule_patches.py marked (a port net under the rule) is
    # to be routed again here, so it loses the mark with its wires.
    $net setDoNotTouch 0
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
