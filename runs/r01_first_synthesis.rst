#####################################
Run r01: first synthesis at full size
#####################################

The first synthesis of the full RTL (commit 055b012, TRACKER_DEPTH 32 with
16 turnaround entries, ORFS with the WC libraries, LVT, RVT and SLVT, no
clock gates) gave these figures.

==============================  ===========
Figure                          Value
==============================  ===========
Cells                           173,453
Flops                           29,250
Buffers                         16,829
Standard-cell area              21,704 um2
Macro area                      15,689 um2
==============================  ===========

The flop count by unit showed where the cells go. The write engine held
11,890 flops, the descriptor prefetcher 5,010, the reassembly buffer 3,613
(the 512 x 8 tag table), the ring manager 1,927 and the tracker 1,858.

ASAP7 has no flop with an enable, so every enabled flop took a multiplexer,
and the tables written by row had a select of two data inputs on each bit.
The plan's estimate of about 49,000 cells did not allow for this. Two fixes
followed and were judged at synthesis (run r02). The synthesis now gates
every enable that loads 4 flops or more with an ICG cell, and each entry of
the descriptor offset table gets its own enable, since slot k can only be
written from bank k[0].

The outline was derived from the first synthesis of the full RTL, taken
just before this one, with 21,585 um2 of cells, at 52% utilization of cells
and macros over the core, 1.4 to 1 wide to tall. It is kept fixed from here
on: core 317.142 x 226.53 um, die 321.462 x 230.85 um (74,210 um2).
