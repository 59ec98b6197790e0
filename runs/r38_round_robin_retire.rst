#####################################################################
Run r38: the round-robin retire from an empty build folder
#####################################################################

Run r38 lays out the RTL of commit 1df34e7: the four mends that run r37
carried and the write tracker's round-robin retire select. The build
folder was empty. The flow is that of commit 1df34e7, which differs from
run r37's in three places:

* The ingress state RAM sits 96 nm in from the core corner, so that the
  first M3 track east of it and the first M2 tracks below and above it lie
  3 to 9 nm out and the next ones 39 to 45 nm out. Run r37's router left
  via line ends 13 to 17 nm from its edges on tracks 27 to 31 nm out.
* The threshold swaps take their slack limits in ps. The margin of 5.0 /
  1000 had been 0.005 ps, so run r37's swaps served slew alone. The margin
  is now 5 ps, and 15 ps for paths from input ports, which sign-off read 8
  ps worse than the flow on r37.
* The shift round splits nets still over the slew limit after its hold
  repair, with an input port as the driver where no cell drives the net,
  and pads the paths from input ports to 20 ps of hold (sign-off read
  r37's 13 ps worse than the round).

On run r37's shift-round input these changes give 22 slew buffers and 28
port delay cells, with no slew pin left on the estimate and every port
hold path at 20.1 ps or more; on its shift-round output the swaps select 6
endpoints and 24 cells (was 0 and 18). Each stage ran as its own make
target, at 12 threads and the route at 14, with the function checks
beside the stages up to global route and the bench's rate cases (single
threads, 5 min) beside the route's first iteration.

Stages to global route
======================

Synthesis gives 151,568 cells (151,731 in run r37, same count), and legal
placement holds 160,249 cells besides taps and end caps at 55% of the
core area. Timing at legal placement, placement parasitics:

=========  =====  ===========
Clock      Check  WNS (ps)
=========  =====  ===========
core_clk   setup  +1.79
core_clk   hold   +34.68
ilkn_clk   setup  +223.41
ilkn_clk   hold   +40.94
apb_clk    setup  +702.15
scan_clk   hold   +9.62
=========  =====  ===========

The global route ends with no overflow on any layer (M2 to M4 at 37 to
40% of their tracks) and 1,971,788 um of wire after its last reroute. Its
repair found 166 setup endpoints at -48.6 ps (u_write_engine.current[84])
and ended at +25.4 ps with 98 cells resized, and 72 hold endpoints at
-2.99 ps, ended at +10.05 ps with 70 hold buffers. Its report after the
last reroute gives +13.10 ps of setup and +1.06 ps of hold. The longest
ilkn clock leaf's guides cover 84.4 um (run r37: 199.5 and 220.0 um on
clock_leaf_ilkn_3_net and _4_net).

::

       0* | ... |  -48.646 | ... |    166 | u_write_engine.current\[84\]$_DFFE_PP_/D
    final | ... |   25.397 | ... |      0 | u_ingress.capture_offset\[3\]$_DFFE_PP_/D
  [INFO RSZ-0032] Inserted 70 hold buffers.

Stage times and peaks:

================  ==========  =========
Stage             Wall        Peak (GB)
================  ==========  =========
Synthesis         4.6 min     1.2
Floorplan         25 s        1.1
Power grid        3.2 min     2.7
Scan and global   1.7 min     1.2
Stitching         37 s        0.8
Detail placement  10.4 min    1.9
Clock trees       6.4 min     3.2
Shift repair      4.9 min     3.1
Global route      42.8 min    6.1
================  ==========  =========

Route and route fix
===================

The route stage took 59.9 min and 30.4 GB at 14 threads, with no swap,
and ended with no violation after 8 of its 20 iterations (1,635,955 um of
wire, 2,043,185 vias, no antenna violation). Violations after each
iteration:

::

  63781 9790 7798 416 126 37 27 27 0

The ingress state RAM, 96 nm in from the corner, has no marker at its
edges (run r37: one M2 spacing at its east edge after 20 iterations, 70.0
min). The route-fix stage found nothing to clear and passed in its first
attempt (1.0 min); the wire restore compared 191,395 nets and restored
none.

First functional round
======================

The extraction of the route-fix database took 2.2 min. Before repair the
round reads -146.0 ps of setup at SS (-308.0 ps in all), +1.38 ps of hold,
one pin at 744.3 ps of slew and one capacitance pin (hold8852/Y, 23.65 fF
against 23.04). Its repair inserted 95 buffers for slew and capacitance
and 64 more on load pins over the slew limit, resized 36 cells, repaired
13 setup endpoints (2 buffers, 9 cells resized) and 1 hold endpoint, and
ended at +5.59 ps of setup and +5.13 ps of hold on the placement estimate
of its 162 new cells. The clearance list held the trunk rule's spacing
and the ilkn_clk port net, as in run r37.

