# ============================================================================
# mainsheet_idb.toml: sign-off configuration of the block
# ============================================================================

include = ["signoff/mainsheet_idb.limits.toml", "signoff/power_sources.toml"]
design  = "design.json"
patience = 4

# core_clk and ilkn_clk come from one PLL, edge aligned, timed as synchronous 2:1
related_clocks = [["core_clk", "ilkn_clk"]]

[files]
synth = "build/flow/1_synth.v"
odb   = "build/flow/6_final.odb"
gds   = "build/flow/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name  = "fakeram_256x128"
model = ["macros/fakeram_256x128.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[macro]]
name  = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.sv"]

# ----------------------------------------------------------------------------
# Port drivers, loads and scan budgets
# ----------------------------------------------------------------------------

[[timing.port]]
name     = ["scan_in*", "scan_out*", "scan_en", "scan_mode"]
modes    = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Scan inputs are free in func, so that the flow repairs shift paths. Their
# budget is the project's own and leaves room for the scan_en tree.
[[timing.port]]
name      = ["scan_in*", "scan_out*", "scan_en"]
modes     = ["func"]
input_ns  = [0.030, 0.100]
output_ns = [0.030, 0.100]

# Functional ports are timed against scan_clk in shift, at the APB budget.
[[timing.port]]
name      = ["ilkn_*", "axi_*", "ft_*", "apb_*"]
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4

# ----------------------------------------------------------------------------
# Structure and scan
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["ilkn_rx_burst_end"]
reason = "burst boundaries carry no state in the block; packets are delimited by SOP and EOP"

[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock domain to the next"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after global placement"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "idb_desc_prefetch"
text   = ["default: begin"]
reason = "fetch_state and beat_state are only ever loaded with their named codes, so the default arms of both state machines are unreachable"
