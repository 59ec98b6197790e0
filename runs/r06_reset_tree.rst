##############################################
Run r06: reset tree and setup repair at placement
##############################################

The netlist is that of r05 (commit 118cf9b). The flow of commit 2740a95
changes two things ahead of legal placement. The feedthrough nets are no
longer held out of repair_design, and the core reset, which synthesis had
spread over 555 small buffers to 4,994 loads, loses those buffers and gets a
two-level tree by location (231 leaves, 11 branches):

    _030629_: 4994 loads, 555 buffers removed, 231 leaves and 11 branches

A first try gave every signal net of more than 400 loads through buffers
such a tree. That fixed the reset, but the W buffer's read select and the
other wide data nets lost the buffering of synthesis, and core_clk fell to
-266.2 ps (TNS -99.6 ns). The tree is now kept to the reset synchronisers'
outputs. The six paths that are then left are repaired at placement.

=========  ======  ============  ====================  ===================
Clock      Check   r05 WNS (ps)  r06 before repair     r06 after repair
=========  ======  ============  ====================  ===================
core_clk   setup   -336.0        -74.1                 2.1
core_clk   hold    35.5                                35.5
ilkn_clk   setup   -63.5                               277.7
ilkn_clk   hold    41.0                                41.0
apb_clk    setup   509.9                               509.9
scan_clk   setup   4,511.3                             4,511.3
scan_clk   hold    9.6                                 9.6
=========  ======  ============  ====================  ===================

Before repair, core_clk TNS was -0.41 ns on six endpoints, all of them the
ingress capture offset (a 64:1 select of the prefetcher's head offsets by
the capture channel). repair_timing cleared them in one pass. Timing is at
SS with placement parasitics and ideal clocks, so the numbers carry the
caveat of section 5.3 of the specification: the tree's skew is not in them.
Utilization after legal placement is 55%.