The first attempt stopped after 16.5 min (34.2 GB) in the router's first
iteration on u_reasm_buffer.tag_table[3342]/D, which had no access point
(DRT-1231); the second, with that pin's net released as well, routed to
no violation in 36.3 min at a peak of 39.6 GB, the highest of any route
so far and 0.4 GB under the 40 GB target:

::

  6749 205 85 3 3 0

The wire restore compared 191,395 nets and restored none, and the strip
step gave 68 nets under the trunk rule their wires from before the round,
with none rerouted by the router.

Second functional round
=======================

The extraction of the first round's database took 1.8 min. Before repair
the round reads -0.05 ps of setup at SS and +5.54 ps of hold, and 100
pins over the slew limit, the worst _201079_/A at 772.1 ps (744.3 ps
before the first round, whose repair met it on the placement estimate).
The repair inserted 3 buffers for slew and 70 on load pins over the limit
and resized one cell for setup, and ended at +7.69 ps of setup and +5.54
ps of hold on the estimate of its 73 new cells.

The first attempt stopped after 33 min in the router's second iteration
(3,692 violations, then 147) on u_reasm_buffer.tag_table[2132]/SI, which
had no access point (DRT-1231); the stage had until then met this stop in
the first iteration only. Its second attempt was stopped to land. The
round ran again in the next session on the same input database (the
extraction again, 2.1 min, then the same repair): the stage's carried
list, keyed by the input database, released that pin's net at once, and
the attempt routed to no violation in 34.9 min at a peak of 36.1 GB:

::

  3700 147 65 17 16 16 0

The wire restore compared 191,557 nets and restored none, and the strip
step gave the 68 nets under the trunk rule their wires from before the
round (2,051,361 vias).

Shift round
===========

The extraction of the second round's database took 2.1 min. Before repair
the shift round reads +4288.1 ps of setup, -2.73 ps of hold and 20 load
pins over the slew limit, the worst _201079_/A at 741.9 ps (the same pin
as in both functional rounds). It inserted 9 hold buffers (9 endpoints),
20 slew buffers, one for each load pin over the limit, and 19 delay cells
on paths from input ports below 20 ps of hold, and ended at +5.24 ps of
hold on the estimate of its 48 new cells, with one pin still over the
slew limit (shift_slew_623120/A at 337.5 ps). The route took 33.7 min and
37.7 GB at 14 threads and reached no violation in its first attempt:

::

  1185 141 74 22 13 13 0

The wire restore compared 191,630 nets and restored 2 wires; the strip
step gave the 68 nets under the trunk rule their wires back.

Ten of the 20 load pins over the limit were on one net, net23032, driven
by a BUFx16f (wire23032) at (74.6, 39.4) um with its loads 60 to 160 um
away. The slew mend put a buffer before each of the ten, every one
halfway along the same net, so the net kept its long wire and gained ten
buffer inputs: after the route the first of them, shift_slew_623120/A,
reads 884.6 ps at SS. Commit 2cc3a64 gives a net's load pins over the
limit one buffer between them; a probe of the shift round with it on the
second round's database (placement estimate for the new nets, not routed)
puts 7 buffers in for the 20 pins, one of them for net23032's ten, and
leaves the worst pin at 317.3 ps. r38 does not carry that change.

Threshold swaps
===============

