#####################################
Run r10: post-route repair on run r09
#####################################

Run r10 adds post-route repair stages to the flow and runs them on run
r09's routed database, which the route stage left after its second
iteration with 15,569 violations. The RTL is the frozen one (commit
3b6d6eb); every stage before the repair is r09's. The figures below come
from the scripts of commit a27de40, at the flow's 12 threads; a first pass
with the scripts of commits 8822012 and a339611 is described where it
decided something. The detailed route of the edits did not fit the
machine, so run r10 has no routed result, no GDS and no sign-off figure:
every figure here is the flow's own, on its extraction of the routed
database with the platform's rules.

Shift-mode hold
===============

The flow's stages before the route time functional mode only. In shift
mode, r09's routed database missed hold by up to 185.8 ps at SS, as
sign-off reports, on 1,025 endpoints over both corners.

The first pass saw only 661 of them, the worst at -141.7 ps, and not
sign-off's worst path, u_apb_regs.held_wdata[23] into ctx_wdata[23]: the
flow found no path to that pin. OpenSTA passes no clock edge through a
clock gate whose test enable is held at 1, so with scan_en at its
shift-mode value every register behind a gate went untimed in the flow,
while sign-off times them. With scan_en freed after the shift constraints
(commit a27de40), the flow reports that path at the same -185.8 ps: the
APB register is clocked at 508.5 ps and the core register at 786.8 ps,
through three of the delay buffers that balance the core tree against
ilkn_clk in functional mode.

With scan_en held, 637 endpoints were below zero in the flow's report;
512 were the D pins of the
Interlaken capture registers u_ingress.rx_data, 61 those of
u_credit_calendar.ilkn_fc_xon and 34 APB outputs. They are port paths:
the ports' shift-mode budgets count from scan_clk's mean arrival, 737.3 ps
at SS, and the worst capture register, u_ingress.rx_data[235], is clocked
at 909.3 ps.

Hold repair added 1,789 cells (the resizer's own count reads 2 hold
buffers) for +0.4% of area and left two endpoints short
(RSZ-0064, -24.0 ps at u_desc_prefetch.offset_table[2625]/SI); a delay
cell of its own at each pin took the round to +5.0 ps, with the new nets
unrouted.

Functional repair
=================

=======================================  ==========  ==========  ==========
Functional mode, flow's extraction       Setup (ps)  TNS (ns)    Hold (ps)
=======================================  ==========  ==========  ==========
r09 routed                               -225.2      -2.86       -13.2
after the shift-mode round               -224.7      -6.44       -7.8
after the functional round               -2.1        -0.002      +5.6
=======================================  ==========  ==========  ==========

The worst setup endpoint is scan_out[8] before the functional round and
ft_out[130] after it. The shift-mode hold cells cost 3.6 ns of functional
TNS, since some of their paths are functional ones too. repair_design
mended 321 slew violations with 159 buffers on 317 nets and 73 resized
cells; setup repair resized 228 cells (67 up, 161 to a faster threshold
flavour in place) on 207 failing endpoints; hold repair then added 64
buffers for 46 endpoints, the worst -41.3 ps at u_apb_regs.held_wdata[0].

The figures after each round count the edited nets without wires, so they
are a bound, not a result: a routed net adds its wire's load. One slew
violation is left at _263934_/A (974 ps against 320), which repair_design
reports as mended; not traced.

Legalisation kept every cell locked that the rounds had not added or
reshaped, and legalised the 1,791 new cells of the shift round and the
359 new or reshaped cells of the functional one (48.5 and 44.7 um of
displacement at most). The resizer took the wires off
the nets that its buffers split; the stage took them off 530 more, whose
cells moved or changed shape.

Route of the edits
==================

The incremental global route did not serve: in the session of the
resizer's edits it had not ended after 28 minutes on some 2,400 nets, and
on a database read afresh it found no net to route. The global router run
afresh on a database with detailed routes routes only the nets without
wires, around the wires of the others: 3,406 nets and 124,804 um in the
first pass, in about 8 minutes, with overflow on 2.9% usage where the
edits lie among crowded wires, so congestion is allowed and left to the
detailed router.

For the final pass's edits it routed 4,294 nets and 131,837 um in 11
minutes, at 3.1% usage with overflow left, as before.

The detailed route of the first pass's edits was stopped twice. The
router's first iteration walks the whole die even when all but these nets
are routed, and its memory grew with the share done: 29.5 GB at 10% of
the iteration, and past 20% 46.2 GB resident with 33 GB of swap in use,
against r09's 47.8 GB peak for the whole first route. The first attempt
ran beside the sign-off run and reached 10% in 10.7 minutes; the second
ran alone and was stopped past 20%, swapping. Neither wrote a database.
The route of the final pass's edits was not run as a stage. A probe of it
at 4 threads held 33.2 GB before it reached 10% of the first iteration,
about 20 minutes in, against 29.5 GB at 10% at 14 threads: fewer threads
do not lower the memory. It was stopped there.
