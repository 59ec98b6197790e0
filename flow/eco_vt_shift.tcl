# ============================================================================
# eco_vt_shift.tcl: shift-mode hold after the threshold swaps
# ============================================================================

# The threshold swaps (flow/eco_vt.tcl) time the functional mode only, and
# the cells that they speed up on paths from input ports also lie on those
# ports' shift-mode hold paths, which the shift round padded
# (flow/eco_shift.tcl). This session reads the swaps' database (ECO_OUT)
# with the shift round's extracted parasitics (ECO_IN; a swap changes no
# wire), times shift mode at both corners, and puts back the first master
# of every swapped cell on a hold path short of 5 ps, against the mean for
# paths from input ports: 5 ps plus the amount by which the port budgets'
# reference register lies after the mean (flow/eco_reference.tcl). The
# shift round pads ports 5 ps further, for its estimate of the new nets;
# here the parasitics are the final ones. It writes ECO_OUT again and
# lists the cells put back in reports/ECO_OUT_shift_restored.txt.

set flow_corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source [file join [file dirname [info script]] eco_lib.tcl]
source [file join [file dirname [info script]] eco_reference.tcl]

set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
read_db $build/$eco_out.odb
set ::clock_tree_built 1
read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]
set_flow_rc
foreach corner $flow_corners {
  read_spef -corner $corner $build/$eco_in.spef
}
set reference_late [eco_reference_late scan_clk]
# As in the shift round: scan_en freed, so that the registers behind
# clock gates are timed.
unset_case_analysis [get_ports scan_en]
eco_report "shift mode, after threshold swaps"

set swapped [dict create]
set in [open $build/reports/${eco_out}_swaps.txt]
foreach line [split [read $in] "\n"] {
  if {[llength $line] == 2} {
    dict set swapped {*}$line
  } elseif {[string trim $line] ne ""} {
    error "eco_vt_shift: unreadable line '$line' in ${eco_out}_swaps.txt"
  }
}
close $in
puts "eco_vt_shift: [dict size $swapped] swapped cells read"

set port_starts {}
foreach port [all_inputs -no_clocks] {
  if {[get_name $port] ni {scan_en scan_mode}} {
    lappend port_starts $port
  }
}
set port_margin [expr {5.0 + $reference_late}]

# The swapped cells on the hold paths short of a margin, by name: a path
# object lives only until the next netlist change, so the names are read
# before any cell goes back.
proc eco_vt_shift_cells {paths swapped} {
  set names {}
  foreach path $paths {
    foreach point [get_property $path points] {
      set iterm [sta::sta_to_db_pin [get_property $point pin]]
      if {$iterm eq "NULL"} {
        continue
      }
      set name [[$iterm getInst] getName]
      if {[dict exists $swapped $name]} {
        lappend names $name
      }
    }
  }
  return $names
}

set names [eco_vt_shift_cells [find_timing_paths -path_delay min -group_path_count 5000 \
                                 -endpoint_path_count 1 -slack_max 5.0] $swapped]
set port_paths [find_timing_paths -from $port_starts -path_delay min -group_path_count 5000 \
                  -endpoint_path_count 1 -slack_max $port_margin]
puts [format "eco_vt_shift: %d port hold paths below %.2f ps" [llength $port_paths] $port_margin]
lappend names {*}[eco_vt_shift_cells $port_paths $swapped]
set port_paths {}

set out [open $build/reports/${eco_out}_shift_restored.txt w]
set restored 0
foreach name [lsort -unique $names] {
  set first [dict get $swapped $name]
  replace_cell [get_cells $name] [lindex [get_lib_cells */$first] 0]
  puts $out "$name $first"
  incr restored
}
close $out
puts "eco_vt_shift: $restored swapped cells back to their first master for shift-mode hold"
eco_report "shift mode, after the cells went back"
foreach corner $flow_corners {
  puts "shift-mode hold from input ports at $corner:"
  report_checks -path_delay min -from $port_starts -corner $corner -format end -group_path_count 3
}
write_db $build/$eco_out.odb
