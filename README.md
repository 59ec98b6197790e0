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

![Routed layout](runs/route.png)

The routed picture is drawn from run r09's GDS after the router's second
iteration, with the top cell's routing and power grid only: the RAM row at
the south-east, the ring context RAM at the north edge, and the M8 and M9
mesh over the whole core.

The block is **not signed off**. Run r09 takes the frozen RTL through clock
trees and global routing without overflow, then stops detailed routing
after the router's second iteration (`ROUTE_ITERATIONS=1`), since a
converged route of this netlist takes longer than a working session here.
Its GDS therefore carries the router's violations, and the full sign-off
run on it (configuration of commit a148211, figures in `runs/signoff.csv`,
which `signoff run --record` writes) ends SIGNOFF FAIL: routing, ir and
clocks fail, and rtl, drc, lvs, slack and electrical are open items; the
other 20 checks pass. Every miss stands in `signoff/pending` and under
Open items below. Run r10 adds post-route repair stages and runs them on
r09's routed database: on the flow's own extraction, with the edited nets
not yet routed, functional setup comes to -2.1 ps and hold to +5.6 ps,
after the shift-mode round ended at +5.0 ps of hold over its 1,025 failing
endpoints (shift mode was not timed again after the functional round).
The route of the edits does not fit the machine's memory, so no sign-off
figure comes from the repair yet.

## RTL freeze

The RTL is frozen at commit 3b6d6eb. Later RTL changes need a reason from a
report, a review or a failing test. Runs r05 to r07 were built from the RTL
of commit 118cf9b; the frozen RTL adds only the `idb_apb_regs` fix that
refuses APB accesses cut by a core reset pulse shorter than one APB cycle,
which the bench found. Runs r08 and r09 are built from the frozen RTL.

## Targets and results

The targets are the specification's. Figures come from the runs recorded in
`runs/` and from the sign-off command's checks on the commits named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS | 1.0 GHz; at placement WNS no worse than -50 ps | +0.1 ps at legal placement (-263.5 ps before the placement stage's repair); -171.6 ps after global route and its repair (TNS -0.90 ns) | r09, bc9ad25 |
| ilkn_clk setup at SS | 500 MHz; at placement WNS no worse than -100 ps | +200.2 ps at legal placement | r09, bc9ad25 |
| Hold after global route | no violation in any mode or corner | -7.7 ps worst over both corners | r09, bc9ad25 |
| Setup and hold after routing | no violation in any mode or corner | sign-off: func setup -122.2 ps at SS (70 endpoints), output setup -199.5 ps, hold -13.2 ps at FF; shift hold -185.8 ps (614 endpoints); route stopped after two iterations | r09, a525599 |
| Interlaken throughput | at least 256 Gb/s | 256.00 Gb/s (bench run workload) | sign-off bench, 3f9a1e5 |
| Clock uncertainty, setup/hold | core 30/8, ilkn 50/8, core-ilkn 40/10, apb and scan 300/10 ps | set as specified | constraints, 64ccf3c |
| Port budgets, max/min | Interlaken 800/40, AXI 450/30, feedthrough 550/30 ps, APB 4/0 ns | set from the mean clock arrival | constraints, 64ccf3c |
| Skew, insertion delay | 80 ps, 350 ps | routed and extracted, func mode: core 246.3 ps and 727.8 ps, ilkn 20.9 and 579.4, apb 193.2 and 494.6; shift mode: core 292.1 and 1,023.3, ilkn 36.8 and 939.0, apb 204.1 and 760.4 | r09, 2b0e57e |
| core and ilkn mean insertion | within 50 ps (15 planned) | 22.0 ps in func mode, 104.5 ps in shift mode, routed | r09, 2b0e57e |
| Hold buffers | under 10% of standard-cell area, by class | 7.02% routed (scan 4.89%, other 1.89%, port 0.21%, macro 0.03%, crossing 0.02%) | r09, 2b0e57e |
| SLVT cells | at most 32% | 12.96% routed | r09, 2b0e57e |
| Starting utilization | 52% | 52% at floorplan, 62.04% routed (limit 70%) | r09, 2b0e57e |
| Scan chains | 24, lengths within 5%, lockup latches | 24 chains of 1,302 or 1,303 flops, 2 lockup latches; shift simulation of the final netlist passes through all 31,249 scan flops | r09, 2b0e57e |
| Static IR drop | 2% per rail | 6.13% on VDD and 6.11% on VSS at SS, worst at the ingress state RAM, fed at the bump points of the chip grid | sign-off ir, r09, a148211 |
| Standard cells | about 49,000 (estimate) | 151,676 synthesized; 138,349 without buffers and ties, within the size check's bound of 147,000 | sign-off size, 3f9a1e5 |
| Outline | 1.4 to 1, from 52% at the first synthesis | core 317.142 x 226.53 um, die 321.462 x 230.85 um (74,210 um2) | first synthesis, r01 |