The swaps stage first stopped after 3.6 min in OpenSTA (an assertion in
the path properties), while it read the path list of its first search
after a second search and swapped cells in between; it had not met that
order before, since run r37's swaps served slew alone. Commit 5697d34
reads each path list into instance names before any swap; with it the
stage ran in 5.2 min (4.7 GB, with its extraction 2.2 min). Before the
swaps it read -0.33 ps of setup at SS on one endpoint, +7.25 ps of hold
and 10 slew pins (net23032's ten buffer inputs); its three passes swapped
15 cells to SLVT, none went back for hold, and it ended at +9.91 ps of
setup and +7.25 ps of hold, with the 10 slew pins left (881.9 ps worst),
which no swap of the driver reaches.

Finish and GDS
==============

Finish placed 201,964 fill cells (22 s, 1.3 GB); the GDS and both
pictures followed (runs/route.png, runs/units.png: 188,696 cells without
fill and taps, 2,258 of them grey).

Stage times and peaks after the route:

=========================  ==========  =========
Stage                      Wall        Peak (GB)
=========================  ==========  =========
First functional round     56.4 min    39.6
Second functional round    38.5 min    36.1
Shift round                37.3 min    37.7
Threshold swaps            7.4 min     4.7
Finish, GDS, pictures      1.3 min     1.4
=========================  ==========  =========

The first round's time is its two attempts with the extraction; the
second round's is the session's rerun on the carried pin list (its first
attempt of 32.6 min in the earlier session not counted).

Own checks and views
====================

The project's own checks ran on the final database beside sign-off:

==================  ======  ===============================================
Check               Result  Figure
==================  ======  ===============================================
Scan chains         PASS    24 chains of 1,295 or 1,296 flops, 6 lockup
                            latches
Shift simulation    PASS    0 mismatches on every chain
Hold buffers        PASS    7.99% of standard-cell area (scan 6.69%, other
                            0.98%, crossing 0.17%, port 0.15%)
SLVT cells          PASS    9.50%
Utilization         PASS    59.05%
Reset X             PASS    no control output unknown after reset
Clock trees         FAIL    func SS: core_clk skew 86.7 ps, insertion 394.3
                            ps; ilkn_clk 47.7 and 372.6 ps; apb_clk 39.2 and
                            374.5 ps; clock-pin slew at TT 54.7 ps worst
==================  ======  ===============================================

In shift mode at SS the core_clk skew is 90.1 ps and insertion 432.0 ps,
ilkn_clk 47.4 and 416.2 ps, apb_clk 36.3 and 430.9 ps. The core and ilkn
means lie 10.1 ps (func) and 20.7 ps (shift) apart; core_clk port
registers are within 39.3 ps of the mean, ilkn_clk port registers within
28.3 ps. The two long ilkn clock leaves of run r37 are gone (ilkn_clk
skew 47.7 ps, worst ilkn clock pin 48.8 ps at TT). The core_clk skew is
new: the latest core pin is u_credit_calendar.calendar[189] and the
earliest u_write_engine.axi_wdata[360].

The views and their acceptance (`make views accept -j 3`, 30.7 min, 4.2
GB at most) pass: every port's setup and hold slack on the abstract lies
within 2 ps plus 1 ps per fF of flat timing.

Sign-off
========

Sign-off ran on the final database under commit 5697d34 with every check
but routing, coverage and mutants (`--only`, 6 cores; coverage and
mutants had passed on the same RTL and bench at commit 1df34e7). It took
2 h 51 min and 39.4 GB at its peak; its own process held 34.1 GB from the
timing audits on, and the clocks check's audits took 50 min (shift) and
64 min (func). The verdict line was SIGNOFF FAIL, for gatesim, the stale
slack row and record.

=================================  ======  ====================================
Check                              Result  Figure
=================================  ======  ====================================
lock, size, design, structure,     PASS    every item
placement, equiv, grid, crossings,
bench, lvs, rtl, power, drc,
parasitics, corners, ir
slack                              FAIL    every setup and hold item met; the
                                           pending row, with nothing left
                                           under it, fails (removed)
electrical                         OPEN    10 slew pins at every corner in
                                           both modes, 812.4 ps at SS
gatesim                            FAIL    22 of 24: reset_core on both
                                           netlists from every start
clocks, sdc, constrained,          PASS    every item (clocks 16 of 16)
exceptions, macros, goals
record                             FAIL    11 of 17 against an older run's
                                           figures in runs/signoff.csv
=================================  ======  ====================================

Worst slack by clock, in ps:

======  ======  =====  ========  ========  =======
Mode    Corner  Check  core_clk  ilkn_clk  apb_clk
======  ======  =====  ========  ========  =======
func    SS      setup  +9.9      +176.1    +4547.0
func    SS      hold   +16.8     +35.0     +30.5
func    FF      hold   +7.2      +12.8     +8.3
shift   SS      hold   +11.1 (scan_clk)
shift   FF      hold   +0.8 (scan_clk)
======  ======  =====  ========  ========  =======

Static IR drop is 1.43% on VDD (10.0 mV) and 1.09% on VSS (7.6 mV) at
116.72 mW (TT, the workload's activity). The
DRC deck ran on 159 of the die's 792 windows and LVS traced the GDS's
metal to the cells' pins (the kit has no LVS deck).

The gate-level check failed on run reset_core, on the synthesized and on
the final netlist from every start, with two errors at the default seed:
a one-beat write in the middle of a buffer 889 core cycles after the
channel's last XOFF, and XON before STATUS.ready after a core reset
pulse. The netlists' timing moves the bench's reset pulses against the
traffic; the RTL run fails the same way at 7 of 40 traffic seeds
(+seed=N). Both were faults of the bench's checks, not of the RTL: the
XON came on the second ilkn_clk edge after the fall of core_rst_n, which
the specification allows, after the pulse had ended (commit bd3230c),
and the write waited for a tracker entry while the host held the whole
completion pool unanswered for about 900 cycles (commit e5c5239).
With both, `signoff run --only gatesim` on the same netlists passes 24 of
24 items (commit e5c5239, 2 cores, 34 min).

The routing check ran alone afterwards (4 cores, 21.7 min, 11.5 GB) and
passed: 0 rule violations, 0 of 192,537 signal nets open, 0 shorts,
1,641,449 um of wire. Lock, design, bench, coverage and mutants ran on
the mended bench (commit a9d2433, 3 cores, 29.5 min) and passed: 18
bench items, 99.65% of lines and 99.40% of branches, 27 of 30 and 20 of
20 mutants (survivors 11, 19 and 28, as before).

Not run on r38
==============

A sign-off run with --record, so runs/signoff.csv still holds an older
run's figures and the record check fails. The slew mend of commit
2cc3a64 has not been routed on any database. `make signoff` has not run
from an empty folder in one piece.
