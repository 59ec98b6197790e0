# ============================================================================
# eco_estimate.tcl: parasitics of a repair's new nets on a routed database
# ============================================================================

# Usage: ORDER=estimate|spef ODB=... SDC=... SPEF=... openroad -exit
#   tests/cases/eco_estimate.tcl
# Reads the gcd example's routed database and its SPEF, with the placement
# estimate first (ORDER=estimate, as flow/eco.tcl does) or without it
# (ORDER=spef), makes repair_design buffer every net longer than 8 um, and
# prints the count of unannotated and partly unannotated drivers before and
# after, and the wire capacitance of one net that the repair leaves alone.

set platform $::env(FLOW_HOME)/platforms/asap7
foreach lib {AO_RVT_SS_nldm_211120.lib.gz INVBUF_RVT_SS_nldm_220122.lib.gz OA_RVT_SS_nldm_211120.lib.gz
             SEQ_RVT_SS_nldm_220123.lib SIMPLE_RVT_SS_nldm_211120.lib.gz} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_$lib
}
read_db $::env(ODB)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(ORDER) eq "estimate"} {
  estimate_parasitics -placement
}
read_spef $::env(SPEF)

proc captured {args} {
  sta::redirect_string_begin
  {*}$args
  return [sta::redirect_string_end]
}
proc annotation {tag} {
  set text [captured report_parasitic_annotation]
  regexp {Found (\d+) unannotated drivers} $text - whole
  regexp {Found (\d+) partially unannotated drivers} $text - part
  puts "ANNOTATION $tag $whole $part"
}
proc wire_cap {tag net} {
  regexp {Wire capacitance: ([-0-9.]+)} [captured report_net -digits 4 $net] - cap
  puts "CAP $tag $net $cap"
}
annotation before
wire_cap before _000_
repair_design -max_wire_length 8
annotation after
wire_cap after _000_
