#####################################################################
Run r28: the global route's first route, by layer adjustment and router
#####################################################################

Runs r25 and r27 ended their global route stage at -184.6 and -276.6 ps
setup, and run r25 showed Interlaken capture clock leaves routed far
round. This run routes run r24's shift-mode database (commit e38ff4d,
5_cts_shift.odb) once in each of four settings, with nothing repaired, to
find where the detours come from. Each case ran the stage's first steps
(pin access, then global_route with 30 congestion iterations) in a session
of its own at 3 threads, the four side by side, and reported timing with
the global route's parasitics and the nets whose guides' box reaches more
than 20 um beyond their pins' box. tests/cases/first_route.tcl and
tests/cases/route_detours.tcl hold the steps; the cases ran from an
earlier copy of them with the detours counted by a script outside the
session, and the committed report gave the same counts on the saved
databases of cases A and D and on run r27's final database.

Results
=======

Case A is the stage as it stood (a quarter of M2 to M7 held back). B adds
-critical_nets_percentage 10, C uses the CUGR router (-use_cugr), and D
holds back a quarter of M2 to M4 and 5% of M5 to M7.

====  ===========  ==========  ========  ========  =========  =========  ==========  =========
Case  Wire (um)    Route (s)   WNS (ps)  TNS (ns)  Hold (ps)  Detoured   Clock nets  Peak (GB)
====  ===========  ==========  ========  ========  =========  =========  ==========  =========
A     1,978,061    379         -199.9    -5.44     -29.5      1,092      2           5.4
B     1,978,061    388         -199.9    -5.44     -29.5      1,092      2           5.4
C     2,238,694    39          -829.4    -75.06    -23.6      2,581      6           5.1
D     1,908,621    255         -87.4     -3.62     -10.0      476        0           5.2
====  ===========  ==========  ========  ========  =========  =========  ==========  =========

Pin access took about 30 minutes of each case's 31 to 37 at 3 threads.
B came out identical to A, so the option changes nothing here. C's route
was ten times faster and far worse, with RAM read data nets of 109 to
141 um boxes given 650 to 760 um of guides. A's first route used 39.1%,
42.0%, 38.6%, 26.8%, 21.9% and 10.3% of M2 to M7 after derating, and its
11 overflow passes sent the detoured nets round the RAM row (read data of
u_reasm_buffer, 2-pin nets with 20 to 35 um boxes and about 100 um more of
guides) and the west Interlaken band. Its worst paths were the feedthrough
inputs into u_feedthrough.stage1 (-199.9 ps) and clock gate enables; none
of the clock leaves went round.

In run r27's final database, clock_leaf_ilkn_12_net (25 pins, 20 of them
u_ingress.rx_data registers, in a 29.3 um box) had 76.7 um more of guides
than its box, while case A kept it inside. Setup repair in r27 had resized
five of its registers (SDFHx1 to SDFHx2) and 54 scan flops in all, so the
net was among the edits that the last incremental reroute routed on top of
the rest.

Change
======

Commit 1e5ca43 holds back 5% of M5 to M7 (case D) and replaces the
stage's incremental reroutes with legalisation and a full route of every
net, about 5 minutes each. Whether the detailed router fits the busier
upper layers is not yet shown.
