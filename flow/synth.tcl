# ============================================================================
# synth.tcl: ORFS synthesis with clock gates ahead of flop mapping
# ============================================================================

# ORFS has no hook ahead of dfflibmap, so this procedure takes the command's
# name before the stock script is sourced. The script's yosys -import skips a
# name that already exists, so its one dfflibmap call gates the clocks first.
# Only enables that load at least CLOCK_GATE_MIN_FLOPS flops get a gate. SE is
# tied low here and moved to scan_en by the scan stage.
proc dfflibmap {args} {
  yosys clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
