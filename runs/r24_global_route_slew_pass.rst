#####################################################################
Run r24: clock-port spacing and a slew pass at the global route
#####################################################################

Run r24 is the flow from an empty build folder on a new machine of the
same kind (15 cores, 47 GB, no swap), with three changes against run r21,
each from one of r21's sign-off figures:

- the floorplan keeps every clock port clear of other pins for 1.5 um on
  either side (commit dcf9b87), since r21's route kept one M6 spacing
  violation between the ilkn_clk port's wire, which takes the clock rule,
  and the pin beside it;
- the global route stage repairs slew and capacitance at a 20% margin and
  puts a buffer halfway along each net whose load pin stays over the limit
  on the global route's own parasitics, once before and once after hold
  repair, then repairs setup again (commit 7d0b006), since r21 had 313 pins
  over the slew limit at sign-off, 101 of them long-wire buffer inputs and
  57 hold-buffer pins;
- the post-route route clears the guides of nets that kept their wires
  (commit 7d0b006), not reached in this run.

Synthesis to the shift-mode repair ran by `make` on commit e38ff4d (12
threads). The global route stage ran twice: first by `make` on that
commit, then on commit 524204a from the first run's shift-mode database,
by the stage's script alone at the same thread count.

Stages
======

From the flow's logs/stages.time; nothing else of size ran beside them
until the global route, when a CI run of the same commit (at the lowest
priority) and a probe or two at two threads did.

==================  ===========  ===========
Stage               Wall time    Peak (GB)
==================  ===========  ===========
Synthesis           4.0 min      1.1
Floorplan           19 s         1.1
Power grid          2.7 min      2.7
Scan insertion      14 s         0.7
Global placement    1.6 min      1.2
Scan stitching      31 s         0.7
Detail placement    10.5 min     1.9
Clock trees         6.9 min      3.2
Shift-mode repair   5.0 min      3.1
==================  ===========  ===========

Global placement ended at an overflow of 0.0982 (r21 0.0983). The stitch
stage made 24 chains with 11 lockup latches (r21 10), the scan pin wires
2,367 um from scan_in and 2,410 um to scan_out. The clock stage gave
11,835 scan inputs a delay cell of their own and added 4,845 hold buffers
(r21: 11,799 and 4,424), and ended at 0.0 ps setup and +10.44 ps hold on
the placement estimate. The shift-mode round found hold at -50.39 ps
(r21 -69.07) and ended at +6.72 ps with 9,417 hold buffers (r21 10,141).

Clock ports
===========

The floorplan placed the pins once, fixed the four clock ports where that
placement put them, and placed the others again with a span of 1.5 um
kept free on each side of each clock port:

::

  clock port core_clk on M4 at (321.42, 88.86), clear for 1.5 um each side
  clock port ilkn_clk on M6 at (0.034, 127.44), clear for 1.5 um each side
  clock port apb_clk on M5 at (175.452, 0.042), clear for 1.5 um each side
  clock port scan_clk on M5 at (174.588, 0.042), clear for 1.5 um each side

The stage's own check of the spans failed once on apb_clk and scan_clk,
which stand 0.864 um apart (both are clock ports with the rule, so the
check now passes them over). The second pin placement first failed with
PPL-0107 until the pin constraints were set again without the fixed ports
(clear_io_pin_constraints). In this run the ilkn_clk box lay from x = -1
to 69 database units: the fixed port's centre was taken in whole database
units from a box 69 units wide, and place_pin rounded the box one unit
past the die edge. The floorplan check of the CI run of the same commit
failed on it (`ilkn_clk is on the inside edge, not west`); commit 9527933
takes the centre in microns, checks that each fixed port keeps its box to
within one unit and inside the die, and its check was seen to fail on the
old rounding (`clock port ilkn_clk box -1 127424 69 127456 reaches outside
the die`). Every database of this run carries the old box.

Function checks
===============

`signoff run --only bench,coverage,mutants -j 3` on commit dcf9b87 (RTL as
frozen) passed all three: the 18 bench items, coverage, and 27 of 30
mutants over all modules (3 others proved equivalent, 1 set aside and
redrawn) and 20 of 20 in control logic. The survivors are again 11, 25
and 31. The bench figures: bench_rx_gbps 256, small 256, unaligned 256,
short 81.79 Gb/s, window 22,970 to 30,970 ns.

CI
==

CI now runs the function checks beside the flow steps. The CI run of
commit e38ff4d from a clean clone at the lowest priority, beside this
run's global route, took 18 min 0 s and passed 3 of its 4 steps; the
floorplan check failed on the ilkn_clk box above.

Global route
============

The first global route of both attempts was the same: no overflow after
its extra passes, 1,978,061 um of wire (r21 1,970,822), core_clk setup
-199.92 ps (TNS -5.44 ns; r21 -285.8 ps) and hold -29.46 ps. repair_design
at the 20% margin found 659 slew violations and one capacitance violation,
inserted 1,104 buffers in 595 nets and resized 259 cells; the incremental
reroute after it took about ten minutes. On the global route's parasitics
131 load pins were still over the slew limit, and each got a buffer
halfway to its driver.

In the first attempt (commit e38ff4d, make) the incremental reroute after
those 131 buffers sat in the maze router of its overflow passes for 77
minutes (a stack sample showed grt::FastRouteCore::mazeRouteMSMD under
endIncremental). Setup repair then reached +25.1 ps with 221 resizes and
hold repair went from -116.2 ps to +10.0 ps with 2 buffers, but the next
reroute, after only those edits and the legalisation that followed them,
had again run 17 minutes without an end when the attempt was stopped at
1 h 52 min into the stage. The worst slew left after the 131 buffers was
an input buffer's input (input1501/A, 1,394.9 ps) and the worst
capacitance a hold buffer's output (hold10873/Y, 53.0 fF against 23.0).

The second attempt (commit 524204a, the stage's script on the first
attempt's shift-mode database) bounded the reroutes' overflow passes at
ten and allowed what they left. Its reroute after the 131 buffers ended
in about ten minutes, with overflow left (GRT-0704: reduce the layer
adjustment from 25% to 18%), and the Interlaken capture nets came out far
around their pins:

::

  u_ingress.align_data[337]$_DFF_P_/D   320.00 1345.24 -1025.24 (VIOLATED)
  hold9201/Y                             23.04   51.05  -28.01 (VIOLATED)
       0* | ... | -937.211 | ... | u_ingress.align_data\[374\]$_DFF_P_/D

Setup repair brought -937.2 ps back to +25.1 ps with 262 resizes, but
hold repair stopped at -76.1 ps (RSZ-0064, u_ingress.rx_data[269] SI), the
reroute after it left more overflow (GRT-0704: from 25% to 0%; the
congestion report lists 155 gcells over capacity by one or two tracks,
most over the RAM row and in the ingress band by the west edge), and the
second repair_design had run 55 minutes without an end when the attempt
was stopped.

So the mid-net buffers made the reroutes, not the route, the problem:
each was placed where the net had gone far round a crowded place, and the
reroute could neither clear the overflow they added nor stop. Commit
ea541bf drops them and the extra reroutes, and keeps the 20% margin and a
second repair_design after hold repair (run r25). Neither attempt reached
the detailed route.
