#####################################################
Run r18: converged route with the M6/M7 trunk rule
#####################################################

Run r18 is the full flow from an empty build folder with the clock trunk's
non-default rule on M6 and M7 only (commit ae4f706), the fix for run r15's
stalled route. Its stages up to the detailed route ran from commit
d1b9e3a and the post-route stages from 4c6da2d, whose stage inputs up to
the route are the same, as the flow's stage hashes show. The flow ran at
12 threads, the route stages at 14.

Stages
======

Each stage's wall time and peak resident memory come from the flow's
logs/stages.time. The machine's memory log showed no swap in use during
the run.

==================  ===========  ===========
Stage               Wall time    Peak (GB)
==================  ===========  ===========
Synthesis           3.6 min      1.2
Floorplan           14 s         1.1
Power grid          2.1 min      2.7
Scan insertion      10 s         0.7
Global placement    2.3 min      1.2
Scan stitching      27 s         0.7
Detail placement    9.6 min      1.9
Clock trees         5.6 min      3.1
Global route        42.6 min     6.0
Detailed route      79.5 min     30.2
==================  ===========  ===========

From an empty build folder the flow reached the detailed route in 67
minutes. The clock stage gave 11,869 scan inputs a delay cell of their own
and added 4,020 hold buffers, as in r15. Global routing ended without
overflow at 1,935,751 um, with core_clk setup at 0.0 ps and hold at
+10.1 ps after its repair (flow estimate, SS and FF), against -90.4 ps and
+10.0 ps in r15.

Route
=====

Pin access took 9.5 minutes. The router converged in eight iterations:

==========  ==========  ==========
Iteration   Violations  Time (min)
==========  ==========  ==========
0           62,939      22.8
1           10,348      21.3
2           7,842       13.1
3           264         7.5
4           22          1.2
5           6           0.1
6           6           0.1
7           0           1.7
==========  ==========  ==========

The route held 26.1 GB after its first iteration and peaked at 29.5 GB by
the router's own line (30.2 GB for the stage), against 35.2 GB in r15.
It left 1,648,612 um of wire (M2 282,506, M3 508,636, M4 402,604, M5
241,404, M6 148,094, M7 65,365 um) and a design area of 40,930 um2 (57%).
With the trunk rule off M4 and M5 none of r15's Rect Only violations
came back.

Post-route repair
=================

On the routed and extracted database the shift-mode round found hold at
-71.7 ps at FF on 770 endpoints and added 706 hold buffers. The
functional round began at -77.5 ps core_clk setup (TNS -215 ps) and 300
slew violations; repair_design inserted 190 buffers in 297 nets and
resized 40 cells, the new slew step (commit 739fe30) put 75 buffers on
load pins that stayed over the limit on their extracted wires, and setup
repair ended at 0.0 ps with hold +5.2 ps, all with the edited nets not yet
routed. The rounds took the wires off 344 nets beside those that the
resizer split.

The first route of the edits (commit 4c6da2d) was stopped at 40% of its
first iteration, at 34.1 GB and 2,913,324 violations counted. The global
route before it had routed only the 2,279 nets without wires (118,104
um), but write_guides wrote a guide for each of the 180,173 nets (2.4
million guide lines, as many as for the full route), and the detailed
router routed every net with a guide again, over its own wires. That is
also what run r10's route of the edits did: its memory grew with the
share of the die done because it was a whole route on a full database,
not a route of 3,406 nets. Commit c79acd7 keeps the guides of the nets
without wires only (2,279 of 3,144; the other 865 have fewer than two
pins).

The second route of the edits (commit c79acd7) got guides for those 2,279
nets only and finished track assignment in 8 s instead of 63 s, but its
first iteration grew as before (19.0 GB at 10%, 30.3 GB at 20%, 34.9 GB
at the end) and counted 7,461,623 violations, so the count and the
memory come from the kept wires of the whole die, not from the nets to be
routed. The router then stopped on a broken net:

.. code-block:: text

   Error: checkConnectivity break, net axi_awaddr[5]
   Command terminated by signal 11
   5_5_eco_route 1481.04 s 37497340 KB

So the post-route repair's edits remain unrouted, and the flow's default
is now POST_ROUTE_REPAIR=0: the finish stage takes the route stage's
database, with none of the repair above. The cause of the violations on
a re-read routed database was not found; the violation table was not
written before the stop.

Finish and sign-off
===================

The finish stage (19 s, 1.3 GB), the GDS, the routed picture and the unit
picture (runs/route.png and runs/units.png) followed from the route
stage's database. The sign-off command then ran on it, beside the
project's own checks (scan chains, scan shift simulation, own targets).

The sign-off checks below had reported when this record was written:

=============  =======  ================================================
Check          Result   Figure
=============  =======  ================================================
size           pass     2 of 2
structure      pass     7 of 7
design         pass     14 of 14
placement      pass     4 of 4
bench          pass     18 of 18
equiv          pass     6 of 6
coverage       pass     4 of 4
grid           pass     7 of 7
crossings      pass     8 of 8
gatesim        pass     24 of 24
power          pass     5 of 5
mutants        pass     2 of 2
macros         pass     15 of 15
parasitics     pass     3 of 3
corners        pass     11 of 11
ir             pass     1.42% on VDD, 1.23% on VSS (the pending row
                        that expected a miss made the check fail; the
                        row is gone from commit 538cb5d)
drc            open     1 rule: M6.W.3, 2 markers on the clock trunk
electrical     open     193 slew pins at SS, 65 at TT, 61 at FF
slack          open     func setup -26.9 ps, output setup -89.1 ps,
                        shift hold -69.7 ps at SS; func hold met
=============  =======  ================================================

The drc miss is the trunk's double width on M6, which the deck forbids as
an even multiple of the minimum width; commit eed5a86 makes the trunk three
wide, not yet run. The slew misses are mostly the long-wire buffers of the
48 scan pin nets, which run from the pins clustered at the south edge to
chain ends across the die, and the output setup miss is one of those nets
(scan_out[17]); run r19 reorders the chains by pin position. The shift
hold misses are Interlaken data inputs into u_ingress at the shift
constraints' input delay, and the func setup miss is inside the
reassembly buffer's read path; the post-route repair closes both on the
extracted database but could not route its edits.

The project's own checks on the final database: scan chains pass (24
chains of 1,273 or 1,274 flops, 2 lockup latches), the shift simulation
passes with 0 mismatches on every chain, hold cells are 4.40% of the
standard-cell area (scan 3.27%, other 0.93%, crossing 0.19%, port 0%),
SLVT is 10.64% of the cells, utilization is 56.97% (52% at the start), the reset simulation passes, and clock-pin slew at TT is 52.3 ps at most.
The clock check fails in func mode at SS:

==========  =========  ========  ========  ========
Domain      Registers  Skew      Insertion Mean
==========  =========  ========  ========  ========
core_clk    29,870     81.2 ps   402.2 ps  355.8 ps
ilkn_clk    602        32.7 ps   401.7 ps  392.3 ps
apb_clk     97         59.1 ps   353.6 ps  335.7 ps
==========  =========  ========  ========  ========

The core and ilkn means are 36.5 ps apart (limit 50) and the core_clk port
registers lie within 33.0 ps of the mean (limit 50). Against r09's routed
246 ps of skew and 728 ps of insertion the own tree is close to the skew
target and 52 ps over the insertion target.

In shift mode at SS the clock check reads core_clk 81.7 ps of skew and
433.5 ps of insertion, ilkn_clk 30.0 and 444.6 ps and apb_clk 62.4 and
406.2 ps, with the core and ilkn means 49.8 ps apart (limit 50).
