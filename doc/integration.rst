##################################
Mainsheet-IDB integration notes
##################################

mainsheet_idb is delivered as one flat hard block of 321.462 x 230.850 um
(74,210 um2) in ASAP7, with its signal pins on M4 to M7 at the die edge and
its supply pins on M9 over the whole block. It contains 12 SRAM macros and
about 189,000 placed cells, and it is timed at 1.0 GHz on core_clk (SS,
0.63 V, 100 C). The behaviour and the derivations are in the Mainsheet-IDB
specification (cited as the specification) and the port rules in the
Mainsheet-IDB interface specification.

The figures below come from run r38's final database (RTL of commit
1df34e7, flow of commit 5697d34), whose views, acceptance at the top and
hold-buffer table are run r38's own `make views` and `make accept`. It is
not signed off. Sign-off on it passes every check but three. Electrical is
open on 10 slew pins, record fails because the project's record file holds
an older run's figures, and the gate-level check failed on two faults of
the bench and passes with the mended bench of commit e5c5239. The
project's own clock check fails on insertion and on core_clk skew (section
2). Figures taken from other runs (r35, r32, r20, r18, r14, r09) say so.

==========
1 Pins
==========

The block has 3,163 pins: 3,161 signal pins and one supply pin on each of
VDD and VSS. Each interface sits on one edge with its clock and reset pins
beside it. The table gives the edge, the layers and the extent of each
interface along its edge, measured from the die's lower left corner (LEF of
run r38, checked against the GDS). The scan ports are scan_in, scan_out,
scan_en and scan_mode.

================================  =====  ======  =====  ===================  ===================
Interface                         Edge   Layers  Pins   Along the edge (um)  Neighbour
================================  =====  ======  =====  ===================  ===================
Interlaken, ilkn_clk, ilkn_rst_n  West   M4, M6  595    y 95.8 to 230.1      Interlaken MAC
AXI, core_clk, core_rst_n         East   M4, M6  1,276  y 0.7 to 154.4       Host interconnect
ft_in                             North  M5, M7  576    x 40.1 to 76.1       Transmit DMA engine
ft_out                            South  M5, M7  576    x 40.1 to 76.1       Ethernet MAC
APB, apb_clk, apb_rst_n           South  M5      87     x 164.9 to 179.3     Register bus
Scan ports, scan_clk              South  M5      51     x 164.8 to 181.6     Scan controller
VDD, VSS                          Top    M9      2      whole block          Chip grid
================================  =====  ======  =====  ===================  ===================

The pin placer orders the pins of each edge by wire length, not by bit, and
alternates the two layers of an edge, so the LEF is the only reference for a
pin's position. Every ft_in pin stands at the same x and on the same layer
as its ft_out pin. Signals inside the block use M1 to M7, M8 and M9 carry its
power mesh, and the abstract obstructs M1 to M9 over the whole outline, so
chip-level signals must not be routed across the block.

=============
2 Clocks
=============

The block takes four clocks, each on a port of its own. The table gives what
each one must be at the block's pins.

==========  =========  ===========================================================
Clock       Frequency  Requirement at the pins
==========  =========  ===========================================================
core_clk    1.0 GHz    From the chip PLL
ilkn_clk    500 MHz    From the same PLL, rising edges aligned with core_clk
apb_clk     100 MHz    Any source, asynchronous to the others
scan_clk    100 MHz    Tester clock, used in shift mode only
==========  =========  ===========================================================

core_clk and ilkn_clk are timed inside the block as one synchronous 2:1 pair
with 40 ps setup and 10 ps hold uncertainty in each direction, so any offset
between the two at the pins adds directly to the block's own difference
between their trees and must be kept out by the chip. The clock of a domain
must run while its reset is asserted. scan_mode and scan_en are static and
must be 0 in functional operation.

Each domain has its own tree below its clock mux. The chip's tree must
clock the registers that face the block's ports at the block's mean
register arrival, because every port budget counts from it (section 3). The
table gives the arrival of the registers' active clock edge from the
block's clock pin, driven by an ideal edge: the mean and the earliest and
latest register (run r38, from its extracted database, the mean of early
and late arrival with the sign-off derates). In shift mode scan_clk reaches
every register through the clock muxes. The project's clock check drives
each clock pin from a BUFx4 as sign-off does, which adds about 30 ps.

