##############################################
Run r03: placement and timing at the SS corner
##############################################

The netlist of commit 7d8be50 (144,523 cells, 1,756 clock gates) was placed
with the flow of commit f6e84ee: floorplan, power grid, scan flops, global
placement, port buffers, repair_design and legal placement. Timing is at SS
with placement parasitics and ideal clocks, in the func mode with scan_en
held low and in the shift mode.

Global placement converged at an overflow of 0.0997 in 445 iterations and
left the design at 52% of the core. repair_design and legal placement took
it to 53%.

repair_design first stalled. Its debug output showed it spending seconds on
each feedthrough net, whose stage-2 wires cross the RAM row to the south pins
where no buffer can stand, and then on the 31,000-pin scan_en net:

    [DEBUG RSZ-repair_net] repair net u_feedthrough.ft_out[68]$_DFF_P_/QN
    [DEBUG RSZ-repair_net] repair net u_feedthrough.ft_out[67]$_DFF_P_/QN

Both are now held out of repair_design, and it finishes in about 10 minutes.
repair_timing then finished no pass in 10 minutes against 7,115 failing
endpoints, so setup repair is left for after the clock tree and the paths
below guide the RTL.

=========  ======  ==========  ===========
Clock      Check   WNS (ps)    TNS (ps)
=========  ======  ==========  ===========
core_clk   setup   -709.8      -855,354
core_clk   hold    27.4        0
ilkn_clk   setup   98.2        0
ilkn_clk   hold    41.5        0
apb_clk    setup   684.8       0
scan_clk   setup   4,908.0     0
scan_clk   hold    10.0        0
=========  ======  ==========  ===========

ilkn_clk meets the bar of -100 ps. core_clk misses the bar of -50 ps by far.
The failing endpoints group as follows, with their worst slack and the
start of that path.

===========================================  =========  ==========  ===================================
Endpoints                                    Count      Worst (ps)  Start
===========================================  =========  ==========  ===================================
Write engine W buffer data                   2,378      -709.8      Reassembly buffer read bank select
Write engine previous line                   166        -556.5      Reassembly buffer read bank select
APB response data (core side)                33         -465.3      APB core-side address
Descriptor offset table                      1,844      -430.6      Prefetcher slot write mask
ft_out ports                                 81         -317.9      Feedthrough stage 2
Prefetcher used, remaining, first lane       593        -272.0      axi_arready
Ingress state RAM input, bypass, offset      18         -233.9      Claim channel
Prefetcher tail                              192        -186.7      R beat channel
End-record table clock gates                 about 60   -171.3      Engine end event channel
Write engine AW queue                        54         -168.2      Engine output channel
W buffer strobes                             223        -151.0      Reassembly buffer read tag
Tracker open flags                           206        -139.2      Tracker response valid
===========================================  =========  ==========  ===================================

The causes are RTL structure, not placement. One bank-select flop drives the
512-bit read multiplexer and the merge into five W buffer entries in one
cycle. The offset table's per-entry enables decode the channel and slot in
the same cycle as the write. axi_arready is used in logic without a
register, which the specification's port rule forbids. The ingress takes the
claim offset through a 512-to-1 read in the cycle that writes the state RAM.
The feedthrough's south pins stand below the RAM row, so its stage-2 wires
cross 84 um of RAM. The fixes that follow are a register after the bank
multiplexer with copies of the select, a registered write decode for the
offset table and the end-record table, a registered AR handshake, a claim
stage ahead of the state loop, a registered APB response, and the
feedthrough pins moved over the west band beside the RAM row. None is made
in this run.

Not run here: setup repair, the clock tree, hold, routing and every later
check.
