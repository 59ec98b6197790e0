#####################################################################
Run r36: the shift-mode round after the functional rounds
#####################################################################

Run r36 runs the shift-mode repair round once more, last, on run r35's
final repair database (the second functional round's), with the scripts
of commit 8cb1fe3: the round order of commit dd4ae81 puts the shift round
after the two functional rounds, and gives it the placement estimate
before the SPEF, the clearance list and the trunk rule's patches. The
steps are those of the Makefile's round (extraction, clearance list,
patches, the round in attempts, wire restore, patch strip), run by a
script in a build folder of their own that holds only r35's database,
and then the finish stage. It is a test of the last round of the new
order on the block, not a run of that order from the route-fix database.

Round
=====

Extraction 121.8 s, 1.2 GB; clearance list 20.4 s, empty; patches 4.6 s
(23 on 72 nets). Before repair, in shift mode on the flow's corners with
scan_en free: hold -33.08 ps (ilkn_rx_data[85] into u_ingress.rx_data[85]
among others). repair_timing put in 5 hold buffers and reached +5.06 ps,
with no other net released. Route in its first attempt: 71 violations
after the first iteration, 7 from the fifth (shorts on M2 and M4 at x 8 to
11 um, y 107.6 to 108.2 um, beside ilkn_rx_data[455] at the west edge),
0 after the tenth; 2,286.2 s (38.1 min) with the repair, 35.3 GB at its
peak, no swap. The restore found nothing to give back (188,360 nets), the
strip gave the 72 trunk-rule nets their wires unchanged (7.5 s), and the
finish stage took 25.5 s. The clearance list on the final database is
empty.

The machine held 39.9 GB at the route's peak, with the views and own
checks of run r35 running beside it at the kernel's lowest memory
priority.

Sign-off
========

`signoff run signoff/mainsheet_idb.toml --only parasitics,slack,electrical
-j 6` on the finished database (15.1 min, alone on the machine), with the
pending rows of commit 785d7be: parasitics PASS 3 of 3; slack OPEN, 41
of 42 items: func setup -34.2 ps at SS on 7 of 65,197 endpoints (as in
r35; u_reasm_buffer.rd_data[220]), and every hold item met, shift mode at
SS, TT and FF included (r35: -26.0, -28.1 and -29.9 ps); electrical OPEN
with r35's 4 slew pins at SS and 2 at TT and FF (worst
eco_slew_4623442/A 358.5 ps). Verdict line SIGNOFF PARTIAL. Routing, lvs
and the other checks were not run on r36; its clearance list is empty,
and its round's router counted 0 violations.

So the shift round after the functional rounds closes the shift-mode
hold that they had undone, at no cost to functional setup or slew.
What remains on this database is the functional rounds' own: 34.2 ps of
setup on the reassembly buffer's read paths and four slew pins on their
mend buffers.
