###################################
Run r12: power grid for the 2% drop
###################################

Run r12 rebuilds the power grid and its feed points from the
specification's static drop limit of 2% per rail, and adds the flow's own
drop check before routing. The grid is that of commit 5730b6b (flow/pdn.tcl,
scripts/power_sources.tcl and the feed points that it generates), and the
check is flow/ir.tcl with its make target check-ir. Both ran on copies of run
r09's floorplan and placed databases at one to three threads, not in a full
flow run, so run r12 has no routed database, no GDS and no sign-off figure.

Cause
=====

The sign-off ir check on r09's routed database read 6.13% (42.9 mV) on VDD
and 6.11% on VSS, worst at the ingress state RAM (u_ingress.u_state_ram)
near the west edge. Three causes were found in the grid and its inputs.

* The feed points started half a bump pitch in from the block's origin and
  stopped inside the block, so the east 54 um had no VDD bump. Each bump fed
  only the nearest M9 strap of its net.
* The sign-off adds the specification's RAM power to each RAM's Liberty
  figure of 2.8 mW. The 64x28 thus draws 3.2 mW, and its current reached the
  grid through three 0.12 um M5 straps and one M6 strap per net.
* The M8 and M9 mesh had 1.6 um straps at 21.6 um (5.4 ohm/sq per net),
  ended 10 um short of the east core edge, and spaced VDD from VSS by 0.4 um,
  where the LEF's spacing table asks 1.0 um for wires over 1.0 um wide.

Fix
===

The grid is derived in the specification, section 9.4. M8 and M9, which
carry no signals, are a mesh of 2.0 um straps at 6.0 um. M5 straps of
0.216 um stand at 10.8 um, which halves the M2 to M5 via stacks, and M6 and
M7 straps of 0.288 um at 5.4 um. Each RAM has straps spread from end to end
of its M4 supply bars, and the 64x28 has straps at about 2.3 um with M7
straps of its own. The feed points are the chip's 50 um bump array over the
whole block, edge bumps included, and each 16 um pad feeds every M9 strap of
its net under it.

A first form with M6 and M7 at 10.8 um read 2.15% on VSS, at the north edge
above the feedthrough's first stage, and was dropped.

Drop check
==========

The check reads the placed database, the sign-off power check's instance
table of r09 (the workload's activity on the routed netlist at TT), the RAM
powers and the limit of the specification, and the feed points of the
sign-off configuration. Cells of the database take their rows, and the
31.5 mW of rows that name no placed cell (clock tree, hold and repair
buffers) is spread over the 24,074 um2 of standard cells, so the total is
the sign-off's 132.1 mW. The check fails when either rail drops more than
2%, and on any input it cannot read. The placement stage leaves 8,195 of its
repair buffers without a supply connection, which the check connects with
the database's own rules before it counts their current.

The check was run once on r09's grid as a bad input, and it failed.

::

   IR VDD: worst drop 42.93 mV, 6.13% of 0.70 V, limit 2%, at u_ingress.u_state_ram.u_macro (9.4750, 89.2800): FAIL
   IR VSS: worst drop 42.68 mV, 6.10% of 0.70 V, limit 2%, at u_ingress.u_state_ram.u_macro (9.4750, 88.8960): FAIL
   IR FAIL

With the committed feed points, the same database fails before the solver
runs, since no point lies on r09's M9 straps, and a missing power table
fails the make target.

::

   Error: ir.tcl, 214 feed point M9 (6.160, 8.000) lies on no wire of VDD

On the new grid, ``make check-ir`` passes.

::

   IR VDD: worst drop 9.40 mV, 1.34% of 0.70 V, limit 2%, at load_slew3846 (123.9300, 86.6700): pass
   IR VSS: worst drop 8.23 mV, 1.18% of 0.70 V, limit 2%, at wire7873 (75.9780, 83.1600): pass
   IR PASS

Before and after
================

The new grid was built on the floorplan copy with flow/pdn.tcl, where
check_power_grid passes on both nets, and on the placed copy with the same
commands after r09's special wires and block pins of VDD and VSS were
deleted. The drop on the placed copy is given below.

=========================================  ===============  ===============  ===================================
Grid and feed points                       VDD              VSS              Worst place
=========================================  ===============  ===============  ===================================
r09, sign-off on the routed database       42.9 mV, 6.13%   6.11%            u_ingress.u_state_ram
r09, flow check on the placed database     42.9 mV, 6.13%   42.7 mV, 6.10%   u_ingress.u_state_ram
M6 and M7 at 10.8 um                       13.5 mV, 1.93%   15.1 mV, 2.15%   input641 (63.7, 228.4)
Commit 1636cb6                             9.4 mV, 1.35%    8.2 mV, 1.17%    load_slew3846, wire7873
Commit 5730b6b                             9.4 mV, 1.34%    8.2 mV, 1.18%    load_slew3846, wire7873
5730b6b, array moved by (29.5, 39) um      9.7 mV, 1.39%    8.8 mV, 1.26%    load_slew3846, wire7873
5730b6b, array moved by (4.5, 14) um       9.7 mV, 1.39%    9.1 mV, 1.31%    load_slew3846, _263949_
=========================================  ===============  ===============  ===================================

The RAMs now drop 1.5 to 4.8 mV, the most at the state RAM (3.1 mV on VDD
and 4.8 mV on VSS), against 42.9 mV there before. The
worst cells are a buffer just above the RAM row (123.9, 86.7) and one at the
west end of the row (76.0, 83.2), where the core's straps stop at the RAM
halos. This is about three times the first-order estimate of section 9.4 at
the mean density, and it has not been traced further. The rows of the first
form and of commit 1636cb6 were run with the check before it connected the
repair buffers, but on databases whose grid script had connected them.

Router markers and the grid
===========================

The route log of r09 gives 79,933 markers after the router's first
iteration and 15,569 after its second. Only the router's report of the
second is kept, so this analysis reads that one. Each marker
was set against the M2 to M5 via stack columns of r09's grid (two columns
per 5.4 um, which with 0.35 um on either side cover 16.5% of the core), the
pin edges of the RAMs, and the cell area in 10 um squares.

