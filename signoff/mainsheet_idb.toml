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

[[allow]]
what   = "constant_output"
names  = [
          "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]",
          "axi_araddr[4]", "axi_araddr[5]", "axi_awaddr[0]", "axi_awaddr[1]",
          "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[5]",
          "axi_arlen[1]", "axi_arlen[2]", "axi_arlen[3]", "axi_arlen[4]",
          "axi_arlen[5]", "axi_arlen[6]", "axi_arlen[7]", "axi_awlen[2]",
          "axi_awlen[3]", "axi_awlen[4]", "axi_awlen[5]", "axi_awlen[6]",
          "axi_awlen[7]"
]
reason = "AXI addresses are 64-byte aligned, AWLEN is 0 to 3 and ARLEN is 0 or 1, so these bits are always 0"

[[allow]]
what   = "unread_input"
names  = [
          "apb_paddr[0]", "apb_paddr[1]", "axi_rdata[80]", "axi_rdata[81]",
          "axi_rdata[82]", "axi_rdata[83]", "axi_rdata[84]", "axi_rdata[85]",
          "axi_rdata[86]", "axi_rdata[87]", "axi_rdata[88]", "axi_rdata[89]",
          "axi_rdata[90]", "axi_rdata[91]", "axi_rdata[92]", "axi_rdata[93]",
          "axi_rdata[94]", "axi_rdata[95]", "axi_rdata[96]", "axi_rdata[97]",
          "axi_rdata[98]", "axi_rdata[99]", "axi_rdata[100]",
          "axi_rdata[101]", "axi_rdata[102]", "axi_rdata[103]",
          "axi_rdata[104]", "axi_rdata[105]", "axi_rdata[106]",
          "axi_rdata[107]", "axi_rdata[108]", "axi_rdata[109]",
          "axi_rdata[110]", "axi_rdata[111]", "axi_rdata[112]",
          "axi_rdata[113]", "axi_rdata[114]", "axi_rdata[115]",
          "axi_rdata[116]", "axi_rdata[117]", "axi_rdata[118]",
          "axi_rdata[119]", "axi_rdata[120]", "axi_rdata[121]",
          "axi_rdata[122]", "axi_rdata[123]", "axi_rdata[124]",
          "axi_rdata[125]", "axi_rdata[126]", "axi_rdata[127]",
          "axi_rdata[208]", "axi_rdata[209]", "axi_rdata[210]",
          "axi_rdata[211]", "axi_rdata[212]", "axi_rdata[213]",
          "axi_rdata[214]", "axi_rdata[215]", "axi_rdata[216]",
          "axi_rdata[217]", "axi_rdata[218]", "axi_rdata[219]",
          "axi_rdata[220]", "axi_rdata[221]", "axi_rdata[222]",
          "axi_rdata[223]", "axi_rdata[224]", "axi_rdata[225]",
          "axi_rdata[226]", "axi_rdata[227]", "axi_rdata[228]",
          "axi_rdata[229]", "axi_rdata[230]", "axi_rdata[231]",
          "axi_rdata[232]", "axi_rdata[233]", "axi_rdata[234]",
          "axi_rdata[235]", "axi_rdata[236]", "axi_rdata[237]",
          "axi_rdata[238]", "axi_rdata[239]", "axi_rdata[240]",
          "axi_rdata[241]", "axi_rdata[242]", "axi_rdata[243]",
          "axi_rdata[244]", "axi_rdata[245]", "axi_rdata[246]",
          "axi_rdata[247]", "axi_rdata[248]", "axi_rdata[249]",
          "axi_rdata[250]", "axi_rdata[251]", "axi_rdata[252]",
          "axi_rdata[253]", "axi_rdata[254]", "axi_rdata[255]",
          "axi_rdata[336]", "axi_rdata[337]", "axi_rdata[338]",
          "axi_rdata[339]", "axi_rdata[340]", "axi_rdata[341]",
          "axi_rdata[342]", "axi_rdata[343]", "axi_rdata[344]",
          "axi_rdata[345]", "axi_rdata[346]", "axi_rdata[347]",
          "axi_rdata[348]", "axi_rdata[349]", "axi_rdata[350]",
          "axi_rdata[351]", "axi_rdata[352]", "axi_rdata[353]",
          "axi_rdata[354]", "axi_rdata[355]", "axi_rdata[356]",
          "axi_rdata[357]", "axi_rdata[358]", "axi_rdata[359]",
          "axi_rdata[360]", "axi_rdata[361]", "axi_rdata[362]",
          "axi_rdata[363]", "axi_rdata[364]", "axi_rdata[365]",
          "axi_rdata[366]", "axi_rdata[367]", "axi_rdata[368]",
          "axi_rdata[369]", "axi_rdata[370]", "axi_rdata[371]",
          "axi_rdata[372]", "axi_rdata[373]", "axi_rdata[374]",
          "axi_rdata[375]", "axi_rdata[376]", "axi_rdata[377]",
          "axi_rdata[378]", "axi_rdata[379]", "axi_rdata[380]",
          "axi_rdata[381]", "axi_rdata[382]", "axi_rdata[383]",
          "axi_rdata[464]", "axi_rdata[465]", "axi_rdata[466]",
          "axi_rdata[467]", "axi_rdata[468]", "axi_rdata[469]",
          "axi_rdata[470]", "axi_rdata[471]", "axi_rdata[472]",
          "axi_rdata[473]", "axi_rdata[474]", "axi_rdata[475]",
          "axi_rdata[476]", "axi_rdata[477]", "axi_rdata[478]",
          "axi_rdata[479]", "axi_rdata[480]", "axi_rdata[481]",
          "axi_rdata[482]", "axi_rdata[483]", "axi_rdata[484]",
          "axi_rdata[485]", "axi_rdata[486]", "axi_rdata[487]",
          "axi_rdata[488]", "axi_rdata[489]", "axi_rdata[490]",
          "axi_rdata[491]", "axi_rdata[492]", "axi_rdata[493]",
          "axi_rdata[494]", "axi_rdata[495]", "axi_rdata[496]",
          "axi_rdata[497]", "axi_rdata[498]", "axi_rdata[499]",
          "axi_rdata[500]", "axi_rdata[501]", "axi_rdata[502]",
          "axi_rdata[503]", "axi_rdata[504]", "axi_rdata[505]",
          "axi_rdata[506]", "axi_rdata[507]", "axi_rdata[508]",
          "axi_rdata[509]", "axi_rdata[510]", "axi_rdata[511]"
]
reason = "apb_paddr bits 1 to 0 are ignored, and bytes 10 to 15 of each of the four descriptors in a read beat are ignored"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops and chains are stitched after global placement"

