#####################################################################
Run r35: the post-route repair rounds on the route-fix database
#####################################################################

Run r35 runs the post-route repair rounds for the first time on the
block with their routes, from run r34's route-fix database (route-fix DB
with the ilkn_clk wire restored; 0 router violations), in a build folder
of its own copied from r34's, at 14 router threads and 12 for the rest.
The rounds changed during the run as each result was read; the commits
are named at each step. Sign-off ran on its final database for the checks
that the rounds change (below).

Wire restore on the route-fix database
======================================

flow/restore_wires.py now reads the router's patch rectangles (the
Python binding's decoder cannot return their offsets, so they are read
from the wire's stored words) and leaves nets whose pins changed alone
(commit 950f7aa). Its gcd case now also splits a net: without the pin
check the split net's wire was restored (2 wires restored where 1 is
right), and the first version of the case stopped on the decoder's
patch rectangle. Run again on r34's route-fix database against its route
database it compared 188,039 nets and restored none (44.0 s, 1.0 GB), so
that database is what the current stage writes.

Shift-mode round
================

Commit 950f7aa's flow (eco_shift.tcl unchanged since r34's probe).
Extraction 87.9 s, 1.2 GB. Hold over the flow's slow and fast corners
went from -12.02 ps to +5.06 ps with 42 hold buffers and no other net
released. Its route passed in its first attempt: 640 violations after
the first iteration, 0 after the twelfth, 1,701.6 s (28.4 min), 34.8 GB
at its peak, no swap. The restore then gave back four wires that the
router had cut short without routing them again: the ilkn_clk port
net's M6 segment (as in r33) and one patch rectangle each of _073101_,
_078658_ and ilkn_rx_data[500], all at x 7.9 to 8.9 um, y 105 to 112 um
(42.2 s, 1.0 GB).

The routing check's gap on r34
==============================

Sign-off's routing check runs the router's checker on x strips at three
tile sizes (13, 17 and 21) and leaves out markers at its tiles' edges. Of
the strip reports that r34's stopped check had written (r34's record:
320 distinct markers), the three tile sizes gave 143, 204 and 54
markers, and only six stood at every size where all three had run:

- three M6 metal spacing markers at (48.8 to 51.5, 218.5) um, where
  _027798_, net9300 and net9814 run 64 nm from the M6 wire of
  clock_trunk_core_2_8_net. The trunk rule (flow/clock_tree.tcl) draws
  M6 and M7 three wide (96 nm) at twice the minimum spacing (64 nm); the
  LEF's M6 SPACINGTABLE asks 72 nm beside any wire wider than 32 nm, and
  the router had spaced the other nets by the rule's 64 nm;
- three Rect Only markers at (0.0, 127.4) um, where the ilkn_clk port's
  32 nm M6 pin meets its 96 nm wire under the same rule (M6 takes
  rectangles only).

The checker run directly on the database (drt::check_drc on a box, no
DEF round trip) reported neither; run the sign-off way (wires read back
from the DEF) on the same boxes it reported all six. The other markers
differ between tile sizes and are tile-edge markers.

flow/rule_clearance.py (commit 65815d8) finds, for each non-default
rule wider than a layer's wire, the spacing that the layer's table asks,
the port nets under the rule on a narrower pin, and the nets closer to
the rule's wires than that; on r34's final database it named exactly
_027798_, net9300, net9814, ilkn_clk and the M6 and M7 spacings (15.5 s,
0.7 GB). The functional round now raises the rule's M6 and M7 spacing to
72 nm, puts port nets on the default rule, and takes those nets' wires
off before its route. Not changed: flow/clock_tree.tcl itself still
makes the rule at 64 nm and gives it to the port nets, so every run
relies on the round for these six markers.

Functional round, first version
===============================

Commit 65815d8's flow. Extraction 77.2 s; clearance list 15.8 s. Before
repair, on the extracted parasitics: setup -164.51 ps, hold +7.72 ps.
repair_design found 232 slew violations, resized 50 cells and put in 109
buffers; 66 more went on load pins still over the limit; setup repair
made 19 threshold swaps and reached +5.16 ps; hold repair put in one
buffer; 176 new cells, 67 moved or reshaped, 319 nets released with the
clearance's four. Route in its first attempt: 273 violations after the
second iteration, 0 after the sixth stubborn-tile iteration, 1,615.6 s
(26.9 min), 34.9 GB at its peak. The restore gave back two patch
rectangles.

