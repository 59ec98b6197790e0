# Mainsheet-IDB

Mainsheet-IDB is a 64-channel Interlaken-to-host DMA bridge. It takes 512-bit
words from an Interlaken receive MAC, writes each packet into the host buffer
that a 16-byte descriptor names, and reports every finished packet with a
16-byte completion, all over one AXI4 master port. Each channel shows XON or
XOFF to the Interlaken transmit MAC on a programmable 64-slot calendar, and a
576-bit transmit stream crosses the block through two register stages. The
block is one flat level, `mainsheet_idb`, in ASAP7 at a 1.0 GHz core clock
(SS, 0.63 V, 100 C) with 12 SRAM macros.

![Macros and units](runs/units.png)

The picture shows run r38's final database (the RTL of commit 1df34e7,
flow of commit 5697d34), drawn by
`make unit-picture`: each unit's cells in a colour of their own, the 12 RAM
macros as outlined boxes (the row along the south edge, the ring context
RAM at the north edge, the ingress state RAM at the west edge) and the
unit cell counts at the right (188,696 cells without fill and taps).
Synthesis flattens the hierarchy, so a cell whose name carries no unit
takes the unit that most of its neighbours on signal nets have
(flow/unit_map.py); 2,258 cells (ties, tree and port buffers) stay grey.

## Targets and results

The targets are the specification's. Figures come from the runs recorded in
`runs/` and from the sign-off command's checks on the commits named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Detailed-route memory and time | under 40 GB with no swap, converged in about 3 h | r38: the route stage reaches 0 violations after 8 iterations (59.9 min, 30.4 GB), the route-fix stage passes clean in 1.0 min, and the three repair rounds route to 0 violations; about 3 h 2 min in all after the global route (route, route-fix and the rounds with their repair; the second round's stopped attempt of 32.6 min not counted); no swap; r37 (mended RTL, state RAM at the corner): 1 M2 spacing against the ingress state RAM left after 20 iterations (70.0 min, 30.6 GB), 3 such spacings on its final database, about 4 h 55 min of routing | r38, 1df34e7 and 5697d34; r37, 36f0c57 and 10a5da2 |
| Post-route repair and route-fix routes | under 40 GB with no swap | r38: first functional round 16.5 min (stopped on DRT-1231) and 36.3 min / 39.6 GB to 0 violations; second 34.9 min / 36.1 GB; shift 33.7 min / 37.7 GB; threshold swaps 5.2 min / 4.7 GB; no swap; r37: 36.5 to 36.8 GB | r38, 1df34e7 and 5697d34; r37, 10a5da2 |
| core_clk setup at SS | 1.0 GHz; at placement WNS no worse than -50 ps | +1.79 ps at legal placement (r38); +9.9 ps routed in sign-off (r38) | r38, 1df34e7 and 5697d34 |
| ilkn_clk setup at SS | 500 MHz; at placement WNS no worse than -100 ps | +223.41 ps at legal placement (r38); +176.1 ps routed in sign-off (r38) | r38, 1df34e7 and 5697d34 |
| Setup and hold after global route | no violation in any mode or corner | +13.10 ps setup and +1.06 ps hold after its repair (r38) | r38, 1df34e7 |
| Setup and hold after routing | no violation in any mode or corner | sign-off (`--only slack,electrical`) on r39: every setup and hold item met in both modes at every corner (func SS core_clk setup +8.67 ps, hold +14.28 ps; func FF hold +7.22 ps; shift FF hold +5.18 ps from ilkn_rx_chan[5]); `make signoff` from a clean checkout of bce24b8, without the shift round's port pads against the mean, had read -1.94 ps of shift FF hold | r39, 1b79109; clean checkout, bce24b8 |
| Slew and capacitance after routing | 320 ps slew, Liberty capacitance, in every mode and corner | sign-off on r39: no pin over either limit in any mode or corner (worst slew 312.8 ps at SS, u_cell_clone_338/SE; worst load 15.95 fF against 23.04); r38 had 10 slew pins on one net (812.4 ps), which r39's grouped slew mend does not leave | r39, 1b79109; r38, 5697d34 |
| Interlaken throughput | at least 256 Gb/s | 256.00 Gb/s in bench runs workload (256 to 1,024 B, aligned, 128 ns of write-response latency), workload_small (65 to 256 B at random offsets, count 1, 64 ns) and unaligned (1 to 2 KB at offset 16, 128 ns) at tracker depth 16; below line rate: 256-byte packets at random offsets 253.1 to 256.0 Gb/s, LINE_THRESHOLD 7 with buffers at any offset 247.4 to 249.3 Gb/s with a far end of F = 0 and 252.5 to 253.9 Gb/s with F = 1 (bench run rate, cases small and long_t7, seeds 1 to 3, depths 16 and 48) | bench, bc9a352; rate, 136b046 (small) and fc45dd9 (long_t7) |
| Clock uncertainty, setup/hold | core 30/8, ilkn 50/8, core-ilkn 40/10, apb and scan 300/10 ps | set as specified | constraints, 64ccf3c |
| Port budgets, max/min | Interlaken 800/40, AXI 450/30, feedthrough 550/30 ps, APB 4/0 ns | set from the mean clock arrival | constraints, 64ccf3c |
| Skew, insertion delay | 80 ps, 350 ps | routed, extracted, SS, on r38: func core 86.7 and 394.3 ps, ilkn 47.7 and 372.6, apb 39.2 and 374.5; shift core 90.1 and 432.0, ilkn 47.4 and 416.2, apb 36.3 and 430.9: core_clk skew over 80 ps and insertion over 350 ps in every domain and mode; r37's two long ilkn leaves are gone | own check, r38, 5697d34 |
| core and ilkn mean insertion | within 50 ps (15 planned) | -10.1 ps func and -20.7 ps shift routed at SS, core_clk port registers within 39.3 ps of the mean (limit 50), ilkn_clk port registers within 28.3 ps (limit 100); clock-pin slew at TT 54.7 ps worst (core_clk), ilkn_clk 48.8, apb_clk 36.5, none over 60 (r38) | own check, r38, 5697d34 |
| Hold buffers | under 10% of standard-cell area, by class | 7.99% routed in r38 (scan 6.69%, other 0.98%, crossing 0.17%, port 0.15%, macro 0.00%); 8.16% in r37 | own check, r38, 5697d34; r37, 10a5da2 |
| SLVT cells | at most 32% | 9.50% routed in r38 (15 threshold swaps included); 9.82% in r37 | own check, r38, 5697d34; r37, 10a5da2 |
| Starting utilization | 52% | 52% at floorplan, 59.05% routed in r38 (limit 70%) | own check, r38, 5697d34 |
| Scan chains | 24, lengths within 5%, lockup latches | 24 chains of 1,295 or 1,296 flops, 6 lockup latches, and the shift simulation of the final netlist passes with 0 mismatches on every chain (r38) | own check, r38, 5697d34 |
| Static IR drop | 2% per rail | sign-off 1.43% on VDD and 1.09% on VSS at the workload's power (116.72 mW at TT), r38; 1.21% and 1.27% on r34 | sign-off ir, r38, 5697d34; r34, 20fe9f8 |
| Standard cells | about 49,000 (estimate) | 151,568 synthesized and 160,249 at legal placement (r38, 1df34e7); 188,696 without fill and taps in the final database; the specification's section 9.8 gives the count by unit and kind | r38, 1df34e7 |
| Outline | 1.4 to 1, from 52% at the first synthesis | core 317.142 x 226.53 um, die 321.462 x 230.85 um (74,210 um2) | first synthesis, r01 |

