#####################################################
Run r16: clock tree insertion delay and core skew
#####################################################

Run r16 measures where the insertion delay of run r13's clock structure
goes on the tracker depth 16 netlist, and tries two changes of leaf and
root fanout against it. The input is the legal placement of run r15
(commit 3c39ba4 with the tree script of e741f0d), and its clock stage
database is the "before" of every table below. All figures are at SS on
the placement estimate, with clock wires at the mean RC of M2 to M5 as in
the clock stage. Neither change improved the tree, so the flow's clock
stage is unchanged by this run.

Breakdown
=========

The breakdown walks the clock path of the earliest and the latest core_clk
register back to the port and takes the rising arrival at every pin, in
func mode on run r15's clock stage database. Each row gives the wire into
the stage plus the stage's own cell delay, in ps.

==============================  ===========================  ========  ========
Part of the path                Cells                        Latest    Earliest
==============================  ===========================  ========  ========
Port wire and repeaters         2 BUFx12f, 180 um            94.7      94.7
Clock mux                       AO21x2 SLVT                  47.9      47.9
Balance delay                   none on core_clk             0.0       0.0
Root wire and root buffer       BUFx24, 40 um from the mux   49.6      49.6
Trunk level 4                   BUFx16f                      67.1      63.8
Trunk level 3                   BUFx16f                      66.3      39.6
Trunk level 2                   BUFx16f                      42.8      39.0
Trunk level 1                   BUFx12f                      43.4      33.6
Leaf and pin wire               BUFx4 (24 sinks) / ICGx1     53.7      17.4
Total                                                        465.4     385.6
==============================  ===========================  ========  ========

The latest register (u_credit_calendar.calendar[246], at 16, 121 um) hangs
on a buffer leaf in the west, the earliest (u_write_engine.aw_store[207],
at 303, 130 um) on an ICGx1 clone in the east. Of the 79.8 ps between
them, 36.3 ps is the leaf, where a BUFx4 with 24 sinks takes 48.6 ps and an
ICGx1 with its few sinks 14.1 ps, and 26.7 ps is the wire of trunk level 3,
whose west branch runs from (98, 126) to (52, 71) um and back north to
the leaf at (13, 126) um. The trunk takes the latest register through five
buffer stages, root included, and their cell delay alone is 176 ps.

Port branch and mux take 142.6 ps before any tree, so only 207 ps of the
350 ps limit are left from the root buffer to the clock pin. The mux is
slow because it drives the 40 um wire to the root buffer, which stands at
the centroid of the top level and not at the mux.

The ilkn_clk path shows the cost of the common root point. The latest
ilkn register (u_ingress.rx_data[417]) is reached through 180 um of port
wire to the root point at (160, 108) um, four BUFx4 balance delays
(101.0 ps), and a 145 um branch back west to the ilkn root buffer at
(16, 108) um, so that 222 ps of its 416 ps go by before the wire turns back
west. The apb_clk tree is similar: its root buffer stands at the
top level's centroid (75, 72) um, and its latest register is reached
through a 70.0 ps wire back east to (166, 120) um.

Trials
======

Both trials ran the clock stage as far as the root balance, on a copy of
the stage script, and were timed after it. Trial A let the root drive up to
eight nodes, which removed trunk level 4, and gave the buffer leaves a
BUFx6f. Its root wire to the level 3 buffer in the west took 127.5 ps, so
the latest core register came to 494.7 ps and the skew to 150 ps. Trial B
kept the levels and cut leaves to 12 sinks, so that a full leaf and a
small clock gate are closer in delay. It gave 959 buffer leaves and 902
gate clones (556 and 790 before) and the results below, from the project's
clock tree check.

========  =====  =============  =============  ==============  ==============
Domain    Mode   Skew before    Skew trial B   Insert. before  Insert. trial B
========  =====  =============  =============  ==============  ==============
core_clk  func   79.8           89.5           465.4           460.4
ilkn_clk  func   25.2           11.2           416.0           393.4
apb_clk   func   83.6           92.9           412.7           402.2
core_clk  shift  not measured   94.2           not measured    494.7
ilkn_clk  shift  not measured   11.8           not measured    437.5
apb_clk   shift  not measured   100.3          not measured    459.5
========  =====  =============  =============  ==============  ==============

The "before" column comes from the breakdown's own arrival scan of run
r15's clock stage database, with the check's RC and edge, after that
stage's setup and hold repair. Trial B's column is the check's, on the tree
before repair. In trial B the core and ilkn means are +29.4 ps apart in
func mode and +18.9 ps in shift mode, and the core_clk port registers lie
within 39.7 ps of the mean. The check failed in both modes at SS (5
failures each), on skew and insertion. Trial B lowers core insertion by
5 ps and raises core skew by 9.7 ps, so it was not kept.

What the breakdown asks of a structure
======================================

The figures above bound what a change of fanout or buffer size can give.
With 143 ps fixed before the root, at least 30 ps of SLVT buffer delay
per trunk stage at SS and about 15 ps for the fastest leaf, five trunk
stages leave about 40 ps for all wire of the latest path, against 98 ps
measured. Three stages below the root
(fanout of about 15 at each, for the 3,055 leaf drivers of r15) would save
about 70 ps of cell delay, but at the M2 to M5 RC the longer branches that
they need cost what trial A showed. A structure within 350 ps therefore
needs three things together, none of which was built here:

* A root buffer beside the mux at the root point, so that the mux drives
  one short pin (about 20 ps back).
* Trunk wires on M6 and M7, routed there by the global router and estimated
  at those layers' RC. This OpenROAD build has no per-net layer range, only
  one range for all clock nets, so the trunk would need a rule of its own
  that the router keeps to those layers.
* Leaf drivers of equal delay, with buffer leaves of the same load as the
  gate clusters, to take the 36 ps leaf spread out of the skew.

The ilkn_clk and apb_clk trees would fall below 350 ps if their root
buffers stood at their own sinks and the balance against core_clk took
the difference in port wire instead of the round trip through the root
point. This changes how scan_clk meets the three trees in shift mode and
was not derived here.

Scan-input delay cells
======================

Trial B ran no hold repair, so it gives no count of shift-hold endpoints.
Run r15's clock stage gave 11,869 scan-input delay cells. The skew between
neighbouring leaves was not measured, so the count of shift-hold endpoints
that a better tree leaves was not derived, and ordering the chains by leaf
was not tried.

What is not met or not checked
==============================

* Insertion delay misses 350 ps in every domain and mode, and core_clk and
  apb_clk skew miss 80 ps, in run r15's tree and in both trials.
* Shift mode and the TT slew were not measured on run r15's clock stage
  database, and the check was not run at TT on trial B.
* The flow's clock stage, floorplan pins, global placement, global route
  and scan stitching are unchanged, and the specification's clock tree
  section still gives the first attempt's structure.
* Nothing here was routed or extracted.
