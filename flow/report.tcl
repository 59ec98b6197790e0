# ============================================================================
# report.tcl: placed timing of one mode at the slow corner
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/4_place.odb
read_sdc $::env(FLOW_SDC)
set_flow_rc
estimate_parasitics -placement

# scan_en is held low for the func report, because it has no tree before the
# chains are stitched.
set mode [file rootname [file tail $::env(FLOW_SDC)]]
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}
set report $build/reports/4_place_$mode.txt
file mkdir [file dirname $report]

# ----------------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------------

# Worst and total negative setup and hold slack of the paths that each clock
# captures, one path per endpoint.
set summary {}
foreach clock [all_clocks] {
  set name [get_name $clock]
  foreach side {max min} {
    set worst ""
    set total 0.0
    foreach path [find_timing_paths -path_delay $side -to [get_clocks $name] \
                    -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e30] {
      set slack [get_property $path slack]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
    }
    lappend summary [format "%-10s %-5s %10s %12.1f" $name [dict get {max setup min hold} $side] $worst $total]
  }
}

set channel [open $report w]
puts $channel "mode $mode, corner SS, placement parasitics"
puts $channel [format "%-10s %-5s %10s %12s" clock check wns_ps tns_ps]
foreach line $summary {
  puts $channel $line
}
close $channel
puts [join $summary "\n"]

report_checks -path_delay max -group_path_count 3 -format full_clock_expanded >> $report
report_checks -path_delay min -group_path_count 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