The function checks (`signoff run --only function,logic,project`) pass on
commit 3f9a1e5 where they need no routed database: all twelve bench runs,
99.6% of lines and 99.2% of branches covered, and 26 of 30 mutants over all
modules and 20 of 20 in control logic caught. On commit dcf9b87 (run r24)
`signoff run --only bench,coverage,mutants` passed again: 18 bench items
(256 Gb/s on the line-rate runs, 81.79 Gb/s short), coverage, and 27 of
30 mutants over all modules and 20 of 20 in control logic. On commit
36f0c57, with the four mends of the RTL freeze section below, `signoff run
--only lock,design,bench,coverage,mutants` passes: 18 bench items
(bench_min_rx_gbps 256.00 over the line-rate runs, 87.68 Gb/s short),
99.6% of lines and 99.4% of branches, and 27 of 30 mutants over all
modules and 20 of 20 in control logic caught. On commit 1df34e7, with the
tracker's round-robin retire, the same checks pass again (18 bench items,
87.68 Gb/s short, 99.65% of lines, 99.40% of branches, 27 of 30 and 20 of
20 mutants caught); the three survivors of that draw are those of the
table below. On commit a9d2433, with the two mended checks of run
reset_core, they pass again with the same figures.

## Status

The block is **not signed off**. Run r38 lays out the RTL of commit
1df34e7, with the five mends of the RTL freeze section, from an empty
build folder under the flow of commit 5697d34 (record in `runs/`): global
route with no overflow, the route with no violation after 8 iterations
(59.9 min, 30.4 GB), the route-fix stage clean in one attempt, the two
functional repair rounds and the shift round each routed to no
violation (39.6, 36.1 and 37.7 GB at most), the threshold swaps, finish
and GDS. Sign-off ran on its final database in three parts: every check
but routing, coverage and mutants (`--only`, 6 cores, under commit
5697d34), the routing check alone (4 cores), and lock, design, bench,
coverage and mutants on the bench of commit a9d2433:

| Checks | Result | Figure |
|---|---|---|
| lock, design, size, structure, placement, equiv, grid, crossings, bench, lvs, rtl, power, drc, parasitics, corners, ir | PASS | every item |
| slack | PASS | every setup and hold item met in both modes at every corner; its pending row, with nothing left under it, is removed |
| electrical | OPEN | 10 slew pins on one net (812.4 ps at SS) |
| gatesim | FAIL, then PASS | reset_core on both netlists from every start with the bench of commit 5697d34; 24 of 24 items with the mended bench of commit e5c5239 (`--only gatesim`, 34 min) |
| clocks, sdc, constrained, exceptions, macros, goals | PASS | every item (clocks 16 of 16) |
| routing | PASS | 0 rule violations, 0 of 192,537 signal nets open, 0 shorts (21.7 min, 11.5 GB) |
| lock, design, bench, coverage, mutants on commit a9d2433 | PASS | 18 bench items, 99.65% of lines, 99.40% of branches, 27 of 30 and 20 of 20 mutants (29.5 min) |
| record | FAIL | 11 of 17: runs/signoff.csv still holds an older run's figures (short 73.34 Gb/s, power 132.12 mW, setup -199.5 ps); renewing it takes a `--record` run on r38, not done |

Run r39 (record in `runs/`) lays out the same RTL from an empty build
folder with the flow of commit 1b79109, whose shift round pads the paths
from input ports to 10 ps beyond the reference register's lateness
(28.31 ps) and whose threshold swaps yield to shift hold. `signoff run
--only slack,electrical` on its final database met every setup, hold,
slew and capacitance item in both modes at every corner: func SS setup
+8.67 ps, func FF hold +7.22 ps, shift FF hold +5.18 ps (ilkn_rx_chan[5]
into u_ingress.lookup_chan[5]); the pending rows for shift-mode hold at
FF and for slew, with nothing left under them, are removed. The other
checks, the project's own checks and the views have not run on r39;
the figures below and in the table above are r38's.