The function checks (`signoff run --only function,logic,project`) pass on
commit 3f9a1e5 where they need no routed database: all twelve bench runs,
99.6% of lines and 99.2% of branches covered, and 26 of 30 mutants over all
modules and 20 of 20 in control logic caught.

## Open items

- Detailed routing: a converged route of this netlist takes more than the
  76 minutes of the router's first iteration and more memory than the
  machine's 47 GB (47.8 GB peak with 23 GB of swap in use, run r09). The
  routed database of r09 stops after the second iteration and carries its
  violations into the GDS and the sign-off run.
- Routed timing (sign-off, run r09): func setup -122.2 ps at SS and output
  setup -199.5 ps, hold -13.2 ps at FF on RAM inputs, and shift hold
  -185.8 ps on 614 endpoints; 289 pins over the slew limit. The worst
  paths launch from late leaves of the core tree or run through long nets
  left under-driven.
- Post-route repair (run r10): the repair rounds reach the figures above
  on the flow's own extraction, with the edited nets not yet routed, but
  the detailed route of their edits does not fit the machine:
  the router's first iteration walks the whole die and had 46 GB resident
  and 33 GB swapped past a fifth of it. So no routed database, GDS or
  sign-off figure comes from the repair yet.
- The shift-mode hold misses are clock-tree skew in the main: in shift
  mode the core tree runs through the delay buffers that balance it
  against ilkn_clk in func mode: on the worst path the core register is
  clocked 278 ps after its APB launch register, and the worst Interlaken
  capture register 172 ps after scan_clk's mean arrival, from which the
  ports' budgets count (SS, run r09's routed database).
- The sign-off rtl check finds 128 registers whose next states differ from
  the RTL (u_desc_prefetch.busy and eligible, 64 bits each), while
  equivalence and gate-level simulation pass on the same netlist; not
  traced.
- Static IR drop is 6.1% on each rail against 2% (sign-off, run r09), worst
  at the ingress state RAM near the west edge of the core. Of the VDD
  terminals over 2%, most lie within 41 um of the east edge, 54 um past
  the last VDD bump column of power.sources; the grid near the edges has
  not been studied further.
- Clock-pin slew reaches 370 ps at TT on 58 register pins (worst
  u_apb_regs.held_wdata[1]) against 60 ps, and core_clk's port registers
  lie up to 63.8 ps from the mean against 50 ps (sign-off clocks, run
  r09). The worst pin hangs on a leaf net behind an APB clock gate whose
  13 sinks spread over 49 by 130 um from one buffer.
- Clock trees miss the 80 ps skew and 350 ps insertion limits in both
  modes, and the core and ilkn means are 79.5 ps apart in shift mode. The
  tree builder balances gated and free branches with chains of delay
  buffers, insertion grows from about 578 ps on the placement estimate to
  763 ps on the global routes, and the ilkn delay buffers that balance func
  mode add to one side in shift. This skew also makes the hold padding
  that costs setup.
- The cell count is about three times the planned 49,000; the sign-off
  size check passes (138,349 cells without buffers and ties, bound
  147,000).
