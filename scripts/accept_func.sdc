# ============================================================================
# accept_func.sdc: functional mode of the acceptance top
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Each clock reaches the block's pin and, on a port of its own, the top
# registers of its interface. Period, setup and hold uncertainty in ps. The
# top registers of the scan ports get no clock in this mode, because
# scan_in and scan_out carry nothing while scan_en is low.
set ::accept_clocks {
  core_clk {1000  30  8}
  ilkn_clk {2000  50  8}
  apb_clk  {10000 300 10}
}
foreach {name values} $::accept_clocks {
  lassign $values period setup hold
  create_clock -name $name -period $period -waveform [list 0 [expr {$period / 2}]] \
    [get_ports [list $name ${name}_top]]
  set_clock_uncertainty -setup $setup [get_clocks $name]
  set_clock_uncertainty -hold $hold [get_clocks $name]
}
set_clock_uncertainty -setup 40 -from [get_clocks core_clk] -to [get_clocks ilkn_clk]
set_clock_uncertainty -hold 10 -from [get_clocks core_clk] -to [get_clocks ilkn_clk]
set_clock_uncertainty -setup 40 -from [get_clocks ilkn_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 10 -from [get_clocks ilkn_clk] -to [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: every clock mux passes its functional clock, and the
# test controller holds scan_en low.
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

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

# Outside delay of each interface in ps, counted from the mean clock arrival
# at the block's registers: pattern, clock, input max and min, output max
# and min. The timing script sets the top registers' clock latencies so
# that their paths take exactly these delays outside the block.
set ::accept_budgets {
  ilkn_*    ilkn_clk 800  40 800  40
  axi_*     core_clk 450  30 450  30
  ft_*      core_clk 550  30 550  30
  apb_p*    apb_clk  4000 0  4000 0
}

# ----------------------------------------------------------------------------
# Exceptions
# ----------------------------------------------------------------------------

# The block's APB handshake paths, as it signs them off.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]
