# Mainsheet-IDB

Mainsheet-IDB is a 64-channel Interlaken-to-host DMA bridge. It takes 512-bit
words from an Interlaken receive MAC, writes each packet into the host buffer
that a 16-byte descriptor names, and reports every finished packet with a
16-byte completion, all over one AXI4 master port. Each channel shows XON or
XOFF to the Interlaken transmit MAC on a programmable 64-slot calendar, and a
576-bit transmit stream crosses the block through two register stages. The
block is one flat level, `mainsheet_idb`, in ASAP7 at a 1.0 GHz core clock
(SS, 0.63 V, 100 C) with 12 SRAM macros.

![Placed layout](runs/place.png)

The picture shows the legal placement of run r06: the RAM row along the south
edge, the ring context RAM at the north edge and the logic band above the
row.

The block is **not signed off**, and has not yet been routed in detail. Run
r08 takes the frozen RTL through clock trees and global routing without
overflow; its detailed routing needed more than the machine's 47 GB of
memory and was stopped. No GDS exists yet, so the full sign-off run and the
own checks on a routed database have not run. The misses found so far stand
in `signoff/pending` and under Open items below.

## RTL freeze

The RTL is frozen at commit 3b6d6eb. Later RTL changes need a reason from a
report, a review or a failing test. Runs r05 to r07 were built from the RTL
of commit 118cf9b; the frozen RTL adds only the `idb_apb_regs` fix that
refuses APB accesses cut by a core reset pulse shorter than one APB cycle,
which the bench found. Run r08 is the first built from the frozen RTL.

## Targets and results

The targets are the specification's. Figures come from the runs recorded in
`runs/` and from the sign-off command's checks on the commits named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS | 1.0 GHz; at placement WNS no worse than -50 ps | +0.1 ps at legal placement (-263.5 ps before the placement stage's repair); -236.1 ps after global route and its repair (TNS -7.74 ns) | r08, 5de7d7b |
| ilkn_clk setup at SS | 500 MHz; at placement WNS no worse than -100 ps | +200.2 ps at legal placement | r08, 5de7d7b |
| Hold after global route | no violation in any mode or corner | -64.1 ps worst over both corners | r08, 5de7d7b |
| Setup and hold after routing | no violation in any mode or corner | not yet measured | r08 |
| Interlaken throughput | at least 256 Gb/s | 256.00 Gb/s (bench run workload) | sign-off bench, 5542984 |
| Clock uncertainty, setup/hold | core 30/8, ilkn 50/8, core-ilkn 40/10, apb and scan 300/10 ps | set as specified | constraints, 64ccf3c |
| Port budgets, max/min | Interlaken 800/40, AXI 450/30, feedthrough 550/30 ps, APB 4/0 ns | set from the mean clock arrival | constraints, 64ccf3c |
| Skew, insertion delay | 80 ps, 350 ps | shift mode after the tree: core 101.9 ps and 765.4 ps, ilkn 50.4 and 851.7, apb 37.8 and 528.3 | r08, 5de7d7b |
| core and ilkn mean insertion | within 50 ps (15 planned) | func 1.5 ps, shift 78.9 ps, after the tree | r08, 5de7d7b |
| Hold buffers | under 10% of standard-cell area, by class | 6.65% after the tree (scan 4.92%, other 1.48%, port 0.21%, crossing 0.01%) | r08, 5de7d7b |
| SLVT cells | at most 32% | 13.48% after the tree | r08, 5de7d7b |
| Starting utilization | 52% | 52% at floorplan, 61.56% after the tree (limit 70%) | r08, 5de7d7b |
| Scan chains | 24, lengths within 5%, lockup latches | 24 chains of 1,302 or 1,303 flops, 2 lockup latches | r08, 5de7d7b |
| Static IR drop | 2% per rail | not yet measured | r08 |
| Standard cells | about 49,000 (estimate) | 151,688 synthesized | r08, 3b6d6eb |
| Outline | 1.4 to 1, from 52% at the first synthesis | core 317.142 x 226.53 um, die 321.462 x 230.85 um (74,210 um2) | first synthesis, r01 |

The function checks (`signoff run --only lock,design,bench,coverage,mutants`)
pass on commit 5542984: all twelve bench runs, 99.6% of lines and 99.2% of
branches covered, and 26 of 30 mutants over all modules and 20 of 20 in
control logic caught.

## Open items

- Detailed routing: at 12 threads it passed 44 GB in its first iteration
  and was stopped (run r08). The route stage now runs at 6 threads and
  needs swap space on a 47 GB machine; fewer hold cells would cut its
  memory more.
