#####################################################################
Run r30: full flow of the global route with full reroutes
#####################################################################

Run r30 is `make signoff` on commit 1e5ca43 from an empty build folder,
on the machine of runs r24 to r29 (15 cores, 47 GB, no swap). Against run
r24 it keeps the clock-port box inside the die (commit 9527933), holds
back 5% of M5 to M7 at the global route instead of a quarter, and routes
every net again after each repair (run r28). The flow ran at 12 threads
and the route at 14. Its final database has no post-route repair
(POST_ROUTE_REPAIR=0). Runs r29 and r31 ran beside it on copies of run
r24's shift-mode database, at 12 and 4 threads.

Stages
======

Each stage's wall time and peak resident memory come from the flow's
logs/stages.time.

==================  ===========  ===========
Stage               Wall time    Peak (GB)
==================  ===========  ===========
Synthesis           3.6 min      1.1
Floorplan           22 s         1.1
Power grid          2.6 min      2.7
Scan insertion      17 s         0.7
Global placement    2.3 min      1.2
Scan stitching      38 s         0.7
Detail placement    10.6 min     2.0
Clock trees         6.6 min      3.2
Shift-mode repair   5.6 min      3.1
Global route        38.9 min     6.1
==================  ===========  ===========

The placement and the clock trees came out the same as run r24's: the
first global route gave the same 1,908,621 um, -87.4 ps setup and -10.0
ps hold as run r28's case D on r24's database, and the stage ended at
the figures of run r29 (-12.45 ps setup, TNS -0.080 ns, +7.27 ps hold,
1,957,614 um), so run r29's clock check and detour report stand for this
database too.

Detailed route
==============

Pin access took 6 min 55 s at 2.3 GB, and the router read 1,837,099
guides. Its first iteration counted 65,353 violations (r18: 62,939) in
13 min 58 s:

::

  Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
  CutSpcTbl            0      0      0      0      0    884      0    679      0    144      0     25      0
  EOL                  0      0   3551      0   1007      0    571      0     91      0     17      0      4
  Metal Spacing       82      0   1652      0   3705      0    566      0    341      0     86      0     14
  Recheck             42      0   8508      0   5843      0   2071      0    444      0     72      0      7
  Short                0      1   6402    229   1369     47    811     87    609     22    260      6     30
  eolKeepOut           0      0  18528      0   3269      0   2607      0    559      0     96      0     12

As in run r09, the end-of-line keep-out on M2 leads (18,528). The
router's memory grew with the share of the first iteration done, from 5.2
GB before it to 12.9 GB at 10%, 20.2 GB at 20%, 23.3 GB at 50% and 26.8
GB at its end, and peaked at 29.3 GB in the second iteration. The growth
follows the share of the die walked, not the violations (none were
counted at 20%), which points to state kept for each region already
routed; that reading is not confirmed from the router's source. The count then fell as follows:

==========  ==========
Iteration   Violations
==========  ==========
0           65,353
1           12,970
2           10,427
3           1,896
4           1,094
8           505
11          76
12          20
16          2
35          1
==========  ==========

From iteration 16 two M3 spacing violations stayed, between signal nets
(_027175_ and net9222) and the M3 pads of the grid's M2 to M5 via stacks
at (48.08, 217.33) and (47.65, 221.92) um, north-west of the core; one
of them was still open at iteration 53. Later iterations of the
router's stubborn-tile kind took up to 15.8 min each.

Failure
=======

The route did not finish. In its 53rd iteration, 2 h 8 min after it
started, with one violation left, a CI run from a clean clone of the
main (`.ci/run`, nice 10) was started beside it, and the kernel stopped
the router within about four minutes:

::

  Out of memory: Killed process 634 (openroad.bin) total-vm:28546512kB, anon-rss:27908968kB
  make: *** [Makefile:185: build/flow/5_2_route.odb] Error 1
  make signoff 12444.81 s 30008124 KB

The router held 27.9 GB, so the CI run's synthesis and its function
checks beside it took more than the 19 GB left. The CI run itself passed
(4 of 4 steps, 853 s). No routed database, GDS or sign-off figure came
out of this run. Its build folder keeps every database up to the global
route, so `make signoff` on the same commit starts again at the detailed
route. Nothing of size may run beside the route; that rule was known
from run r21 and was broken here.

