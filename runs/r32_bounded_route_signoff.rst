##########################################################################
Run r32: the route bounded at 20 iterations, the route-fix stage, sign-off
##########################################################################

Run r32 finishes run r30. Its build folder held run r30's databases up to
the global route (commit 1e5ca43, from an empty build folder); the flow
scripts of those stages are unchanged in commit 07072a8, so `make signoff`
there resumes at the detailed route. The route ran with ROUTE_ITERATIONS=20
(the default from commit dfa9e9d) at 14 threads; the route-fix stage was
tried three times on its database (commits dfa9e9d and 561ec4e, and a
copy with the standalone pin access); the finish stage, GDS, pictures, own
checks and the full sign-off run at 8 cores then ran from the route
stage's database, as commit 07072a8 does by default. A memory probe of the
router (below) ran beside the route's first 35 minutes and beside the own
checks.

Stages
======

Wall time and peak resident memory from the flow's logs/stages.time; the
stages before the route are run r30's.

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
Detailed route      83.4 min     29.9
Route fix (failed)  11.8 min     32.1
Finish              20 s         1.3
==================  ===========  ===========

The flow from an empty build folder to the end of the route takes 155
minutes on these figures, with the route's first 35 minutes slowed by the
probe beside it (its pin access took 7 min 1 s against 6 min 55 s in
run r30, its first iteration 19 min 46 s against 13 min 58 s).

Detailed route
==============

The route repeated run r30's counts iteration for iteration (65,353,
12,970, 10,427, 1,896, 1,094, 786, 612, 569, 505, 493, 211, 76, 20, 13,
13, 13, then 2 from iteration 16) and stopped after iteration 20 with the
same two violations, both M3 spacing against the M3 pads of grid via
stacks under the M5 straps at x = 47.65 (VSS) and 48.09 um (VDD):

::

  violation type: Metal Spacing
  	srcs: net:_027175_ net:VDD
  	bbox = (48.0780, 217.3330) - (48.0930, 217.3670) on Layer M3
  violation type: Metal Spacing
  	srcs: net:VSS net:net9222
  	bbox = (47.6460, 221.9230) - (47.6610, 221.9570) on Layer M3

Each M5 strap has an M2 to M5 via stack at every rail, 0.54 um apart,
with an M3 pad 0.198 um wide, so an M3 track within 15 nm of a pad edge
is closed along the whole strap. The two violations lie in the
north-west, beside the feedthrough's output registers, in a window of
about 4 by 14 um that holds about a hundred inverters (INVx1 and INVx3)
between the M5 straps. net9222 joins the output of the hold buffer
hold9222 (HB4xp67 at 47.47, 221.40 um), whose pin access meets the VSS
stack's pad; _027175_ runs 7 um north from an inverter at 46.71, 216.00
um to u_feedthrough.stage1[45] and [456] along the VDD strap. Final
wire length 1,627,933 um, 2,017,913 vias; the router's routing phase
took 74.8 min.

Route fix
=========

The route-fix stage (flow/route_fix.tcl) moved hold9222 8 sites west,
took the wires off 473 nets (the two named and every net with a guide
within 1 um of a marker), kept the guides of 13,363 routed nets within 2
um of those and cleared the guides of 174,203 others. Its route stopped
in the first iteration:

::

  [ERROR DRT-1231] Pin u_ingress.align_data\[114\]$_DFF_P_/SE does not have access point
  Error: route_fix.tcl, 52 DRT-1231

The pin is at (14.74, 95.31) um, far from the markers, on the routed
scan-enable leaf net scan_en_leaf_74_out (37 pins, guide cleared). The
same line came with the router's own pin access (commit dfa9e9d) and
with -no_pin_access, which reads the access points that pin_access wrote
before the global route stage's repairs (commit 561ec4e). A third try
computed access points again with the standalone pin_access and
MALLOC_ARENA_MAX=2: after 20 minutes it had used 160 CPU minutes (the
route's own pin access takes 84) and was only through 10,000 of 96,103
pin groups, so it was stopped. The stage stays optional
(make route-fix), and the flow finishes from the route stage's database
with the two violations.

The route-fix's router held 20.1 GB at 10% of its first iteration and
29.4 GB at 20% (30.8 GB at 30%), though it had 473 nets to route and
guides on 13,836 nets, against 13.1 GB and 20.3 GB in the full route of
this run. Its memory therefore does not follow the nets that it routes.

Router memory probes
====================

The route's memory rises with the share of the die walked in its first
iteration, in the full route (13.1 GB at 10%, 20.3 GB at 20%, 26.4 GB at
the end of the iteration) as in the route-fix above. Two causes fit: the
router's own state for each region already routed, or the C library's
allocator keeping freed memory of 14 threads in per-thread arenas. Probes
of the route stage's first iteration on run r30's global-route database
(probe/arena in the build cache, not in the repository), 14 threads,
stopped at 16 GB:

=============================  ============  ==============  ========  ========
Allocator                      Pin access    Before iter. 0  At 10%    At 15%
=============================  ============  ==============  ========  ========
C library (route stage)        7 min 01 s    5.1 GB          13.1 GB   n/r
C library, MALLOC_ARENA_MAX=2  not finished  n/r             n/r       n/r
jemalloc (LD_PRELOAD)          5 min 24 s    3.7 GB          12.1 GB   16.8 GB
=============================  ============  ==============  ========  ========

With two arenas the pin access ran at about 7 cores of 14 and had used
128 CPU minutes after 18 minutes (84 in all at the route stage), 10,000
of 96,103 pin groups done, and was stopped; a first try at 8 threads
beside the route was stopped in pin access as well. With jemalloc, whose
arenas return freed memory, the first iteration grew at the same rate as
with the C library (12.1 against 13.1 GB at 10%). The growth is
therefore the router's own data for the regions that it has routed, not
memory that the allocator keeps; jemalloc saves about 1 GB and 1.6
minutes of pin access, which is not taken into the flow.

Own checks
==========

From `make signoff`'s own-check steps on the final database (route stage's
database with fill), extracted with the platform's rules:

