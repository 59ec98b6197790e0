# ============================================================================
# finish.tcl: fill, final database and hand-off views
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
# The post-route repair's database, or the route stage's (see the
# Makefile's POST_ROUTE_REPAIR).
read_db $build/$::env(FINISH_FROM).odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row gap gets a decap or a filler, so the wells and rails run
# unbroken. The placer asks for fillers of each threshold flavour that
# stands beside the gap (DPL-0050 with LVT fillers alone).
set fillers {}
foreach flavour {L R SL} {
  foreach master {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${master}_ASAP7_75t_$flavour
  }
}
filler_placement $fillers
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
