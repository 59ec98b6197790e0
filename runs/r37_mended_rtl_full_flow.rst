#####################################################################
Run r37: the mended RTL from an empty build folder
#####################################################################

Run r37 lays out the RTL of commit 36f0c57, which carries the four mends
made after run r36 (the write engine's tracker claim at burst load, timer
flushes in turn, completion responses matched by channel, the APB
response held after a short core reset). The build folder was empty, and
the flow is that of commit 36f0c57 unchanged: the stages up to the route
as in run r30, the route and route-fix stages of runs r32 and r33, and the
repair rounds in the order of commit dd4ae81 (two functional rounds, then
the shift round), each with its clearance list, the trunk rule's patches
and the wire restore. It is the first run of that order from the
route-fix database in one go. Each stage ran as its own make target, at
12 threads and the route at 14, with nothing of size beside it.

Stages to global route
======================

Synthesis gives 151,731 cells (147,719 on the RTL before the mends, commit
30fec7b), so the mends cost about 4,000 cells, most of them the 64
per-channel counts of outstanding completion writes with their adders and
the two more AW entries. Legal placement holds 160,635 cells at 55% of
the core area. Timing at legal placement, SS, placement parasitics:

=========  =====  ===========
Clock      Check  WNS (ps)
=========  =====  ===========
core_clk   setup  +3.07
core_clk   hold   +35.51
ilkn_clk   setup  +307.86
ilkn_clk   hold   +41.00
apb_clk    setup  +499.49
scan_clk   hold   +9.60
=========  =====  ===========

The global route ends with no overflow on any layer (M2 to M4 at 37 to
41% of their tracks) and 1,975,205 um of wire. Its repair found 78
setup endpoints at -115.2 ps (u_ingress.align_data[80]) and ended at
+25.2 ps with 90 cells resized, and 58 hold endpoints at -9.18 ps, ended
at +10.03 ps with 57 hold buffers:

::

         0* |  0 |  0 |  0 |  0 |  0 | +0.0% | -115.166 | ... |  78 | u_ingress.align_data\[80\]$_DFF_P_/D
      final |  0 | 90 |  0 |  0 |  0 | +0.0% |   25.215 | ... |   0 | u_feedthrough.stage1\[382\]$_DFF_P_/D
  [INFO RSZ-0032] Inserted 57 hold buffers.

The stage's report after its last reroute gives one endpoint at -137.5
ps, one slew pin (u_ingress.align_data[277]/D, 760.3 ps) and one
capacitance pin (hold9608/Y, 32.0 fF against 23.04). Timing the written
guides again outside the stage shows that path met by 488.2 ps with 30.2
ps of slew, with net9608 carrying no wire estimate, so the two readings
disagree and neither is taken as the route's result. The post-route
repair rounds time the routed database on its extracted parasitics.

Stage times and peaks:

================  ==========  =========
Stage             Wall        Peak (GB)
================  ==========  =========
Synthesis         4.7 min     1.2
Floorplan         23 s        1.1
Power grid        3.8 min     2.7
Scan              14 s        0.7
Global placement  1.8 min     1.2
Stitching         38 s        0.8
Detail placement  10.2 min    1.9
Clock trees       7.1 min     3.2
Shift repair      6.3 min     3.1
Global route      48.8 min    6.2
================  ==========  =========

Route
=====

The route stage took 70.0 min and 30.6 GB at 14 threads, with no swap.
Violations after each of its 20 iterations:

::

  64189 11836 8893 900 384 292 220 175 119 20 16 4 4 1 1 1 1 1 1 1 1

The one left is an M2 spacing between net _013802_ and the ingress state
RAM's own shapes (16.79 to 16.81 um, 87.93 to 87.95 um), where run r32
left two M3 spacings at the grid's via-stack pads.

Route fix
=========

The route-fix stage moves nothing for that marker and releases its net.
Each attempt stopped in the router's first iteration on a scan-enable pin
far from the edit that has no access point (DRT-1231), a different pin
each time, and the next attempt released that pin's net as well:

=======  ====================================  ============  ==========================
Attempt  Nets released                         Wall          Stop
=======  ====================================  ============  ==========================
1        _013802_                              12 min        u_write_engine.current[104]/SE
2        as 1, and that pin's scan_en leaf     14 min        u_ingress.align_data[24]/SE
3        as 2, and that pin's scan_en leaf     20 min        u_feedthrough.stage1[257]/SE
=======  ====================================  ============  ==========================
