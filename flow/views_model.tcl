# ============================================================================
# views_model.tcl: timing model of one mode at one corner
# ============================================================================

# Each model is written in a session with its own corner alone. With SS
# and FF loaded, the FF model took the SS arcs and insertion delays, which
# hide hold misses at the top (run r14).
source [file join [file dirname [info script]] views_lib.tcl]
set views  $::env(VIEWS_DIR)
set mode   $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
read_corner $corner
read_db $::env(VIEWS_ODB)
read_spef $views/mainsheet_idb.spef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The model's SDC is the signed-off one without set_driving_cell, because
# write_timing_model counts a driver on the clock port into every arc. It
# is read before the tree is marked as built, so that its port delays take
# no reference pin and can be replaced below; the model uses none of them.
read_sdc $views/model_sdc/$mode.sdc
set_propagated_clock [all_clocks]

# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1, so in shift mode every register behind a gate would go
# untimed, while sign-off times them. scan_en is freed after the shift
# constraints, as the flow's shift-mode repair does.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Insertion delay
# ----------------------------------------------------------------------------

# Register clock pins of each clock, from the block's clock pin with no
# driver: mean, earliest and latest arrival of the active edge.
set table [open $views/clocks_${mode}_$corner.txt w]
puts $table [format "%-10s %-6s %-6s %8s %8s %8s %8s" clock mode corner registers mean_ps min_ps max_ps]
foreach clock [all_clocks] {
  set name [get_name $clock]
  lassign [::clock_arrival::measure $name] found pins means
  if {[dict size $pins] == 0} {
    error "No register arrivals for $name"
  }
  set arrivals {}
  dict for {pin corners} $pins {
    lappend arrivals [expr {[lindex [dict values $corners] 0] * 1e12}]
  }
  set mean [expr {[lindex [dict values $means] 0] * 1e12}]
  puts $table [format "%-10s %-6s %-6s %8d %8.1f %8.1f %8.1f" $name $mode $corner [llength $arrivals] \
                 $mean [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
close $table

# ----------------------------------------------------------------------------
# Model
# ----------------------------------------------------------------------------

set model $views/mainsheet_idb_${mode}_$corner.lib
write_timing_model -library_name mainsheet_idb_${mode}_$corner -cell_name mainsheet_idb $model

# ----------------------------------------------------------------------------
# Arcs of the model
# ----------------------------------------------------------------------------

# write_timing_model leaves set_timing_derate out and writes one delay for
# each clock-to-output arc, the late one, for the output's driver with the
# port's wire as a lumped load that the top counts a second time as the
# pin's capacitance. Every arc is therefore timed again below and its value
# replaced in the model's text.
set channel [open $model]
set lines [split [read $channel] "\n"]
close $channel

# Inputs and outputs by the clock port that their arcs name, and the model's
# load index.
set inputs {}
set outputs {}
set pin ""
set loads {}
foreach line $lines {
  regexp {^\s*pin\("([^"]+)"\)} $line -> pin
  regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock_port
  if {$loads eq ""} {
    regexp {^\s*index_1\("([^"]+)"\)} $line -> loads
  }
  if {[regexp {timing_type\s*:\s*(setup|hold)_rising;} $line] && ![string match *_rst_n $pin]} {
    dict set inputs $clock_port $pin 1
  }
  if {[regexp {timing_type\s*:\s*rising_edge;} $line]} {
    dict set outputs $clock_port $pin 1
  }
}
set loads [lmap load [split $loads ","] {string trim $load}]
if {[llength $loads] == 0} {
  error "No load index in $model"
}

proc clock_of {clock_port} {
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      if {[get_full_name $source] eq $clock_port} {
        return $clock
      }
    }
  }
  error "No clock on $clock_port, to which the model relates ports"
}

# With no uncertainty and a port delay of 0 against the arc's clock, the
# slack at a port gives the arc's value.
foreach clock [all_clocks] {
  set_clock_uncertainty -setup 0 $clock
  set_clock_uncertainty -hold 0 $clock
  foreach other [all_clocks] {
    set_clock_uncertainty -from $clock -to $other 0
  }
}

# Setup and hold arcs are checks, each of which mixes a late and an early
# path, so they are timed with the derates: setup is the period less the
# slack, hold the negative slack. write_timing_model gives each a single
# value for an ideal edge at the port, and a port's first cells slow down
# by about a third of a ps for each ps of input slew, so each arc becomes a
# table over the input slew. The asynchronous resets are bounded by
# set_max_delay, which a model cannot carry, and their recovery arcs stay
# as written.
set slews {0 20 40 80}
set late {}
dict for {clock_port pins} $inputs {
  set clock [clock_of $clock_port]
  set period [get_property $clock period]
  set ports [get_ports [dict keys $pins]]
  set_input_delay 0 -clock $clock $ports
  foreach slew $slews {
    set_input_transition $slew $ports
    foreach port $ports {
      set name [get_full_name $port]
      foreach edge {rise fall} {
        dict lappend late $name,$clock_port,setup_rising,$edge [expr {$period - [get_property $port slack_max_$edge]}]
        dict lappend late $name,$clock_port,hold_rising,$edge [expr {-[get_property $port slack_min_$edge]}]
      }
    }
  }
  set_input_transition 0 $ports
}

# Clock-to-output arcs are timed at the port with no derate, which the top
# applies to them as to any cell: the late arrival and slew for this model,
# the early ones for its twin. The index is the load outside the port.
# OpenSTA times a load set after the parasitics as if it had not changed,
# so the output nets' parasitics are read again after each load.
set_timing_derate -early 1.0
set_timing_derate -late 1.0
foreach macro $macros {
  set_timing_derate -cell_delay -early 1.0 [get_lib_cells */$macro]
  set_timing_derate -cell_delay -late 1.0 [get_lib_cells */$macro]
}
set all_outputs {}
set early {}
dict for {clock_port pins} $outputs {
  foreach name [dict keys $pins] {
    if {[lsearch -exact $all_outputs $name] >= 0} {
      error "The model relates $name to more than one clock"
    }
  }
  set clock [clock_of $clock_port]
  set ports [get_ports [dict keys $pins]]
  set_output_delay 0 -clock $clock $ports
  lappend all_outputs {*}[dict keys $pins]
  dict set period_of $clock_port [get_property $clock period]
}
foreach load $loads {
  set_load $load [get_ports $all_outputs]
  read_spef $views/mainsheet_idb_outputs.spef
  dict for {clock_port pins} $outputs {
    set period [dict get $period_of $clock_port]
    foreach name [dict keys $pins] {
      set port [get_ports $name]
      foreach edge {rise fall} {
        dict lappend late $name,$clock_port,cell_$edge [expr {$period - [get_property $port slack_max_$edge]}]
        dict lappend early $name,$clock_port,cell_$edge [get_property $port slack_min_$edge]
        dict lappend late $name,$clock_port,${edge}_transition [get_property $port slew_max_$edge]
        dict lappend early $name,$clock_port,${edge}_transition [get_property $port slew_min_$edge]
      }
    }
  }
}
set arcs [dict create late $late early [dict merge $late $early]]

# The two models in the model's text: the setup and hold values and the
# clock-to-output tables replaced, and the outputs' pin capacitance set to 0.
proc value_list {values} {
  foreach value $values {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      return ""
    }
  }
  join [lmap value $values {format %.5f $value}] ", "
}

