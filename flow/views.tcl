# ============================================================================
# views.tcl: abstract, netlists and parasitics of the final database
# ============================================================================

set flow_corners {}
source [file join [file dirname [info script]] load.tcl]
set views $::env(VIEWS_DIR)
read_db $::env(VIEWS_ODB)

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

# Obstructions cover every layer that the block uses, so the chip routes
# nothing across it.
write_abstract_lef -bloat_occupied_layers $views/mainsheet_idb.lef

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -include_pwr_gnd $views/mainsheet_idb_physical.v
write_verilog -remove_cells $physical $views/mainsheet_idb.v

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The platform's extraction rules hold a single process corner, so one SPEF
# serves the SS, TT and FF timing corners alike. Rules with more corners
# stop the stage rather than leave one out.
set rules $platform/rcx_patterns.rules
set channel [open $rules]
set models [llength [regexp -all -inline -line {^DensityModel\s+\d+} [read $channel]]]
close $channel
if {$models != 1} {
  error "$rules holds $models extraction corners, and this stage writes one"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rules
write_spef $views/mainsheet_idb.spef

# The nets of the output ports alone, with the name map, for the model
# sessions: OpenSTA times a load set after the parasitics as if it had not
# changed, so each load of a model's table is followed by a fresh read of
# these nets.
set full [open $views/mainsheet_idb.spef]
set ports [open $views/mainsheet_idb_outputs.spef w]
set net {}
set keep 1
while {[gets $full line] >= 0} {
  if {[string match "\*D_NET *" $line]} {
    set net [list $line]
    set keep 0
    continue
  }
  if {$net eq ""} {
    puts $ports $line
    continue
  }
  lappend net $line
  if {[regexp {^\*P \S+ O} $line]} {
    set keep 1
  }
  if {$line eq "*END"} {
    if {$keep} {
      puts $ports [join $net "\n"]
      puts $ports ""
    }
    set net {}
  }
}
close $full
close $ports
