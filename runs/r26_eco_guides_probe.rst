#####################################################################
Run r26: guides of the post-route route, on a small design
#####################################################################

Run r23 showed that the route of the post-route edits grows with the share
of the die walked, as a full route does, because after the incremental
global route every net of the die has a guide and the detailed router
takes every guided net as its own. This run checks, on the flow scripts'
ASAP7 gcd example (445 nets), what the router does when the guides of
routed nets are cleared in the database before it starts. It ran on
commit 7d0b006's eco_route and then on the procedure that replaces it.

Set-up
======

`tests/cases/eco_guides.sh FOLDER` builds gcd by the flow scripts' own
make to its routed database (5_2_route.odb, 3 threads) and runs the four
cases. Its script, tests/cases/eco_guides.tcl, read that database with
the SS libraries, opened an incremental global route, put a BUFx2 in
front of one input pin of each of four NAND2 or NOR2 cells, legalised,
ended the incremental route with congestion allowed, changed the guides
as below, and ran detailed_route with at most 10 iterations, all at 2
threads. The four cases differ only in the guides.

Results
=======

=========================  ======  ==========================  =========
Guides kept                Guides  Violations by iteration     Peak (MB)
=========================  ======  ==========================  =========
all (as in run r23)        3,017   8, 4, 4, 0                  1,146
none on routed nets        180     8, 4, 4, 4, ... 4 (10th)    1,952
routed nets within 0.3 um  1,920   8, 4, 4, 0                  n/r
routed nets within 1.0 um  2,451   8, 4, 4, 0                  n/r
=========================  ======  ==========================  =========

The router's own line, DRT-0157 "Number of guides", shows that it takes
its guides from the database: with the routed nets' guides cleared it read
180 guides, those of the 31 nets without wires. Every multi-pin net was
routed in all four cases. With none of the routed nets' guides kept, the
4 violations left after the first iteration stayed to the tenth, since
the router cannot move a net that has no guide; with the guides of the
routed nets whose guide boxes come within 0.3 or 1.0 um of a released
net's guides (212 and 291 of the 404 routed nets), it converged in the
same three iterations as with all guides. On a design this small the
router's memory is its fixed cost, so the peaks say nothing of the
block; the 1,952 MB of the second case came with seven more iterations.

Change
======

Commit 7d0b006's eco_route cleared the guides of every routed net, which
this run shows to stall. flow/eco_lib.tcl now keeps the guides of routed
nets near the edits (eco_keep_guides_near_edits, within 2.0 um of a
released net's guide boxes, on a 4 um tile grid) and clears the rest. On
gcd at 2.0 um every routed net lies near an edit, so the run kept all of
them and converged as the first case did. Whether the router's memory
then follows the edits instead of the die on the block is not measured:
no routed database of the current flow exists on this machine yet. The
cases were run again from the committed scripts into an empty folder and
gave the same guide counts and violations.