- scan chains: PASS, 24 chains of 1,273 or 1,274 of the 30,561 scan flops,
  11 lockup latches; shift simulation of the final netlist: PASS, 0
  mismatches on every chain;
- hold cells: PASS, 8.25% of standard-cell area (26,114 cells, 2,146.7
  um2 of 26,034.7): scan 6.62%, other 1.20%, port 0.22%, crossing 0.20%,
  macro 0.00%;
- SLVT: PASS, 10.11% of 185,058 logic cells;
- utilization: PASS, 58.29% (start 52%, limit 70%);
- reset-x: PASS;
- clock check: FAIL on insertion only:

==========  =====  ========  ===========  ========  ===========
Domain      Mode   Skew      Insertion    Skew      Insertion
                   SS (ps)   SS (ps)      limit     limit
==========  =====  ========  ===========  ========  ===========
core_clk    func   77.2      397.3        80        350
ilkn_clk    func   32.7      385.8        80        350
apb_clk     func   65.6      380.9        80        350
core_clk    shift  78.0      430.6        80        350
ilkn_clk    shift  30.5      432.2        80        350
apb_clk     shift  69.2      434.4        80        350
==========  =====  ========  ===========  ========  ===========

The core and ilkn means are 11.2 ps (func) and 26.0 ps (shift) apart
(limit 50); core_clk port registers lie within 35.5 ps of the mean (limit
50); the worst clock pin at TT is 58.0 ps (u_ingress.rx_data[180], limit
60), so run r25's 491.5 ps leaf is gone in the routed database too.

Views and acceptance
====================

`make views` on the final database took 51.7 min at a 4.2 GB peak, beside
the sign-off run (its processes at the lowest priority for the kernel's
memory killer): GDS, LEF abstract, netlists, SPEF, Liberty models for
func and shift at SS, TT and FF, each in a session of its own, the SDC of
both modes, and the hold-buffer report (build/views/hold_buffers.rpt, the
same figures as the own check above, with the worst hold slack of each
class: other -10.1 ps in shift mode at FF, -0.9 ps at TT; every other
class at least +7.8 ps). `make accept` took 10.4 min at 2.1 GB:
accept_pins PASS (3,163 pins and 3,267 shapes agree in name, layer and
position between LEF and GDS); accept_compare PASS, every port's setup
and hold slack on the abstract within 2 ps + 1 ps/fF of flat timing in
both modes at SS, TT and FF (2,884 ports in func, 2,932 in shift). The
test top's own worst func setup at SS is -77.3 ps on the abstract and
-63.5 ps flat, its worst hold +9.0 ps flat in shift mode
at FF.

Sign-off
========

`make signoff`'s sign-off step (`signoff run signoff/mainsheet_idb.toml -j
8`) on the final database, in the order in which its checks reported:

=============  ======  ===============================================================
Check          Result  Figures
=============  ======  ===============================================================
lock           PASS    2 of 2
size           PASS    2 of 2
structure      PASS    7 of 7
design         PASS    14 of 14
placement      PASS    4 of 4
equiv          PASS    6 of 6
bench          PASS    18 of 18
grid           PASS    7 of 7
coverage       PASS    4 of 4
crossings      PASS    8 of 8
gatesim        PASS    24 of 24
rtl            FAIL    6 of 7: nothing fails under the pending row, which is removed
electrical     OPEN    1 of 13: 197 slew pins at SS, 84 at TT, 73 at FF; 1 capacitance pin
parasitics     PASS
slack          OPEN    39 of 42: func setup SS -160.1 ps, func hold FF -2.0 ps, shift hold FF -8.1 ps
corners        PASS    11 of 11
drc            FAIL    3 of 4: nothing fails under the pending row, which is removed
mutants        PASS    2 of 2
=============  ======  ===============================================================

The drc check drew 159 of the die's 792 windows; its 153,834 markers lie
in 15 rules that stock blocks break too. The worst setup path is read in
signoff/pending (slack row). The sign-off process itself held 32.8 GB
while its timing audit ran. The audit of func mode at SS took 64 minutes
on one thread; when that of shift mode began, 1 h 36 min into the step,
the run was stopped, so that CI could run alone before the session's end.
routing, lvs, clocks, sdc, constrained, exceptions, macros, power, ir and
the project checks therefore did not report and count as not run on r32;
the routing check's tiles had been written (its net DEF at 146 MB).

CI beside the sign-off run
==========================

A CI run from a clean clone of commit 19ecef3 (`.ci/run`, empty HOME, nice
10, its processes at the lowest priority for the kernel's memory killer)
was started beside the sign-off step and failed: its flow, scan and early
sign-off steps passed, but the kernel stopped two Yosys processes of the
mutant check's proofs for memory (5.9 GB), so the check counted 24 of 30
mutants caught with no survivor tried for equivalence, under its 85% bar.
The sign-off run was not touched. CI has to run alone on this machine
while a sign-off run holds 33 GB.

Run alone after the sign-off run was stopped, from a clean clone of
commit 6f62c84 (empty HOME), CI passed: 4 of 4 steps in 853 s at an
8.8 GB peak, the mutant check at 2 of 2.
