#####################################
Run r05: placement of the pipelined RTL
#####################################

Commit 118cf9b adds register stages on every RTL path that r04 listed. The
netlist has 150,579 cells, 31,236 flops and 1,758 clock gates, against
144,662, 29,250 and 1,756 before. Most of the growth is the sixth W buffer
entry (577 flops), the reassembly buffer's 512-bit read register and the
registered one-hot selects. The flow is the one of r04 with scan stitching
after global placement (24 chains of 1,301 or 1,302 flops, 2 lockup
latches, a scan_en tree of 1,001 leaves and 31 branches). Global placement
converged at an overflow of 0.099 in 421 iterations, and legal placement
left the design at 55% of the core.

=========  ======  ============  ============
Clock      Check   r04 WNS (ps)  r05 WNS (ps)
=========  ======  ============  ============
core_clk   setup   -501.7        -336.0
core_clk   hold    27.5          35.5
ilkn_clk   setup   50.8          -63.5
ilkn_clk   hold    42.0          41.0
apb_clk    setup   726.1         509.9
scan_clk   setup   4,835.1       4,511.3
scan_clk   hold    10.2          9.6
=========  ======  ============  ============

core_clk TNS went from -560.2 to -20.1 ns, and the failing endpoints from
7,115 to 312. None of the RTL paths of r04 fails any more. What is left
groups as follows:

=========================================  ==========  =========  =============
Start and end                              Endpoints   WNS (ps)   Cause
=========================================  ==========  =========  =============
Feedthrough flop to ft_out port            258         -336.0     net held
Core reset synchroniser to registers       52          -151.8     fanout chain
Ingress capture channel to capture offset  6           -74.9      64:1 select
=========================================  ==========  =========  =============

The feedthrough flops drive their ports with a slew of 912 ps. Their output
nets were held out of repair_design since r03, and the stitched chains now
hang the next flop's scan input on the same nets, 72 fF in all. The pins
have stood beside the RAM row since r04, so the reason for the hold is gone.

The core reset reaches its registers through strings of wire buffers about
1 ns long, which repair_design built on a net of several thousand loads. The
same net gives the ilkn_clk miss, since the ilkn input registers take the
core reset.

The next run drops the feedthrough hold and gives every signal net of more
than 400 loads a two-level buffer tree by location ahead of repair_design,
as the scan_en net already has. Setup repair, the clock tree and routing
were not run here.
