# ============================================================================
# plan_queue.sdc: clock of the plan queue case
# ============================================================================

set_units -time ps -capacitance fF

create_clock -name clk -period 1000 -waveform {0 500} [get_ports clk]
set_input_delay 100 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 100 -clock clk [all_outputs]