The worst slacks at SS in func mode are +9.9 ps of core_clk setup, +176.1
ps of ilkn_clk setup and +16.8 ps of core_clk hold; at FF, +7.2 ps of
core_clk hold in func mode and +0.8 ps of scan_clk hold in shift mode.
Static IR drop is 1.43% on VDD and 1.09% on VSS at 116.72 mW (TT, the
workload's activity). The verdict line was SIGNOFF FAIL, for gatesim,
the stale slack row and record. The ten
slew pins are the inputs of ten buffers that the shift round's slew
mend put on one long net, one for each load pin over the limit; the
mend now takes a net's load pins together (commit 2cc3a64, probed on
r38's second-round database, not routed), and r38 does not carry it.

The gate-level simulation check failed on run reset_core, on the
synthesized and the final netlist alike, because the netlists' timing
moves the bench's core reset pulses against the traffic. The same run
fails on the RTL at 7 of 40 traffic seeds. Both errors were the bench's:
it took the XON shown on the second ilkn_clk edge after a core reset
pulse, which the specification allows, as XON after the reset (commit
bd3230c), and it counted the cycles in which the host held the whole
completion pool unanswered into a write's gap from XOFF (commit e5c5239).
With both, reset_core passes at seeds 1 to 60, the other eleven runs at
three more seeds each, and `make bench`, and the gate-level check
passes on r38's netlists with them.

The views and their acceptance pass on r38, and so do the
project's own checks but the clock check, which fails on insertion over
350 ps in every domain and on core_clk skew of 86.7 ps (func) and 90.1 ps
(shift) at SS. Every miss stands in `signoff/pending` and under Open items
below.

## Release 1.0

There is no release candidate that a single `make signoff` from an empty
build folder has built. Run r38 is the newest database and the best
routed one: every timing item met, with the misses of the Status section.
Run r34 (RTL before the mends) is the last database on which every
check but routing ran in one sign-off run. `signoff run
signoff/mainsheet_idb.toml --release` was not run: with rows open in
`signoff/pending` its release bars fail by their definition.

Stage wall times and peaks of run r38 (12 threads, route and repair
routes at 14; no stage used swap): synthesis 4.6 min / 1.2 GB, floorplan
25 s, power grid 3.2 min / 2.7 GB, scan and global placement 1.7 min,
stitching 37 s, detail placement 10.4 min / 1.9 GB, clock trees 6.4 min /
3.2 GB, shift-mode repair 4.9 min / 3.1 GB, global route 42.8 min / 6.1
GB, detailed route 59.9 min / 30.4 GB, route fix 1.0 min, repair rounds
with their extraction, clearance list, patches and restore: first
functional 56.4 min / 39.6 GB (two attempts), second functional 38.5 min
/ 36.1 GB, shift 37.3 min / 37.7 GB; threshold swaps 7.4 min / 4.7 GB;
finish, GDS and pictures 1.3 min. That is about 4 h 37 min from an empty
build folder to the final database. Sign-off at 6 cores took 2 h 51 min
without the routing, coverage and mutant checks (39.4 GB at its peak),
so `make signoff` would take about 8.5 h, over the 7-hour target; it has
not been timed in one piece.

![Routed layout](runs/route.png)

The routed picture is drawn by the flow's picture script from run r39's GDS
(the threshold swaps' database after finish), with the top cell's routing and
power grid only: the RAM row along the south edge, the ring context RAM
at the north edge, and the M8 and M9 mesh over the whole core.

## Open items

- Shift-mode hold at FF from input ports, met on r39 at +5.18 ps in
  sign-off: sign-off reads the worst port path 21.1 ps below the flow's
  own report of it (+26.31 ps against the reference register that the SDC
  picks before the parasitics are read); the register's lateness at FF
  (14.17 ps) accounts for most of that, and the remaining 7 ps were not
  traced, so the round's 10 ps beyond the lateness leaves about 5 ps at
  sign-off. The functional stages read their SDC before their parasitics
  too; there the reference registers lie 5.9 ps (core_clk) and 6.3 ps
  (ilkn_clk) before their means at SS on the route database of commit
  9677771, so the flow reads the ports' setup better than against the mean
  by that much; the threshold swaps' margin for port paths is 15 ps, and
  the functional rounds are unchanged. r39's second functional round and
  shift round each lost 36 min to a first routing attempt stopped on
  DRT-1231, and `make signoff` from an
  empty folder has not run on this machine in one piece.
- Routing rules (closed on r35: sign-off routing, 0 rule violations):
  of the markers in sign-off's routing strips on r34, only six stood at
  every tile size: three M6 spacings of signal wires 64
  nm from the clock trunk rule's 96 nm wire, where the LEF's table asks
  72 nm, and three Rect Only markers where the ilkn_clk port's 32 nm M6
  pin meets its 96 nm wire (run r35's record). The router spaces other
  nets from a rule's segment by the rule's spacing alone, so the repair
  rounds show it the rule's wide segments as patches and route the
  nets beside them again, and put port nets on the default rule. The
  cause itself is in flow/clock_tree.tcl, which is unchanged: a trunk
  rule whose spacing meets the table, and port nets off the rule.
- Route: the route stage leaves two M3 spacing violations at grid via
  stacks beside about a hundred inverters next to the feedthrough's
  output registers in the north-west (r32), which the route-fix stage
  clears (r33). Every router that routes a routed database's edits has
  also cut untouched wires short (ilkn_clk's M6 segment in r33 and again
  in r35's shift round; five patch rectangles in r35), which the restore
  step gives back; why the router finds no access point on
  u_ingress.align_data[114]/SE in a route of edits (DRT-1231) is not
  known, and the stage works round it by a further attempt. Keeping pins
  off the via stacks' pads before the route, or fewer stacked vias
  (design review R22), is not tried.
- Ingress state RAM edge: on r37, with the RAM at the core corner, every
  violation that the router left was a spacing of a signal wire against
  the RAM's own shapes (0.017 um where 0.018 is needed) on the first track
  beside it. Run r38 places the RAM 96 nm in from the corner so that its
  edges sit between tracks, and its route, route-fix stage and three
  repair rounds leave no violation there or elsewhere. r37's two long
  ilkn_clk leaf nets (167 and 157 um of wire) do not recur on r38; their
  cause in the route was not traced.
- Post-route repair: the rounds time their own new nets on the placement
  estimate, and one net (wire23032, a BUFx16f 60 to 160 um from its
  loads) came back over the slew limit after every round's route on r38
  (741.9 to 772.1 ps before each round). The shift round's slew mend put
  a buffer before each of its ten load pins on the same net, which left
  the ten buffers' inputs at 812.4 ps in sign-off. The mend now takes a
  net's load pins together (commit 2cc3a64); it is probed on the
  placement estimate only, and no routed run carries it yet. The router
  also rerouted a clock trunk net's M7 segment under its do-not-touch
  mark in each r37 round; the strip step keeps such a wire (commit
  01fcbad). That step's stop on a patch left on such a wire has not been
  seen to fail on a bad input. route_attempts.sh's carried pin list
  served once in a real rerun (r38's second round released its stopped
  pin at once), and has no test case.
- Time: run r38's stages took about 4 h 37 min from an empty build
  folder to the final database (75 min to the global route, 60 min of
  route, 1 min of route-fix, 56, 39 and 37 min of repair rounds, 7 min of
  threshold swaps, 1 min of finish, GDS and pictures; the second round's
  stopped attempt and the swaps' first attempt not counted), so `make
  signoff` with the full sign-off run (2 h 51 min at 6 cores on r38
  without routing, coverage and mutants) would take about 8.5 h, over
  the 7-hour target; it has not been timed in one piece. Run r37 took
  about 6 h 35 min, most of it in a route of 20 iterations and a
  route-fix stage of four attempts.
- Clock trees: three structures were tried (runs r13, r16, r17), and none
  meets 350 ps of insertion. The flow keeps r13's tree by location. Its
  insertion goes to 143 ps of port branch and clock mux and five buffer
  stages (design review R16, R17). Routed in r32 every skew is within 80
  ps (core_clk 77.2 ps func, 78.0 ps shift at SS) and insertion is 381 to
  434 ps; the tree still needs about 22,000 delay cells on scan inputs
  (6.62% of cell area).
- Clock trunk: three wide from commit eed5a86; sign-off drc on r32's and r34's
  drawn windows finds nothing beyond a stock block's rules.
- Shift mode: the timer passes no rising edge through a clock gate whose
  test enable is held at 1, and shift mode checks hold at the functional
  data inputs (design review R19, R20); the flow frees scan_en for its own
  shift timing, sign-off holds it.
- Static IR drop: sign-off passes at 1.43% on VDD and 1.09% on VSS
  (r38); design review R21 (first VDD rail over the RAM row tapped every
  43.2 um) and R22 (via stacks cutting a third of M4's tracks every 10.8
  um) are not acted on.
- The sign-off rtl check passes on r38, with the plan queue and the
  step's merged sign copies listed as retimed.
- The sign-off run holds up to 43.5 GB at 6 cores (its own process 34.8
  GB during the timing audit, three Yosys proofs 28 GB early on; run r34),
  and the kernel stopped a first run at 8 cores beside a probe, so nothing
  else of size may run beside it on a 48 GB machine.
- The cell count is about three times the planned 49,000 (147,719
  synthesized at depth 16, 134,813 without buffers and ties); the
  specification's section 9.8 gives its cause, and the locked cell ceiling
  of 98,000 still rests on the first estimate.
- Known bench weaknesses: inputs that the bench drives on the clock edge
  meet the DUT's clock through the clock mux in the same time step, and
  3 of the 30 mutants over all modules survive (the check's bar of 85% is
  met). They are listed below. The twelve runs use one traffic seed;
  reset_core failed at 7 of 40 other seeds on two faults of its own
  checks, which the gate-level check found on r38 and commits bd3230c and
  e5c5239 mend. Other seeds are swept by hand (reset_core at 1 to 60, the
  other runs at three seeds each, on commit e5c5239), not in CI.

- Weaknesses of the mended RTL's tests: a core reset pulse that cuts an
  APB access now reaches the core's refusal, and the bench checks that the
  access is not applied, but the refusal's response values never reach
  the ports, because the APB side has ended the access with PSLVERR
  before they could cross, so a fault that answers without error there
  goes unseen. A stray completion response whose channel has its own
  completion write outstanding cannot be told from the real one, frees
  that entry, and the real response is then counted as unknown (the AXI
  IDs are the same). The flush bound of 1,000 core cycles in the
  interface specification, section 3.3, is derived from the issue order
  and measured at 636 cycles under one load, not proved. The tracker's
  turnaround K of about 12 cycles in the specification, section 8.5, is
  read from the RTL, not measured. The bound of 2,000 core cycles for a
  write due on its count is measured at 274 cycles (depth 16) and 368
  (depth 48) under the short run's one-word phase, not proved; the
  tracker's retire pointer runs one pick behind the last retire.
- Arbiters under sustained load: the tracker's retire select was the only
  one found to pick by position without a bound. The ring manager issues
  completions, then fetches, then register accesses, with patience only
  for timer flushes; a register access waited 8 to 17 core cycles under
  one-word load, bounded by the packet rate, and was left as it is.

### Surviving mutants

Three mutants of the sign-off draw survive the bench (`signoff run
--only lock,design,bench,coverage,mutants` on commit 1df34e7, 27 of 30
caught and 20 of 20 in control logic). The draw follows the RTL, so it
changed with the tracker's mend: mutants 11 and 28 are the earlier draw's
11 and 25, and 19 is new in it, while the earlier survivor 31 (the lane
mask's reset row) was not drawn. No test was added for them, since each
difference lies outside what the specification requires, and each stays
a listed miss.
The table gives the change and the reason. Mutant 20 (`rotate_mask[41]`
computed as `40 > pick_chan`) survived on commit 3f9a1e5 and is now caught
by the service-order check of run workload, which tests the write
engine's channel order as the interface document states it.

| Mutant | Change | Why no port-level test catches it |
|---|---|---|
| 11 | SE of the ingress capture clock gate stuck at 1 | The capture register then loads on every core edge. With the edge-aligned 2:1 clocks, the only extra load before the aligner reads a word falls on the ilkn edge where rx_data changes and reloads the same word; other extra loads are never read. |
| 19 | Bit 0 of FLUSH_PATIENCE inverted (3 becomes 2) in the ring manager | A waiting timer flush goes ahead after two other ring context operations instead of three. That only moves a flush one operation earlier, inside the bound of the interface specification, section 3.3, and no order among ring context operations is specified. |
| 28 | `remaining_after[c] > 4` stuck at 1 | Only the clear of a count that the next issued read overwrites is lost; a difference needs an R beat the block never asked for, which the AXI interface does not define. |

## RTL freeze

The RTL is frozen at commit 3b6d6eb. Later RTL changes need a reason from a
report, a review or a failing test. Two have been made: TRACKER_DEPTH's
default is 16 (commit 30fec7b), the near end of the accepted range, since
the block is three times the estimated size, and `u_desc_prefetch.busy`
is a packed vector (commit fbab40d), so that its flops keep their
channel's index in the netlist, which the sign-off rtl check pairs by name. Runs r05 to r07 were built from the RTL
of commit 118cf9b; the frozen RTL adds only the `idb_apb_regs` fix that
refuses APB accesses cut by a core reset pulse shorter than one APB cycle,
which the bench found. Runs r08 and r09 are built from the frozen RTL.

Four defects found at the ports were mended after run r36, each with a
bench test that fails on the RTL before it: the write engine claims a
tracker entry when it loads a burst and no longer limits the bursts
between load and AW handshake (commit bc9a352, run workload_small), timer
flushes are served in turn and after at most three other ring context
operations (e735eab, run mixed), completion responses are matched by
channel and a stray one is counted at once (06ef87d, run reset_core), and
the APB response stays stable while an acknowledge may be in flight after
a short core reset (6c8da11 and 31d5f85, run reset_core). Every database
up to run r36 is of the RTL before them; run r37 lays out the mended RTL.
A fifth mend followed: the write tracker retires its ready entries round
robin from the entry after the last retired, where it took the lowest
table position and let a high entry wait for as long as the load lasted
(commit 0947d37, run short, whose second phase fails on the RTL before it
with a record written 3,377 core cycles after its last response at
TRACKER_DEPTH 16 and more than 6,800 at 48, against the bound of 2,000).
Run r38 lays out the RTL with all five.

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every result), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`
set to its `flow` folder, with the ASAP7 platform), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and GNU make. `make model` also needs
Rumur, which `.ci/run` does not install because the models run outside CI.

## Use

The test command is `make ci`. It runs the sign-off checks of the lock, the
design description, the testbench, coverage and the mutants, and beside
them the flow from synthesis through global placement and scan stitching,
the scan chain check and the floorplan check on that database, the
early sign-off run on the stitched database, and the cases of the
route-fix and repair stages' readers of the router's report and log
(tests/cases/route_fix_report.sh). `.ci/run` installs what it
needs and calls it. A CI run alone from a clean clone at nice 10 passed
5 of 5 steps in 12.0 minutes at an 8.8 GB peak on commit d9f569e (run
r34's record); beside a route or a sign-off run the kernel stops its
mutant proofs for memory.

| Command           | Does                                                            |
|-------------------|-----------------------------------------------------------------|
| `make bench`      | Builds the testbench with Verilator and runs all twelve runs    |
| `make model`      | Runs the Murphi models                                          |
| `make place`      | Synthesis through scan stitching and legal placement            |
| `make route`      | The flow through detailed routing                               |
| `make route-fix`  | Clears the route's last violations, in attempts, and restores wires cut short (run r33) |
| `make eco`        | The two functional post-route repair rounds, each with the route of its edits |
| `make eco-shift`  | The shift-mode hold round after them                             |
| `make eco-vt`     | Threshold swaps in place for the setup and slew that the rounds left, with swapped cells on short shift-mode hold paths put back; the finish stage takes its database |
| `make gds`        | The whole flow to the final database and its GDS                |
| `make picture`    | The routed layout picture, drawn from the GDS                   |
| `make views`      | Builds the hand-off views, timing models and hold-buffer report from the final database (VIEWS_ODB, VIEWS_DIR) |
| `make accept`     | Times a test top on the abstract and flat at SS, TT and FF in both modes, and checks the LEF's pins against the GDS |
| `make own-checks` | The project's own target checks on the final database           |
| `make signoff`    | Everything from a clean checkout to GDS, the sign-off command and the own checks |
| `make ci`         | The CI checks                                                   |

Each flow stage saves its database under `build/flow` and is rerun only when
the content of its inputs changes. The flow runs at a fixed 12 threads, and
detailed routing at 14, since the placer's and the router's results move
with the thread count. In run r18 detailed routing converged in 79.5
minutes at a 30.2 GB peak with no swap, and every stage before it stayed
under 6 GB; from an empty build folder the flow reaches the route in 67
minutes. The router stops after `ROUTE_ITERATIONS` (default 20): run r30
came down to 2 violations by iteration 16 and kept 1 to iteration 53, in
stubborn-tile iterations of up to 16 minutes. `make route-fix` clears what
the route left (flow/route_fix.tcl): it reads the router's last report,
moves each cell whose pin stands beside a supply shape named in a
violation 8 sites away from it, takes the wires off the nets named in the
violations, and routes them again with every other net's wire and guide
kept, so that the router may move their neighbours too
(`ROUTE_FIX_ITERATIONS`, default 20). The router can stop in its first
iteration on a pin without an access point, on a net that the stage did
not touch (DRT-1231); flow/route_attempts.sh then runs the stage again
with that pin's net released as well, up to `ROUTE_FIX_ATTEMPTS` (default
4) times; the pins so found are kept for the next run of the stage on an
input database of the same content, which releases them at once. A
pin_access run on run r37's route database gave every pin a preferred
access point, so these pins are not found ahead of the router that way.
On run r32's routed database the first attempt stopped so;
with that pin's net released and only the named nets routed again, a
later attempt cleared both violations in 8 iterations (26.9 min, 32.0 GB;
run r33). A wire that the router only cut short while writing the database
back, with no shape added, then gets the route stage's wire back
(flow/restore_wires.py): run r33's router had dropped the M6 segment of
the ilkn_clk port net. The stage clears a made violation on the flow
scripts' gcd example (tests/cases/route_fix_gcd.sh), and the restore is
shown on the same example (tests/cases/restore_wires.sh).
`make route ROUTE_ITERATIONS=1` stops the router after its second
iteration (iterations 0 and 1, about 35 minutes), for a first look at a
routed database with open violations. The same value must then be given
to every later target, since it is part of the route stage's inputs.

Three post-route repair rounds follow the route-fix stage, each on the
routed database before it: `make eco` runs two functional rounds, which
repair slew, capacitance, setup and hold at both flow corners, the second
on what the first one's routes left, and `make eco-shift` then adds hold
buffers under the shift-mode constraints. A round times the database on
a SPEF that a session of its own extracts with the platform's rules, since
extraction rewrites the wires in the database and the router then misreads
untouched nets (run r22); it takes the placement estimate before the SPEF,
so that the nets it adds or splits are timed with wires
(tests/cases/eco_estimate.sh). It opens an incremental global route,
locks every cell that it did not add or reshape during legalisation, keeps
clock nets and the footprints of the cells on them, takes the wires off
each net whose pins changed or moved, and closes the global route and runs
the detailed router in the same session, whose iterations
(`ECO_ITERATIONS`, default 20) also work on the violations left, in
attempts as the route-fix stage does (`ECO_ATTEMPTS`, default 4). Before
each round, flow/rule_clearance.py lists the nets that run closer to the
clock trunk rule's 96 nm M6 and M7 wires than the LEF's 72 nm, and the port
nets under the rule, for the round to route again, and flow/rule_patches.py
adds the rule's wide segments to their wires as patches for the round's
route, since the router spaces other nets from a rule's segment by the
rule's spacing alone (run r35); after the route the wire restore runs and
those nets get their wires back. The shift round frees scan_en after the
shift constraints, since OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1 and would leave every gated register
untimed; sign-off holds scan_en at 1 and times them. After its hold
repair the shift round splits every net still over its slew limit (one
buffer for a net's load pins over the limit), with an input port taken as
the driver where no cell drives the net, and pads the
paths from input ports to 10 ps of hold plus the amount by which the port
budgets' reference register lies after the registers' mean arrival
(flow/eco_reference.tcl), with HB1xp67 delay cells, the smallest, since
the same cells lie on the ports' functional setup paths (ft_in and axi_*
inputs at 49.6 and 32.0 ps of setup at SS on the route database of
commit 9677771). The SDC's at_mean_arrival picks that register when the
SDC is read, which the post-route stages do before their parasitics, so
it is the register nearest the mean without wires, and the inputs' hold
reads better against it than against a reference on the mean: 18.31 ps at
SS and 14.18 ps at FF on that route database, with its SPEF. Shift mode is also
repaired before the global route, on the placement estimate (`make
cts-shift`). The order of the rounds (functional first) is commit
dd4ae81's; run r35 ran the shift round first, and run r37 ran this order
from the route-fix database.

The rounds time the nets that they add on the placement estimate, and
their routes come out longer (run r35: the second round saw +6.6 ps of
setup and its routes gave -34.2 ps). `make eco-vt` (flow/eco_vt.tcl)
therefore ends the repair on the final parasitics: it swaps the logic
cells on the worst path into each endpoint below 5 ps of functional setup
at the slow corner (15 ps for paths from input ports, which sign-off read 8
ps worse on run r37), and the drivers of pins over their slew limit, to
their SLVT twins in place. A twin has the same size and pin shapes
(checked at each swap), so no cell moves and no wire changes. Registers,
HB delay cells and drivers of SI pins stay, since the stage times the
functional mode only and shift-mode hold depends on them, and a swapped
cell on a functional hold path below zero goes back. A second session of
the stage (flow/eco_vt_shift.tcl) then times shift mode on the same
parasitics and puts back the first master of each swapped cell on a shift
hold path short of 5 ps against the mean (for paths from input ports,
5 ps plus the reference register's lateness), since the swaps speed up the
port paths that the shift round padded.

The finish stage takes the threshold swaps' database by default
(`POST_ROUTE_REPAIR=1`); `POST_ROUTE_REPAIR=0` finishes from the route-fix
stage's database, as runs r32 to r34 did. `make signoff ROUTE_ITERATIONS=1
POST_ROUTE_REPAIR=0` on commit a148211 rebuilds the recorded results of
run r09. On commit 29ab320, `make signoff` rebuilds run r18: the flow to
the converged route, the finish stage, GDS, pictures, the own checks and
the full sign-off run.

The sign-off command measures everything but these targets, which the
project's own scripts check: the hold-buffer share by class, the SLVT share,
skew and insertion delay by domain and mode with the core and ilkn means,
utilization, the scan chains (`make scan-check`), a scan shift simulation
through every chain of the final netlist (`make scan-sim`), and a four-state
Icarus simulation in which no control output is unknown after each reset
(`make reset-x`). Each was seen to fail on a bad input.

Flat timing across a hierarchy does not apply, because the block is hardened
as one flat level.

## Layout of the repository

| Folder          | Contents                                                         |
|-----------------|------------------------------------------------------------------|
| `rtl/`          | SystemVerilog, one module per file, top `mainsheet_idb`          |
| `macros/`       | Behavioural models of the three RAM macros                       |
| `tb/`, `model/` | Self-checking testbench, reference model, scan and reset benches |
| `formal/`       | Murphi models of the write-ordering protocol                     |
| `constraints/`  | SDC for the `func` and `shift` modes                             |
| `flow/`         | Synthesis settings and the Tcl stages of the physical flow       |
| `scripts/`      | The project's own checks                                         |
| `signoff/`      | Sign-off configuration, the specification's limits, open items   |
| `doc/`          | Specification, interface, design review, integration notes      |
| `runs/`         | Table of runs, run records, layout pictures                      |
