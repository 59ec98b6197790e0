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
hand-off views and their acceptance were not built again on r34: r32's (integration notes) differ from r34's database by
one hold cell moved 0.43 um and 43 nets rerouted in the north-west.
