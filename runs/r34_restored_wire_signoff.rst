#####################################################################
Run r34: the route-fix database with its wire restored, sign-off
#####################################################################

Run r34 takes run r33's route-fix database (0 router violations), gives
the ilkn_clk port net its route stage's wire back with
flow/restore_wires.py (commit 20fe9f8; 38.8 s, 1.0 GB, one net
restored), and runs the finish stage (27.9 s, 1.3 GB), the GDS, the
pictures, the own checks and the full sign-off run on it, in a build
folder of its own copied from r33's. Its stages and scripts are those of
commit 20fe9f8, which `make signoff` runs from an empty build folder;
the route-fix there takes two attempts where r33 took three (r33's
record).

Sign-off
========

A first sign-off run at 8 cores was stopped by the kernel for memory 8
min 20 s in, while a probe of the repair rounds (below) and the shift
simulation ran beside it: its own process held 14.3 GB and three Yosys
processes of its logic and mutant checks 28 GB between them. The run
was started again at 6 cores with nothing of size beside it.

The second run (6 cores, the pending rows of commit 20fe9f8) was stopped
2 h 55 min in, with only the routing and lvs checks left, so that CI
could run alone before the session's end. Its own process held 34.8 GB
from the timing audits on, and the machine's use peaked at 43.5 GB (the
memory log, every 30 s) while three Yosys processes of the rtl and
mutant checks ran early on.

=============  ======  ========================================================
Check          Result  Figure
=============  ======  ========================================================
lock, size,    PASS    as on r32; rtl 6 of 6 with no pending row
structure,
design,
crossings,
placement,
equiv,
coverage,
bench, rtl,
gatesim,
corners,
mutants
parasitics     PASS    3 of 3; the ilkn_clk port net has its connection again
drc            PASS    3 of 3 (159 of 792 windows drawn; 153,836 markers in 15
                       rules that stock blocks break too)
power          PASS    117.0 mW at TT on the workload run
ir             PASS    1.21% on VDD (8.45 mV), 1.27% on VSS (8.90 mV)
macros, grid   PASS    15 of 15, 7 of 7
exceptions,    PASS    3 of 3, 19 of 19, 23 of 23
constrained,
sdc
clocks         FAIL    16 of 17: every item passes; the pending row, with
                       nothing under it, fails (removed, commit d9f569e)
slack          OPEN    func setup -160.1 ps at SS (24 endpoints, 0.612 ns),
                       func hold -2.0 ps at FF (1), shift hold -8.1 ps at FF
                       (11); as r32
electrical     OPEN    197 slew pins at SS, 84 at TT, 73 at FF, 1
                       capacitance pin; as r32
routing        n/r     stopped while the technology-rule tiles were split
lvs            PASS    7 of 7, run on its own after the stop (3.5 min, 9.6
                       GB): 0 shorts, 0 of 188,906 nets open
=============  ======  ========================================================

The routing check had written 17 rule reports for its seven x strips and
their splits when it was stopped. Together they hold 320 distinct
markers that the router's own final count (0) does not: end-of-line
keep-out (74 on M3, 43 on M2, 22 on M4), corner spacing (30 on M3), metal
spacing (24 on M3, 19 on M2), end-of-line spacing, minimum width on M3,
and Rect Only at the ilkn_clk port pin's M6 wire end (the route stage's
shape, which the restore copied back). Most lie at x 40 to 60 um, the
feedthrough's column, and along the west edge. They are not a check
result; the pending routing row carries them, and the gap between the
router's count and the check's is not traced.

Repair rounds, probed before their route
========================================

The post-route repair rounds were probed on the route-fix database, up to
their edits and without their routes (copies of flow/eco_shift.tcl and
flow/eco.tcl without the route and write, a build folder of their own,
4 threads), on a SPEF from flow/eco_extract.tcl (0 errors). The shift
round found hold at -12.02 ps (worst over the flow's slow and fast
corners) and 42 endpoints under it; repair_timing put in 42 hold buffers
and left +5.06 ps, with no other net released, in 1.5 minutes. The
functional round was stopped by the kernel in the memory squeeze above
before its report, and was not run again.

Own checks
==========

Run beside the sign-off run at the kernel's lowest memory priority: scan
chains PASS (13.2 s, 24 chains of 1,273 or 1,274 flops), shift
simulation PASS (15.3 min, 3.3 GB, 0 mismatches), and the own targets in
37.7 min at 3.5 GB: hold cells 8.25% of the standard-cell area PASS
(scan 6.62%, other 1.20%, port 0.22%, crossing 0.20%, macro 0.00%; the
other class -10.1 ps in shift mode at FF), SLVT 10.11% PASS, utilization
58.29% PASS, reset-x PASS, and the clock check FAIL on insertion alone,
with r32's figures: func SS skew and insertion core_clk 77.2 and 397.3
ps, ilkn_clk 32.7 and 385.8, apb_clk 65.6 and 380.9; shift SS 78.0 and
430.6, 30.5 and 432.2, 69.2 and 434.4; core and ilkn means -11.1 ps
(func) and -26.0 ps (shift) apart; core_clk port registers within 35.5
ps of the mean; clock-pin slew at TT 58.0 ps at most (limit 60). The
hand-off views and their acceptance were not built again on r34: r32's
(integration notes) differ from r34's database by one hold cell moved
0.43 um and 43 nets rerouted in the north-west.

CI
==

Run alone after the sign-off run was stopped, from a clean clone of
commit d9f569e (`.ci/run`, empty HOME, nice 10), CI passed 5 of 5 steps
in 717 s at an 8.8 GB peak, the route-fix reader cases and the mutant
check (2 of 2) among them. The commits after d9f569e change only records,
the README, the integration notes and signoff/pending.
