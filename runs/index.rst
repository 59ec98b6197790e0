##################
Mainsheet-IDB runs
##################

Each run below has a record in this folder. Areas are standard-cell areas
without the 15,689 um2 of macros, after synthesis for r01 and r02 and after
legal placement (scan flops, port buffers and repair included) for r03 to
r06, and after global routing and its repair for r08 and r09; r07's databases were
not kept. Runs that stop before routing have no
overflow after routing or DRC count.

==========  ========  =================  ===========  ==========  ========  =============  ========  ==========  =========  ========
Run         Commit    Stage reached      WNS (ps)     TNS (ns)    Hold      GPL overflow   DRC       Area (um2)  Peak (GB)  Wall
==========  ========  =================  ===========  ==========  ========  =============  ========  ==========  =========  ========
r01         055b012   Synthesis          not timed    not timed   no tree   not run        not run   21,704      n/r        n/r
r02         b499e6a   Global placement   not timed    not timed   no tree   0.213          not run   18,804      n/r        n/r
r03         7d8be50   Legal placement    -709.8       -855.4      no tree   0.0997         not run   22,608      n/r        n/r
r04         a5e2e59   Legal placement    -501.7       -560.2      no tree   0.211          not run   22,717      n/r        n/r
r05         118cf9b   Legal placement    -336.0       -20.1       no tree   0.099          not run   23,910      n/r        n/r
r06         2740a95   Legal placement    +2.1         0.0         no tree   0.099          not run   24,001      n/r        n/r
r07         bab13e8   Global route       -305.0       -9.88       -125.9    0.099          not run   not kept    n/r        n/r
r08         5de7d7b   Global route       -236.1       -7.74       -64.1     0.0995         not run   28,736      n/r        n/r
r09         bc9ad25   Route, 2 iter.     -171.6       -0.90       -7.7      0.0995         15,569    28,725      47.8       2 h 30
r10         a27de40   Post-route repair  -2.1         -0.002      +5.6      0.0995         not run   28,929      79.0       stopped
r11         6bf59f2   Bench, mutants     not timed    not timed   no tree   not run        not run   not run     n/r        n/r
r12         5730b6b   Drop check         not timed    not timed   no tree   r09's          not run   r09's       2.9        5 min
r13         e741f0d   Clock tree         0.0          0.0         +12.1     r09's          not run   25,574      3.0        7 min
r14         e257798   Views of r09       r09's        r09's       r09's     r09's          r09's     r09's       3.5        75 min
r15         3c39ba4   Route, stalled     -90.4        not kept    +10.0     not kept       96        25,228      35.2       4 h 26
r16         23ff78e   Clock tree trials  not timed    not timed   not run   r15's          not run   r15's       n/r        n/r
r17         737444d   Clock tree trials  not timed    not timed   not run   r15's          not run   r15's       n/r        n/r
r18         29ab320   Route, converged   -77.5        -0.215      +5.2      0.0983         0         25,241      30.2       1 h 20
r19         7217d15   Legal placement    +1.9         0.0         no tree   r18's          not run   23,504      1.9        12 min
r20         29ab320   Views of r18       r18's        r18's       r18's     r18's          r18's     r18's       4.2        24 min
r21         69f05a7   Route, 1 left      0.0          0.0         +10.2     0.0983         1         26,132      31.0       2 h 05
r22         61903fb   Small-design ECO   not timed    not timed   not run   not run        n/a       not run     1.0        2 min
r23         c9e3c04   ECO of r21, part   not timed    not timed   +5.2      r21's          955       r21's       32.1       stopped
r24         e38ff4d   GR, stopped        +25.1        0.0         +10.0     0.0982         not run   not run     6.0        stopped
r25         ea541bf   Global route       -184.6       -0.311      -163.9    0.0982         not run   not run     6.1        55 min
r27         4f9f658   Global route       -276.6       -0.590      -200.0    0.0982         not run   not run     6.0        49 min
r28         a4522c9   First route (4)    -87.4        -3.62       -10.0     0.0982         not run   not run     5.4        37 min
r29         1e5ca43   Global route       -12.5        -0.080      +7.3      0.0982         not run   not run     6.1        42 min
r31         1e5ca43*  Global route       -48.7        -0.158      +4.8      0.0982         not run   not run     6.2        71 min
r30         1e5ca43   Route, killed      -12.5        -0.080      +7.3      0.0982         1         not run     29.3       3 h 27
r32         07072a8   Sign-off           -160.1       -0.611      -8.1      0.0982         2         26,035      29.9       see rec.
r33         b8908f5   Route fix          not timed    not timed   not run   r30's          0         r32's       32.5       see rec.
r34         20fe9f8   Sign-off           -160.1       -0.612      -8.1      r30's          0         26,035      see rec.   see rec.
r35         3ad4b09   Repair rounds      -34.2        -0.040      -29.9     r30's          0         26,102      37.0       see rec.
r36         8cb1fe3   Shift round last   -34.2        -0.040      met       r30's          0         r35's       35.3       38.1 min
r37         10a5da2*  Sign-off, 4 chk.   -1.1         -0.002      -5.9      0.0985         3         26,660      36.7       see rec.
r38         5697d34*  Sign-off, part     +9.9         0.000       +0.8      0.0991         0         26,579      39.6       see rec.
r39         1b79109   Sign-off, slack    +8.7         0.000       +5.2      0.0991         0         n/r         37.1       see rec.
r26         7d0b006   Small-design ECO   not timed    not timed   not run   not run        0         not run     1.9        1 min
==========  ========  =================  ===========  ==========  ========  =============  ========  ==========  =========  ========