# The step's bits 10 to 3 are copies of its sign, which synthesis keeps in
# one flop, and the plan queue's flops are named by their flattened index.
# The queue's length bits then find no partner by proof and rest on the
# random runs (tests/cases/plan_queue shows both, and that a wrong step
# still fails there).
[[retimed]]
registers = ["u_write_engine.plan_store*", "u_write_engine.stage5_written_step*"]
reason    = "synthesis merges the step's sign copies into one flop and names the plan queue's flops by flattened index"

# ----------------------------------------------------------------------------
# Clock-domain crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["core_rst_n"]
to     = ["u_core_reset_sync.reset", "u_core_reset_sync.stage1"]
reason = "asynchronous assertion, release through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["ilkn_rst_n"]
to     = ["u_ilkn_reset_sync.reset", "u_ilkn_reset_sync.stage1"]
reason = "asynchronous assertion, release through the Interlaken reset synchronizer"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n"]
to     = ["u_apb_reset_sync.reset", "u_apb_reset_sync.stage1"]
reason = "asynchronous assertion, release through the APB reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_apb_regs.apb_req", "u_apb_regs.core_ack", "u_apb_regs.core_active", "u_apb_regs.core_busy"]
reason = "APB request and core acknowledge of the register handshake, each a level held until the other side answers"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.held_addr", "u_apb_regs.held_wdata", "u_apb_regs.held_write"]
reason = "APB address, data and direction are held from the request until the acknowledge, and the core samples them on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["u_apb_regs.resp_data", "u_apb_regs.resp_error"]
reason = "the core's response is held from the acknowledge until the request falls, and a refusal after a core reset rewrites it only once the reset hold has run out, at least 28 core cycles after the reset began, by when APB has taken any acknowledge sent before the reset (within three apb_clk edges); the APB side samples it on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Coverage exclusions
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "idb_desc_prefetch"
text   = ["default: begin"]
reason = "fetch_state and beat_state are only ever loaded with their named codes, so the default arms of both state machines are unreachable"
