##########################################################################
Run r33: r32's unreported checks, the route-fix stage on the block, sign-off
##########################################################################

Run r33 works on run r32's build folder (commit 07072a8's flow to the
route stage's database, two router violations left). It first runs the
sign-off checks that had not reported on r32 (routing, lvs, power, ir and
macros, with an output folder of their own), then the route-fix stage in
three attempts, the last of which clears both violations; the finish
stage, GDS, pictures, the own checks, the hand-off views and the full
sign-off run follow from the route-fix database, as commit e7c12bb does by
default. The stages before the route are run r30's (commit 1e5ca43 from
an empty build folder), the route is run r32's.

Sign-off checks on r32's final database
=======================================

`signoff run --only routing,lvs,power,ir,macros -j 4` with its own output
folder took 34.6 min at an 11.6 GB peak (largest tool process); the kernel
stopped one of its openroad processes for memory while the route-fix's
second attempt ran beside it.

=========  ======  ===========================================================
Check      Result  Figure
=========  ======  ===========================================================
macros     PASS    15 of 15
lvs        FAIL    7 of 8: 0 shorts, 0 of 188,906 nets open, 0 missing wires,
                   0 cells differing from the database, every port labelled;
                   the one failure is the pending row with nothing under it,
                   which is removed (commit da02b95)
power      PASS    117.0 mW at TT on the workload run (clock 14.7, registers
                   19.2, combinational 16.7, RAMs 66.4, leakage 1.9)
ir         PASS    1.21% on VDD (8.45 mV at wire4802), 1.27% on VSS (8.90 mV
                   at clock_leaf_core_9), against 2%
routing    OPEN    4 of 5: 0 of 188,904 signal nets open, 0 shorts, nothing
                   outside the die or above M7; the rules item did not run to
                   its end (openroad stopped by the kernel, -9)
=========  ======  ===========================================================

The lvs check of the kit has no device deck: it traces the GDS's metal and
vias to the cells' pins and takes the RAMs as their LEF pins. The power
and ir figures went into the integration notes (commit 684431b).

Route-fix attempts
==================

All attempts read the route stage's database of r32 and its report of the
two M3 spacing violations (_027175_ against a VDD pad at 48.078, 217.333
um; net9222, the output of hold9222, against a VSS pad at 47.646, 221.923
um), move hold9222 by 8 sites (-0.432 um) away from the VSS pad, legalise
it with every other cell locked, and route at 14 threads with at most 20
iterations. A first start with the access points of the database
(-no_pin_access) was stopped after a minute in favour of the router's own
pin access, which the moved cell needs.

=========  =================================  ==========  =========  =====================================
Attempt    Released                           Wall        Peak (GB)  Result
=========  =================================  ==========  =========  =====================================
1          2 nets of the moved cell, 471      14.0 min    32.5       DRT-1231 on u_ingress.align_data[114]/SE
           nets within 1.0 um of a marker;                           at about 25% of iteration 0 (665
           every guide kept                                          violations at 30%)
2          as 1, and scan_en_leaf_74_out      57 min      about 32   2,719 violations after iteration 0,
           (the net of that pin)                                     then 1,247, 1,079, 869, 824, 737, 722,
                                                                     688, 678, 611, 410, 355; stopped
3          4 nets: _027175_, the moved        26.9 min    32.0       74, 2, 2, 1, 1, 1, 1, 0: clean after
           cell's 2 nets (net9222 among                              iteration 7
           them), scan_en_leaf_74_out
=========  =================================  ==========  =========  =====================================

Attempt 1 answers run r32's question about the guides. r32's route-fix had
cleared the guides of routed nets far from the edits (eco_keep_guides_near_edits)
and stopped on the same pin at 30.8 GB at 30% of its first iteration;
attempt 1 kept every guide and stopped on the same pin at 31.0 GB. The
guide clearing therefore neither saved memory on the block nor caused the
stop, and the stage no longer clears guides (commit da02b95). The pin has
an access point in the route stage's database (the probe read one
preferred access point on each of its pins); why the router finds none in
the route-fix is not known. Releasing the pin's net, as the sign-off
command's closing help advises for ASAP7, lets the router pass it: neither attempt
2 nor attempt 3 stopped there.

