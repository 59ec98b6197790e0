#############################################
Run r08: first full pass of the frozen RTL
#############################################

The netlist is synthesized from the frozen RTL (commit 3b6d6eb) by the flow
of commit 5de7d7b, at 12 threads, from an empty build folder. It reached
global routing; detailed routing at 12 threads was stopped by the machine
when it passed the 47 GB of memory, and no GDS or full sign-off run comes
from it yet.

Synthesis and placement
=======================

Synthesis gave 151,688 cells. Placement added 1,524 input and 1,412
output port buffers and, in repair_design, 5,005 buffers on 2,208 nets. The
24 chains hold 1,302 or 1,303 flops with 2 lockup latches, and the scan_en
tree has 995 leaf and 30 branch buffers for 33,008 loads. The core reset
lost 554 synthesis buffers to a tree of 239 leaves and 12 branches.

=========  ======  ====================  ===================
Clock      Check   Before repair (ps)    After repair (ps)
=========  ======  ====================  ===================
core_clk   setup   -263.5                +0.1
core_clk   hold                          +34.5
ilkn_clk   setup                         +200.2
ilkn_clk   hold                          +41.3
apb_clk    setup                         +590.2
apb_clk    hold                          +39.2
=========  ======  ====================  ===================

Timing is at SS with placement parasitics and ideal clocks; repair at
placement took core_clk TNS from -8.96 ns to zero.

Clock trees
===========

The core tree's mean register latency was 577.7 ps against 265.3 ps on
ilkn_clk; 16 delay buffers at the ilkn root brought ilkn to 571.0 ps. After
the tree, with both corners loaded, setup was -92.3 ps (TNS -1.07 ns) on 147
endpoints and 0.0 after repair. Hold had 18,221 violating endpoints; repair
reported 7,205 insertions and stopped with RSZ-0064, worst -49.7 ps.

The project's own checks on the tree database read:

- hold cells 6.65% of standard-cell area (18,474 HB4xp67 and 33 BUFx2):
  scan 4.92%, other 1.48%, port 0.21%, crossing 0.01%; limit 10%, pass;
- SLVT 13.48% of 187,950 cells, limit 32%, pass;
- utilization 61.56%, 9.56 points over the starting 52%, limit 70%, pass;
- clock trees, shift mode: core_clk skew 101.9 ps and insertion 765.4 ps,
  ilkn_clk 50.4 and 851.7 ps, apb_clk 37.8 and 528.3 ps, core and ilkn
  means 78.9 ps apart; func mode: core and ilkn means 1.5 ps apart, with
  four failures whose lines were not kept from this check's run. Fail.

Global routing
==============

Global routing ended with no overflow after 12 extra iterations, at 31.88%
usage (M2 42.1%, M3 43.1%, M4 38.9%) and 2.03 m of wire on 189,188 nets.
With global-route parasitics, setup was -221.8 ps (TNS -9.41 ns) and hold
-47.3 ps before repair; repair_design inserted 771 buffers on 418 nets for
425 slew violations, and after setup and hold repair setup was -236.1 ps
(TNS -7.74 ns, RSZ-0062) and hold -64.1 ps.

The worst setup paths, read with global-route parasitics, run from one
register through chains of three to five HB4xp67 hold cells, about 115 ps
each at SS, into the logic that follows: for example
u_reasm_buffer.gen_group[0].read_bank to u_reasm_buffer.rd_data[55]. The
hold cells sit on the driver's side of nets that fan out both to scan
inputs and to functional logic, so the delay that scan hold repair needs at
the fast corner also lands on the functional path at the slow one. The
skew between the tree's gated and free branches, which the builder balances
with chains of up to ten delay buffers, is what makes those holds short in
the first place.

The same database shows one TIELOx1 that drives 139 constant pins across
the die (RAM inputs, 25 port buffers and 3 flops), with 13.9 ns of slew: no
stage gives each load a tie of its own.

Own checks on the global-route database
=======================================

The project's checks, run on the global-route database:

- scan chains: 24 chains of 1,302 or 1,303 flops, lengths within 5%, one
  lockup latch on chain 23 where it changes clock tree, no chain ending on
  a synchroniser's first stage; pass;
- hold cells 7.12% of standard-cell area (19,997 HB4xp67, 50 BUFx2,
  10 BUFx4): scan 5.20%, other 1.67%, port 0.21%, crossing 0.01%; pass;
- SLVT 13.37% of 190,258 cells; pass;
- utilization 62.05%, 10.05 points over the starting 52%; pass;
- clock trees, func mode: core_clk skew 370.1 ps and insertion 863.7 ps,
  ilkn_clk 22.1 and 595.1 ps, apb_clk 102.0 and 441.1 ps, core and ilkn
  means 18.7 ps apart; shift mode: core_clk 443.2 and 1,142.9 ps, ilkn_clk
  38.6 and 896.6 ps, apb_clk 100.7 and 628.4 ps, means 86.6 ps apart. Fail.

The clock check's global-route figures are not consistent with a path
report on the same database: the check names
u_reasm_buffer.rd_data[106] as core_clk's latest register at 863.7 ps,
where report_checks, with the route guides read, gives its clock pin
374.8 ps at SS. The check estimates from the database's routes without
reading the guides; which reading is right has not been traced, so its
global-route skew and insertion are not relied on.

Detailed routing
================

At 12 threads the router's first iteration reached 60% in 40 minutes, with
36,112 violations and 44.1 GB of memory, and the machine's out-of-memory
handler stopped it at 49 GB. A second attempt at 6 threads, with 40 GB of
swap space added to the machine, had reached 30% of the first iteration
in 22 minutes at 37.1 GB when this record was written. Memory grows with
the iteration's progress rather than with the thread count.

What it decided
===============

- The next tree must keep gated and free branches within the skew limit
  without delay-buffer chains, and scan hold must be padded at the scan
  input, not at the driver; both are open.
- The floorplan stage needs a tie cell for each constant load; open.
- Detailed routing of 190,000 cells needs more than the machine's memory;
  the route stage runs at 6 threads (commit b58b26b) and needs swap space.
  Fewer cells, above all the 20,000 hold cells, would help more.
