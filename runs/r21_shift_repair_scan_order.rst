#####################################################################
Run r21: shift-mode repair before the global route, new scan order
#####################################################################

Run r21 is the full flow of commit 69f05a7 from an empty build folder on a
new machine of the same kind (15 cores, 47 GB, no swap), started by
`make signoff`. Against run r18 it adds the scan order by pin position
(run r19), the three-wide clock trunk rule on M6 and M7, a shift-mode
repair round on the placement estimate after the clock trees (stage
5_0_cts_shift), and a setup margin of 25 ps with no buffer removal at the
global route. The flow ran at 12 threads and the route at 14. Its final
database has no post-route repair (POST_ROUTE_REPAIR=0).

Stages
======

Each stage's wall time and peak resident memory come from the flow's
logs/stages.time. No swap exists on this machine.

==================  ===========  ===========
Stage               Wall time    Peak (GB)
==================  ===========  ===========
Synthesis           6.1 min      1.1
Floorplan           30 s         1.1
Power grid          4.1 min      2.7
Scan insertion      20 s         0.7
Global placement    2.4 min      1.2
Scan stitching      56 s         0.7
Detail placement    15.7 min     1.9
Clock trees         11.5 min     3.1
Shift-mode repair   8.4 min      3.0
Global route        69.3 min     6.0
Detailed route      125.2 min    31.0
Finish              38 s         1.3
==================  ===========  ===========

The flow reached the GDS in 4 h 8 min, against 2 h 31 min for r18. The
small-design probe of run r22 (3 threads) ran beside it until the clock
stage, which accounts for part of the longer synthesis and placement; the global route
took 27 minutes more for its repair, and the detailed route 46 minutes
more for its first three iterations.

Scan order
==========

The stitch stage put every chain end next to its pin, with 10 lockup
latches (2 in r18):

::

  lockup latches: 10
  scan wires: 2346 um from scan_in, 2342 um to scan_out, 43159 um between flops (longest 135.3 um)

Shift-mode repair
=================

Under the shift constraints on the placement estimate, after the clock
stage's functional repair, hold was -69.07 ps, the figure that sign-off
gave r18 after routing, with 10,177 endpoints inside the 15 ps margin
(the worst u_apb_regs.core_addr[8], an APB register into the core
context). The round added 10,141 hold buffers (+2.5% of area) and ended
at +5.68 ps with no setup miss in shift mode:

::

  [INFO RSZ-0046] Found 10177 endpoints with hold violations.
      final |       0 |   10141 |            0 |    +2.5% |   9.876 |   0.000 | u_apb_regs.core_addr[8]$_DFFE_PP_/D
  [INFO RSZ-0032] Inserted 10141 hold buffers.

Hold cells were then 8.39% of the standard-cell area (scan 6.72%, other
1.46%, crossing 0.20%), against 4.40% in all at r18's end.

Global and detailed route
=========================

The global route began at -285.8 ps core_clk setup (TNS -8.97 ns) and
-15.7 ps hold. repair_design inserted 753 buffers in 414 nets, setup
repair reached +25.1 ps at the margin with 120 resizes, and hold repair
added 100 buffers, ending at 0.0 ps setup and +10.24 ps hold, with no
overflow and 1,970,822 um of wire (1,935,751 in r18).

The router took 13.2 minutes for pin access and converged to one
violation in seven iterations, which it kept to its 64th:

==========  ==========  ==========
Iteration   Violations  Time (min)
==========  ==========  ==========
0           67,591      31.8
1           12,271      32.4
2           9,455       21.4
3           465         10.2
4           41          2.1
5           8           0.2
6           8           0.1
7 to 63     1           about 10 in all
==========  ==========  ==========

::

  violation type: Metal Spacing
          srcs: net:ilkn_clk net:ilkn_fc_xon[0]
          bbox = (0.0000, 127.3280) - (0.1710, 127.3920) on Layer M6

The one left is at the west edge, between the ilkn_clk port's wire and
the neighbouring ilkn_fc_xon[0] pin on M6: the clock net's non-default
rule asks for more space than the pin pitch leaves at the port. The route
peaked at 30.2 GB by the router's own line (31.0 GB for the stage), left
1,685,684 um of wire and a design area of 41,976 um2 (58%), and no
antenna violation.

Sign-off
========

The sign-off command's whole run on the final database (`-j 8`, started
beside the own checks) held about 40 GB with the rtl and equiv checks'
Yosys processes and the routing check side by side, and with the route of
the post-route edits of the same database started beside it (run r23
below) the machine ran out of memory: the kernel stopped the routing
check's Python process and the whole sign-off run ended without a
verdict, after these checks had passed:

::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  size         2 of 2 items passed, 100 s
  PASS  design       14 of 14 items passed, 144 s
  PASS  structure    7 of 7 items passed, 155 s
  PASS  grid         7 of 7 items passed, 560 s
  PASS  crossings    8 of 8 items passed, 697 s

The timing group (`--only timing -j 3`) and the drc check (`--only drc
-j 2`) were then run again on their own. The timing group gave:

=============  =======  ==================================================
Check          Result   Figure
=============  =======  ==================================================
parasitics     pass     3 of 3
corners        pass     11 of 11
slack          open     func setup -80.6 ps at SS on 5 endpoints
                        (u_ingress.rx_data into align_data); shift hold
                        -6.6 ps at TT on 3 and -18.4 ps at FF on 39
                        (ilkn_rx_data into u_ingress.rx_data); shift hold
                        at SS, func hold and output setup met
