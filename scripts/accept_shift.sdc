# ============================================================================
# accept_shift.sdc: scan shift mode of the acceptance top
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The tester clock reaches the block's scan_clk pin and every top register.
set ::accept_clocks {
  scan_clk {10000 300 10}
}
create_clock -name scan_clk -period 10000 -waveform {0 5000} \
  [get_ports {scan_clk core_clk_top ilkn_clk_top apb_clk_top scan_clk_top}]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every clock mux passes scan_clk. scan_en is left free, since
# OpenSTA passes no clock edge through a clock gate whose test enable is
# held at 1 and would leave every register behind a gate untimed, while
# sign-off times them; the model is written the same way.
set_case_analysis 1 [get_ports scan_mode]

# ----------------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late 1.05
foreach macro {fakeram_256x128 fakeram7_64x256 fakeram7_64x28} {
  set_timing_derate -cell_delay -early 0.90 [get_lib_cells -quiet */$macro]
  set_timing_derate -cell_delay -late 1.10 [get_lib_cells -quiet */$macro]
}

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------

# Outside delay in ps from scan_clk's mean arrival at the block's registers:
# pattern, clock, input max and min, output max and min.
set ::accept_budgets {
  *         scan_clk 4000 0 4000 0
}
