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
1        _013802_                              12.0 min      u_write_engine.current[104]/SE
2        as 1, and that pin's scan_en leaf     14.3 min      u_ingress.align_data[24]/SE
3        as 2, and that pin's scan_en leaf     19.3 min      u_feedthrough.stage1[257]/SE
4        as 3, and that pin's scan_en leaf     30.6 min      14 iterations, 1 violation left
=======  ====================================  ============  ==========================

The fourth attempt, the last that ROUTE_FIX_ATTEMPTS allows, routed
through (violations 118, 14, 12, then 1 in each of the remaining
iterations) and left the same marker a few tracks along the RAM's edge:

::

  violation type: Metal Spacing
    srcs: net:_013802_ inst:u_ingress.u_state_ram.u_macro
    bbox = (16.7900, 87.8580) - (16.8070, 87.8760) on Layer M2

The stage took 77.2 min in all, 33.0 GB at its peak (attempt 3), with no
swap. The wire restore gave back ilkn_clk's M6 segment from 0.016 to 0.540
um at y 127.44 um, which the router had cut (192,497 nets compared, 1
restored), and the extraction for the first repair round took 2.2 min.

The route-fix stage moves cells only for markers between two cells, so a
marker between a net and a RAM's own shapes is left to the router, which
cannot clear it. The next steps are to move the cell whose pin on such a
net lies beside the RAM, or to keep cells a few tracks off the RAM's edge
at placement, and to find the pins without an access point before the
router starts rather than one per attempt.

A keep-out beside the RAM
========================

The route-fix stage was run again on the same route database with a
keep-out for such markers (commit 27e41fb): an obstruction on M2 one
minimum spacing wide along the RAM's east edge, 0.5 um beyond the marker
at both ends, for the route, and the three pins of the attempts above
carried over to the first attempt (flow/route_attempts.sh now keeps them
for a rerun on an input database of the same content). The first attempt
routed through without a stop (34.1 min, 32.4 GB; violations 119, 15,
13, then 2 from the fourth iteration to the twentieth), and the router
put the net's via back on the same M3 track, 0.27 um further north,
inside the obstruction:

::

  violation type: Metal Spacing
    srcs: net:_013802_ inst:u_ingress.u_state_ram.u_macro
    bbox = (16.7900, 88.2000) - (16.8070, 88.2180) on Layer M2
  violation type: Short
    srcs: obstruction:  net:_013802_
    bbox = (16.8070, 88.2000) - (16.8080, 88.2180) on Layer M2

The stage then stopped on the report's obstruction source, which its
reader does not know, and wrote no database. The router takes an
obstruction as a cost to weigh, not a bar, so the keep-out was taken out
again (commit d5fb413), and the rounds below start from the route-fix
database of the four attempts above, which the stage of commit d5fb413
gives as well (its route-fix scripts are those of commit a07dfa9; the
carried pin list changes only the number of attempts).

A probe before it ran pin_access (8 threads, 14.4 min, 2.0 GB) on the
route database and found a preferred access point on every one of
636,911 pins on signal nets, the three that stopped the attempts
included, so those pins cannot be found ahead of the router that way.

First functional round
======================