electrical     open     313 pins over the 320 ps slew limit at SS, 107
                        at TT, 82 at FF (worst wire4793/A 722 ps); one or
                        two hold buffer outputs over their capacitance
                        limit (hold9323/Y 27.0 fF against 23.0)
=============  =======  ==================================================

Against r18 the output setup miss (scan_out[17], -89.1 ps) is gone with
the new scan order, and shift hold improved from -69.7 ps at SS to a pass
at SS and -18.4 ps at FF. The shift round's padding of the Interlaken
inputs lengthened the u_ingress.rx_data to align_data paths in func mode,
which global-route repair met with its margin but which miss by 80.6 ps
at sign-off. The slew misses at SS are 101 long-wire buffer inputs, 57
hold-buffer pins, 27 input buffers, 21 clock-gate scan enables of the
write engine's entries and a few register pins, so the weak HB4 cells of
the shift round now drive some long nets. The sign-off checks that did
not run on r21 (routing, lvs, rtl, equiv, bench, coverage, mutants,
gatesim, placement, macros, power, ir, clocks, constrained, exceptions
and the project checks) count as not run.

Own checks
==========

The scan chains pass (24 chains of 1,273 or 1,274 flops, 10 lockup
latches) and the shift simulation of the final netlist passes with 0
mismatches on every chain. Hold cells are 8.36% of the standard-cell area
(scan 6.69%, other 1.46%, crossing 0.20%, macro 0.01%, port 0%), and the
worst hold slack of the paths through the other class's cells is -28.0
ps in shift mode at FF. SLVT is 10.09% of cells. The clock check fails in
func mode at SS:

==========  =========  ========  =========  ========
Domain      Registers  Skew      Insertion  Mean
==========  =========  ========  =========  ========
core_clk    29,874     93.7 ps   414.4 ps   362.1 ps
ilkn_clk    604        55.6 ps   401.4 ps   375.8 ps
apb_clk     99         147.4 ps  463.4 ps   367.0 ps
==========  =========  ========  =========  ========

The core and ilkn means are 13.7 ps apart (36.5 in r18), and the core_clk
port registers lie within 42.2 ps of the mean (limit 50). Skew is worse
than r18's in every domain, most in apb_clk, whose latest register
(u_apb_regs.held_addr[4]) is 96.4 ps after the mean; the cause was not
traced. In shift mode at SS the check reads core_clk 103.6 ps of skew and
448.7 ps of insertion, ilkn_clk 54.3 and 446.0 ps and apb_clk 172.8 and
531.5 ps, with the means 31.9 ps apart. Clock-pin slew at TT is 58.9 ps at
most (limit 60, ilkn_clk). Utilization is 58.43% (52% at the start, limit
70%), and the reset simulation passes. `make signoff` ended after 5 h 26
min with its own sign-off step stopped by hand (the separate runs above
stood in for it), at a peak of 31.0 GB (the route):

::

  4 passed, 1 failed
  FAILED: own targets
  === signoff
  FAILED: signoff
  2 passed, 2 failed

Post-route repair on r21's database (run r23)
=============================================

Run r23 runs the restructured post-route repair of commit c9e3c04 (each
round on a SPEF extracted in a session of its own, its edits routed
inside an incremental global route in the same session) on a copy of
r21's build folder, whose stage hashes up to the route equal r21's, at 4
threads and the router at 8. Its first start was stopped when the machine
ran out of memory beside the sign-off run; the second ran beside the
timing and drc checks only. The extraction took 2.8 min at 1.2 GB. The
shift round found -24.8 ps of hold on the extracted database, added 156
hold buffers (worst then +5.2 ps, u_ingress.rx_data[112]) and released no
other net. The router's pin access then took about 25 minutes at 8
threads, and its first iteration began at 10.9 GB with no violation at
10%:

::

  [INFO DRT-0267] cpu time = 00:00:05, elapsed time = 00:00:05, memory = 10820.31 (MB), peak = 10888.50 (MB)
      Completing 10% with 0 violations.

where r18's route of the edits had counted millions at the same point.
The violations stayed few, but the memory grew with the share of the die
walked, as in r10:

::

      Completing 10% with 0 violations.
      elapsed time = 00:03:01, memory = 21179.96 (MB).
      Completing 20% with 0 violations.
      elapsed time = 00:05:27, memory = 30848.27 (MB).
      Completing 30% with 955 violations.
      elapsed time = 00:08:28, memory = 32098.35 (MB).

With the timing and drc checks beside it the machine had 4 GB left, and
the run was stopped there, so the functional round and the finish from
its database are not run. The restructure removes the misread wires of
r18, but not the memory: in the same session every net has a guide (the
global route's guides of the whole die are in the database), and the
router's first iteration walks the whole die at a size close to the full
route's (27.0 GB at the end of r21's first iteration). Routing the edits
within 40 GB needs the router to see guides for the touched nets only, or
a router run limited to their region; neither was tried.

Next
====

Leave the clock ports room for the clock rule's spacing on M6 in the pin
order, let the shift round's hold buffers drive no long net (a slew margin
on the round's repair, or stronger delay cells), repair the func setup of
the Interlaken input stage after the shift round, and finish from the
post-route repair once its route has run through on the block.
