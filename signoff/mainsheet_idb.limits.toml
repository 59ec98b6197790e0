# ----------------------------------------------------------------------------
# mainsheet_idb.limits.toml: specification limits for mainsheet_idb
# ----------------------------------------------------------------------------

kind = "block"
kit  = "asap7"

# Ceiling: twice the planned 49,000 placed cells, since synthesis settings
# alone move the count by half.
cells = 98000

[limits]
ir_drop_pct = 2

# Signals on M1 to M7; M8 and M9 carry power
[routing]
top_layer = "M7"

# SRAM power for the drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram7_64x28  = 0.4

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "core_clk"
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# The bar is the least uncertainty on any path that ilkn_clk captures. That
# is the core_clk to ilkn_clk pair value of 40 ps. The clock's own 50 ps
# setup value stays in the SDC.
[[timing.clock]]
name           = "ilkn_clk"
modes          = ["func"]
period_ns      = 2.0
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name           = "apb_clk"
modes          = ["func"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.clock]]
name           = "scan_clk"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.300]

# ----------------------------------------------------------------------------
# Port budgets, [min, max] in ns from the mean clock arrival
# ----------------------------------------------------------------------------

[[timing.port]]
name      = ["ilkn_rx_*", "ilkn_fc_*"]
modes     = ["func"]
input_ns  = [0.040, 0.800]
output_ns = [0.040, 0.800]

[[timing.port]]
name      = ["axi_*"]
modes     = ["func"]
input_ns  = [0.030, 0.450]
output_ns = [0.030, 0.450]

[[timing.port]]
name      = ["ft_*"]
modes     = ["func"]
input_ns  = [0.030, 0.550]
output_ns = [0.030, 0.550]

[[timing.port]]
name      = ["apb_*"]
modes     = ["func"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# Accepted Interlaken rate, one 512-bit word per ilkn_clk cycle, the least
# over the runs that print rx_gbps: the workload, and packets of 65 bytes and
# more in buffers at any byte offset
[[goal]]
figure = "bench_min_rx_gbps"
min    = 256.0

# Die outline at the starting utilization of 52% and 1.4:1, from the first
# synthesis of the full RTL: 321.462 x 230.850 um
[[goal]]
figure = "die_area_um2"
max    = 74210.0
