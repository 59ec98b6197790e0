#####################################################################
Run r31: a second slew pass at the global route, with full reroutes
#####################################################################

Run r29 ended its global route stage with 91 lines over the 320 ps slew
limit in the probe's report of the global route's parasitics, the worst
_205104_/Y at 728.2 ps, most of them inputs of long-wire buffers.
repair_design judged them on its own estimate of the wires it buffered,
and the routes that came after differ. Run r25 had tried a second
repair_design after hold repair, but with an incremental reroute, which
detoured clock leaves (run r28). This run repeats that pass on top of
commit 1e5ca43's stage, with the full reroute after it: after hold repair
and its route, repair_design at the same 20% margins, legalisation and a
full route again. It ran on a copy of the stage script, alone on run
r24's shift-mode database at 4 threads, beside run r30.

Results
=======

The end of each stage, on its own global route parasitics:

==================  ===========  ============  ===========  ===========  ==============
Run                 Setup (ps)   TNS (ns)      Hold (ps)    Worst slew   Lines over
==================  ===========  ============  ===========  ===========  ==============
r29 (1e5ca43)       -12.45       -0.080        +7.27        728.2 ps     91
r31 (second pass)   -48.66       -0.158        +4.77        526.9 ps     69
==================  ===========  ============  ===========  ===========  ==============

The second pass found 189 slew violations, resized 36 cells and inserted
264 buffers in 173 nets; the route after it was 1,955,682 um (1,957,614
before). The lines over the limit are those of the probe's slew report and
include the setup endpoints that it lists (3 in r29, 9 below zero in
r31). The worst setup path is again the feedthrough input, ft_in[260]
into u_feedthrough.stage1[260], at -48.7 ps, where the full route after
the pass lengthened the input net behind its shift-mode delay cells. The
stage took 71.3 min at 4 threads with a 6.15 GB peak.

Each full route moves other nets, so a pass fixes about a hundred slew
pins and the next route makes most of them again elsewhere. The pass is
not taken into the flow; the post-route repair, which works on the routed
and extracted wires, stays the place for the last slew pins.