Attempt 2 shows that releasing the neighbours of the violations does harm
once every net keeps its guide. All of its 737 violations at iteration 5
lay within x 40 to 60 um and y 200 to 240 um, the crowded north-west
beside the feedthrough's registers, where the route stage itself needed 16
iterations. With only the named nets released (commit b8908f5), the
router moved their neighbours itself where it needed to, and attempt 3
was clean after 8 iterations.

The stage now runs in attempts (flow/route_attempts.sh, up to
ROUTE_FIX_ATTEMPTS = 4): an attempt that stops on DRT-1231 puts the pin
into the stage's list (flow/route_unreached.sh reads the router's lines)
and the next releases that pin's net as well; any other failure, or a
stop on a pin already listed, ends the stage. The post-route repair rounds
route in the same way (commit 684431b). Attempt 1 ran as `make route-fix`
with the stage script of commit da02b95 before the attempts were scripted;
attempts 2 and 3 were started by hand with attempt 1's list of pins, with
the stage scripts of commits da02b95 and b8908f5, as route_attempts.sh
now starts them. A run from an empty build folder therefore takes two
attempts where this run took three. The
readers are tested in tests/cases/route_fix_report.sh, which CI runs
(commit f737d2c), on a good log, a log without DRT-1231, an unread
DRT-1231 line and a missing log.

Memory: each attempt's router rose to about 20 GB at 10% and 30 GB at 20%
of its first iteration, and stayed near 31 to 32 GB to the end, under the
40 GB target; the full route's peak was 29.9 GB.

Stages
======

==================  ===========  ===========
Stage               Wall time    Peak (GB)
==================  ===========  ===========
Route fix (3rd)     26.9 min     32.0
Finish              21 s         1.3
==================  ===========  ===========

The stages before are r30's and r32's (r32's record). From an empty
build folder the flow of commit e7c12bb would take run r32's 2 h 35 min to
the route stage's database and two route-fix attempts (about 14 and 27
min) to the final one, about 3 h 16 min.

CI beside the route
===================

A CI run from a clean clone of commit f737d2c (`.ci/run`, empty HOME,
nice 10, lowest priority for the kernel's memory killer) ran beside
attempt 3 and failed: its flow, scan check, early sign-off and the new
route-fix reader cases passed, but the kernel stopped a Yosys process of
the mutant check's proofs for memory, so the mutant check failed (4 of 5
steps in 1,645 s). CI has to run alone on this machine beside any route.

Sign-off on the route-fix database
==================================

The full sign-off run (-j 8) on r33's final database was stopped 32
minutes in. By then lock, size, structure, design, placement, grid, equiv,
bench, coverage and gatesim had passed, but lvs failed on one open net,
and power and ir could not read the extracted parasitics:

::

  FAIL  lvs          6 of 7 items passed, 432 s
          fail opens: 1 of 188906 nets open: ilkn_clk (clock_port_ilkn_clk_0/A on M1 at 2.727 127.630 um does not reach port ilkn_clk)
  ERROR power        0 of 1 items passed, 1729 s
          error run: openroad exited with 1: [ERROR STA-1670] .../parasitics/TT.spef line 8253842, syntax error

The extraction had written ilkn_clk with no connection, which OpenSTA
does not read, so every timing check would have stopped the same way. A
comparison of every net's wire between the route stage's and the
route-fix's databases (segments and vias, independent of path order)
found 43 nets changed: 42 lie within the route-fix's edits (x 37 to 53
um, y 146 to 231 um, and round scan_en_leaf_74_out at x 8 to 17 um, y
84 to 96 um), and each lost and gained shapes; ilkn_clk alone lost a
shape and gained none, the M6 segment from (0.016, 127.440) to (0.540,
127.440) um between the port pin and the first via, about 32 um from the
nearest edit. The router had cut the wire short on writing it back, not
routed it again. flow/restore_wires.py (commit 20fe9f8) now follows the
route-fix's route: a net whose wire only lost shapes gets the route
stage's wire back, and the copy is checked against it. On r33's route-fix
database it restored ilkn_clk alone in 38.8 s at 1.0 GB, and the
comparison then found only the 42 nets of the edits changed. Run r34
takes that database through the finish and sign-off. The own checks
beside the stopped run passed where they ran (scan chains 10.6 s,
shift simulation 14.2 min at 3.3 GB); the kernel stopped the rest for
memory.
