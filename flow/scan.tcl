# ============================================================================
# scan.tcl: scan flops and clock gate test enables
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/3_pdn.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# ----------------------------------------------------------------------------
# DFFHQN to SDFH
# ----------------------------------------------------------------------------

# Each DFFHQNx1..3 becomes the SDFH of the same drive and flavour, with its
# data, clock and output nets kept and SE on scan_en. SI stays open until the
# chains are stitched after global placement. The reset synchronisers keep
# their DFFASRHQNx1, which has no scan twin.
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master -> drive flavour]} continue

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

set plain 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF|^DLL|^DHL} [[$inst getMaster] getName]] && ![string match *reset_sync* [$inst getName]]} {
    puts "Flop without a scan twin: [$inst getName] ([[$inst getMaster] getName])"
    incr plain
  }
}
if {$plain > 0} {
  error "$plain flops have no scan twin"
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Synthesis ties SE low on the clock gates that it infers. Each is moved to
# scan_en, so that every gated flop sees the shift clock. The gates of the
# RTL already have SE on scan_en, and any other SE net stops the stage.
set moved 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test [$inst findITerm SE]
  set net [$test getNet]
  if {$net eq $scan_enable} continue

  set tied 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
  }
  if {!$tied} {
    error "Clock gate [$inst getName] has SE on neither scan_en nor a tie"
  }

  $test disconnect
  $test connect $scan_enable
  incr moved
}
puts "Moved SE of $moved clock gates to scan_en"

global_connect
write_db $build/4_1_scan.odb