foreach side {late early} {
  set patched {}
  set changed 0
  set direction ""
  set type ""
  set table ""
  set templated 0
  set scalar 0
  foreach line $lines {
    regexp {^\s*pin\("([^"]+)"\)} $line -> pin
    regexp {direction\s*:\s*(\w+);} $line -> direction
    regexp {related_pin\s*:\s*"([^"]+)"} $line -> clock_port
    regexp {timing_type\s*:\s*(\w+);} $line -> type
    regexp {^\s*(rise_constraint|fall_constraint|cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table
    if {!$templated && [regexp {^  (type|cell) ?\(} $line]} {
      lappend patched "  lu_table_template(input_slew) \{" "    variable_1 : constrained_pin_transition;" \
        "    index_1(\"[join $slews {, }]\");" "  \}"
      set templated 1
    }
    if {$type in {setup_rising hold_rising} && ![string match *_rst_n $pin]
        && [regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
      lappend patched "$indent${edge}_constraint(input_slew) \{" "$indent  index_1(\"[join $slews {, }]\");"
      set scalar 1
      continue
    }
    if {$side eq "early"} {
      regsub {^library \(mainsheet_idb_(\w+)\)} $line {library (mainsheet_idb_\1_early)} line
    }
    if {$direction eq "output" && [regexp {^(\s*capacitance\s*:\s*)[0-9.eE+-]+;$} $line -> before]} {
      set line "${before}0.0000;"
    }
    if {[regexp {^(\s*values\(")([^"]+)("\);)$} $line -> before values after]} {
      if {$type in {setup_rising hold_rising}} {
        set key $pin,$clock_port,$type,[lindex [split $table _] 0]
      } elseif {$type eq "rising_edge"} {
        set key $pin,$clock_port,$table
      } else {
        set key ""
      }
      if {$key ne "" && ![string match *_rst_n $pin]} {
        if {![dict exists $arcs $side $key]} {
          error "No timed value for $key of the model"
        }
        set new [value_list [dict get $arcs $side $key]]
        set expected [expr {$scalar ? [llength $slews] : [llength [split $values ","]]}]
        set scalar 0
        if {$new eq "" || [llength [split $new ","]] != $expected} {
          error "No path gives $key of the model ([dict get $arcs $side $key])"
        }
        set line "$before$new$after"
        incr changed
      }
    }
    lappend patched $line
  }
  set file [expr {$side eq "late" ? $model : "[file rootname $model]_early.lib"}]
  set channel [open $file w]
  puts -nonewline $channel [join $patched "\n"]
  close $channel
  puts "views_model: $side model, $changed tables timed again, written to [file tail $file]"
}