=========  =====  =========  ==========  ==========  ==========  ==========
Clock      Mode   Registers  Corner      Mean (ps)   Min (ps)    Max (ps)
=========  =====  =========  ==========  ==========  ==========  ==========
core_clk   func   30,406     SS          310.5       278.3       358.0
core_clk   func   30,406     TT          247.4       221.7       289.1
core_clk   func   30,406     FF          214.6       192.2       253.5
ilkn_clk   func   603        SS          322.9       296.5       341.0
ilkn_clk   func   603        TT          255.6       236.1       270.6
ilkn_clk   func   603        FF          219.9       204.0       233.0
apb_clk    func   98         SS          310.6       296.9       338.8
apb_clk    func   98         TT          247.7       236.4       266.9
apb_clk    func   98         FF          213.9       203.8       231.8
scan_clk   shift  31,107     SS          309.5       276.9       360.8
scan_clk   shift  31,107     TT          244.8       218.8       286.2
scan_clk   shift  31,107     FF          210.9       188.4       249.7
=========  =====  =========  ==========  ==========  ==========  ==========

With that driver on the clock pins (own check, run r38), core_clk's skew
is not within the specification's 80 ps. It is 86.7 ps in func mode and
90.1 ps in shift mode at SS, where run r35 had 77.4 and 78.3 ps. The
skew of ilkn_clk is 47.7 and 47.4 ps and that of apb_clk 39.2 and 36.3
ps. Insertion is 372.6 to 432.0 ps against 350 ps. The core_clk port
registers lie within 39.3 ps of the mean at SS against 50 ps, and the
ilkn_clk port registers within 28.3 ps against 100 ps. The chip's tree
must take the figures of the final views.

==================
3 Port budgets
==================

Every port is timed against the delay outside the block that the
specification allows, counted from the mean register arrival of the port's
clock (section 2). The table gives the budgets as the signed-off SDC sets
them in ps.

====================================  =========  =====  ========  ========
Ports                                 Mode       Clock  Max (ps)  Min (ps)
====================================  =========  =====  ========  ========
ilkn_rx_*, ilkn_fc_xon                func       ilkn   800       40
axi_*                                 func       core   450       30
ft_in, ft_out                         func       core   550       30
apb_p*                                func       apb    4,000     0
scan_in, scan_out                     func       core   100       30
Every signal port                     shift      scan   4,000     0
====================================  =========  =====  ========  ========

Every input is driven by a BUFx4_ASAP7_75t_L and every output loads 4 fF.
Cell and net delays carry 5% of derate each way and the RAMs' own delays
10%. scan_en is held at 0 in func mode and at 1 in shift mode. The
asynchronous resets are bounded by one period of their own clock without
clock latency (one scan_clk period in shift mode) and have no hold check.
In func mode the scan ports' budgets exist only so that the flow repairs
the shift paths; the chip may hold them static.

The worst port slacks of a top that uses these budgets exactly, with a
register at every port clocked at the mean arrival and timed flat with the
block's netlist and SPEF, are given below in ps (run r38, the flat
timing of its `make accept`). Every port meets its budget, and the
closest is ft_out's setup at SS with 6.8 ps. On run r18's final database,
which had no post-route repair, ft_out missed setup at SS by 42.4 ps and
the Interlaken inputs missed hold in shift mode at FF by 22.5 ps (run
r20).

=================  ==============  ==============  ==============  ==============
Ports              func setup SS   func hold FF    shift setup SS  shift hold FF
=================  ==============  ==============  ==============  ==============
ilkn_rx_* in       752.7           77.8            5,316.0         29.1
ilkn_fc_xon out    859.1           73.6            5,393.9         37.9
axi_* in           14.2            68.8            5,193.1         36.9
axi_* out          205.4           57.3            5,385.1         25.0
ft_in              41.4            61.1            5,320.3         29.2
ft_out             6.8             61.4            5,286.4         29.1
apb_p* in          5,108.9         70.9            5,126.2         56.2
apb_p* out         5,398.3         71.1            5,377.3         83.6
scan_in            not timed       not timed       5,221.1         34.8
scan_out           not timed       not timed       4,999.3         56.2
=================  ==============  ==============  ==============  ==============

=============
4 Resets
=============