The WNS and TNS are core_clk setup at SS with placement parasitics and ideal
clocks, before any setup repair up to r05 and after the placement stage's
repair in r06 (-74.1 ps before it). From r07 on they are taken after the
last stage's repair, with propagated clocks and the stage's parasitics; Hold
is the worst hold slack over both corners, and GPL overflow is that of global
placement. r37 lays out commit 36f0c57's RTL with the flow of commit 10a5da2 (the
star: the stages to the route-fix ran under commit 36f0c57's flow); its
WNS, TNS and hold are sign-off's on the final database (func setup at
SS, shift hold at FF), its DRC count is the router's on the final
database (three spacings against the ingress state RAM), and its area is
the final standard-cell area that the hold-buffer check reads. r38 lays
out commit 1df34e7's RTL with the flow of commit 5697d34 (the star: the
stages to the shift round ran under commit 1df34e7's flow, whose scripts
for them are the same); its WNS, TNS and hold are sign-off's on the final
database (func setup at SS, shift hold at FF), its DRC count the router's
on the final database, and its area the final standard-cell area.
r09's DRC count is the router's after its second iteration,
with WNS, TNS and hold still those of global routing. r10's figures are
those of its functional repair round on r09's routed database, extracted,
with the edited nets not yet routed, so they bound what a route of the
edits would give; its area is r09's with the 204 um2 that the repair
rounds added, and its route of the edits did not fit the machine. Peak and Wall give the peak resident memory and the wall time of the run's
largest stage, detailed routing from r09 on, as the router's DRT-0267 lines
or the stage's timing line report them; n/r marks runs whose figures were not
recorded. r09's route held 23 GB of swap at its peak, and r10's route of the
edits held 46 GB resident and 33 GB swapped when it was stopped. r11 ran the bench, coverage and mutants at tracker depth 16 (all line-rate
runs 256 Gb/s). r12 checked the new power grid's static drop on a copy of
r09's placed cells (1.34% on VDD, 1.18% on VSS), and r13 built the new clock
structure on a copy of r09's placement; both took r09's netlist. r16 broke the insertion delay of r15's tree down by
level and tried two trunk fanouts, neither better, so the flow kept r13's
tree. r14 adds the hand-off views and their acceptance at a test top, tried on
r09's final database without a new layout. r15 is the first full flow from an empty build folder at tracker
depth 16 (commit 3c39ba4 with e741f0d's tree script): WNS and hold are
those of global routing, and its route stalled at 96 to 150 violations
after iteration 35 of 64. r17 tried a third tree structure, which cut
insertion but raised core skew, so the flow kept r13's tree again. r18 is the full flow from an empty build folder with the trunk rule on
M6 and M7 only: its route converged to 0 violations in 8 iterations, and
its WNS, TNS and hold are those of its own extraction of the routed
database, before the post-route repair, whose route of the edits failed.
r19 orders the scan chains by pin position on a copy of r18's global
placement and runs the placement stage on it at two threads. r21 is the
full flow of the new shift-mode repair round and scan order from an empty
build folder on a new machine: WNS, TNS and hold are those of its global
route after repair, its route kept one violation at a clock port, and its
area is the hold-buffer check's standard-cell area of the final database.
r22 reproduced r18's failed route of the post-route edits on the flow
scripts' small example design, found the cause and tried the procedures
that replace it. r23 runs the restructured post-route repair on a copy of
r21's routed database; its hold figure is the shift round's on the
extracted database with the edits not yet routed, and its DRC count and
peak are the router's at 30% of its first iteration, where it was stopped. r24 is the flow from an empty build folder with clock ports kept clear of
other pins and a slew pass with mid-net buffers at the global route: its
WNS and hold are the global route's after setup and hold repair in the
first of two attempts, both stopped in the stage's reroutes. r26 routes
four buffers on the flow scripts' gcd example with the guides of routed
nets cleared, all or far from the edits; its DRC count is the router's
with the neighbours' guides kept, its peak that of the case without
them. r25 runs the global route stage with a second slew pass after
hold repair on r24's shift-mode database; its figures are the stage's own
after its last reroute, and r27 the same stage without that second pass. r28 routes r24's shift-mode database once in each of four settings;
its figures are those of the kept case D, before any repair. r29 runs
the global route stage of commit 1e5ca43 alone on the same database. r31 (1e5ca43*, a copy
of its stage script with a second slew pass and full route after hold
repair) ran the same way at 4 threads. r30 is the full flow of commit 1e5ca43 from an
empty build folder; its WNS, TNS and hold are its global route's after
repair, and its DRC count the router's at iteration 53, where the kernel stopped
it for memory when a CI run was started beside it. r32 resumes r30's build folder at the detailed
route (20 iterations), tries the route-fix stage, and runs the finish, own checks,
views and sign-off; its WNS, TNS and hold are sign-off's (func setup at SS, shift hold at FF),
its DRC count the router's, its peak the route's, and its wall times are in its record.
r33 runs the sign-off checks that had not reported on r32 and the
route-fix stage on r32's routed database in three attempts; its DRC count
and peak are the route-fix router's (the third attempt's count, the first
attempt's peak). r34 restores the ilkn_clk port net that r33's router cut
short, finishes, and runs the full sign-off; its WNS, TNS and hold are
sign-off's (func setup at SS, shift hold at FF), its DRC count r33's
router's, and its area r32's (one cell moved). r35 routes the post-route repair rounds (shift, then two functional
rounds) on r34's route-fix database, its scripts changing between rounds
(record); its WNS, TNS and hold are sign-off's (--only), its DRC count the
last round's router's, its peak the highest round's. r36 routes the
shift round once more, last, on r35's final database; its figures are
sign-off's (--only) and its round's. r20 builds the hand-off views and their acceptance on r18's final
database. r02 was placed only to check the clock gates. Its global placement,
like the first one of the r01 netlist and the one of r04, diverged and
reverted to the snapshot of least wire length, at an overflow of 0.211 to
0.213. The cause has not been traced; r03 converged at 0.0997.
