# ============================================================================
# shift.sdc: scan shift mode constraints for mainsheet_idb
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name scan_clk -period 10000 -waveform {0 5000} [get_ports scan_clk]
set_clock_uncertainty -setup 300 [get_clocks scan_clk]
set_clock_uncertainty -hold 10 [get_clocks scan_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Shift mode: every clock mux passes scan_clk, and every scan flop and clock
# gate takes its scan input.
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] environment.sdc]

# Budgets count from the mean clock arrival at the registers. The sign-off
# tool loads at_mean_arrival before reading this file, and the flow names the
# same helper in SIGNOFF_SDC_TCL.
if {[info commands at_mean_arrival] eq ""} {
  source $::env(SIGNOFF_SDC_TCL)
}

# ----------------------------------------------------------------------------
# Ports (scan_clk)
# ----------------------------------------------------------------------------

set scan_outside [at_mean_arrival scan_clk]
set_input_delay {*}$scan_outside -max 4000 [get_ports {ilkn_rx_* ft_in* scan_in*}]
set_input_delay {*}$scan_outside -min 0 [get_ports {ilkn_rx_* ft_in* scan_in*}]
set_input_delay {*}$scan_outside -max 4000 [get_ports -filter "direction == input" {axi_* apb_p*}]
set_input_delay {*}$scan_outside -min 0 [get_ports -filter "direction == input" {axi_* apb_p*}]
set_output_delay {*}$scan_outside -max 4000 [get_ports {ilkn_fc_xon* ft_out* scan_out*}]
set_output_delay {*}$scan_outside -min 0 [get_ports {ilkn_fc_xon* ft_out* scan_out*}]
set_output_delay {*}$scan_outside -max 4000 [get_ports -filter "direction == output" {axi_* apb_p*}]
set_output_delay {*}$scan_outside -min 0 [get_ports -filter "direction == output" {axi_* apb_p*}]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset ports are asynchronous and reach only their synchronisers, which
# re-time the release. Each is bounded to one scan_clk period, and has no hold
# check.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n ilkn_rst_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n ilkn_rst_n apb_rst_n}]