The first functional round (commit d5fb413's flow) started from the
route-fix database of the four attempts. Extraction 155.6 s; clearance
list 32.7 s; patches 6.0 s (25 patches on 69 nets under the trunk rule).
On the extracted parasitics at the flow's corners, before repair: setup
-258.73 ps (TNS -0.582 ns), hold -3.51 ps. repair_design found 304 slew
violations (65 cells resized, 115 buffers), eco_mend_slew put 148
buffers on load pins, and setup and hold repair added 1 buffer, 6
threshold swaps and 5 hold buffers: 269 new cells, 68 moved or reshaped,
360 more nets released; estimate after repair 0.00 ps setup. Route in
one attempt: violations after each of its 20 iterations

::

  10872 664 346 45 26 25 25 2 2 2 2 2 2 2 2 2 2 2 2 2

(2,911.0 s with the repair, 36.7 GB at its peak, no swap). The two left
are both against the ingress state RAM's own shapes: the M2 spacing of
net _013802_ at its east edge (16.79 um, y 87.89 um, as before the round)
and an M3 spacing of the new net eco_slew_net_923682 at its south edge
(x 12.82 um, y 86.14 um).

The restore (57.0 s) found nothing to give back. The strip step then
stopped: the router had rerouted the last 1 um of
clock_trunk_core_2_1_net's M7 wire and its stubs down to M2 at the input
of trunk buffer clock_trunk_core_1_18, in spite of the do-not-touch
mark, with no cell moved near it. Make had left the round's database
behind, so that the next make would have taken it, with the patches
still on, as the round's. Commit 01fcbad keeps the router's wire of such
a net when none of the round's patches is left on it, and adds
.DELETE_ON_ERROR to the Makefile. The strip of that commit was run on
the round's database by hand, with the recipe's own command (8.3 s; 67
nets given their wires from before the round, 1 kept as the router
rerouted it), and the round's hash was brought to commit 01fcbad's
scripts, whose round gives the same database.

The second functional round stopped 9.5 minutes in, before its route:
its clearance list named u_ingress.rx_data\[111\], and the list's reader
dropped the backslashes and did not find the net. Commit 10a5da2 reads
the name as written; the first round, whose list had no such name, gives
the same database under it, and its hash was brought to that commit.

Second functional round
=======================

Commit 10a5da2's flow, from the first round's database. Extraction 120.7
s, clearance list 17.2 s (two nets: _013530_ and
u_ingress.rx_data\[111\]), patches 4.5 s (24 on 68 nets). Before repair:
setup -13.57 ps, hold +5.79 ps (r35's second round began at -84.44 ps).
repair_design found 160 slew violations (4 resized, 34 buffers),
eco_mend_slew put 89 buffers on load pins, setup repair resized one cell;
123 new cells, 5 moved or reshaped, 128 more nets released; estimate
after repair 0.00 ps setup, +5.79 ps hold. The route's first attempt
stopped in its third iteration on u_reasm_buffer.tag_table\[1534\]/SI
without an access point (DRT-1231; 1,696.5 s with the repair, 36.7 GB;
violations 5608, 380). The second attempt, with that pin's net released
too, passed (2,210.8 s, 36.6 GB; violations after each iteration
5608 381 193 75 39 39 4 4 3 3 3 3 3 3 4 3 3 3 ...) and left 3, all
against the ingress state RAM's own shapes: the M2 spacing of _013802_
(east edge, y 88.24 um), the M3 spacing of eco_slew_net_923682 (south
edge, x 12.78 um) and an M3 spacing of _013165_ (north edge, x 9.86 um,
y 92.16 um). The restore (48.4 s) gave back one patch rectangle that
the router had taken off _013341_ at (17.04, 92.22) um, beside the
RAM's north-east corner; the strip kept the router's wire of
clock_trunk_core_2_1_net again and gave 67 nets their wires from before
the round. The round took 68.5 min in all.

Shift round, threshold swaps, finish
====================================

Shift round (commit 10a5da2's flow, from the second functional round's
database): clearance list 17.2 s, patches 4.2 s (24 on 68 nets). Before
repair, in shift mode on the flow's corners with scan_en free: hold
-36.94 ps; repair_timing put in 29 hold buffers and reached +6.85 ps, with
no other net released. Route in its first attempt: violations after
each iteration

::

  730 151 96 35 4 4 3 3 3 3 3 3 3 4 3 3 3 ...

(1,908.5 s with the repair, 36.5 GB, no swap), ending with the same three
markers against the ingress state RAM as the second round. Restore 50.5
s; the strip kept the router's wires of clock_trunk_core_2_1_net and
clock_trunk_ilkn_2_0_net and gave 66 nets their wires from before the
round. The round took 35.1 min in all.

Threshold swaps (make eco-vt, new in commit 36f62d7): extraction and
swaps 276.6 s, 4.5 GB. On the shift round's extracted parasitics at the
flow's corners, functional mode: setup +6.56 ps and hold +7.56 ps before
any swap, so no endpoint was below the 5 ps margin; 23 pins over the slew
limit, whose drivers gave 18 swaps, and 19 pins after them (worst
hold10825/A at 473.7 ps, a hold buffer driven straight from the input
port ilkn_rx_data[165], whose slew no swap in the block can change); no
swap went back for hold.

Finish 22.0 s, GDS 24.2 s, the two pictures 12.6 and 15.1 s. The route
picture (runs/route.png) and the units picture (runs/units.png) are
drawn from r37's final database and GDS. Cell counts by unit in the
units picture: 189,936 cells without fill and taps, 72,208 of them in the write
engine.

Sign-off and own checks
=======================

`signoff run signoff/mainsheet_idb.toml --only
parasitics,slack,electrical,clocks,routing,lvs -j 6` on the final
database, with the pending rows of commit 10a5da2, the project's own
checks beside it at nice 19:

=============  ======  ========================================================
Check          Result  Figure
=============  ======  ========================================================
lvs            PASS    7 of 7 (434 s)
parasitics     PASS    3 of 3
slack          OPEN    40 of 42: func setup -1.1 ps at SS (ft_in[130] and
                       ft_in[167] into u_feedthrough.stage1, 1.6 ps in all);
                       shift hold -5.9 ps at FF (11 endpoints, ilkn_rx_data
                       into u_ingress.rx_data through a hold buffer and an
                       LVT input buffer, 34.6 ps in all); every other setup
                       and hold item met
electrical     OPEN    7 of 13: 19 slew pins at SS, 14 at TT and FF, in both
                       modes; 13 inputs of the second round's eco_slew
                       buffers (worst 430.2 ps), 6 inputs of hold and input
                       buffers on input-port nets (worst hold10825/A 473.7
                       ps, ilkn_rx_data[165]); no capacitance pin
clocks         n/r     its timing audits (one OpenROAD session a mode at SS)
                       were still running when the run was stopped, 51 min
                       in, to land
routing        n/r     run alone afterwards (--only routing, own --out) and
                       stopped 19 min in, while it split the technology-rule
                       tiles of x strips 17 and 21 for the sixth time
=============  ======  ========================================================

The routing check's tile reports for strip 17 and its splits (31, 143,
15, 1, 21 and 9 markers) are no check result; besides the three
spacings against the ingress state RAM they name M7 spacings of
_014062_, ilkn_rx_data[200] and net10402 against clock_trunk_core_2_1_net,
whose M7 segment the first functional round's router rerouted and the
strip step then kept, so the keep rule of commit 01fcbad leaves a trunk
segment that the round's patches did not show to the router, and many
scattered single markers that differ from split to split.

The flow's own timing of the same database read +6.56 ps of functional
setup (threshold-swap stage) and +6.85 ps of shift hold (the shift
round's estimate), so sign-off reads the input-port paths about 8 and 13
ps worse than the flow does.

Own checks on the final database: hold cells 8.16% of the standard-cell
area (PASS); SLVT 9.82% of cells (PASS); utilization 59.16% (PASS);
reset-x PASS; the scan chain check PASS (24 chains of 1,294 or 1,295
flops, 31,072 scan flops, 9 lockup latches); the shift simulation of the
final netlist PASS with 0 mismatches on all 24 chains; the clock check FAIL in all
four sessions: insertion over 350 ps in every domain (func SS core 382.5,
ilkn 420.0, apb 369.3 ps), ilkn_clk skew 94.0 ps func and 89.5 ps shift
(limit 80), and 48 ilkn_clk pins over 60 ps of slew at TT (worst 184.8
ps, u_ingress.rx_data[388]). The leaf nets clock_leaf_ilkn_4_net and
clock_leaf_ilkn_3_net (24 registers each) carry 167.2 and 156.6 um of wire,
where every other ilkn leaf has 38.1 um at most; the clock check on the
route-fix database already gives 94.1 ps of skew and 188.0 ps of slew, so
the detour comes from the route stage, not the rounds.

State of the run
================

The final database (6_final.odb) and its GDS are in the run's build
folder. Of sign-off, four of the six checks above ended on it (lvs,
parasitics, slack, electrical); clocks and routing were stopped, and the
other checks, the views and the acceptance run have not run on r37.
