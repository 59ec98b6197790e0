# ============================================================================
# load.tcl: kit views and timing setup shared by the flow stages
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set macros {fakeram_256x128 fakeram7_64x256 fakeram7_64x28}

# ----------------------------------------------------------------------------
# Slow corner Liberty (SS, 0.63 V, 100 C)
# ----------------------------------------------------------------------------

foreach flavour {LVT RVT SLVT} {
  foreach group {AO INVBUF OA SEQ SIMPLE} {
    read_liberty [lindex [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_SS_nldm_*.lib*] 0]
  }
}
foreach macro $macros {
  read_liberty $platform/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Parasitic estimates and cell restrictions
# ----------------------------------------------------------------------------

# The platform estimates clock wires at 51 ohm/um, which M5 beats by half,
# so clock nets are estimated on M5.
proc set_flow_rc {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

# Same list as synthesis, less the scan flops and clock gates, which the
# flow sizes. The HB delay cells stay barred until hold repair after the
# clock tree, since the buffering commands would take them as buffers.
proc set_flow_dont_use {} {
  set_dont_use {*x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7*
                O*xp*_ASAP7* X*xp*_ASAP7* HAxp*_ASAP7* HB*_ASAP7* DFFHQx4_ASAP7*
                DFFLQx4_ASAP7* DHLx*_ASAP7* DLLx*_ASAP7*}
}