core_rst_n, ilkn_rst_n and apb_rst_n are asynchronous and active low. Each
may be asserted and released at any time, because each passes through a
synchroniser of its own domain that asserts at once and releases after two
flops. No minimum pulse width is needed. The table gives, for each reset
alone, how soon the block is back after the release and what the first
access after it sees (specification, section 6).

==========  ====================  =============================================================
Reset       Back after release    First access after the release
==========  ====================  =============================================================
core_rst_n  135 core_clk cycles   STATUS.ready is 0 until the sweeps end. An APB access that
            (STATUS.ready)        begins within 4 apb_clk cycles either completes normally or
                                  ends with PSLVERR and has no effect; later accesses complete,
                                  and per-channel registers hold PREADY low until the ring
                                  context sweep ends. Every channel is disabled and holds no
                                  descriptor, so an SOP is dropped and counted in DROP_NODESC
                                  until the host sets the channel up again.
ilkn_rst_n  70 ilkn_clk cycles,   Words captured while accept is 0 are dropped and counted in
            140 ns (accept)       DROP_RESET. A non-SOP word of a packet that was open before
                                  the reset is dropped and counted in DROP_PROTOCOL, since the
                                  close sweep has ended that packet with status truncated.
apb_rst_n   3 apb_clk cycles      The first access completes normally; it waits with PREADY low
                                  for up to 3 more apb_clk cycles while the core closes a
                                  handshake that the reset cut.
==========  ====================  =============================================================

While a domain is in reset, ilkn_fc_xon shows XOFF (within 2 ilkn_clk
cycles of core_rst_n falling), axi_awvalid, axi_wvalid, axi_arvalid,
axi_bready and axi_rready are 0, and apb_pready, apb_pslverr and apb_prdata
are 0. ft_out is not reset and follows ft_in two cycles later through every
reset.

core_rst_n must be the ARESETn of both AXI interfaces. The interconnect
ports that face the block must reset with it, so that no transaction
outstanding before the reset survives it, and a memory model that stands in
for the host in a chip-level test must follow the same rule. After a core
reset the host software sets up and enables its rings again, as after
power-up. apb_rst_n resets only the APB side and may follow the APB
master's own reset. ilkn_rst_n may follow the Interlaken MAC's reset.
Neither disturbs the rings.

==================================
5 Flow control and the far end
==================================

ilkn_fc_xon carries one XON bit per calendar slot, 64 slots in parallel on
ilkn_clk, and the chip maps it to the flow-control calendar of the
Interlaken transmit MAC. CALENDAR[s] selects the channel shown in slot s and
resets to s.

The block guarantees its own response of at most 4 ilkn_clk cycles (3
planned) from a word at its pins to ilkn_fc_xon. The far end's response F is
the integrator's to cover. F counts the ilkn_clk cycles in which words that
ignore an XOFF can still reach the block's pins after ilkn_fc_xon has shown
it, including every register between the block and the far end's
transmitter. No word is lost while F is at most LINE_THRESHOLD - 4, so the
reset threshold of 4 covers F = 0 (F = 1 with the planned response). Each
step of LINE_THRESHOLD buys one more ilkn_clk cycle (2 ns), up to the
highest value of 7, which covers F = 3 (4 with the planned response).

A higher threshold has a cost. Each step above 4 removes one beat from the
longest write to an unaligned buffer, so the write-response latency at
which line rate holds falls from 8 to 6 and 4 ns x TRACKER_DEPTH at
thresholds 5 and 6. At 7 buffers at any offset, 4 KB edges included,
reach 247.4 Gb/s or more at 2 ns x TRACKER_DEPTH with a far end of F = 0
and 252.5 Gb/s or more with F = 1, and no more at shorter latency
(specification, section 8.6). A far end slower than the highest
threshold covers cannot be absorbed in the block. Words are then dropped and their
packets truncated, and each case is counted in DROP_NOLINE.

DESC_THRESHOLD must stay at 4 or below (specification, section 8.7). At 4 it
covers F up to 4 for packets of 65 bytes and more. For one-word packets it
covers only F = 0, and beyond that an SOP may find no descriptor, in which
case the packet is dropped and counted in DROP_NODESC.

========================
6 AXI system side
========================

