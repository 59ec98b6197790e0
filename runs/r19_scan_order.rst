#####################################################
Run r19: scan chain order by pin position
#####################################################

Run r19 changes the order in which the stitch stage links the scan flops,
so that every chain starts and ends near its scan_in and scan_out pins. It
stitches a copy of run r18's global placement with the stitch stage of
commit 7217d15, runs the placement stage on the result, and compares both
with the previous order (commit 4c6da2d) on the same database.

Cause
=====

All 48 scan_in and scan_out pins are placed on the south edge between
x = 165 and 178 um, under the two RAM macros of the south row that meet at
x = 174 um, whose tops are at y = 86.2 um. The previous order walked every
domain along one serpentine over the whole core and cut it into 24 equal
pieces, so each chain started and ended wherever its cut fell. On run
r15's final database these 48 pin nets were buffered as long wires and
routed at up to twice their pin distance. They gave most of the sign-off
slew violations (213 pins over 320 ps at SS, the worst 1.0 ns on the
scan_in[0] net) and the worst setup path, scan_in[0] into a flop's SI at
-47 ps.

Fix
===

The flops are now ordered by angle around the top of the RAM above the pin
cluster, (173.6, 86.2) um, from east over north to west and on to the west
band below the RAM row. Each chain takes an equal share of that order, a
petal, and walks out along its eastern half and back along its western
half. Each half is walked in rings one flop pitch deep (1.53 um), with the
angle running back and forth from ring to ring, so that a chain's first and
last flops are the ones nearest the pins.

The apb and ilkn flops are kept together. Each cluster of a domain that no
gap of 20 degrees splits is moved to its median angle in the order, and a
chain that takes a cluster walks it at its tip, with a lockup latch on the
way in and on the way out. The stitch log lists the clusters:

::

  chains fan out from 173.6 86.2 um
  cluster of   73 apb_clk_root flops at 101.9 degrees
  cluster of    1 apb_clk_root flops at 163.6 degrees
  cluster of   20 apb_clk_root flops at 215.4 degrees
  cluster of  600 ilkn_clk_root flops at 175.6 degrees
  lockup latches: 10
  scan wires: 2346 um from scan_in, 2342 um to scan_out, 43159 um between flops (longest 135.3 um)

Stitching, lockup latches, the synchroniser rule, tie cells and the scan_en
tree are unchanged. Neither order put a synchroniser's first stage at the
end of a chain, so the stage moved no flop for that rule.

Results
=======

The table compares both orders on the same global placement. Distances
are Manhattan, between cell centres and pin centres, from a trace of each
stitched database that follows every chain from scan_in through its flops
to scan_out. The stitch stage prints the same figures from cell origins
(the last log line above), within 5 um of the sums.

=====================================  ===============  ===============
Figure                                 Serpentine       Petals
=====================================  ===============  ===============
Lockup latches                         2                10
Chain lengths (flops)                  1,273 to 1,274   1,273 to 1,274
scan_in to first flop, sum             5,412 um         2,342 um
scan_in to first flop, worst           325.4 um         133.1 um
Last flop to scan_out, sum             5,575 um         2,348 um
Last flop to scan_out, worst           333.1 um         117.3 um
Flop to flop links, sum                46,085 um        43,159 um
Longest flop to flop link              230.4 um         135.3 um
Scan chain check                       PASS             PASS
=====================================  ===============  ===============

Every pin net now spans at least the 86 um from the pin to the top of the
RAM row, so 24 chains need at least 2,070 um at each end. The petals come
to about 13% above that. The longest link is the step from the tip of
chain 11 into the apb cluster.

The old order needed two lockups (the apb flops shared chain 0 and the
ilkn flops chain 23). The petal order needs ten, two in each of chains 11
(73 apb flops), 20 (one apb flop, u_apb_regs.held_write, at 5, 136 um), 21
(592 ilkn flops), 22 (the last 8 ilkn flops) and 23 (20 apb flops in the
west band). Moving a cut to a cluster's edge, within the 5% length margin,
and attaching single stray flops to a neighbouring cluster would save four
of them. Neither was tried.

Legal placement
===============

The placement stage ran on the new stitch result at two threads (12 min
26 s, 1.86 GB peak). Areas are the stage's design area less the
15,689 um2 of macros. The old figures are those of run r18's own placement
stage, from its log and reports. The setup and hold lines are those of the
placement report, from the SS corner on placement parasitics, with scan_en
held low in func mode. The scan pin lines come from a timing run
outside the flow on each placed database, in func mode with scan_en left
free, and from a trace of the buffers between each scan_in pin and its
first flop.

=======================================  ===============  ===============
Figure                                   Serpentine       Petals
=======================================  ===============  ===============
Slew violations before repair            2,465            2,428
Capacitance violations before repair     22               21
Buffers inserted by repair               5,356            5,244
Nets buffered by repair                  2,338            2,298
Legalized HPWL                           1,269,139 um     1,260,112 um
Standard-cell area                       23,535 um2       23,504 um2
core_clk WNS before setup repair         -223.5 ps        -219.8 ps
core_clk setup, func                     +1.0 ps          +1.9 ps
core_clk hold, func                      +34.1 ps         +33.9 ps
ilkn_clk setup, func                     +278.6 ps        +282.5 ps
apb_clk setup, func                      +594.3 ps        +712.0 ps
scan_clk setup, shift                    +4,404.0 ps      +4,499.9 ps
scan_clk hold, shift                     +9.4 ps          +9.4 ps
Buffers on the 24 scan_in nets           82               24
Worst slack from a scan_in pin           +497.9 ps        +727.3 ps
Worst slack to a scan_out pin            +149.0 ps        +260.0 ps
Worst slew at a scan flop's SI pin       248.7 ps         242.7 ps
Scan chain check                         PASS             PASS
=======================================  ===============  ===============

The 24 buffers left on the scan_in nets of the new order are the port
buffers, one on each net, so repair put no buffer on them. The old order
had 58 repair buffers there as well. In both orders the max slew list of
the placement reports holds the same kinds of pins: the scan_en port net
and its 30 branch buffers, which repair leaves untouched, and functional
pins, 77 pins in all in the old reports and 79 in the new. No scan chain
pin is on it. The worst endpoint before setup repair is
u_ingress.capture_offset[2] in both.

Not run
=======

The clock tree, routing and sign-off were not run on the new order. The
slew and setup of the pin nets after routing, which is where run r15 found
them, are therefore not measured. The scan shift simulation was not run.
The lockup savings noted above were not tried.
