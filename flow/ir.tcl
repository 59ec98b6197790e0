# ============================================================================
# ir.tcl: static drop check of the power grid before routing
# ============================================================================

set database $::env(IR_ODB)
set power_table $::env(IR_POWER)
set sources_file $::env(IR_SOURCES)
set limits_file $::env(IR_LIMITS)
set out $::env(IR_OUT)
file mkdir $out

# Typical corner, at which the sign-off ir check also works
set supply 0.70

read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [$tech getDbUnitsPerMicron]

# The placement stage's repair buffers have no supply connection until the
# clock-tree stage connects them (8,195 cells in run r09's placed database),
# and the solver would leave their current out. The database's own rules
# connect them here.
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  error "$open supply pins are on no net after global_connect"
}

# ----------------------------------------------------------------------------
# Limit and RAM powers
# ----------------------------------------------------------------------------

set limit ""
set macro_mw {}
set stream [open $limits_file]
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)\s*$} $line -> value]} {
    set limit $value
  } elseif {[regexp {^\s*macro_mw\.(\w+)\s*=\s*([0-9.]+)\s*$} $line -> master value]} {
    dict set macro_mw $master $value
  }
}
close $stream
if {$limit eq "" || [dict size $macro_mw] == 0} {
  error "$limits_file gives no ir_drop_pct or no macro_mw"
}

# ----------------------------------------------------------------------------
# Layer resistances
# ----------------------------------------------------------------------------

# Ohms per square are the platform's set_layer_rc values at each layer's
# minimum width, and ohms per cut its via values. The platform states none
# for M8, M9 and V9, which take the values of M7 and V8 as in the sign-off.
set rc_file $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
set stream [open $rc_file]
set rc_text [read $stream]
close $stream
set per_square {}
foreach {- name kohms} [regexp -all -inline {set_layer_rc -layer (M\d) -resistance ([0-9.Ee+-]+)} $rc_text] {
  set width [expr {[[$tech findLayer $name] getWidth] / double($units)}]
  dict set per_square $name [expr {$kohms * 1000.0 * $width}]
}
foreach {- name kohms} [regexp -all -inline {set_layer_rc -via (V\d) -resistance ([0-9.Ee+-]+)} $rc_text] {
  dict set per_square $name [expr {$kohms * 1000.0}]
}
foreach {layer like} {M8 M7 M9 M7 V9 V8} {
  if {![dict exists $per_square $layer]} {
    dict set per_square $layer [dict get $per_square $like]
  }
}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 V9} {
  if {![dict exists $per_square $layer]} {
    error "no resistance for $layer in $rc_file"
  }
  [$tech findLayer $layer] setResistance [dict get $per_square $layer]
}

# ----------------------------------------------------------------------------
# Instance power
# ----------------------------------------------------------------------------

# The table is the sign-off power check's, the workload's activity on the
# routed netlist at TT. The database's own cells take their rows. The power
# of rows that name no cell here (clock tree, hold and repair buffers, fill)
# is spread over the standard cells by area. Each RAM adds the
# specification's power to its Liberty figure, as in the sign-off.
set watts {}
set stream [open $power_table]
gets $stream header
if {$header ne "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"} {
  error "$power_table: unexpected header"
}
set row 1
while {[gets $stream line] >= 0} {
  incr row
  set fields [split $line "\t"]
  if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
    error "$power_table line $row: $line"
  }
  dict set watts [lindex $fields 0] [lindex $fields 5]
}
close $stream

set table_total 0.0
dict for {name value} $watts {
  set table_total [expr {$table_total + $value}]
}

set matched_total 0.0
set cell_area 0.0
set powers {}
set unmatched {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isBlock]} {
    if {![dict exists $macro_mw [$master getName]] || ![dict exists $watts $name]} {
      error "no power for RAM $name"
    }
    set value [expr {[dict get $watts $name] + [dict get $macro_mw [$master getName]] * 1e-3}]
    set matched_total [expr {$matched_total + [dict get $watts $name]}]
    dict set powers $inst $value
    continue
  }
  if {[$master getType] ne "CORE" && ![string match CORE_* [$master getType]]} continue
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  set cell_area [expr {$cell_area + $area}]
  if {[dict exists $watts $name]} {
    set matched_total [expr {$matched_total + [dict get $watts $name]}]
    dict set powers $inst [dict get $watts $name]
  } else {
    dict set powers $inst 0.0
  }
  lappend unmatched $inst $area
}
set spread [expr {($table_total - $matched_total) / $cell_area}]
foreach {inst area} $unmatched {
  dict set powers $inst [expr {[dict get $powers $inst] + $spread * $area}]
}