The AXI master uses 7-bit write IDs and 6-bit read IDs. The interconnect must
accept up to TRACKER_DEPTH + TRACKER_TURNAROUND outstanding payload writes
(24 at the default depth of 16), as many completion writes and 64 reads,
with responses in order on each ID. Writes are non-bufferable (AWCACHE 0),
so the B response must come from the final destination. Line rate holds
for a write-response latency of up to 8 ns x TRACKER_DEPTH, which is 128 ns
at the default depth, when every write is 256 bytes. With shorter writes
the latency covered falls with the write size (specification, section 8.5).
With traffic spread over all channels at the reset thresholds, line rate
holds for a descriptor read latency of up to 800 ns with 2-word packets and
1,200 ns with 256-byte packets (specification, section 8.7). TRACKER_DEPTH is set when the block is built,
from 16 to 48, and is fixed in the delivered views.

================
7 Feedthrough
================

The 576-bit transmit stream enters on ft_in at the north edge and leaves on
ft_out at the south edge exactly two core_clk cycles later. The first
register stage stands along the north edge and the second just above the
RAM row, with no logic and no reset between them, and each bit routes
straight on M5 or M7 over the RAMs. The stream keeps flowing during every
reset of the block.

Each ft_in pin stands at the same x as its ft_out pin, between x = 40.1 and
76.1 um, so the neighbours on both sides should place their matching pins
in line. Both sides are timed at 550 ps maximum and 30 ps minimum outside
the block from core_clk's mean register arrival. On r38's database ft_out
meets setup at SS with 6.8 ps to spare on a top that uses the whole budget
(section 3). On r18's it missed by up to 42.4 ps (184.1 ps on r09's).

==============
8 Scan
==============

In shift mode (scan_mode = 1, scan_en = 1) every flop shifts on scan_clk at
100 MHz through 24 chains, from scan_in[n] to scan_out[n]. The inputs and
outputs are timed at 4,000 ps each way from scan_clk's mean arrival (section
3). SDFH flops have only an inverting output, so the data inverts at every
flop of a chain. On run r38's final database each chain has 1,295 or
1,296 flops (31,095 in all), and 6 DLLx1 lockup latches stand where a
chain passes between domains, because the APB and ilkn flops are taken as
clusters at the tips of several chains (own scan chain check).

The scan flops and the lockup latches pass a shift simulation of the final
netlist through every chain with no mismatch (run r38). scan_en
reaches every scan flop and clock gate through the block's own buffer
tree. Shift is the only test mode that the block times.

=========================
9 Supply and power
=========================

9.1 Supply pins and mesh
========================

The block has one supply, VDD (0.63 V at SS, 0.70 V typical), and one
ground, VSS. Their
pins are the M9 straps of the block's mesh, 53 on each net, vertical, 2.0 um
wide at a 6.0 um pitch, from y = 2.151 to 228.699 um. The table gives their
centre lines (LEF abstract, run r38).

=====  ===========================================================
Net    Strap centres (um)
=====  ===========================================================
VDD    x = 6.16 + 6.0 k, k = 0 to 52 (6.16 to 318.16)
VSS    x = 3.16 + 6.0 k, k = 0 to 52 (3.16 to 315.16)
=====  ===========================================================

M8 carries horizontal straps of the same width and pitch under them, and
M7, M6 and M5 straps and M2 to M5 via stacks take the supply down to the
cell rails and to the RAMs' M4 bars. M8 has no pins. The chip grid must feed
the M9 straps from above: its flip-chip bumps sit on a 50 um pitch on each
rail, the VSS rows 25 um from the VDD rows, over the whole block with its
edges, and each bump feeds the three M9 straps of its net nearest to it.
These are the sign-off feed points, 247 on VDD and 252 on VSS on run r38
as on run r18, which scripts/power_sources.tcl derives from the grid.

9.2 Static drop
===============