- Known bench weaknesses: inputs that the bench drives on the clock edge
  meet the DUT's clock through the clock mux in the same time step, and
  3 of the 30 mutants over all modules survive (the check's bar of 85% is
  met). They are listed below.

### Surviving mutants

Three mutants of the sign-off draw survive the bench (run with
`signoff run --only bench,coverage,mutants` on commit 6bf59f2, 27 of 30
caught and 20 of 20 in control logic). On commit 3f9a1e5, with the bench's
seed, the output ports of mutants 11, 25 and 31 matched the unmutated
design cycle for cycle in all twelve runs, which was not repeated after
the bench's new phase. No test was added for them, since each difference lies
outside what the specification requires, and each stays a listed miss.
The table gives the change and the reason. Mutant 20 (`rotate_mask[41]`
computed as `40 > pick_chan`) survived on commit 3f9a1e5 and is now caught
by the service-order check of run workload_small, which tests the write
engine's channel order as the interface document states it.

| Mutant | Change | Why no port-level test catches it |
|---|---|---|
| 11 | SE of the ingress capture clock gate stuck at 1 | The capture register then loads on every core edge. With the edge-aligned 2:1 clocks, the only extra load before the aligner reads a word falls on the ilkn edge where rx_data changes and reloads the same word; other extra loads are never read. |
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
| `make route`      | The flow through detailed routing                               |
| `make eco-route`  | The post-route repair rounds and the route of their edits       |
| `make gds`        | The whole flow to the final database and its GDS                |
| `make picture`    | The routed layout picture, drawn from the GDS                   |
| `make own-checks` | The project's own target checks on the final database           |
| `make signoff`    | Everything from a clean checkout to GDS, the sign-off command and the own checks |
| `make ci`         | The CI checks                                                   |

Each flow stage saves its database under `build/flow` and is rerun only when
the content of its inputs changes. The flow runs at a fixed 12 threads, and
detailed routing at 14, since the placer's and the router's results move
with the thread count. Detailed routing needs about 40 GB of swap space on
a 47 GB machine. `make route ROUTE_ITERATIONS=1` stops the router after its
second iteration (iterations 0 and 1, about two and a half hours), which
gives a routed database with open violations for a first look; the default
of 64 lets it converge. The same value must then be given to every later
target, since it is part of the route stage's inputs.

Four post-route repair stages follow the route, each on the database
before it: `make eco-shift` adds hold buffers under the shift-mode
constraints, `make eco` repairs slew, capacitance, setup and hold in
functional mode at both flow corners, `make eco-groute` gives the nets
that the two rounds touched new guides, and `make eco-route` routes them,
with the router's iterations (`ECO_ITERATIONS`, default 64) also working
on the violations that the route stage left. The repair rounds time the routed database on
its own extraction with the platform's rules, lock every cell that they
did not add or reshape during legalisation, and take the wires off each
net whose pins changed or moved. The shift round frees scan_en after the
shift constraints, since OpenSTA passes no clock edge through a clock gate
whose test enable is held at 1 and would leave every gated register
untimed; sign-off holds scan_en at 1 and times them.

The finish stage takes the repair's routed database. That route does not
fit this machine's memory (run r10), so `POST_ROUTE_REPAIR=0` finishes from
the route stage's database instead, and
`make signoff ROUTE_ITERATIONS=1 POST_ROUTE_REPAIR=0` is the one command
that rebuilds the recorded results of run r09 from a clean checkout: the
flow through the router's second iteration, the finish stage, GDS,
picture, the own checks and the full sign-off run.

The sign-off command measures everything but these targets, which the
project's own scripts check: the hold-buffer share by class, the SLVT share,
skew and insertion delay by domain and mode with the core and ilkn means,
utilization, the scan chains (`make scan-check`), a scan shift simulation
through every chain of the final netlist (`make scan-sim`), and a four-state
Icarus simulation in which no control output is unknown after each reset
(`make reset-x`). Each was seen to fail on a bad input.

Flat timing across a hierarchy does not apply, because the block is hardened
as one flat level.
