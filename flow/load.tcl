# ============================================================================
# load.tcl: kit views and timing setup for every flow stage
# ============================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set build $::env(FLOW_BUILD)
set macros {fakeram_256x128 fakeram7_64x256 fakeram7_64x28}

# ----------------------------------------------------------------------------
# Liberty by corner
# ----------------------------------------------------------------------------

# Placement stages time the slow corner alone (SS, 0.63 V, 100 C). From the
# clock tree on, a stage sets flow_corners to {slow fast} before sourcing
# this file, so that hold repair sees the fast corner (FF, 0.77 V, 0 C).
if {![info exists flow_corners]} {
  set flow_corners {slow}
}
set corner_files {slow SS fast FF}

# The kit's releases of each group, as the platform names them. The FF
# corner of RVT SIMPLE also ships a later release whose arcs do not match
# the SS one.
set library_releases {AO 211120 INVBUF 220122 OA 211120 SEQ 220123 SIMPLE 211120}
if {[llength $flow_corners] > 1} {
  define_corners {*}$flow_corners
}

foreach corner $flow_corners {
  set corner_option {}
  if {[llength $flow_corners] > 1} {
    set corner_option [list -corner $corner]
  }
  set files [dict get $corner_files $corner]
  foreach flavour {LVT RVT SLVT} {
    foreach {group release} $library_releases {
      read_liberty {*}$corner_option [glob $platform/lib/NLDM/asap7sc7p5t_${group}_${flavour}_${files}_nldm_${release}.lib*]
    }
  }
  foreach macro $macros {
    read_liberty {*}$corner_option $platform/lib/NLDM/$macro.lib
  }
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
