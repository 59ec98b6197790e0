##############################
Run r13: clock tree structure
##############################

Run r13 replaces the stock tree builder of the clock stage by a tree that
the flow's own script builds from the sinks' locations, and judges it at
the tree stage on the placement estimate. The input is run r09's legal
placement (tracker depth 32) with the clock muxes moved to the root point
and legalised, since global placement was not rerun with the new clock root
step. Every figure below comes from the clock stage (flow/cts.tcl, with
flow/clock_tree.tcl) run at 4 threads on that database, and from the
project's clock tree check in four sessions (func and shift, SS and TT).

Cause
=====

Run r09's trees came from clock_tree_synthesis with sink clustering. The
builder balanced gated and free branches with chains of delay buffers, and
it left a clock gate's registers on whatever subtree it built below the
gate. On r09's routed and extracted database core_clk had 246 ps of skew and
728 ps of insertion in func mode (292 and 1,023 ps in shift), the core and
ilkn means were 104.5 ps apart in shift mode, and the worst clock pin saw
370 ps of slew at TT behind an APB gate with 13 sinks over 49 x 130 um.
Hold repair then padded what the skew left: 25,582 hold cells, 13,548 of
them delay cells on scan inputs.

Fix
===

The structure is derived in the specification's section on clock trees.
In short:

* The three clock muxes and the scan_clk gate stand at one root point
  (160.7, 108.3 um), where the core_clk and ilkn_clk port wires are equally
  long, fixed before global placement. Each clock port reaches it through
  BUFx12f repeaters at most 100 um apart.
* Leaves hold at most 24 sinks within 24 um. A clock gate whose sinks spread
  further is cloned by location (908 clones of core gates, 26 of the APB
  gate), and each gate is sized by its cluster (ICGx1, x2 or x4, SLVT). Each
  RAM has a BUFx6f of its own.
* Trunk levels of BUFx12f and BUFx16f at cluster centroids, a BUFx24 root
  buffer at the top level's centroid fed from the mux, and a routing rule of
  double width and spacing on the trunk, root and port nets.
* Clock wires are estimated at the mean RC of M2 to M5, the layers that r09's
  global route gave them, instead of M5 alone.
* Delay buffers after the mux of the shorter trees (ilkn_clk and apb_clk,
  9 in all), shared by both modes.

The clock stage log shows the build:

.. code-block:: text

   clock_port_core_clk      179.7 um, 2 repeaters
   core_clk_root   10799 free sinks on  566 leaves, 1757 clock gates with  908 clones
   core_clk_root  level 1:  277 BUFx12f_ASAP7_75t_SL
   core_clk_root  level 4:    2 BUFx16f_ASAP7_75t_SL
   tree latency before balance: core_clk_root 297.0 ps, ilkn_clk_root 194.6 ps, apb_clk_root 186.5 ps
   tree latency after 9 delay buffers: core_clk_root 297.0 ps, ilkn_clk_root 291.7 ps, apb_clk_root 302.3 ps
   Scan inputs short of hold: 11541, given a delay cell of their own: 11541
   [INFO RSZ-0032] Inserted 5265 hold buffers.

Results
=======

The table gives the clock check's figures in ps at SS on the placement
estimate, with clock wires at the M2 to M5 RC in both columns, for r09's
tree stage database and for r13's.

========  =====  ========  ========  =============  =============  ========  ========
Domain    Mode   Skew r09  Skew r13  Insertion r09  Insertion r13  Mean r09  Mean r13
========  =====  ========  ========  =============  =============  ========  ========
core_clk  func   106.3     95.2      631.0          488.9          583.9     442.0
ilkn_clk  func   22.5      24.1      592.1          419.4          578.8     411.0
apb_clk   func   38.3      77.3      395.2          444.1          371.8     409.1
core_clk  shift  130.5     101.5     807.3          528.9          749.5     477.0
ilkn_clk  shift  24.2      23.8      872.8          463.8          858.7     455.5
apb_clk   shift  37.5      77.4      537.5          506.1          520.8     472.5
========  =====  ========  ========  =============  =============  ========  ========

In shift mode r09's core and ilkn means were 109.1 ps apart, and its
scan_clk port registers lay up to 251.0 ps from the mean. The r09 column
was not measured at TT.

The other figures of r13's tree stage are these.

==========================================  ==========================  ============
Figure                                      r13                         Limit
==========================================  ==========================  ============
core and ilkn mean insertion, func / shift  +31.0 / +21.5 ps            50 ps
scan_clk port registers from the mean       +52.2 ps (3,025 registers)  500 ps
core_clk port registers from the mean       +46.5 ps (2,343 registers)  50 ps
ilkn_clk port registers from the mean       -15.7 ps (599 registers)    100 ps
Clock-pin slew at TT, both modes            49.0, 34.7, 36.4 ps         60 ps
Clock tree cells                            1,897 (417.2 um2)           -
Scan-input delay cells                      11,541 (2.63% of area)      -
Hold buffers of hold repair                 5,265 (2.10% of area)       -
==========================================  ==========================  ============

At the same stage r09 had 7,172 clock tree cells (2,295 um2), 13,548
scan-input delay cells (2.78%) and 11,360 hold buffers (4.07%). The cell
area at the tree stage falls from 28,452 to 25,574 um2. The slew figures
are core_clk, ilkn_clk and apb_clk in turn. Setup is met after
the stage's repair. Before it, the worst endpoint was the enable of a clone
of _263895_, whose 519 sinks spread over the whole core, at -1,028.8 ps: its
enable net gained 400 loads, and the repair buffered it.

A first build sized clock gates as ICGx1 up to 8 sinks and ICGx2 up to 16.
It gave the same skew and insertion, but 75 core clock pins over 60 ps at
TT, up to 70.4 ps behind an ICGx1 with 7 sinks over 10 x 14 um. With ICGx1
up to 4 sinks and ICGx2 up to 12 the worst pin is at 49.0 ps.

What is not met or not checked
==============================

* Insertion delay misses 350 ps in every domain and mode (core_clk 488.9 ps
  in func mode and 528.9 ps in shift mode). The core_clk port branch takes
  about 85 ps and the mux 27 ps before the tree, and the core tree has four
  trunk levels.
* core_clk skew misses 80 ps (95.2 ps in func mode, 101.5 ps in shift mode),
  and the apb_clk tree, whose clock gate is now cloned into 27 leaves spread
  over the core, has 77.3 ps against r09's 38.3 ps.
  The earliest register hangs on a short branch near the root, the latest on
  the far end of a top-level branch.
* The core and ilkn means are 31.0 ps apart in func mode, within the 50 ps
  limit but not the 15 ps planned. The core_clk port registers, at 46.5 ps
  from the mean, have 3.5 ps left.
* Scan-input delay cells are still needed (11,541), since neighbouring
  flops of a chain often sit on different leaves.
* Global placement was not rerun with the clock root step, the stage was
  not followed by global routing, and nothing here was routed or extracted.
  The clock check's TT sessions judge slew only. The hold buffer check by
  class was not run on r13's database.

The clock check failed as it should on a missing database
("check_clock_tree: FAIL, cannot read ...") and on an unknown corner
("FAIL, unknown mode func or corner fast"), and it fails on r13's database
for the misses listed above.