- Routed GDS, the full sign-off run in both modes at every corner, power
  and static IR drop, the scan shift simulation on the final netlist and
  the own checks on the routed database: not run, since no routed database
  exists.
- Setup after global routing is -236.1 ps (TNS -7.74 ns) and hold -64.1 ps
  (r08). The worst paths run through chains of HB4xp67 hold cells that
  scan hold repair put on the driver side of nets shared with functional
  logic; the cure is padding at the scan input and a tree with less skew.
- Clock trees miss the 80 ps skew and 350 ps insertion limits in both
  modes, and the core and ilkn means are 78.9 ps apart in shift mode: the
  tree builder balances gated and free branches with chains of delay
  buffers, and the ilkn delay buffers that balance func mode add to one
  side in shift.
- The clock check's figures on the global-route database disagree with a
  path report on the same database (863.7 ps against 374.8 ps at one
  register); the cause is not traced, and those figures are not relied on.
- One TIELOx1 drives 139 constant pins across the die, with 13.9 ns of
  slew at global route; the floorplan stage needs a tie cell for each
  load.
- The cell count is about three times the planned 49,000, above the
  locked ceiling of 98,000 that the sign-off size check applies.
- Known bench weaknesses: inputs that the bench drives on the clock edge
  meet the DUT's clock through the clock mux in the same time step, and
  4 of the 30 mutants over all modules survive (the check's bar of 85% is
  met). They are listed below.

### Surviving mutants

Four mutants of the sign-off draw survive the bench (run with
`signoff run --only bench,mutants` on commit 3f9a1e5, 26 of 30 caught).
With the bench's seed, the output ports of mutants 11, 25 and 31 match the
unmutated design cycle for cycle in all twelve runs; mutant 20 changes the
traffic of four runs, and every check still passes. No test was added,
since each difference lies outside what the specification requires, and
each stays a listed miss. The table gives the change and the reason.

| Mutant | Change | Why no port-level test catches it |
|---|---|---|
| 11 | SE of the ingress capture clock gate stuck at 1 | The capture register then loads on every core edge. With the edge-aligned 2:1 clocks, the only extra load before the aligner reads a word falls on the ilkn edge where rx_data changes and reloads the same word; other extra loads are never read. |
| 20 | `rotate_mask[41]` computed as `40 > pick_chan` | Channel 41 may wait one more round after channel 40 is served. The order between channels is free and no wait bound is specified, so a fairness check would have no requirement to rest on. |
| 25 | `remaining_after[c] > 4` stuck at 1 | Only the clear of a count that the next issued read overwrites is lost; a difference needs an R beat the block never asked for, which the AXI interface does not define. |
| 31 | Reset write of the lane mask goes to row 61 instead of 53 | Row 53 keeps an old value after a core reset, but is always loaded when channel 53's next read is issued and read only for that read's beats. |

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

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every result), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`
set to its `flow` folder, with the ASAP7 platform), Yosys with `read_slang`,
Verilator, Icarus Verilog, KLayout and GNU make. `make model` also needs
Rumur, which `.ci/run` does not install because the models run outside CI.

## Use

The test command is `make ci`. It runs the sign-off checks of the lock, the
design description, the testbench, coverage and the mutants, the flow from
synthesis through global placement and scan stitching, the scan chain check
and the floorplan check on that database, and the early sign-off run on the
stitched database. `.ci/run` installs what it needs and calls it.

| Command           | Does                                                            |
|-------------------|-----------------------------------------------------------------|
| `make bench`      | Builds the testbench with Verilator and runs all twelve runs    |
| `make model`      | Runs the Murphi models                                          |
| `make place`      | Synthesis through scan stitching and legal placement            |
| `make gds`        | The whole flow to the final database and its GDS                |
| `make picture`    | The routed layout picture, drawn from the GDS                   |
| `make own-checks` | The project's own target checks on the final database           |
| `make signoff`    | Everything from a clean checkout to GDS, the sign-off command and the own checks |
| `make ci`         | The CI checks                                                   |

Each flow stage saves its database under `build/flow` and is rerun only when
the content of its inputs changes. The flow runs at a fixed 12 threads, and detailed routing at 6, since
the placer's results move with the thread count.

The sign-off command measures everything but these targets, which the
project's own scripts check: the hold-buffer share by class, the SLVT share,
skew and insertion delay by domain and mode with the core and ilkn means,
utilization, the scan chains (`make scan-check`), a scan shift simulation
through every chain of the final netlist (`make scan-sim`), and a four-state
Icarus simulation in which no control output is unknown after each reset
(`make reset-x`). Each was seen to fail on a bad input.

Flat timing across a hierarchy does not apply, because the block is hardened
as one flat level.
