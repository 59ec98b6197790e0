# ============================================================================
# detail_place.tcl: repair and legal placement of mainsheet_idb
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/4_3_stitch.odb
read_sdc $::env(FLOW_SDC)

# Repair here works on the functional paths alone. Shift paths run at 10 ns.
set_case_analysis 0 [get_ports scan_en]
set_flow_rc
set_flow_dont_use
set_routing_layers -signal M2-M7 -clock M4-M7
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Electrical repair
# ----------------------------------------------------------------------------

# Clock nets wait for the tree, and the ports keep their own buffers.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# The reset synchronisers' outputs reach thousands of registers. Synthesis
# leaves them behind strings of small buffers, which repair_design stretched
# into chains of wire buffers 1 ns long at the first placement. Each such net
# with more than 400 loads through plain buffers loses those buffers and gets
# a buffer tree by location on all of its loads. Data nets keep the buffers
# of synthesis: a tree by location on the W buffer's read select cost it
# 260 ps.
source [file join [file dirname [info script]] fanout_tree.tcl]
set block [ord::get_db_block]

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Loads of a net, looking through plain buffers, and the buffers passed. A
# net that reaches a port through them is left alone.
proc loads_through_buffers {net} {
  set loads {}
  set buffers {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending current]
    if {[llength [$current getBTerms]] > 0} {
      return {{} {}}
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[is_buffer $inst] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend buffers $inst
        lappend pending [[$inst findITerm Y] getNet]
      } else {
        lappend loads $iterm
      }
    }
  }
  list $loads $buffers
}

set wide_nets {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL"} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || ![string match *reset_sync* [$driver getName]]} {
    continue
  }
  set buffered 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [is_buffer [$iterm getInst]]} {
      set buffered 1
    }
  }
  set count [llength [$net getITerms]]
  if {!$buffered && $count <= 400} {
    continue
  }
  lassign [loads_through_buffers $net] loads buffers
  if {[llength $loads] <= 400} {
    continue
  }
  set clock 0
  foreach iterm $loads {
    if {[string equal -nocase [[$iterm getMTerm] getName] clk]} {
      set clock 1
    }
  }
  if {!$clock} {
    lappend wide_nets [list $net $loads $buffers]
  }
}

foreach entry $wide_nets {
  lassign $entry net loads buffers
  foreach buffer $buffers {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  foreach iterm $loads {
    if {[$iterm getNet] ne $net} {
      if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
      }
      $iterm connect $net
    }
  }
  lassign [build_fanout_tree $net wide_[$net getId]] leaves branches
  puts "[$net getName]: [llength $loads] loads, [llength $buffers] buffers removed, $leaves leaves and $branches branches"
}

# scan_en has its tree from the stitching stage, and the port net feeds only
# its branches. buffer_ports skips it, because it is held by case analysis.
set scan_enable_nets {scan_en}
set_dont_touch [get_nets $scan_enable_nets]

repair_design -slew_margin 20 -cap_margin 20
unset_dont_touch [get_nets $scan_enable_nets]

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# The placed paths that are left after the RTL's pipelining are few, so they
# are repaired here with ideal clocks, and the clock tree stage repairs again
# with the real latencies.
estimate_parasitics -placement
report_tns
report_wns
repair_timing -setup -setup_margin 0 -repair_tns 100 -skip_gate_cloning -max_utilization 70
detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns
report_wns
write_db $build/4_place.odb
write_def $build/4_place.def
