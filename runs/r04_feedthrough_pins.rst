############################################
Run r04: feedthrough pins over the west band
############################################

r03 showed the 81 ft_out ports missing their 550 ps budget by up to
318 ps, because the stage-2 wires crossed 84 um of RAM to the south pins and
no buffer could stand beside them. Commit a5e2e59 moves the feedthrough pins
between the west edge and the RAM row (2.16 to 76.10 um), each ft_out bit
still straight below its ft_in bit on the same layer. The netlist and every
other setting are those of r03, and the floorplan check passes. Global
placement diverged at iteration 430 and reverted to iteration 389, at an
overflow of 0.211 (GPL-0999), where r03 had converged at 0.0997.

=========  ======  ============  ============
Clock      Check   r03 WNS (ps)  r04 WNS (ps)
=========  ======  ============  ============
core_clk   setup   -709.8        -501.7
core_clk   hold    27.4          27.5
ilkn_clk   setup   98.2          50.8
ilkn_clk   hold    41.5          42.0
apb_clk    setup   684.8         726.1
scan_clk   setup   4,908.0       4,835.1
scan_clk   hold    10.0          10.2
=========  ======  ============  ============

core_clk TNS went from -855.4 to -560.2 ns. No ft_out port fails any more.
The worst paths are the RTL structures named in r03: the W buffer data from
the reassembly buffer's bank select (-501.7 ps, 1,243 endpoints), the APB
response mux (-416.7 ps), the offset table's write decode (-349.0 ps) and
the prefetcher counters behind axi_arready (-344.9 ps). The W buffer path
gained 208 ps with the same netlist, from placement alone; its cause was not
traced.

Setup repair, the clock tree and everything after it were not run.