set total 0.0
dict for {inst value} $powers {
  set_pdnsim_inst_power -inst [$inst getName] -power $value
  set total [expr {$total + $value}]
}
puts [format "Power: %.1f mW in all, %.1f mW of the table spread over %.0f um2 of cells" \
  [expr {$total * 1e3}] [expr {($table_total - $matched_total) * 1e3}] $cell_area]

# ----------------------------------------------------------------------------
# Feed points
# ----------------------------------------------------------------------------

# Each point is held at the supply over a square of its strap's width, on
# the strap of its net that lies under it.
set points {VDD {} VSS {}}
set stream [open $sources_file]
set current ""
foreach line [split [read $stream] "\n"] {
  if {[regexp {^\s*(#.*)?$} $line] || [regexp {^\s*\[power\]\s*$} $line] || [regexp {^\s*\]\s*$} $line]} {
    continue
  } elseif {[regexp {^\s*sources\.(\w+)\s*=\s*\[\s*$} $line -> net]} {
    set current $net
  } elseif {$current ne "" && [regexp {^\s*\[\s*"(\w+)"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\],?\s*$} $line -> layer x y]} {
    dict lappend points $current [list $layer $x $y]
  } else {
    error "$sources_file: unread line: $line"
  }
}
close $stream

foreach net {VDD VSS} {
  set supply_net [$block findNet $net]
  set wire [odb::dbSWire_create $supply_net ROUTED]

  # The block pins become plain wires, so that only the feed points hold the
  # supply.
  foreach term [$supply_net getBTerms] {
    foreach pin [$term getBPins] {
      foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
      odb::dbBPin_destroy $pin
    }
  }
  set term [lindex [$supply_net getBTerms] 0]
  if {$term eq ""} {
    set term [odb::dbBTerm_create $supply_net ${net}_feed]
  }
  set pin [odb::dbBPin_create $term]

  set count 0
  foreach point [dict get $points $net] {
    lassign $point layer_name x y
    set layer [$tech findLayer $layer_name]
    set px [expr {round($x * $units)}]
    set py [expr {round($y * $units)}]
    set under ""
    foreach swire [$supply_net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $layer && [$box xMin] <= $px && $px <= [$box xMax] \
              && [$box yMin] <= $py && $py <= [$box yMax]} {
          set under $box
          break
        }
      }
      if {$under ne ""} break
    }
    if {$under eq ""} {
      error "feed point $layer_name ($x, $y) lies on no wire of $net"
    }
    set side [expr {min([$under xMax] - [$under xMin], [$under yMax] - [$under yMin])}]
    set left [expr {min(max($px - $side / 2, [$under xMin]), [$under xMax] - $side)}]
    set bottom [expr {min(max($py - $side / 2, [$under yMin]), [$under yMax] - $side)}]
    odb::dbBox_create $pin $layer $left $bottom [expr {$left + $side}] [expr {$bottom + $side}]
    incr count
  }
  if {$count == 0} {
    error "no feed points for $net in $sources_file"
  }
  $pin setPlacementStatus FIRM
  puts "Feed points: $count on $net"
}

# ----------------------------------------------------------------------------
# Drop by rail
# ----------------------------------------------------------------------------

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

set failed 0
foreach net {VDD VSS} {
  analyze_power_grid -net $net -voltage_file $out/$net.voltage.csv

  set stream [open $out/$net.voltage.csv]
  gets $stream header
  set worst -1.0
  set place ""
  set rows 0
  while {[gets $stream line] >= 0} {
    lassign [split $line ,] inst terminal layer x y volts
    if {![string is double -strict $volts]} {
      error "$out/$net.voltage.csv: unread line: $line"
    }
    set drop [expr {$net eq "VDD" ? $supply - $volts : $volts}]
    if {$drop > $worst} {
      set worst $drop
      set place "$inst ($x, $y)"
    }
    incr rows
  }
  close $stream
  if {$rows == 0} {
    error "analyze_power_grid gave no voltages for $net"
  }

  set share [expr {100.0 * $worst / $supply}]
  set verdict [expr {$share <= $limit ? "pass" : "FAIL"}]
  puts [format "IR %s: worst drop %.2f mV, %.2f%% of %.2f V, limit %s%%, at %s: %s" \
    $net [expr {$worst * 1e3}] $share $supply $limit $place $verdict]
  if {$share > $limit} {
    set failed 1
  }
}

if {$failed} {
  puts "IR FAIL"
  exit 1
}
puts "IR PASS"
