##############################################################
Run r22: route of post-route edits on a small design
##############################################################

Run r22 looks for the cause of the millions of router violations that the
route of the post-route repair's edits met on runs r10 and r18, on a design
small enough to read the router's own data. It uses the flow scripts' gcd
example for the same kit (431 routed nets, a non-default rule on two clock
nets, fill cells), built to its routed database at 3 threads in 3.5
minutes. No run went over 1.03 GB. The case was run in a scratch folder and
is not part of the repository.

Cause
=====

The repair rounds of r10 and r18 called extract_parasitics in the session
that edits and writes the database. Extraction rewrites every routed net's
wire in the database. On the untouched routed database of the small design,
extraction alone changed the encoding of all 431 nets, with the same wire
length (758,881 database units) but 507 of 566 patch shapes gone, and 412
nets now stepping down through vias along one path, which none did before.
The router reads some of those downward steps on the wrong layer, for
example an M2 segment of net _018_ read as M3:

::

  frPathSeg: begin (3807 5481) end (3825 5481) layerNum 6

Untouched nets then look broken to the router:

::

  Completing 100% with 5698 violations.
  Error: checkConnectivity break, net ...      (51 nets)
  [ERROR DRT-0206] checkConnectivity error.

Every broken net has a downward step, and the same database without
extraction shows 4 violations and none after three iterations. About 13
violations a net is the same order as r18's 7.46 million on 180,586
components. The guide filter of commit c79acd7 was not the cause: with the
extraction done in another session that wrote only the SPEF, the filtered
guides gave 50, 7, 4 and 4 violations in four iterations. A routed net
with wires but no guide is kept, never ripped up, so violations on it
stay. After read_db the global route's guides are present again
(grt::have_routes is 1), so an incremental global route works in a new
session.

Procedures
==========

The table gives the violations after each of four router iterations, the
router's time and how many untouched nets changed their wires, for 24 hold
buffers on 116 touched nets, timed on the placement estimate.

=========================================================  ===============  ======  =========
Procedure                                                  Violations       Time    Untouched
                                                                                    changed
=========================================================  ===============  ======  =========
Untouched database, stored guides                          4, 4, 4, 0       56 s    6
Extraction in the editing session (r18's procedure)        4,811, stopped   n/r     32 broken
Filtered guides, extraction elsewhere                      50, 7, 4, 4      67 s    2
Full guide file, extraction elsewhere                      40, 8, 4, 0      61 s    5
One session, incremental global route                      37, 8, 4, 0      79 s    6
Every signal wire taken off, all guides kept               52, 14, 12, 0    91 s    141 of 349
=========================================================  ===============  ======  =========

The 4 violations that every routed database shows when read back lie at
the clock buffer pins of the net with the non-default rule, and the router
clears them only on a net that has guides. Their cause was not found.

Fix
===

From commit 61903fb each repair round reads a SPEF written by a session of
its own (flow/eco_extract.tcl), opens global_route -start_incremental
before its edits, and closes it and runs detailed_route in the same
session. The guide filter stage and the separate route stage are removed.

Not checked
===========

Nothing was run at the block's size, with RAM macros or with the block's
vias. Legalising only the new cells failed on the small design (DPL-0036,
too dense), so there some old cells moved and their nets counted as
touched. The router's sources are not installed, so the layer misread is
inferred from its debug output and the DEF.