The specification limits the static drop to 2% per rail, 14.0 mV at the
typical corner where sign-off computes it. In a hierarchy the drops of the
levels add, so the chip and the block share the 2%, and the chip can take
only what the block leaves. The block's own drop from its feed points is
1.43% on VDD (10.00 mV, worst at wire6013, 181.8 um, 86.7 um) and 1.09% on
VSS (7.62 mV, worst at hold9272, 17.8 um, 92.3 um) with the sign-off power
of the workload (sign-off ir on run r38's final database), which leaves
the chip 0.91% on VSS and 0.57% on VDD. Run r32 gave 1.21% and 1.27% and
run r18 1.42% and 1.23% on the same grid; the grid of run r09 gave 6.13%
and 6.11%.

9.3 Power
=========

The power is that of the sign-off power check on run r38's final netlist,
at the signed-off periods (core_clk 1.0 ns,
ilkn_clk 2.0 ns; apb_clk runs at 10.03 ns in the bench against the 10 ns
signed off), at the typical corner, with the extracted parasitics. Its
activity comes from the bench's run test=workload simulated on the final
netlist (gate level, cells from Liberty with no delay, so glitches are not
counted), counted over the whole run from 0 to 51,798.3 ns, reset, ring
set-up and drain included; every one of the 639,122 pins is annotated.
The bench's throughput window of that run lies from 25,637.5 to 33,637.5
ns (4,000 words at 256 Gb/s). The table gives sign-off's figures by part.

=======================================================  ==========
Part                                                     Power (mW)
=======================================================  ==========
Clock network                                            14.9
Registers                                                19.4
Combinational cells                                      16.0
RAMs (Liberty models 34.5, specification's figures 31.9) 66.4
Total as signed off                                      116.7
=======================================================  ==========

Internal power is 61.5 mW, switching 21.4 mW and leakage 1.9 mW (1.5 mW
of it in the RAMs' models). The specification's RAM powers are 3 mW for
each of the ten 256x128, 1.5 mW for the 64x256 and 0.4 mW for the 64x28,
31.9 mW in all, and sign-off adds them to each RAM's Liberty power, so the
RAMs count twice in the total. With the specification's RAM powers alone
the block draws about 82.2 mW (116.7 less the RAMs' Liberty 34.5). Both
RAM figures are estimates (section 11). Run r32's netlist gave 117.0 mW.
Run r09's netlist gave 132.1 mW, with 30.0 mW in the stock clock tree of
that run.

==================
10 Delivered views
==================

make views builds every view from the final database into build/views, and
make accept runs the acceptance at the top on them (section 10.2). None of
the views is committed. The table gives each view.

==========================================  ============================================================
View                                        Content
==========================================  ============================================================
mainsheet_idb.gds                           Layout of the block, as the flow streams it
mainsheet_idb.lef                           Abstract: pins by edge and layer, M9 supply pins, M1 to M9
                                            obstructed over the outline
mainsheet_idb.v                             Netlist without physical-only cells (fill, decap, taps)
mainsheet_idb_physical.v                    Netlist with every cell and the supply connections
mainsheet_idb.spef                          Extracted parasitics; the platform's rules hold one process
                                            corner, which serves SS, TT and FF
mainsheet_idb_MODE_CORNER.lib               Timing model, late delays, for func and shift at SS, TT, FF
mainsheet_idb_MODE_CORNER_early.lib         Its twin with early delays
mainsheet_idb_func.sdc, _shift.sdc          Signed-off constraints, resolved as sign-off reads them
clocks_MODE_CORNER.txt                      Register clock arrival of each clock (section 2)
hold_buffers.rpt                            Hold buffers by path class (section 10.3)
==========================================  ============================================================

10.1 Timing models
==================

Each model is written by OpenSTA in a session with its own corner alone,
from the signed-off SDC without set_driving_cell, and is then timed again
in the same session, because write_timing_model leaves set_timing_derate
out, writes one delay per clock-to-output arc and counts the port's wire at
the output a second time. The setup and hold arcs of every input are
replaced by tables over the input slew (0 to 80 ps) timed with the derates,
and the clock-to-output arcs and slews by values timed at the port with the
extracted wire, the late ones in the model and the early ones in its twin,
with no derate. The resets' recovery arcs stay as written, since their
set_max_delay bound cannot be carried by a model.

At the top, each corner reads the model with read_liberty -max and the twin
with read_liberty -min, and the top's derates (5% each way) apply to the
models' delays as to any cell. No driving cell may be set on the block's
clock pins, because every arc counts from an ideal edge there. In shift
mode the model is written, and must be timed, with scan_en left free,
because OpenSTA passes no clock edge through a clock gate whose test enable
is held at 1.

10.2 Acceptance at the top
==========================

A test top stands in for the chip: a register at every signal port, a BUFx4
between each launch register and its input pin, and each register clocked
at the mean arrival of section 2 with its latency set so that the path takes
exactly the budget of section 3 outside the block. It is timed in both modes
at SS, TT and FF once around the block's LEF and models, and once flat with
the block's netlist and SPEF, and every port's setup and hold slack must
agree. The LEF's pins must equal the GDS's in name, layer and position.

The margin follows from what the models leave out. Outputs are timed at the
port with the real wire and agree within 0.7 ps (run r14). An input's
checks are timed with the wire too, but the top's driver charges the
model's pin capacitance as one lump at the pin, while the real wire hides
part of it behind its resistance. At SS a BUFx4 gains 1.4 ps of delay and
2.8 ps of slew per fF, and the first cell inside passes on a third of a ps
per ps of slew, 2.4 ps per fF if the whole wire were hidden. The longest
port wires have about 1.8 kohm against the BUFx4's 1.3 kohm, and a uniform
line's pi model puts 5/6 of its capacitance behind 12/25 of its resistance,
which hides about a third of it from the driver, 0.8 ps per fF. A port's
slack therefore agrees within 2 ps plus 1 ps for each fF of its pin
capacitance in the model, with 2 ps for the tables' interpolation. Ports of
up to 5 fF, 1,447 of the 1,496 timed inputs in func mode, then fall within
7 ps, and the longest, apb_pwdata[27] at 22.5 fF, within 24.5 ps. On the
abstract the difference makes setup pessimistic and hold optimistic, so the
chip must keep the margin on the hold of those inputs.

On r38's views all 2,884 timed ports in func mode and 2,932 in shift mode
agree within this margin at all three corners, the largest differences
being -0.5 ps of setup at axi_wdata[213] and +0.7 ps of hold at
axi_awid[2], both at SS, and the LEF's 3,163 pins and 3,267 shapes match
the GDS (run r38, `make views accept -j 3`, 30.7 min with the views, 4.2
GB at most). Run r35's views gave -0.5 ps at axi_wdata[235] and +0.6 ps
at axi_wdata[154] and [158], and run r20 gave -0.6 and +0.7 ps on r18's
views. On r09's views the
largest were -17.1 and +15.4 ps at apb_paddr[6] and apb_pwdata[1] (17.6
and 17.0 fF, run r14).

10.3 Hold buffers
=================

Hold buffers are reported by the path class of their worst sink, with their
area against the specification's 10% of standard-cell area and the worst
hold slack of the paths through each class's cells. The table gives r38's
final database in ps (`make views`, on the extracted database, 26,578.8 um2
of standard cells).

=========  ======  =========  ======  =======  =======  =======  ========  ========  ========
Class      Cells   Area um2   Share   func SS  func TT  func FF  shift SS  shift TT  shift FF
=========  ======  =========  ======  =======  =======  =======  ========  ========  ========
Crossing   455     46.43      0.17%   133.3    76.4     39.3     144.7     85.7      47.6
Macro      1       0.10       0.00%   228.7    132.6    78.3     226.7     130.6     76.3
Scan       22,357  1,777.77   6.69%   38.3     19.9     7.2      36.3      17.9      5.2
Port       386     39.41      0.15%   123.0    88.5     68.1     107.2     71.3      46.8
Other      2,548   259.16     0.98%   69.5     44.7     25.1     51.7      33.9      20.1
Total      25,747  2,122.86   7.99%
=========  ======  =========  ======  =======  =======  =======  ========  ========  ========

Other holds the buffers on same-clock functional paths. Its shift-mode
slack is positive at every corner on r38, because run r38's shift round
ran after both functional rounds and padded the paths from input ports to
20 ps of hold. On r35, whose functional rounds ran after its shift round,
it was that of the Interlaken inputs (sign-off on r35: -26.0 to -29.9 ps
on ilkn_rx_data[85]). The shift-mode repair before the global route put most
of the scan class's delay cells in (r18, without that round: 13,132 scan
cells, 4.40% in all); in r09 the total was 7.02%.

=================
11 Estimates
=================

The RAM macros are ASAP7 fakeram views whose Liberty is typical only, so
sign-off derates their delays by 10% each way at every corner. Every figure
that rests on them is an estimate: the timing of the RAM read and write
paths inside the block, the RAMs' 34.5 mW of Liberty power and the
specification's 31.9 mW in section 9.3, and the static drop of section 9.2.
The port budgets, the port slacks and the timing models do not rest on them,
because every port is registered inside the block and no RAM lies on a
port's path.