==========================  =======  ==================  ===================
Marker, layer               Count    Within 0.35 um of   Naming VDD or VSS
                                     a stack column
==========================  =======  ==================  ===================
End-of-line keep-out, M2    4,056    696 (17%)           0
Metal spacing, M3           2,633    2,056 (78%)         1,940
End-of-line keep-out, M4    1,426    298 (21%)           121
End-of-line keep-out, M3    1,151    317 (28%)           140
End-of-line spacing, M2     900      169 (19%)           0
Short, M2                   778      166 (21%)           0
Short, M3                   683      348 (51%)           287
Metal spacing, M4           380      201 (53%)           175
Short, M4                   372      219 (59%)           188
==========================  =======  ==================  ===================

The M2 end-of-line keep-outs are not caused by the grid. They lie no closer
to the stacks than the area share predicts, 9 of them lie within 3 um of a
RAM pin edge (7.5% of the core), and their count rises with the cell area,
from 0.3 per 10 um square below 10% to 12.6 at 40 to 50% and 16.3 at 70
to 80%. The densest squares lie at x 30 to 80 um and y 90 to 120 um, over
the Interlaken input registers and the ingress.

The grid causes the M3 spacing markers at the stacks' landing pads and part
of the M3 and M4 shorts and spacing markers. Over the largest groups,
5,022 of 15,065 markers lie within 0.35 um of a column where 2,486 would by
area, so about 2,500 of the 15,569 (16%) come from the via stacks. The new
grid has half the stack columns (8,618 stacks per net) with a 0.198 um M3
pad each. The effect on the router has not been measured, since no route
was run.

Open
====

* No route, GDS or sign-off run was made with the new grid. The sign-off
  ir check needs a routed database with the new M9 straps, since the
  committed feed points lie on no M9 strap of r09's grid. The pending row
  keeps r09's figures.
* The sign-off deck has not seen the 2.0 um M8 and M9 straps or their via
  arrays.
* One M7 strap at x = 302.0 um overlaps the M6 straps of the east
  descriptor RAM by 0.018 um and gets no via to them (16 PDN-0110 warnings).
* The check reads the sign-off run's power table, which every sign-off run
  deletes first, so the check fails while that table is missing.
* Current density is not checked.
