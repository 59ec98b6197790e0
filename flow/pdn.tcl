# ============================================================================
# pdn.tcl: power grid for mainsheet_idb
# ============================================================================

source [file join [file dirname [info script]] load.tcl]
read_db $build/2_floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# M1 and M2 follow the rails, and M5 and M6 straps run over the logic. The M8
# and M9 mesh carries the block's supply pins. M6 reaches M8 only through M7,
# so thin M7 straps stand every 10.8 um, close enough for one to cross each
# RAM, and take 5% of M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.400 -pitch 10.800 -offset 4.000
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 0.400 -pitch 21.600 -offset 4.000
add_pdn_stripe -grid core -layer M9 -width 1.600 -spacing 0.400 -pitch 21.600 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen's default via arrays break the deck above M6: V6 cuts need the
# 0.078 pitch for their spacing, and V8 arrays the 0.114 pitch for the GDS
# wire check.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# RAMs
# ----------------------------------------------------------------------------

# Every RAM supply pin is an M4 bar along the macro. M5 straps cross the bars
# and M6 straps join them to the M7 straps above.
define_pdn_grid -name rams -voltage_domains CORE -macro \
  -cells {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid rams -layer M5 -width 0.120 -spacing 0.072 -pitch 5.400 -offset 1.000
add_pdn_stripe -grid rams -layer M6 -width 0.288 -spacing 0.096 -pitch 5.400 -offset 1.000
add_pdn_connect -grid rams -layers {M4 M5}
add_pdn_connect -grid rams -layers {M5 M6}
add_pdn_connect -grid rams -layers {M6 M7} -cut_pitch 0.078

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# The platform gives M8 and M9 no resistance, which stops any drop analysis.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Cells are not placed yet, so only the grid and the macros are checked here.
check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $build/3_pdn.odb
