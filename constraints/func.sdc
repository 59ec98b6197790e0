# ============================================================================
# func.sdc: functional mode constraints for mainsheet_idb
# ============================================================================

set_units -time ps -capacitance fF

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

create_clock -name core_clk -period 1000 -waveform {0 500} [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

create_clock -name ilkn_clk -period 2000 -waveform {0 1000} [get_ports ilkn_clk]
set_clock_uncertainty -setup 50 [get_clocks ilkn_clk]
set_clock_uncertainty -hold 8 [get_clocks ilkn_clk]

# core_clk and ilkn_clk pair
set_clock_uncertainty -setup 40 -from [get_clocks core_clk] -to [get_clocks ilkn_clk]
set_clock_uncertainty -hold 10 -from [get_clocks core_clk] -to [get_clocks ilkn_clk]
set_clock_uncertainty -setup 40 -from [get_clocks ilkn_clk] -to [get_clocks core_clk]
set_clock_uncertainty -hold 10 -from [get_clocks ilkn_clk] -to [get_clocks core_clk]

create_clock -name apb_clk -period 10000 -waveform {0 5000} [get_ports apb_clk]
set_clock_uncertainty -setup 300 [get_clocks apb_clk]
set_clock_uncertainty -hold 10 [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: every clock mux passes its functional clock.
set_case_analysis 0 [get_ports scan_mode]

# The test controller holds scan_en low in functional mode, so sign-off
# holds it by case analysis. The flow sets flow_scan_free and leaves it
# free instead, so that hold repair also pads the shift paths between
# neighbouring flops at the functional clocks, and it removes only the
# setup checks from the port, which would ask for a 1 GHz scan_en tree.
if {[info exists ::flow_scan_free]} {
  set_false_path -setup -from [get_ports scan_en]
} else {
  set_case_analysis 0 [get_ports scan_en]
}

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
# Interlaken (ilkn_clk)
# ----------------------------------------------------------------------------

set ilkn_outside [at_mean_arrival ilkn_clk]
set_input_delay {*}$ilkn_outside -max 800 [get_ports ilkn_rx_*]
set_input_delay {*}$ilkn_outside -min 40 [get_ports ilkn_rx_*]
set_output_delay {*}$ilkn_outside -max 800 [get_ports ilkn_fc_xon*]
set_output_delay {*}$ilkn_outside -min 40 [get_ports ilkn_fc_xon*]

# ----------------------------------------------------------------------------
# AXI and feedthrough (core_clk)
# ----------------------------------------------------------------------------

set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 450 [get_ports -filter "direction == input" axi_*]
set_input_delay {*}$core_outside -min 30 [get_ports -filter "direction == input" axi_*]
set_output_delay {*}$core_outside -max 450 [get_ports -filter "direction == output" axi_*]
set_output_delay {*}$core_outside -min 30 [get_ports -filter "direction == output" axi_*]

set_input_delay {*}$core_outside -max 550 [get_ports ft_in*]
set_input_delay {*}$core_outside -min 30 [get_ports ft_in*]
set_output_delay {*}$core_outside -max 550 [get_ports ft_out*]
set_output_delay {*}$core_outside -min 30 [get_ports ft_out*]

# ----------------------------------------------------------------------------
# APB (apb_clk)
# ----------------------------------------------------------------------------

set apb_outside [at_mean_arrival apb_clk]
set_input_delay {*}$apb_outside -max 4000 [get_ports -filter "direction == input" apb_p*]
set_input_delay {*}$apb_outside -min 0 [get_ports -filter "direction == input" apb_p*]
set_output_delay {*}$apb_outside -max 4000 [get_ports -filter "direction == output" apb_p*]
set_output_delay {*}$apb_outside -min 0 [get_ports -filter "direction == output" apb_p*]

# The APB handshake carries a held word through two-flop synchronisers, so only
# its skew matters. Both directions are bounded to one core_clk period without
# clock latency, and the hold checks of these paths are removed.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks apb_clk]
set_false_path -hold -from [get_clocks apb_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_clk]

# ----------------------------------------------------------------------------
# Scan ports (core_clk)
# ----------------------------------------------------------------------------

set_input_delay {*}$core_outside -max 100 [get_ports {scan_en scan_in*}]
set_input_delay {*}$core_outside -min 30 [get_ports {scan_en scan_in*}]
set_output_delay {*}$core_outside -max 100 [get_ports scan_out*]
set_output_delay {*}$core_outside -min 30 [get_ports scan_out*]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# The reset ports are asynchronous and reach only their synchronisers, which
# re-time the release. Each is bounded to one period of its own clock, and has
# no hold check.
set_max_delay 1000 -ignore_clock_latency -from [get_ports core_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports ilkn_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports apb_rst_n]
set_false_path -hold -from [get_ports {core_rst_n ilkn_rst_n apb_rst_n}]