The finished database, timed on the flow's corners with OpenRCX
parasitics (a quick look, not sign-off): func setup -93.68 ps at the
slow corner (u_reasm_buffer.rd_data[198]), func hold -73.57 ps
(u_ingress.rx_data[85]), shift hold -129.46 ps (the same register), and
about 130 pins over the slew limit (worst wire6294/A 738.8 ps). Two
causes:

- the round had resized some registers to another footprint, which
  released all their nets: the router took clock_leaf_ilkn_12_net (24
  rx_data registers) from 33.1 um to 180.9 um, and rx_data[85]'s clock
  pin came 95 ps late through the wire at 295 ps slew;
- the repair timed the nets that it added or split without parasitics
  until they were routed (EST-0027, "no estimated parasitics"): the new
  long-wire buffer wire23231 (BUFx2) got a net that the router took
  236.7 um, at 48.3 fF and 320 ps slew, where the repair had seen +5.16
  ps of slack.

Functional rounds, second version
=================================

Commits 844f16d to 804e7dc:

- clock nets are marked not to be touched during the repair, and other
  sizes of the sequential masters on them are barred; a resize of a cell
  on a clock net to another footprint would be undone (marking the cells
  themselves stopped repair_design with RSZ-3006 on a register's data
  pin);
- the placement estimate is taken before the SPEF, so that new and
  split nets are timed with wires while routed nets keep their extracted
  parasitics (tests/cases/eco_estimate.sh on the gcd example: the SPEF
  alone took the unannotated drivers from 13 to 22 and the partly
  unannotated from 0 to 6; the estimate first left 13 and 0 and an
  untouched net's capacitance as extracted);
- a second functional round repairs what the first one's routes left;
- the legaliser may move a repair round's cells up to 1,000 sites and
  400 rows (the default 500 and 100 left a slew buffer over a RAM without
  a site, DPL-0036).

The shift-mode round's database was kept; its stage's inputs changed
only by the legaliser's reach, which it did not need. The first
functional round ran under commit 804e7dc's scripts; the second under
commit 3ad4b09's (below), with the first round's database kept, so the
build folder's hash files do not match one commit's flow; `make signoff`
from an empty folder runs both rounds under the same scripts.

First round (commit 804e7dc): extraction 93.4 s; before repair, setup
-164.51 ps and hold +7.72 ps; 232 slew violations, 43 cells resized, 113
buffers put in and 67 on load pins still over the limit; setup repair put
in 2 buffers and made 17 threshold swaps, to +5.16 ps on the estimate;
one hold buffer; no cell on a clock net resized; 183 new cells, 60 moved
or reshaped, 297 nets released with the clearance's four. Route in its
first attempt, 7,191 violations after the first iteration, 0 after the
seventh; the round took 2,150.5 s (35.8 min) with its repair, 35.7 GB at
its peak; the restore gave back two patch rectangles.

The clearance list on the first round's database named nine nets 64 nm
from a trunk wire: the same three, which the router had routed again
beside the raised rule, and six more of the round's own routes. On r34's
final database the router's checker (drt::check_drc on a box) reported
none of the three beside the trunk, with the rule's spacing at 64 or 72
nm and with the rule taken off the trunk net, and all three once the
trunk's M6 segment was added to its wire as a patch rectangle. So the
router spaces other nets from a segment drawn under the rule by the
rule, whatever its spacing, and from a plain rectangle by the LEF's
table. flow/rule_patches.py (commit 3ad4b09) adds each wide segment of
the rule (23 on M6 and M7) as a patch and marks those nets not to be
touched for the round's route, then gives them their wires from before
the round back, stopping if the router had changed one.

Second round (commit 3ad4b09, from the first round's database):
extraction 103.1 s, clearance 19.2 s, patches 4.6 s. Before repair,
setup -84.44 ps and hold +7.72 ps: the first round's routes had cost
about 90 ps against its estimate, on u_reasm_buffer.rd_data paths through
new buffers. 142 slew violations, 2 cells resized, 8 buffers put in and 88
on load pins; 2 threshold swaps; no hold violation; 96 new cells, 3 moved,
100 nets released with the nine of the clearance. Route in its first
attempt: 4,400 violations after the first iteration (the patches showed
the router what it had not seen before: shorts 1,944, end-of-line
keep-out 1,103, metal spacing 300, cut spacing 348 over M2 to M7), 18
after the fourth, 0 after the seventh; 2,049.1 s (34.2 min), 37.0 GB at
its peak, no swap. The restore found nothing to give back, and the strip
gave the 72 nets under the rule their wires unchanged. Finish 21.8 s.
The clearance list on the final database is empty.

The final database, on the flow's corners with OpenRCX parasitics (the
same quick look as above, not sign-off): func setup -34.20 ps at the
slow corner (TNS -0.040 ns; u_reasm_buffer.rd_data[220], and two
u_feedthrough.stage1 inputs at -2.2 and -1.8 ps), func hold +7.72 ps,
shift hold -21.99 ps (ilkn_rx_data[85] into u_ingress.rx_data[85], whose
clock leaf is now routed short: 12 ps of wire), and 4 pins over the slew
limit (worst eco_slew_4623442/A 358.5 ps). The functional rounds time
the functional mode only, and their setup and slew edits on the input
ports' hold paths undo part of the shift-mode round's margin, which ran
first: the round order is a cause still to act on.

Memory
======

A dry run of make signoff (`make -n`) ran its recipe, which calls $(MAKE),
and so started a sign-off run in the main build folder beside the first
functional round's route: the machine reached 41.7 GB used and the kernel
stopped the sign-off process (13.6 GB). The route went on and passed.

Sign-off
========

`signoff run signoff/mainsheet_idb.toml --only
parasitics,slack,electrical,routing,lvs -j 6` on the final database, with
the pending rows of commit 1f1e260, alone on the machine but for the views
and own checks started beside it at the kernel's lowest memory priority;
34.3 min in all.

=============  ======  ========================================================
Check          Result  Figure
=============  ======  ========================================================
parasitics     PASS    3 of 3
slack          OPEN    func setup -34.2 ps at SS (7 of 65,197 endpoints, 40.5
                       ps in all; u_reasm_buffer.gen_group[3].read_bank into
                       rd_data[220]); func hold met at every corner; shift
                       hold -26.0 ps at SS, -28.1 at TT, -29.9 at FF (2 to 3
                       endpoints; ilkn_rx_data[85] into u_ingress.rx_data[85])
electrical     OPEN    4 slew pins at SS, 2 at TT, 2 at FF in both modes
                       (worst eco_slew_4623442/A 358.5 ps); no capacitance pin
routing        FAIL    every item of its own passes: 0 rule violations, 0 of
                       189,225 signal nets open, 0 shorts, nothing outside the
                       die or above M7; the pending routing row, with nothing
                       under it, fails (removed). Its note: "nets with a
                       non-default rule were held to the LEF's spacing, not to
                       that rule's"
lvs            PASS    7 of 7: 0 shorts, 0 of 189,227 nets open
=============  ======  ========================================================

The verdict line was SIGNOFF FAIL, for the stale routing row; the other 25
checks were not run on r35. Against r34 (no repair): func setup -160.1 to
-34.2 ps, func hold -2.0 ps to met, shift hold -8.1 to -29.9 ps at FF,
slew pins 197 to 4 at SS, capacitance pins 1 to 0, and the routing check's
trunk-rule markers gone.

Own checks, views and acceptance
================================

Run beside the sign-off run and run r36's route at the kernel's lowest
memory priority: scan chains PASS (12.9 s), shift simulation PASS (14.2
min, 3.3 GB, 30,561 scan flops, 0 mismatches), and the own targets (39.4
min, 3.5 GB): hold cells 8.24% of the standard-cell area PASS (scan
6.61%, other 1.21%, port 0.22%, crossing 0.20%, macro 0.00%; 26,102.1 um2
of standard cells), SLVT 10.10% PASS, utilization 58.39% PASS, reset-x
PASS, and the clock check FAIL on insertion alone: func SS skew and
insertion core_clk 77.4 and 398.1 ps, ilkn_clk 32.6 and 386.0, apb_clk
66.1 and 381.9; shift SS 78.3 and 430.9, 30.4 and 432.5, 69.8 and 435.7;
core and ilkn means -10.9 ps (func) and -26.3 ps (shift) apart; core_clk
port registers within 35.6 ps of the mean. `make views` 55.7 min at 4.2
GB; `make accept` PASS, 9.8 min at 2.1 GB: every port's slack on the
abstract within the margin of flat timing (largest -0.5 ps setup at
axi_wdata[235], +0.6 ps hold at axi_wdata[154]), and the LEF's 3,163 pins
and 3,267 shapes agree with the GDS. The other class's hold buffers show
the shift-mode miss at the Interlaken inputs (-31.1 ps at FF).

