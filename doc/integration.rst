##################################
Mainsheet-IDB integration notes
##################################

These notes give what the chip integrator needs to place and connect
mainsheet_idb. The behaviour and the derivations are in the specification
(doc/plan.rst, cited as the plan) and the port rules in doc/interface.rst.

===========
1 Clocks
===========

The block takes four clocks, each on its own port. The table gives what each
one must be at the block's pins.

==========  =========  ===========================================================
Clock       Frequency  Requirement at the pins
==========  =========  ===========================================================
core_clk    1.0 GHz    From the chip PLL
ilkn_clk    500 MHz    From the same PLL, rising edges aligned with core_clk
apb_clk     100 MHz    Any source, asynchronous to the others
scan_clk    100 MHz    Tester clock, used in shift mode only
==========  =========  ===========================================================

core_clk and ilkn_clk are timed inside the block as one synchronous 2:1 pair
with 40 ps setup and 10 ps hold uncertainty in each direction. The block
builds its own trees, at most 350 ps of insertion delay in each domain, with
the core and ilkn means within 50 ps of each other. Any offset between the
two clocks at the pins adds directly to that difference, so the chip must
deliver them aligned. The clock of a domain must run while its reset is
asserted. scan_mode and scan_en are static and must be 0 in functional
operation.

===========
2 Resets
===========

core_rst_n, ilkn_rst_n and apb_rst_n are asynchronous and active low. Each
may be asserted and released at any time, because it is synchronised inside
the block. What each reset alone does, how long the block takes to recover,
and what the first access after it sees are given in the plan, section 6.

core_rst_n must be the ARESETn of both AXI interfaces. The interconnect ports
that face the block must reset with it, so that no transaction outstanding
before the reset survives it. Any memory model that stands in for the host in
a chip-level test must follow the same rule. After a core reset the host
software sets up and enables its rings again, as after power-up.

apb_rst_n resets only the APB side and may follow the APB master's own reset.
ilkn_rst_n may follow the Interlaken MAC's reset. Neither disturbs the rings.

==================================
3 Flow control and the far end
==================================

ilkn_fc_xon carries one XON bit per calendar slot, 64 slots in parallel on
ilkn_clk, and the chip maps it to the flow-control calendar of the Interlaken
transmit MAC. CALENDAR[s] selects the channel shown in slot s and resets to
s.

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
which line rate holds falls from 8 to 6, 4 and 2 ns x TRACKER_DEPTH. The
plan, section 8.6, gives the table. A far end slower than the highest
threshold covers cannot be absorbed in the block. Words are then dropped
and their packets truncated, and each case is counted in DROP_NOLINE.

DESC_THRESHOLD must stay at 4 or below (plan, section 8.7). At 4 it covers F
up to 4 for packets of 65 bytes and more. For one-word packets it covers only
F = 0, and beyond that an SOP may find no descriptor, in which case the
packet is dropped and counted in DROP_NODESC.

========================
4 AXI system side
========================

The AXI master uses 7-bit write IDs and 6-bit read IDs. The interconnect must
accept up to TRACKER_DEPTH + TRACKER_TURNAROUND outstanding payload writes
(24 at the default depth of 16), as many completion writes and 64 reads,
with responses in order on each ID.
Writes are non-bufferable (AWCACHE 0), so the B response must come from the
final destination. Line rate holds for a write-response latency of up to
8 ns x TRACKER_DEPTH, which is 128 ns at the default depth (plan, section
8.5), and for a descriptor read latency of about 1 us when traffic is spread
over all channels (plan, section 8.7). TRACKER_DEPTH is set when the block
is built, from 16 to 48, and is fixed in the delivered views.

=============
5 Pin sides
=============

Each interface sits on one side of the block, with its clock and reset pins
beside it. The layers and pin counts are in the plan, section 9.3.

================================  ========================  ================================
Interface                         Side                      Neighbour
================================  ========================  ================================
Interlaken, ilkn_clk, ilkn_rst_n  West, above the RAM row   Interlaken MAC
AXI, core_clk, core_rst_n         East, whole edge          Host interconnect
ft_in                             North, west half          Transmit DMA engine
ft_out                            South, west half          Ethernet MAC
APB, apb_clk, apb_rst_n           South, east half          Register bus
Scan ports, scan_clk              South, east half          Scan controller
================================  ========================  ================================

Signals inside the block use M1 to M7, and M8 and M9 carry its power mesh.
Chip-level signals must not be routed across the block.

================
6 Feedthrough
================

The 576-bit transmit stream enters on ft_in at the north edge and leaves on
ft_out at the south edge exactly two core_clk cycles later, through two
register stages with no reset and no logic. It keeps flowing during every
reset of the block. Each ft_in pin stands at the same x as its ft_out pin, so
the neighbours on both sides should place their matching pins in line. The
port budgets are 550 ps maximum and 30 ps minimum, and the neighbour flops
are taken to have 30 ps of minimum delay.

==============
7 Scan ports
==============

In shift mode (scan_mode = 1, scan_en = 1) every flop shifts on scan_clk at
100 MHz through 24 chains on scan_in[23:0] and scan_out[23:0]. Chain lengths
are within 5% of each other, and a lockup latch sits wherever a chain changes
clock domain. The chains are stitched after global placement. Until then
scan_out is tied low, and scan_in is unconnected. Shift is the only test mode
that the block times.

==========
8 Power
==========

The block has one supply and one ground, whose pins sit on the M8 and M9
mesh. It is signed off at SS, 0.63 V and 100 C for setup, and at SS, TT and
FF for hold. The static IR drop limit inside the block is 2% per rail,
computed with 3 mW for each 256x128 RAM, 1.5 mW for the 64x256 and 0.4 mW
for the 64x28. In a hierarchy the drops of the levels add, so the chip must
budget its own drop at the block's supply pins on top of this share. The
block's total power comes from the activity of the sustained workload run
and has not been measured yet.

==================
9 Delivered views
==================

The Makefile builds the hand-off views from a clean checkout. None of them
has been produced yet. Figures that rest on the SRAM models, whose Liberty is
typical only, will be estimates.

===============  ==========================================================
View             Content
===============  ==========================================================
GDS              Layout of the block
LEF              Abstract with pins, obstructions and the supply mesh
Liberty          Timing model of the top, functional mode
Netlist          Verilog netlist after routing
SPEF             Extracted parasitics
SDC              Constraints for the func and shift modes
Hold report      Hold buffers by path class (port, macro, crossing, scan)
===============  ==========================================================
