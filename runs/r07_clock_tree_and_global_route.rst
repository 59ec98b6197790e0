###############################################
Run r07: clock trees and global routing (failed)
###############################################

The netlist is that of r05 and r06 (RTL of commit 118cf9b). The flow is that
of commits 729929f to bab13e8: clock trees, hold repair, global routing and
detailed routing. The run reached global routing and stopped at detailed
routing, whose deprecated layer options ended it with DRT-0509; commit
5de7d7b drops them. Its databases were not kept, so no GDS, sign-off run or
routed picture comes from it. Run r08 takes the frozen RTL (commit 3b6d6eb)
through the same flow.

Placement
=========

Placement is that of r06: +2.1 ps on core_clk after the placement stage's
repair (-74.1 ps before it), 55% utilization, 24 chains of 1,301 or 1,302
flops, 2 lockup latches, and a scan_en tree of 1,001 leaves and 31 branches.

Clock trees
===========

The clock mux's AO21x1 was sized to AO21x2 and the trees were built of SLVT
buffers, with the RAM clock pins hung on the register trees. The core
tree's mean latency was 611.5 ps against 236.4 ps on ilkn_clk; 19 delay
buffers at the ilkn root brought ilkn to 610.3 ps. The project's own clock
check on the tree database (func mode) read:

=========  =========  ==============
Clock      Skew (ps)  Insertion (ps)
=========  =========  ==============
core_clk   116.6      661.2
ilkn_clk   18.8       637.9
apb_clk    44.7       392.4
=========  =========  ==============

The core and ilkn means were 15.0 ps apart in func mode and 90.7 ps apart
in shift mode, where the scan clock drives both trees through the muxes
and the ilkn delay buffers add to one side only. The RAM clock pins saw
626 to 661 ps.

After the tree, setup was -137.5 ps on 100 endpoints and +11.3 ps after
repair. Hold had 19,226 violating endpoints; repair inserted about 18,500
HB4xp67 cells and stopped at its buffer limit (RSZ-0064) with 77 endpoints
left, worst -48 ps. The own hold-buffer check read 6.67% of standard-cell
area (scan 5.15%, other 1.22%, port 0.21%, crossing 0.05%, macro 0.03%),
under the 10% limit.

Global routing
==============

Global routing ended with no overflow after 13 extra iterations, 31.85%
usage, 2.02 m of wire and 188,283 nets. With global-route parasitics,
setup was -340.08 ps (TNS -11.46 ns) and hold -336.61 ps before repair,
and -305.04 ps (TNS -9.88 ns, RSZ-0062) and -125.93 ps on 877 endpoints
(RSZ-0064) after it.

What it decided
===============

- Detailed routing must run without the deprecated layer options
  (commit 5de7d7b).
- Setup got 350 ps worse from the tree to global routing, far more than
  the tree's skew explains; the paths were not analysed before the
  databases were lost. Run r08 reads them.
- The shift-mode mean difference comes from balancing the func trees with
  delay buffers on ilkn alone; it stays a listed miss.
