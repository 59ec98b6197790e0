#####################################################
Run r17: clock tree, third structure
#####################################################

Run r17 builds a third clock structure from run r16's breakdown and
measures it at the tree stage on the tracker depth 16 placement of run r15.
Every figure is on the placement estimate, before the stage's setup and
hold repair. The structure lowers insertion delay in every domain but
raises core_clk skew, so the flow's clock stage is unchanged by this run.

Changes tried
=============

The tree script and a copy of the clock stage that stops after the root
balance were changed as follows.

* The core root buffer (BUFx24) stands beside its clock mux, so that the
  40 um mux wire is gone. The ilkn_clk and apb_clk root buffers stand at
  their own sinks' centroid, (11.9, 99.1) and (143.1, 99.3) um, fed from
  their mux at the root point by a repeated wire. Every tree still starts
  at the mux, so in shift mode scan_clk reaches all three from the same
  gate and the core and ilkn means stay 2.0 ps apart.
* Two trunk levels (fanout 16 within 60 um on BUFx16f, fanout 16 within
  160 um on BUFx24) and a root of fanout 16 replace the four levels.
* Each trunk buffer is moved, from the top down, to the point of its loads'
  bounding box nearest its driver, so that no wire runs out and back.
* Every leaf driver is sized for 24 ps at SS from its load (0.8 fF per
  sink), from ICGx1 to ICGx8DC and BUFx6f to BUFx16f, fitted to the kit's
  SS SLVT tables.
* Clock nets are estimated at the mean RC of M5 to M7 (14.6 ohm/um,
  0.165 fF/um), with the router's clock range set to M5 to M7 and the
  trunk rule on M5 to M7. The router was not run on this tree, so the
  layers that clock wires take were not confirmed.

Breakdown after
===============

The table walks the latest core_clk clock pin (the u_desc_prefetch bank 1
RAM, 351.0 ps) and the earliest register (u_reasm_buffer.tag_table[3820],
247.1 ps) in func mode at SS. Each row is the wire into the stage plus its
cell delay, in ps.

==============================  ======================  ========  ========
Part of the path                Cells                   Latest    Earliest
==============================  ======================  ========  ========
Port wire and repeaters         2 BUFx12f               68.7      68.7
Clock mux                       AO21x2 SLVT             27.9      27.9
Root buffer beside the mux      BUFx24                  35.0      35.0
Root net and level 2            BUFx24                  96.4      48.6
Level 1                         BUFx16f                 64.1      38.5
Leaf and pin wire               BUFx16f / ICGx3         58.9      28.4
Total                                                   351.0     247.1
==============================  ======================  ========  ========

Port branch and mux now take 96.6 ps instead of 142.6 ps. The skew now
comes from the top wires: the root net to 13 level-2 buffers takes 46.0 ps
to the buffer at (249, 108) um and 7.2 ps to the one beside the root. On
the latest apb_clk path the root net runs 59.3 ps to (68, 10) um, and the
apb_clk port repeater is moved 84 um by the legaliser off the RAM row,
so 44.4 ps go by before the first repeater.

Results
=======

The table gives the project's clock tree check (skew / insertion in ps at
SS). The "before" column is run r16's measurement of run r15's clock stage
at the M2 to M5 RC, with shift mode measured here on the same database.

========  =====  ====================  ======================  ======================
Domain    Mode   Before, M2 to M5 RC   r17, M5 to M7 RC        r17, M2 to M5 RC
========  =====  ====================  ======================  ======================
core_clk  func   79.8 / 465.4          101.1 / 348.2           208.3 / 470.8
ilkn_clk  func   25.2 / 416.0          11.7 / 300.0            19.8 / 352.3
apb_clk   func   83.6 / 412.7          70.7 / 365.6            154.1 / 453.9
core_clk  shift  82.3 / 500.7          111.4 / 414.8           not measured
ilkn_clk  shift  23.0 / 460.3          12.3 / 365.9            not measured
apb_clk   shift  92.8 / 472.0          80.3 / 431.2            not measured
========  =====  ====================  ======================  ======================

At the M5 to M7 RC the core and ilkn means are +3.7 ps apart in func mode
and +2.0 ps in shift mode, the core_clk port registers lie up to +50.8 ps
from the mean (limit 50 ps), and the worst clock-pin slew at TT is 25.7,
17.4 and 14.7 ps (core, ilkn, apb) in both modes, against 49.0, 34.7 and
36.4 ps in run r13. The check fails in func mode at SS on core skew, apb
insertion and the core port registers, and in shift mode at SS on five
figures. It passes at TT in both modes.

A branch balance was also tried: delay buffers (BUFx4) in front of every
tree node whose latest leaf is early. It brought core skew to 64.3 ps, but
each pad loads its driver's net, so the latest leaf moved from 341.8 ps to
422.9 ps over the three levels and insertion rose to 478.7 ps, with 7,182
pads. It was not kept.

What is not met or not checked
==============================

* Insertion delay misses 350 ps for apb_clk in func mode and for every
  domain in shift mode, and core_clk skew misses 80 ps in both modes.
* The core_clk port registers miss the 50 ps limit by 0.8 ps.
* The gain in insertion depends on the M5 to M7 estimate. At the M2 to M5
  RC the same tree is worse than before on core and apb skew.
* The router was not run on the tree, so the clock layers and the trunk
  rule are unconfirmed. No setup or hold repair, routing or extraction was
  run, and the scan-input delay count was not measured.
* The flow's clock stage, global route, parasitic settings and the
  specification's clock tree structure are unchanged.
