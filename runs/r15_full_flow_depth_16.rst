###########################################################
Run r15: full flow at tracker depth 16, and router memory
###########################################################

Run r15 is the first full flow from an empty build folder at tracker depth
16, with the power grid of run r12 and the clock stage of run r13 (commit
3c39ba4 with the tree script of e741f0d). It ran at the flow's 12 threads,
and the route stage at 14. Before it, three probes on run r09's
global-route database looked for where the router's memory goes.

Router memory
=============

In run r09 the router's first iteration held 22.8 GB at a tenth of the die
and 36.5 GB at a fifth, and peaked at 47.8 GB. The route of the repair's
edits in run r10 grew the same way although it had only 3,406 nets to
route, and 4 threads held as much as 14. A memory that tracks the share of
the die walked, and neither the thread count nor the count of nets to be
routed, is what the router's batching gives: the router cuts the die into
workers of 7 by 7 routing cells, runs them in a few large batches, and
keeps every worker of a batch, with its routing grid and the fixed shapes
in it, until the batch ends. This is inferred from the router's lines
below; its source was not read.

Two probes ruled out the memory allocator. With MALLOC_ARENA_MAX=2 the
router's pin access ran at a third of its speed (10,000 of 95,327 access
groups in 17 minutes) and was stopped. With jemalloc preloaded the first
iteration held 21.7 GB at a tenth, against 22.8 GB with the C library's
allocator, so fragmentation is not the cause. A third probe ran the first
iteration alone with workers of 14 routing cells (drt::detailed_route_step_drt
14 0 3 8 0 512 1.0 1 1, the router's other arguments as for its first
iteration): it held 15.3 GB at a tenth and 32.5 GB at four fifths, and took
57 minutes to get there, beside the flow's other runs at 12 threads,
against 55 for the whole iteration in r09. It was not taken up, because
run r15 below met the memory target without it.

The router's own lines for r09 and r15 show where r15's memory went down:

==================================  ===========  ===========
Router line                         r09          r15
==================================  ===========  ===========
Components                          201,326      180,528
Nets                                198,064      179,015
M1 shapes in region query           4,197,446    3,906,554
M3 shapes in region query           102,933      51,699
M5 shapes in region query           47,663       30,467
Guides                              2,008,598    1,799,651
Memory at a tenth of iteration 0    22.8 GB      13.2 GB
Memory at a fifth of iteration 0    36.5 GB      20.4 GB
Peak of iterations 0 and 1          47.8 GB      29.2 GB
Iteration 0                         55 min       17 min
Violations after iteration 0        79,933       67,695
Violations after iteration 1        15,569       11,725
==================================  ===========  ===========

The instance count fell by a tenth (tracker depth 16 and 1,897 clock cells
in place of 7,172), and the M3 shapes, which are the landing pads of the
M2-to-M5 via stacks, by half (M5 straps at 10.8 um in place of 5.4 um,
run r12). The memory per share of the die fell by 42%, more than the
instance count alone explains, so the grid's via stacks weigh in the
router's per-worker memory; how much each change gave was not separated.

Stages
======

Each stage's wall time and peak resident memory come from the flow's
logs/stages.time (commit 4414cc6). No stage used swap.

==================  ===========  ===========
Stage               Wall time    Peak (GB)
==================  ===========  ===========
Synthesis           5 min        1.1
Floorplan           16 s         1.1
Power grid          2.7 min      2.7
Scan insertion      12 s         0.7
Global placement    2.6 min      1.2
Scan stitching      37 s         0.7
Detail placement    10.6 min     1.9
Clock trees         5.2 min      3.1
Global route        38 min       5.9
Detailed route      4 h 26 min   35.2
Finish              25 s         1.3
==================  ===========  ===========

From an empty build folder the flow reached the detailed route in 65
minutes. The clock stage put 11,869 delay cells on scan inputs and 4,020
hold buffers; global routing ended without overflow at 1,924,652 um of
wire, with core_clk setup at -90.4 ps and hold at +10.0 ps after its
repair (flow estimate, SS and FF).

Route
=====

Pin access took 8.2 minutes. The router's first iterations converged
quickly and then stalled:

==========  ==========  ==========
Iteration   Violations  Time (min)
==========  ==========  ==========
0           67,695      17.4
1           11,725      17.7
2           8,686       15.5
3           902         8.5
10          351         2.6
30          200         1.9
53          115         3.9
==========  ==========  ==========

From about iteration 35 on, 110 to 210 violations stay. The router's
report after iteration 50 gives 144, of which 126 are Rect Only on M5 (93)
and M4 (33), and their nets are the clock trunk, root and port nets
(clock_trunk_core_2_13_net alone has 24, scan_clk 18). These nets carry
the clock tree's non-default rule of twice the width and spacing on M4 to
M7, and ASAP7's M4 and M5 take rectangles only, so every bend or via
landing of a double-width wire there makes a shape the rule forbids.
The fix is a rule that widens the trunk on M6 and M7 only, with the
trunk kept to those layers; it was not run here. The route stage ended
after its 64 iterations with 96 violations (Rect Only 84 on M5 and 6 on
M4, metal spacing 6), no antenna violation and a design area of
40,917 um2 (57%), so run r15 has no converged route, and no sign-off
figure of it is recorded here. The stage's wall time of 4 h 26 min
includes a router probe and a CI run beside it for part of the time, and
its peak of 35.2 GB (34.4 GB by the router's own line) came in the late
iterations, under the 40 GB target. The finish stage (POST_ROUTE_REPAIR=0), the GDS
and the routed picture followed in about two minutes; the sign-off command
was not run on them.
