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

The picture shows the legal placement of run r04: the RAM row along the
south edge, the ring context RAM at the north edge and the logic band above
the row.

The block is **not signed off**. It has been taken through placement. Clock
trees, routing, GDS and the full sign-off run are not done yet, and the open
items stand in `signoff/pending`.

## Targets and results

The targets are the specification's. Figures come from the runs recorded in
`runs/` and from the sign-off command's checks on the commits named.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| core_clk setup at SS | 1.0 GHz; at placement WNS no worse than -50 ps | -501.7 ps at legal placement, before setup repair | r04, a5e2e59 |
| ilkn_clk setup at SS | 500 MHz; at placement WNS no worse than -100 ps | +50.8 ps at legal placement | r04, a5e2e59 |
| Hold at SS, TT and FF, both modes | no violation | not measured (no clock tree) | |
| Interlaken throughput | at least 256 Gb/s | 256.00 Gb/s (bench run workload) | sign-off bench, a5e2e59 |
| Clock uncertainty, setup/hold | core 30/8, ilkn 50/8, core-ilkn 40/10, apb and scan 300/10 ps | set as specified; sign-off sdc check passes | early run, a5e2e59 |
| Port budgets, max/min | Interlaken 800/40, AXI 450/30, feedthrough 550/30 ps, APB 4/0 ns | set from the mean clock arrival; sdc check passes | early run, a5e2e59 |
| Skew, insertion delay | 80 ps, 350 ps, core and ilkn means within 50 ps | not measured (no clock tree) | |
| Hold buffers | under 10% of standard-cell area, by class | not measured | |
| SLVT cells | at most 32% | 8.4% of synthesized cells | r04 netlist, 7d8be50 |
| Starting utilization | 52% | 52% at floorplan, 53% after legal placement | r04, a5e2e59 |
| Scan chains | 24, lengths within 5%, lockup latches | flops swapped to scan flops, chains not stitched | |
| Static IR drop | 2% per rail | not measured | |
| Standard cells | about 49,000 (estimate) | 144,662 synthesized (29,250 flops) | r04 netlist, 7d8be50 |
| Outline | 1.4 to 1, from 52% at the first synthesis | core 317.142 x 226.53 um, die 321.462 x 230.85 um | first synthesis, r01 |

The function checks (`signoff run --only lock,design,bench,mutants`) pass:
all twelve bench runs, and 26 of 30 mutants over all modules and 20 of 20 in
control logic are caught. Coverage, gate-level simulation and every layout
and timing check of the full run have not been run yet. The open items stand
in `signoff/pending`, and the block is not signed off.

## Layout of the repository

| Folder          | Contents                                                         |
|-----------------|------------------------------------------------------------------|
| `rtl/`          | SystemVerilog, one module per file, top `mainsheet_idb`          |
| `macros/`       | Behavioural models of the three RAM macros                       |
| `tb/`, `model/` | Self-checking top-level testbench and its reference model        |
| `formal/`       | Murphi models of the write-ordering protocol                     |
| `constraints/`  | SDC for the `func` and `shift` modes                             |
| `flow/`         | Synthesis settings and the Tcl stages of the physical flow       |
| `scripts/`      | The project's own checks                                         |
| `signoff/`      | Sign-off configuration, the specification's limits, open items   |
| `doc/`          | Specification, interface, design review, integration notes      |
| `runs/`         | Table of runs, run records, layout picture                       |

## Tools

The project needs these tools on the path: `signoff` (the sign-off command,
which judges every result), OpenROAD with OpenROAD-flow-scripts (`FLOW_HOME`
set to its `flow` folder, with the ASAP7 platform), Yosys with `read_slang`,
Verilator, KLayout and GNU make. `make model` also needs Rumur, which
`.ci/run` does not install because the models run outside CI.

## Use

The test command is `make ci`, which took 17 to 19 minutes in a clean clone, most
of it in synthesis and the mutants. It runs the sign-off checks of the lock, the
design description, the testbench and the mutants, the flow from synthesis
through global placement, the early sign-off run on the placed database and
the floorplan check. `.ci/run` installs what it needs and calls it.

| Command        | Does                                                          |
|----------------|---------------------------------------------------------------|
| `make bench`   | Builds the testbench with Verilator and runs all twelve runs  |
| `make model`   | Runs the Murphi models                                        |
| `make synth`   | Synthesis with OpenROAD-flow-scripts                          |
| `make place`   | Floorplan, power grid, scan flops, placement, timing reports  |
| `make ci`      | The CI checks                                                 |

Each flow stage saves its database under `build/flow` and is rerun only when
the content of its inputs changes.

Flat timing across a hierarchy does not apply, because the block is hardened
as one flat level.
