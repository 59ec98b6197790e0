# ============================================================================
# finish.tcl: fill, final database and hand-off views
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/5_2_route.odb

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Every row gap gets a decap or a filler, so the wells and rails run
# unbroken.
filler_placement {DECAPx10_ASAP7_75t_L DECAPx6_ASAP7_75t_L DECAPx4_ASAP7_75t_L DECAPx2_ASAP7_75t_L
                  DECAPx1_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

write_db $build/6_final.odb
write_def $build/6_final.def
write_verilog $build/6_final.v
write_verilog -include_pwr_gnd $build/6_final_pg.v
