###########################
Mainsheet-IDB specification
###########################

=============
1 Function
=============

Mainsheet-IDB receives packets from an Interlaken MAC on 64 channels and
writes each packet into a host buffer through an AXI4 master port. The buffer
is named by a 16-byte descriptor that the block reads from the channel's
descriptor ring. Once every payload write of a packet has been acknowledged,
the block writes a 16-byte completion into the channel's completion ring. The
XON or XOFF status of every channel goes back to the Interlaken transmit MAC
on a programmable 64-slot calendar. A 576-bit transmit stream on core_clk
crosses the block through two register stages. Configuration is by APB3 on
its own clock.

The block is built in ASAP7 for a 1.0 GHz core clock (SS, 0.63 V, 100 C) as
one flat level with 12 SRAM macros and about 148,000 standard cells from
synthesis, about 200,000 once placed and routed (section 9.8). It carries
one 512-bit word per ilkn_clk cycle (256 Gb/s) with all channels
interleaved, for packets of 65 bytes and more. The present RTL falls short
of this with 256-byte packets at unaligned offsets (section 8.3). Section
8.9 states the rate for shorter packets.

These invariants hold in every mode of operation:

* No byte is written outside its descriptor's buffer.
* The packets of one channel complete in the order they arrived.
* Every descriptor that a packet claims gets exactly one completion.
* A channel shows XOFF whenever its free buffer lines or its prefetched
  descriptors are below their thresholds.

Host-visible formats, the full register map and the rules at every port are
given in the interface specification, Mainsheet-IDB ports and registers.

==========
2 Units
==========

Words flow through the units in this order: Interlaken input registers,
reassembly control with its state RAM, burst aligner, reassembly buffer, write
engine with its outstanding-write tracker, AXI write port. Descriptors enter
on the AXI read port and wait in the descriptor prefetcher. The ring manager
turns finished packets into completions, which leave through the same AXI
write port. The credit and calendar unit counts free lines and descriptors
per channel.

The units are listed below. Every RAM, clock gate, clock mux and synchroniser
sits behind a wrapper (idb_sram_256x128, idb_sram_64x256, idb_sram_64x28,
idb_clock_gate, idb_clock_mux, idb_sync, idb_reset_sync).

=====================  ==========  ===================================================
Module                 Clock       Function
=====================  ==========  ===================================================
idb_ingress            ilkn, core  Input registers, phase enable, reassembly state, drops
idb_burst_aligner      core        Rotates each word by the host buffer offset
idb_reasm_buffer       core        512 lines of 64 bytes, 8 per channel, two banks, tags
idb_desc_prefetch      core        AXI reads, 8 descriptors per channel, offset table
idb_write_engine       core        Channel scheduler, AXI writes of up to 256 bytes
idb_write_tracker      core        Outstanding writes, in-order retire per AXI ID
idb_credit_calendar    core, ilkn  Free lines and descriptors, XON/XOFF, calendar
idb_ring_manager       core        Ring context, completion coalescing, fetch indices
idb_apb_regs           apb, core   APB3 slave and handshake to core registers
idb_feedthrough        core        Two 576-bit register stages, no reset, no logic
=====================  ==========  ===================================================

The 12 macros are ASAP7 fakeram views. Their Liberty models are typical only,
so sign-off derates them by 10% and every figure that rests on them is an
estimate.

=================  =====  =============  ===============================
Macro              Count  Size (um)      Use
=================  =====  =============  ===============================
fakeram_256x128    8      16.72 x 84.0   Reassembly buffer, 2 banks x 4 slices of 16 bytes
fakeram_256x128    2      16.72 x 84.0   Descriptor prefetcher, 512 descriptors
fakeram7_64x256    1      33.25 x 46.8   Ring context, one row per channel
fakeram7_64x28     1      14.63 x 6.0    Reassembly state, one row per channel
=================  =====  =============  ===============================

==========
3 Ports
==========

The ports of mainsheet_idb are listed below. Every input is registered with
at most a multiplexer between the pin and the flop, and every output comes
straight from a register. AXI signals that are absent (size, burst, cache,
prot, lock, qos, user) take their AXI4 defaults, which give 64-byte INCR
bursts.

==================  ===  =====  ========  ====================================
Port                Dir  Width  Clock     Description
==================  ===  =====  ========  ====================================
core_clk            in   1                1.0 GHz core clock
ilkn_clk            in   1                500 MHz Interlaken clock
apb_clk             in   1                100 MHz APB clock
scan_clk            in   1                100 MHz shift clock
core_rst_n          in   1      async     Core reset and AXI ARESETn, active low
ilkn_rst_n          in   1      async     Interlaken reset, active low
apb_rst_n           in   1      async     APB reset, active low
ilkn_rx_valid       in   1      ilkn      Word valid, no backpressure
ilkn_rx_data        in   512    ilkn      Word, byte i on bits 8i+7 to 8i
ilkn_rx_chan        in   6      ilkn      Channel
ilkn_rx_sop         in   1      ilkn      First word of a packet
ilkn_rx_eop         in   1      ilkn      Last word of a packet
ilkn_rx_mty         in   6      ilkn      Empty bytes at the top of an EOP word
ilkn_rx_burst_end   in   1      ilkn      Not used
ilkn_rx_err         in   1      ilkn      Packet errored, on the EOP word
ilkn_fc_xon         out  64     ilkn      XON status of the channel in calendar slot s
axi_awvalid         out  1      core      Write address valid
axi_awready         in   1      core      Write address ready
axi_awid            out  7      core      {0, channel} payload, {1, channel} completion
axi_awaddr          out  64     core      64-byte aligned
axi_awlen           out  8      core      Beats minus one, 0 to 3
axi_wvalid          out  1      core      Write data valid
axi_wready          in   1      core      Write data ready
axi_wdata           out  512    core      Write data
axi_wstrb           out  64     core      Byte strobes
axi_wlast           out  1      core      Last beat
axi_bvalid          in   1      core      Write response valid
axi_bready          out  1      core      Write response ready
axi_bid             in   7      core      Write response ID
axi_bresp           in   2      core      Write response
axi_arvalid         out  1      core      Read address valid
axi_arready         in   1      core      Read address ready
axi_arid            out  6      core      Channel
axi_araddr          out  64     core      64-byte aligned
axi_arlen           out  8      core      0 or 1
axi_rvalid          in   1      core      Read data valid
axi_rready          out  1      core      Read data ready
axi_rid             in   6      core      Read data ID
axi_rdata           in   512    core      Read data, four descriptors per beat
axi_rresp           in   2      core      Read response
axi_rlast           in   1      core      Last read beat
ft_in               in   576    core      Transmit stream in, north edge
ft_out              out  576    core      ft_in two core_clk cycles later, south edge
apb_paddr           in   16     apb       Byte address, bits 1 to 0 ignored
apb_psel            in   1      apb       Select
apb_penable         in   1      apb       Enable
apb_pwrite          in   1      apb       Write
apb_pwdata          in   32     apb       Write data
apb_prdata          out  32     apb       Read data
apb_pready          out  1      apb       Ready
apb_pslverr         out  1      apb       Error
scan_mode           in   1      static    Selects scan_clk at every clock root
scan_en             in   1      static    Shift enable
scan_in             in   24     scan      Chain inputs, unconnected until stitching
scan_out            out  24     scan      Chain outputs, low until stitching
==================  ===  =====  ========  ====================================

==============
4 Registers
==============

The registers are 32 bits wide on the APB byte address. The global registers
are summarised below. Fields, side effects and the rules for access during
traffic are given in the interface specification, section 7.

=============  ===================  ======  ============  =======================================
Address        Name                 Access  Reset         Purpose
=============  ===================  ======  ============  =======================================
0x0000         ID                   RO      0x1DB0_0001   Block identity
0x0004         STATUS               RO      Live          Ready and Interlaken active
0x0010         LINE_THRESHOLD       RW      4             Free lines needed for XON
0x0014         DESC_THRESHOLD       RW      4             Prefetched descriptors needed for XON
0x0018         COALESCE_TIMER       RW      256           Core cycles per completion timer tick
0x0020         DROP_NODESC          RC      0             Packets dropped at SOP for lack of a descriptor
0x0024         DROP_NOLINE          RC      0             Packets truncated for lack of a free line
0x0028         DROP_RESET           RC      0             Words dropped while accept is 0
0x002C         DROP_PROTOCOL        RC      0             Words outside a packet
0x0030         AXI_ERRORS           RC      0             AXI responses other than OKAY
0x0040         CHAN_ENABLE_LO       RW      0             Enable of channels 31 to 0
0x0044         CHAN_ENABLE_HI       RW      0             Enable of channels 63 to 32
0x0100 + 4s    CALENDAR[s]          RW      s             Channel shown in calendar slot s
=============  ===================  ======  ============  =======================================

RC registers are cleared when read. STATUS shows live values, and its ready
bit is 0 until the tables have been cleared after reset.

Each channel c has eight registers at 0x1000 + 0x20 x c, held in the ring
context RAM. They are summarised below and are all 0 after core reset.

======  ===================  ======  ==============================================
Offset  Name                 Access  Purpose
======  ===================  ======  ==============================================
0x00    DESC_BASE_LO         RW      Descriptor ring base, bits 31 to 6
0x04    DESC_BASE_HI         RW      Descriptor ring base, bits 63 to 32
0x08    COMP_BASE_LO         RW      Completion ring base, bits 31 to 6
0x0C    COMP_BASE_HI         RW      Completion ring base, bits 63 to 32
0x10    RING_CONFIG          RW      Ring size and coalescing count
0x14    DESC_PRODUCER        RW      Host producer index (doorbell)
0x18    DESC_FETCH           RO      Fetch index
0x1C    COMP_DONE            RO      Done index, the next completion slot
======  ===================  ======  ==============================================

=============
5 Clocking
=============

5.1 Clocks
==========

The block has four clocks. Their names are fixed, because the sign-off limits
use them.

==========  ======  ================================  ==============================================
Clock       Period  Source                            Registers
==========  ======  ================================  ==============================================
core_clk    1 ns    Chip PLL                          Everything not listed below
ilkn_clk    2 ns    Same PLL, edge aligned at pins    Interlaken input, ilkn_toggle, ilkn_fc_xon, reset synchroniser
apb_clk     10 ns   Asynchronous to all               APB3 side of idb_apb_regs
scan_clk    10 ns   Tester                            Every flop, in shift mode only
==========  ======  ================================  ==============================================

5.2 Core and ilkn crossing
==========================

core_clk and ilkn_clk are timed as one synchronous 2:1 pair. Name the core
edges E0, E1, E2 and so on, with the ilkn edges at E0, E2, E4. The
ilkn-domain register ilkn_toggle inverts at every ilkn edge and resets to 0
with the core reset only. The core samples it twice (t1 from ilkn_toggle, t2 from
t1) and forms phase_en = (t1 == t2). phase_en is high in exactly the core
cycles that begin on an ilkn edge (E0 to E1, E2 to E3). It is generated in
idb_ingress and used by every unit that crosses. Every path between the two
domains follows one of two rules:

* From ilkn to core, the core register loads only while phase_en is high, so it
  captures at the mid-ilkn edge (E1), 1 ns after the ilkn register launched
  at E0.
* From core to ilkn, the core source register changes only at the end of a
  phase_en cycle (E1), so the path to the ilkn register that captures at E2
  also has 1 ns.

Both directions are single-cycle 1 ns paths, which is how the timer treats a
synchronous 2:1 pair by default, so they need no exception for setup. The
toggle keeps running through an ilkn reset alone, so phase_en keeps its
phase while the close sweep runs. It stops only in a core reset, where
phase_en is high in every cycle. This is harmless, because the ilkn input
valid register is cleared by the same reset and the whole core domain is
held in it.

The timer also checks hold between launch and capture on the same ilkn edge,
where the phase rule keeps the capturing register from loading. The core and
ilkn trees are balanced to within 15 ps so that these checks cost few
buffers. If crossing hold buffers still exceed 3% of cell area after the
first clock tree, the phase-enabled paths get a multicycle hold of one core
cycle. The SDC then carries its written reason, and a testbench assertion
checks that no phase-enabled register loads at an ilkn-aligned edge. The
pair hold uncertainty still applies to such a path, because a multicycle
path carries one uncertainty value (Clock Uncertainty in STA, section
"Uncertainty with generated clocks and other special cases").

apb_clk is asynchronous. Every APB access reaches the core through a
request and acknowledge handshake with two-flop synchronisers and held data.
These paths are bounded with set_max_delay -ignore_clock_latency and are
false paths for hold.

5.3 Uncertainty
===============

The uncertainty values below are the specification's. They are set per
clock, and per direction for the core and ilkn pair.

===================  =============  ============
Clock or pair        Setup (ps)     Hold (ps)
===================  =============  ============
core_clk             30             8
ilkn_clk             50             8
core_clk, ilkn_clk   40 both ways   10 both ways
apb_clk              300            10
scan_clk             300            10
===================  =============  ============

Setup values are larger than hold values everywhere. A setup check compares
two different edges of the source clock, so period jitter is fully seen,
while a hold check compares launch and capture on the same edge, where PLL
jitter cancels and only tree noise and margin remain (Clock Uncertainty in
STA, section "How uncertainty enters the setup and hold checks").

The values are those of propagated clocks. They cover jitter and margin but
no skew, because once the trees exist real skew is in the clock network
delay and an estimate left in the uncertainty would count it twice (Clock
Uncertainty in STA, section "Where the uncertainty value changes through
the flow", and What is clock uncertainty?, section "Common Mistake"). The same
values are used before the clock tree, so ideal-clock results at synthesis
and placement are optimistic by up to the 80 ps skew limit and are read with
that in mind.

ilkn_clk gets 20 ps more setup uncertainty than core_clk, although both come
from one PLL, because each clock's value follows its own source and
distribution (What is clock uncertainty?, section "Follow-up Question &
Model Response"). With a 2 ns period the extra margin costs little.

The core and ilkn pair gets its own value in both directions. An inter-clock
value takes precedence over the per-clock values and must be set for each
direction (Clock Uncertainty in STA, section "Real example: watching
uncertainty in OpenSTA", worked example 3). Its hold value is 2 ps above the
per-clock value, because a crossing launches and captures on two different
trees, so less of the clock path is common.

apb_clk and scan_clk come from other sources and have 10 ns periods. A setup
margin of 300 ps, 3% of the period, costs nothing there and covers a source
of unknown quality. Their hold value stays small, because a single-cycle
hold check does not depend on the period (Clock Uncertainty in STA, section
"Real example: watching uncertainty in OpenSTA", worked example 1).

5.4 Modes
=========

The block has two modes, which are selected by static inputs.

=====  =========  =======  ============================================
Mode   scan_mode  scan_en  Clocks
=====  =========  =======  ============================================
func   0          0        core_clk, ilkn_clk and apb_clk at their roots
shift  1          1        scan_clk at every root, through idb_clock_mux
=====  =========  =======  ============================================

No generated clock is defined on the clock muxes. Clock gates (idb_clock_gate,
an ICG cell) may be used for register banks of 64 bits or more that share
one enable, and their test enable is scan_en.

===========
6 Resets
===========

Each domain has its own asynchronous active-low reset port. Each port passes
through idb_reset_sync in its own domain, which asserts at once and releases
after two flops, and all logic uses synchronous reset on the result. SRAM
contents are not reset. Each RAM-held table is cleared by a sweep after
reset, and its users see "not ready" until the sweep ends. A clock must run
while its reset is asserted. No minimum reset width is needed, because the
synchroniser holds the internal reset for at least two edges of its clock.

The outputs take the values below while a domain is in reset.

==========================================  ============  ============================================
Outputs                                     Domain reset  Value
==========================================  ============  ============================================
ilkn_fc_xon                                 ilkn or core  All 0 (XOFF), until accept returns
axi_awvalid, axi_wvalid, axi_arvalid        core          0
axi_bready, axi_rready                      core          0
Other AXI outputs                           core          Not specified
apb_pready, apb_pslverr, apb_prdata         apb           0
ft_out                                      any           Not reset, follows ft_in two cycles later
scan_out                                    any           0 until the chains are stitched
==========================================  ============  ============================================

6.1 Interlaken reset alone
==========================

ilkn_active and the ilkn_fc_xon register are reset. The Interlaken input
valid register and ilkn_toggle reset with the core reset only, and run
through an ilkn reset alone (see below). From the first ilkn_clk edge after
ilkn_rst_n falls, every calendar slot shows XOFF. When the core sees
ilkn_active fall, accept goes to 0, so the credit unit grants nothing, and
a sweep reads all 64 rows of the reassembly state RAM at 2 core cycles per
row. The sweep closes each open packet as truncated, so its descriptor gets a
completion with the bytes that reached the buffer. The core domain, the AXI
ports and APB keep running, and lines already in the buffer are written to
the host.

accept returns to 1 when the sweep has ended and ilkn_active is 1 again. The
sweep starts while the reset is still asserted, so after a long reset most of
it is over by the release. The bound below counts the whole sweep after the
release and therefore holds for any reset length.

=====================================================  ====================
Step after ilkn_rst_n rises                            ilkn_clk cycles, max
=====================================================  ====================
Reset synchroniser releases the ilkn domain            3
ilkn_active set                                        1
ilkn_active captured by the core (phase rule)          1
Close sweep, 64 rows at 2 core cycles                  64
Sweep start and accept register                        1
Total                                                  70
=====================================================  ====================

Accepted words are therefore back at most 70 ilkn_clk cycles (140 ns) after
ilkn_rst_n rises. The first words after the release see the following:

* Every word captured while accept is 0 is dropped and counted in
  DROP_RESET, during the reset and on the first edges after it alike. The
  Interlaken input valid register and the phase toggle run through an ilkn
  reset alone for this reason, and only a core reset stops them.
* From the first word after accept returns, words are handled normally. A
  non-SOP word of a packet that was open before the reset is dropped and
  counted in DROP_PROTOCOL, because the sweep has closed that packet.
* Channel status reaches ilkn_fc_xon within the flow-control response
  (section 8.6) after accept returns.

6.2 Core reset alone
====================

core_rst_n is the ARESETn of both AXI interfaces, and the interconnect ports
that face the block reset with it. No AXI transaction that is outstanding
before the reset survives it, so none can be matched to a later one. All
buffered lines, prefetched descriptors, tracker entries, pending completions
and core registers are discarded. The registers return to their reset
values, and the ring context and reassembly state are cleared by sweeps that
start when the reset is released. The calendar shows XOFF from at most 2
ilkn_clk cycles after core_rst_n falls, and words at the Interlaken input
are ignored without a count while the core is in reset. The host must set up
its rings again, and must clear its completion rings, because the indices
restart at 0 and the first pass writes phase 1.

The ring context sweep (64 rows) ends before the reassembly state sweep (128
core cycles), since both start at the release. The bound below assumes that
the ilkn domain is out of reset.

=====================================================  ====================
Step after core_rst_n rises                            core_clk cycles, max
=====================================================  ====================
Reset synchroniser releases the core domain            3
Sweep start                                            2
Reassembly state sweep, 64 rows at 2 cycles            128
accept and STATUS registers                            2
Total                                                  135
=====================================================  ====================

STATUS.ready is therefore 1 at most 135 core_clk cycles after core_rst_n
rises. The first accesses after the release see the following:

* APB learns through a two-flop synchroniser that the core is out of reset.
  An access that begins within 4 apb_clk cycles after core_rst_n rises
  either completes normally or ends with PSLVERR and has no effect. Later
  accesses complete normally, and accesses to per-channel registers keep
  PREADY low until the ring context sweep has ended.
* Words captured before accept rises are dropped and counted in DROP_RESET.
  After that, every channel is disabled and holds no descriptor, so an SOP
  is dropped and counted in DROP_NODESC until the host has set up the
  channel.
* The block starts no AXI transaction until a channel has a ring and a
  producer index ahead of its fetch index.

An APB access in progress when core_rst_n falls ends with PSLVERR and is
never applied later, unless the core had already answered it. Such an
access completes normally within the apb_clk edges that Mainsheet-IDB ports
and registers, section 6, gives. An access that starts while the core is in
reset also ends with PSLVERR, unless it starts within one apb_clk cycle
before core_rst_n rises, in which case it is treated as an access that
begins after the release. The APB side sees every core reset,
however short, because the core holds its active flag low for 12 core
cycles after a reset of under 10 cycles and for 2 after a longer one. The
core arms for a new request only 16 cycles later. A request that reaches it
before then was raised from a sample older than the reset, and it is refused
when the hold ends, at least 28 core cycles after the reset began. An answer
already on its way to APB is taken within three apb_clk edges of the reset,
so the refusal never rewrites the response under it.

6.3 APB reset alone
===================

Only the APB side of idb_apb_regs is reset. The configuration lives in the
core domain and is kept, and traffic is not disturbed. The APB side is
released at most 3 apb_clk cycles after apb_rst_n rises. A handshake cut by
the reset completes whole or not at all. If the core had already seen the
request, the access is applied, including the clear of a counter that was
read, and only its response is lost. Otherwise it has no effect.

The first access after the release completes normally. If the core is still
closing a cut handshake, that access waits with PREADY low for up to 3 more
apb_clk cycles.

==============
7 Operation
==============

7.1 Packet path
===============

Each Interlaken word is registered on ilkn_clk and captured by the core at
the next mid-ilkn edge. At that edge the credit unit grants the channel a
buffer line if it has a free one and, on an SOP, a descriptor if it has an
unclaimed one. The ingress reads the channel's row of the reassembly state,
computes the next state and writes it back, two core cycles per word. At SOP
it claims the channel's head descriptor and takes its buffer offset r (the
buffer address modulo 64). The aligner rotates the word so that packet byte
i lands in lane (i + r) mod 64, and the word is written as one line into the
channel's eight-line ring in the reassembly buffer.

A line holds one input word. Its lanes at or above r belong to host line k
and its lanes below r to host line k + 1. The write engine builds host beat
k from lanes at or above r of line k and lanes below r of line k - 1, so it
keeps the last line of each burst (the boundary line) and reads it again at
the start of the channel's next burst. A line is kept while some of its
bytes remain to be written. At a buffer offset other than 0 a packet's last
line is also kept after the write that takes its last bytes when the buffer
goes on past that write and the next host line could not join it, because
the write already has four beats or the next host line lies beyond a 4 KB
boundary. Such a line is returned with the channel's next burst. The engine
starts a write when it holds four complete beats, when the packet has ended,
or when the channel shows line XOFF, because a channel in XOFF sends no more
lines and waiting for them would deadlock. Every write is also limited at
the next 4 KB boundary and at the end of the buffer. Bytes beyond the buffer
length are discarded.

The ingress sends the write engine one packet-end record per claimed
descriptor, in order with the channel's lines, including truncated and
zero-line packets. The record carries the channel's line pointer after the
packet's last line and the packet status. The engine ends a packet when the
record at the head of the channel's queue points at the line it is about to
read, so the order between line and end events does not matter.

7.2 Completions
===============

Every payload write takes a tracker entry at its AW handshake and frees it
at its B handshake. When the last write of a packet retires, the packet's
length and status go to the ring manager, which appends them to the
channel's pending records. It writes the records as one completion write
when the channel's coalescing count (1 to 4) is reached or its timer
expires. A group is split into two writes where it would cross the end of
the ring or a 4 KB boundary.

A completion carries one of four status values. When more than one applies,
the first in this order is reported:

===========  ====  ===============================================================
Status       Code  Cause
===========  ====  ===============================================================
truncated    1     Bytes lost in the block (no free line, ilkn reset, new SOP on an open packet)
errored      2     ilkn_rx_err set on the EOP word
clipped      3     Packet longer than the buffer
good         0     None of the above
===========  ====  ===============================================================

A packet that claimed a descriptor but wrote no byte has length 0 and status
truncated.

The phase bit of a completion written at done index i into a ring of size
2^n is 1 when floor(i / 2^n) is even and 0 when it is odd. It is therefore 1
on the first pass through the ring, 0 on the second, and so on. The 16-bit
index wraps at a multiple of every ring size, so the rule holds across the
wrap.

7.3 Ordering
============

The block guarantees the following order, and no other:

* The packets of one channel complete in arrival order, and their
  completions are written at consecutive done indices.
* A completion write is sent only after the B response of every payload
  write of the packets it reports. Writes are non-bufferable (AWCACHE 0),
  so that B comes from the final destination.
* The payload writes of one channel use one AXI ID, and its completion
  writes use another, so each stream completes in the order it was sent.
* Between channels, payload bursts leave in the write engine's service
  order, round robin from the last channel served (Mainsheet-IDB ports and
  registers, section 4). Between one channel's payload and another channel's
  completions the order is free.
* Descriptors are used in ring order, one per packet that reaches the block
  with a descriptor available.

The tracker keeps this order with these rules, which the protocol models
(section 10.1) fixed:

* A B response marks the oldest unanswered payload entry of its channel as
  answered. It never retires an entry itself.
* One entry retires per cycle, chosen among entries that are first of their
  channel and either answered or null (a packet that needs no write, or
  whose last write went out before its end was known). A retiring last or
  null entry passes its packet to the ring manager.
* axi_bready is high whenever the core is out of reset. A response never
  waits for room in the queue towards the ring manager, because retiring
  does.

=======================
8 Sizes and margins
=======================

8.1 Timing budgets
==================

An SRAM read path has 1000 - 30 - 240 - 55 = 675 ps from the clock edge to
the next register or RAM input, after the setup uncertainty, the derated
240 ps clock-to-output and 55 ps of setup. The core and ilkn crossings are
single-cycle 1 ns paths with 40 ps setup and 10 ps hold uncertainty. The port
budgets below are the specification's and count from the mean clock arrival
at the port registers.

==============  ==========  ============  ===========  =====================
Interface       Clock       Max (ps)      Min (ps)     Left inside (ps)
==============  ==========  ============  ===========  =====================
Interlaken      ilkn_clk    800           40           1200 - 50 = 1150
AXI             core_clk    450           30           550 - 30 = 520
Feedthrough     core_clk    550           30           450 - 30 = 420
APB             apb_clk     4000          0            6000 - 300 = 5700
==============  ==========  ============  ===========  =====================

8.2 Reassembly state loop
=========================

A channel may send words back to back, so the update of its reassembly state
must close in two core cycles. The state row is read at the core edge that
starts the word and written at the next edge. The next state is computed
from the RAM output in one cycle, about 600 ps against the 675 ps budget. A
word of the same channel two core cycles later reads the written value
through a bypass register that holds the last written channel and state, so
the loop closes whatever the RAM returns on a read after a write.

The buffer offset of the channel's head descriptor is not selected inside
the loop. It is looked up with the input word's channel in the capture cycle
and held in a capture register, from which the next state, the bypass and
the aligner offset take it. The prefetcher must therefore hold the head
offset from the capture cycle to the claim, and a descriptor's offset is in
its table at least one cycle before the credit unit can grant it.

8.3 Buffer bank bandwidth
=========================

Line L = {channel, index[2:0]} lives in bank L[0] at row L[8:1], and a bank
is four 256x128 RAMs, one per 16-byte slice. Each bank performs one line
access per core cycle, which gives 4 accesses per ilkn cycle. At line rate
the buffer takes 1 write per ilkn cycle and, for long packets, 1.25 reads,
because the boundary line is read again once per burst of 4 beats. The load
is therefore 2.25 of 4 accesses (56%). A read yields to a write in the same
bank and waits one cycle. Short runs of writes to one bank are absorbed by
the eight lines of each channel.

A 256-byte packet at an unaligned offset is written as a 4-beat and a
1-beat burst, and the second burst reads the boundary line again. Such
packets need 1.5 reads per ilkn cycle, and with the waits behind line writes
they fill the write engine's reader, which serves one line per core cycle.
They measure 253.1 to 256.0 Gb/s at depths 16 and 48 with B after 20 ns
over three seeds (bench run rate, case small, commit 136b046).

8.4 W channel bandwidth
=======================

The W channel carries one beat per core cycle, which is 2 beats per ilkn
cycle. A packet of n words (L bytes) at offset r needs ceil((r + L) / 64)
payload beats, at most n + 1. Its completion needs at most one beat, since a
group of c records spans at most two beats and c = 1 takes exactly one. A
packet of n words therefore needs at most n + 2 beats against 2n available,
which fits for n of 2 or more, that is, for packets of 65 bytes and more.
At n = 2 with count 1 the channel is exactly full. The workload (256-byte
packets in 64-byte-aligned buffers) needs at most 5 beats in 8.

8.5 Tracker depth
=================

The tracker holds TRACKER_DEPTH + TRACKER_TURNAROUND payload entries and a
completion pool of the same capacity. TRACKER_DEPTH is a parameter of
mainsheet_idb (default 16, accepted range 16 to 48) and the block's area
lever. TRACKER_TURNAROUND covers the B-to-AW turnaround and is fixed in the
design at 8.

The write engine claims an entry when it loads a burst into its reader,
because the read data that follows cannot be held back. The B handshake
marks the entry answered, and it is freed in the next cycle. The engine sees
each pool through two registered flags, full and one entry left. It holds a
load back while the pool is full, or while one entry is left and it loaded a
burst in the cycle before, whose claim the flags do not show yet. No other
entry is kept free.

Write-response latency L is counted from the AW handshake to BVALID. A write
holds its entry for L + K, where K is about 12 core cycles for a 4-beat
burst. K covers the reader slots, the output stages, the AW queue and the AW
register before the handshake, and the response, match and retire registers
after BVALID. At line rate a 256-byte write leaves every 8 ns, so
(L + K) / 8 entries are in use. With L = 8 ns x TRACKER_DEPTH this is
TRACKER_DEPTH + 2. The arrivals of 64 interleaved channels bunch, so the
pool keeps 8 entries beyond TRACKER_DEPTH. With 8 the bench runs workload
and unaligned measured 256 Gb/s at the default depth (run r11), as they did
at depth 32 (run r09). With 4 at depth 32 the unaligned run fell to
238.9 Gb/s. A pool of TRACKER_DEPTH alone, with entries reusable one cycle
after their response, would carry 256 x 8D / (8D + 1) Gb/s, which is
254 Gb/s at D = 16.

A shorter write holds its entry as long and carries fewer bytes, so the
latency covered falls in proportion to the write size. A packet of 65 to
256 bytes at a random offset makes one or two writes of 1 to 4 beats. The
bench run workload_small sends such packets at count 1 with
L = 4 ns x TRACKER_DEPTH and measures 256 Gb/s (commit bc9a352).

At coalescing count 1 every packet also makes one completion write, which
holds a completion entry for the same time. For 256-byte packets that is
one completion per 8 ns, the same demand as the payload, so the completion
pool has the payload pool's capacity. At the default depth a pool of 8
entries would carry 8 x 256 bytes per 128 ns, which is 128 Gb/s.

The latency covered at line rate with 256-byte writes is given below for the
accepted depths. Packets of 1 to 4 KB at random offsets, whose writes are
nearly all 256 bytes, measure 256 Gb/s at 128 ns at depth 16 and at
384 ns at depth 48 (bench run rate, case long_t4, commit bc9a352).

=============  =================================
TRACKER_DEPTH  Write-response latency covered
=============  =================================
16             128 ns
32             256 ns
48             384 ns
=============  =================================

8.6 Flow-control response and line threshold
============================================

A channel is XON when accept is 1, the channel is enabled, its free lines
are at least LINE_THRESHOLD and its unclaimed descriptors are at least
DESC_THRESHOLD. Free lines are counted at the input, before the line is
written, and returned when the engine has read a line for the last time.

The block's response R is counted from the ilkn_clk cycle in which a word is
at the Interlaken input pins to the cycle at whose end ilkn_fc_xon shows the
new status of its channel, both included. R is at most 4. The requirements
allow 5, and the tighter bound is what lets the reset threshold of 4 keep
256-byte writes. The planned pipeline takes 3 cycles:

==========  ===============================================================
ilkn cycle  Step
==========  ===============================================================
1           Input register captures the word
2           Line granted, free count decremented, thresholds compared, status register
3           64 calendar multiplexers, ilkn_fc_xon register
==========  ===============================================================

The fourth cycle is spare for a calendar pipeline stage.

Take a channel whose free count equals the threshold T, and let every
following word be for that channel. The word that makes it XOFF leaves T - 1
free lines. The R - 1 words presented before ilkn_fc_xon shows the change
still arrive, and so do F more words, where F is the far end's own response
in ilkn cycles. No word is lost when T - 1 >= R - 1 + F, that is when
F <= T - R. At the reset value of 4 this holds for a far end that honours
XOFF in the cycle it appears (F = 0) with the 4-cycle bound, and for F = 1
with the planned 3 cycles. Each step of the threshold buys one ilkn cycle
(2 ns) of far-end response.

The threshold also decides how large a write the engine can form. At an
unaligned offset four complete beats need the boundary line plus four lines,
five in all. The channel shows line XOFF when its free count falls below T,
which is at 9 - T lines in use. With T = 4 line XOFF arrives with the fifth
line, when four beats are complete, so a 256-byte write forms. With T = 5 it
arrives with the fourth line, so writes to unaligned buffers are at most 192
bytes and line rate holds only up to 6 ns x TRACKER_DEPTH of latency. In
64-byte-aligned buffers beat k is line k alone, so writes lose their fourth
beat one step later.

The threshold is at most 7. A channel in the middle of a packet at an
unaligned offset holds its boundary line, which alone makes no complete beat.
With T = 8 that channel would show XOFF with 7 free lines, the far end would
send nothing more and the packet would never end. With T = 7 it stays XON.
The field is 3 bits wide and a write of 0 is taken as 1, so the hardware
holds the range 1 to 7.

At T = 7 every write to an unaligned buffer is one beat, and it reads two
lines, the boundary line again and the new one. That takes every reader
cycle at line rate, so buffers at random offsets stay a little below line
rate at any write-response latency. With packets of 1 to 4 KB at random
byte offsets, a fifth of the buffers across a 4 KB boundary, rings of
1,024 and all 64 channels interleaved word by word, threshold 7 gives
247.4 to 249.3 Gb/s with a far end that honours XOFF in the cycle it
appears (F = 0) and 252.5 to 253.9 Gb/s with F = 1, at 32 ns
(TRACKER_DEPTH 16) and 96 ns (depth 48) over three seeds (bench run rate,
case long_t7 with +straddle=20, +ring_log2=10 and +far_end=0 or 1, commit
fc45dd9). A slower far end lets more words of a channel in before XOFF, so
fewer one-beat writes are needed.

The table gives the effect of each threshold. The last column is the
write-response latency at which line rate holds for unaligned buffers, at
TRACKER_DEPTH = 16. The figures for thresholds 4 to 6 were measured with
packets of 1 to 4 KB at random offsets, and depth 48 gives the same at
three times the latency (bench run rate, cases long_t4 to long_t6, commit
bc9a352).

=========  =================  =================  ====================  ======================
Threshold  F covered, R = 4   F covered, R = 3   Unaligned write, max  Latency
=========  =================  =================  ====================  ======================
1 to 3     Words can be lost  Words can be lost  256 bytes             128 ns
4          0                  1                  256 bytes             128 ns
5          1                  2                  192 bytes             96 ns
6          2                  3                  128 bytes             64 ns
7          3                  4                  64 bytes              None, 247.4 Gb/s at 32 ns with F = 0
=========  =================  =================  ====================  ======================

At threshold 3 the planned 3-cycle response still covers F = 0.

8.7 Descriptor threshold and prefetch depth
===========================================

Each channel holds up to 8 descriptors. The prefetcher asks for a fetch when
the channel has at least 4 free slots and no read in flight, and a fetch
brings up to 8 descriptors in at most two beats. A channel is XON only with
at least DESC_THRESHOLD unclaimed descriptors (reset 4). An SOP that finds
no descriptor is dropped whole and counted, and it claims nothing, so the
rings stay paired.

With the same worst case as for lines, the SOP that makes a channel XOFF is
followed by R - 1 + F words. If all of them are one-word packets, no SOP is
dropped when DESC_THRESHOLD >= R + F, which the reset value meets for F = 0.
With packets of two words or more at most every second word is an SOP, and
the condition becomes DESC_THRESHOLD >= 1 + floor((R - 1 + F) / 2). The reset
value then covers F up to 4, which is more than the highest line threshold
covers.

DESC_THRESHOLD is therefore limited to 4 in hardware, and a larger write is
taken as 4. A channel whose packet is open holds that packet's descriptor
until its last write. With 4 unclaimed descriptors and one open packet only
3 slots are free, so no fetch starts. With a threshold of 5 or more the
channel shows XOFF, the far end stops in the middle of the packet, the
descriptor is never released and the channel stops for good. With 4 or less,
a channel in XOFF has at most 3 unclaimed descriptors and 4 free slots once
its finished packets are written, so a fetch always follows.

A fetch starts with at least 4 slots free, so it brings at least 4
descriptors unless fewer are posted or the read stops at the ring end or a
4 KB boundary. The same rule sets the read latency that keeps line rate. A
channel asks for a fetch only once it has 4 free slots, so at the reset
DESC_THRESHOLD it holds at most 4 unclaimed descriptors when it asks and
shows XOFF from its next SOP until the read returns. The 64 x 4 descriptors
that the slots could hold are therefore not in hand during a read, and line
rate needs enough channels in XON while the others wait for their reads. It
holds up to a read latency of 150 to 200 packet times, 2 to 3 packets per
channel, which is 800 ns for 2-word packets (4 ns each) and 1,200 ns for
256-byte packets (8 ns each).

The table gives the rates measured on 64 channels with aligned buffers at
the reset thresholds (bench run rate, cases short_lined and small with
+offset=0, commit bc9a352). The 2-word packets are 65 to 128 bytes with B
after 20 ns, and the 256-byte packets have B after 128 ns.

============  ===============  ================
Read latency  2-word packets   256-byte packets
============  ===============  ================
800 ns        256.0 Gb/s       256.0 Gb/s
1,024 ns      240.3 Gb/s
1,200 ns                       256.0 Gb/s
1,280 ns      196.0 Gb/s
1,600 ns                       255.9 Gb/s
1,800 ns                       234.4 Gb/s
2,048 ns                       226.2 Gb/s
============  ===============  ================

8.8 Ring context port
=====================

The ring context is a single-port 64x256 RAM. Each operation is a
read-modify-write that reads at one edge and writes at the next, so the port
serves one operation per 2 core cycles. Operations are served in this order
of priority: the sweep after core reset, completions from the tracker, fetch
requests, APB accesses, timer flushes. Packets of two words or more arrive at
most once per 2 ilkn cycles, so completions use at most half of the port and
fetches, at least 4 descriptors each, at most an eighth. The remaining three
eighths serve APB and timer flushes.

A timer flush that three other operations have passed goes first at the
next free cycle. The channels with a flush due take turns, starting from
the channel after the one last flushed. A channel's flush therefore waits
for at most 63 other flushes, each behind at most three other operations
and a completion write, which bounds the timer write under load as the
Mainsheet-IDB ports and registers, section 3.3, states. With 63 channels
at counts 2 to 4 carrying 65- to 128-byte packets at a tick of 2 core
cycles, the bench run mixed measured at most 636 core cycles from a
packet's last B to its completion write.

8.9 One-word packets
====================

The requirements ask for one word per ilkn_clk cycle without a packet size.
This specification keeps line rate for packets of 65 bytes and more and
records the difference as a conflict with the requirements. For one-word
packets three resources set the rate:

* The W channel. A one-word packet that crosses a host 64-byte line needs 2
  payload beats plus its share of a completion beat. At count 4, with groups
  starting at multiples of 4, that is 2.25 beats against 2, giving
  256 x 2 / 2.25 = 228 Gb/s. At count 1 it is 3 beats, giving
  256 x 2 / 3 = 171 Gb/s.
* The ring context port. Every packet takes one operation, and every fetch
  of f descriptors (4 to 8) one more, against one operation per ilkn cycle.
  This caps one-word packets at f / (f + 1) of line rate, between 205 and
  228 Gb/s, whether or not they cross a host line.
* The tracker. Every one-word packet is one payload write, so the pool
  carries (TRACKER_DEPTH + TRACKER_TURNAROUND) writes of 64 bytes per
  write-response latency. At 8 ns x 16 that is 24 x 512 bits / 128 ns, or
  96 Gb/s, and the bench run short (count 1) measures 87.7 Gb/s (commit
  1df34e7).
  The limit rises in proportion as the latency falls, and the two limits
  above take over below about 60 ns.

These limits hold when every group is written because it reached the
channel's count. A timer flush writes a short group, which costs one more
ring context operation and one more completion write. Flushes are served
within their bound (Mainsheet-IDB ports and registers, section 3.3), so
when COALESCE_TIMER is shorter than a channel takes to collect its count,
most groups flushed hold one or two records and the rate falls well below
the ring context limit. The table gives the rates measured with 64-byte
packets in aligned buffers on all 64 channels with rings of 1,024, one word
in every ilkn_clk cycle for a channel picked at random among those that
show XON, B after 4 ns and R after 20 ns. Each rate is the range over three
seeds at TRACKER_DEPTH 16 and 48 (bench run rate, case one_word, commit
136b046).

=====  ==============  ==================
Count  COALESCE_TIMER  Rate
=====  ==============  ==================
4      0 (off)         209.6 to 213.8 Gb/s
4      64              135.5 to 137.4 Gb/s
4      256             154.3 to 169.8 Gb/s
1      64              170.9 to 171.9 Gb/s
=====  ==============  ==================

At count 1 the W channel sets the rate. The lowest of the limits applies.
The excess is held off by XOFF and no packet is lost.

8.10 Hold buffers
=================

Hold buffers must stay under 10% of standard-cell area, reported by path
class. The planned shares are given below. Without the measures listed, the
estimate reaches 9.6 to 12.1%, because with core and ilkn means 50 ps apart
and 80 ps of skew each crossing bit needs about 113 ps of padding.

========  =================================================  =====
Class     Paths                                              Share
========  =================================================  =====
Port      About 1,640 inputs at 30 or 40 ps minimum delay    2.0%
Macro     1,680 RAM inputs with about 50 ps of hold          3.5%
Crossing  ilkn and core paths, trees balanced within 15 ps   1.5%
Scan      Shift paths between neighbouring flops             1.5%
Total                                                        8.5%
========  =================================================  =====

The total leaves 1.5% of margin. The report by class is made from the
final database. Run r18 measured 4.40% in all (scan 3.27%, crossing 0.19%,
macro and port none, and 0.93% on paths of no class).

=================
9 Physical plan
=================

9.1 Outline
===========

The outline is a rectangle 1.4 times as wide as it is tall, sized for 52%
utilization (cells and macros over the core area). The core area and its
sides follow from the macro area A_m and the cell area A_c::

   A      = (A_m + A_c) / 0.52
   width  = sqrt(1.4 x A)
   height = width / 1.4

The macro area is fixed at 10 x 16.72 x 84.0 + 33.25 x 46.8 + 14.63 x 6.0 =
15,689 um2. The planning row uses an estimate of the cell area. The row from
the first synthesis of the full RTL gives the outline that the flow keeps,
with the sides rounded up to whole rows (0.27 um) and sites (0.054 um): a
core of 317.142 x 226.530 um (71,842 um2) and a die of 321.462 x 230.850 um
(74,210 um2).

==========================  ==================  ==================  ==================  ==================
Basis                       A_c (um2)           A (um2)             Width (um)          Height (um)
==========================  ==================  ==================  ==================  ==================
Planning estimate           7,000               43,632              247                 177
From the first synthesis    21,585              71,681              317.142             226.530
==========================  ==================  ==================  ==================  ==================

9.2 Floorplan
=============

The ten 256x128 RAMs set the floorplan. Each is 84 um tall in a core about
177 um tall, so only one row of them fits. The floorplan is fixed as
follows:

* South row. All ten 256x128 RAMs stand as five facing pairs flush with the
  core's south edge. Each pair is a bank 0 RAM mirrored with pins east and a
  bank 1 RAM with pins west, around a channel of at least 14 um that holds
  the pair's RAM-side registers and hold buffers. The four buffer pairs, one
  per 16-byte slice, run from the west, and the descriptor pair stands at
  the east end under the AXI read registers. Pairs stand back to back, so
  the row is 5 x (2 x 16.72 + 14) = 237.2 um wide. The sliver left at the
  west end is blocked. If the first synthesis gives a core of 251.2 um or
  more, a west band of at least 14 um may stand beside the row instead.
* Band above the row, about 93 um. The Interlaken input registers, the
  ingress and the 64x28 RAM are in the west next to the Interlaken input pins, then
  the burst aligner and the credit and calendar unit. The ring manager with
  the 64x256 RAM flush with the north edge is in the middle, and the write
  engine, tracker and AXI registers are in the east.
* Feedthrough. Each ft_in pin on the north edge is at the same x as its
  ft_out pin on the south edge, in the west half, so each bit runs straight.
  Stage 1 sits along the north edge and stage 2 just above the RAM row. The
  bits route on M5 and M7 over the RAMs, whose obstructions stop at M4. The
  other south-edge pins reach the band the same way.

Macros stand flush with the core edges, and rows narrower than 14 um beside a
macro are blocked, because they would get no taps.

9.3 Pins
========

Pins are placed by script. The sides, layers and counts are these:

================  ==========================  ==========  =====
Interface         Side                        Layers      Pins
================  ==========================  ==========  =====
Interlaken        West, above the RAM row     M4, M6      595
AXI               East, whole edge            M4, M6      1,276
ft_in             North, west half            M5, M7      576
ft_out            South, west half            M5, M7      576
APB               South, east half            M5, M7      87
Scan              South, east half            M5, M7      51
================  ==========================  ==========  =====

Each count includes the interface's clock and reset pins, which sit beside
it (core_clk and core_rst_n with AXI). The west edge above the row offers
about 1,950 M4 and 1,460 M6 tracks for the Interlaken pins. The wires of the
lower part of the east edge route over the descriptor pair on M6.

9.4 Power
=========

The grid is fed from the chip's flip-chip bump array on M9 and reaches the
standard-cell rails through straps on every layer from M9 down to M5 and via
stacks from M5 to M2. M8 and M9 carry power only, and signals route on M2 to
M7. The static drop limit is 2% per rail, which at the typical corner
(0.70 V), where the sign-off computes the drop, is 14.0 mV on each rail.

The workload draws 132.1 mW (sign-off power check, run r09), or 188.7 mA,
which is 2.63 uA/um2 over the core of 71,842 um2. The RAMs count with their
Liberty power (2.8 mW each) plus 3 mW for each 256x128, 1.5 mW for the 64x256
and 0.4 mW for the 64x28. The 64x28 thus draws 4.6 mA over 88 um2, twenty
times the mean density, and the feedthrough logic in the west half reaches
about twice the mean.

The kit's technology LEF states no sheet resistance. The grid is therefore
sized with the platform's set_layer_rc values taken at each layer's minimum
width, which the sign-off also uses: 1.268, 0.832, 0.654, 0.487, 0.463,
0.380 and 0.401 ohm/sq for M1 to M7, and 17.2, 11.8, 8.2 and 6.3 ohm per cut
for V1 to V3, V4 and V5, V6 and V7, and V8. The platform gives M8, M9 and
V9 no resistance, so they take the values of M7 and V8.

The budget below splits the 14.0 mV over the path from a bump to the M1
rail. Each estimate is the drop at the mean density for the structure as
built, and each must stay within its budget at twice that density.

============================  =======================================  ==============  ==============
Part of the path              Design                                   Budget (mV)     Estimate (mV)
============================  =======================================  ==============  ==============
Bump to M9 and M8 mesh        2.0 um at 6.0 um, 1.20 ohm/sq per net    4.0             1.6
M7 straps                     0.288 um at 5.4 um                       1.0             0.1
M6 and M5 straps              0.288 um at 5.4 um, 0.216 um at 10.8 um  2.0             0.3
Vias V2 to V7                 6, 4 and 1 cuts in each M2 to M5 stack   3.0             0.9
M2 and M1 rails               0.018 um, joined, tapped every 10.8 um   2.0             0.6
Margin                                                                 2.0
Total                                                                  14.0            3.5
============================  =======================================  ==============  ==============

The mesh estimate takes each bump as a 16 um pad that feeds a 50 um cell of
the M8 and M9 sheet. The strap estimates take a strap fed at both ends by
the layer above, and the via estimate the current of one crossing through
its cuts. The drop itself is measured by the flow's check below.

M5 stands at twice the pitch of M6 and M7, so that the M2 to M5 via stacks
are half as many as at 5.4 um (8,618 per net). Each stack blocks M3 over its
0.198 um landing pad and the M4 track next to its rail. The share of each
layer's tracks that the grid takes over the logic is given below.

=======  ======================================  ===========
Layer    Power shapes                            Track share
=======  ======================================  ===========
M2       Follow-pin rails of the cell rows       13%
M3       Via stack pads, 2 per 10.8 um           4.3%
M4       Via stack pads at the rails             1%
M5       Straps, 2 per 10.8 um                   4.9%
M6       Straps, 2 per 5.4 um                    13.0%
M7       Straps, 2 per 5.4 um                    13.0%
M8, M9   Mesh                                    67%
=======  ======================================  ===========

Every RAM supply pin is a set of M4 bars across the macro. Each RAM has a
grid of its own, whose M5 straps run from 0.3 um inside one end of the bars
to 0.3 um inside the other, so that the bars of both nets are fed from both
ends. M6 straps join the M5 straps to the core's M7. The 64x28 has straps
at about half the pitch and M7 straps of its own.

=================  ==================  ==================  ==================
Macro              M5 per net          M6 per net          M7 per net
=================  ==================  ==================  ==================
fakeram_256x128    4 at 5.229 um       17 at 5.185 um      core grid
fakeram7_64x256    7 at 5.369 um       10 at 5.085 um      core grid
fakeram7_64x28     7 at 2.266 um       3 at 2.484 um       7 at 2.266 um
=================  ==================  ==================  ==================

The feed points are the bumps of the chip's array, which has a 50 um pitch
on each rail with every VSS bump 25 um from the VDD bumps in x and in y.
The array continues over the block's edges, so every bump whose 16 um pad
covers part of the block feeds it, at three points 8 um apart on each M9
strap of its net under the pad. With a VDD bump at the block's origin this
gives 247 VDD and 252 VSS points. The block may sit anywhere under the
array. The worst placement for a rail puts its nearest bumps 42 um from two
edges, with the array moved by (29.5, 39) um for VDD and by (4.5, 14) um for
VSS.

The flow checks the drop on the placed database (make check-ir) with the
workload's power from the sign-off power check, the RAM powers above, the
same resistances and the feed points of the sign-off configuration, and
fails when either rail drops more than 2%. Its results on r09's placed
cells with this grid (run r12) are given below for the array at the block's
origin and at the worst placement of each rail. r09's grid read 6.13% on
VDD and 6.10% on VSS in the same check.

=================================  ====================  ====================
Bump array                         VDD                   VSS
=================================  ====================  ====================
VDD bump at the block's origin     9.4 mV, 1.34%         8.2 mV, 1.18%
Moved by (29.5, 39) um             9.7 mV, 1.39%         8.8 mV, 1.26%
Moved by (4.5, 14) um              9.7 mV, 1.39%         9.1 mV, 1.31%
=================================  ====================  ====================

9.5 Clock trees
===============

Each functional domain has one tree of its own, built by the flow's script
from the sinks' locations. The tree starts at the domain's idb_clock_mux
and has a root buffer, trunk levels of buffers at the centroids of their
clusters, and one leaf level, where every leaf driver is either a buffer or
a clock gate beside its own cluster of sinks. No clock gate has a subtree or
a balancing chain below it. The sinks of each domain are given below (legal
placement of run r09's netlist).

========  ======  ==========  ===========  ===========  ================  ==============
Domain    Sinks   Free sinks  Gated sinks  Clock gates  Spread (um)       Centroid (um)
========  ======  ==========  ===========  ===========  ================  ==============
core_clk  30,570  10,799      19,771       1,757        317 x 226         166.7, 146.3
ilkn_clk  602     596         6            1            81 x 90           9.7, 98.8
apb_clk   97      49          48           1            156 x 215         142.8, 103.4
========  ======  ==========  ===========  ===========  ================  ==============

The free core sinks include the 12 RAM clock pins. Of the 1,757 core clock
gates, 1,690 load 24 sinks or fewer (median 6), and the largest loads 580.
The APB gate loads 48 registers spread over most of the core.

Root point. The three clock muxes and the scan_clk gate that feeds them
stand together, fixed before global placement, at the point where the wires
from the core_clk port (east edge) and the ilkn_clk port (west edge) are
equally long: x = 160.7 um, y = 108.3 um. Both wires are 180 um, so the two
clocks reach their muxes alike in func mode, and the core sinks' bounding
box is centred 7 um away. The apb_clk port is 123 um away and the scan_clk
port buffer 92 um. Each port wire is part of the insertion delay and is
split by BUFx12f repeaters at most 100 um apart, the first at the port, so
that the port driver (BUFx4, LVT) sees a short wire.

Leaf size. The clock-pin slew limit is 60 ps at TT. A leaf of 24 SDFH clock
pins (0.46 fF each) with about 8 fF of wire loads 19 fF, where the SLVT
ICGx4 gives 36 ps and BUFx4 37 ps of output slew at TT, which leaves about
20 ps for the wire and the input slew. A leaf therefore holds at most 24
sinks within 24 um of width plus height. A clock gate whose sinks do not
fit one leaf is cloned by location with the same enable and test enable,
and each clone drives one cluster. A gate is sized by its cluster so that
a small one is about as slow at SS as a full one: ICGx1 for up to 4 sinks,
ICGx2 for up to 12 and ICGx4 for up to 24 (39 ps at 19 fF). ICGx1 and
ICGx2 give about 41 ps of slew at TT at 5.8 and 11.5 fF, which bounds their
clusters. Each RAM clock pin loads 25 fF and has a BUFx6f of its own beside
it, at the leaf level.

Levels. The leaf drivers of a domain are clustered again by location for
each trunk level, with a buffer at each cluster's centroid, until at most
four nodes remain for the root buffer, which stands at their centroid and
is fed from the mux by a repeated wire. Trunk nets of 100 um clusters and
wider, the root and port branches take a routing rule of double width and
spacing. The levels and the counts that the build gives are these.

==========  ==========  ======  ============  ========  ========  ========
Level       Cell        Fanout  Span (um)     core_clk  ilkn_clk  apb_clk
==========  ==========  ======  ============  ========  ========  ========
Leaf        ICGx1-4,    24      24            3,231     32        30
            BUFx4/x6f
1           BUFx12f     12      50            277       5         13
2           BUFx16f     10      120           28        2         6
3           BUFx16f     4       200           7         -         3
4           BUFx16f     4       400           2         -         -
Root        BUFx24      4       -             1         1         1
==========  ==========  ======  ============  ========  ========  ========

Expected delay. At SS each trunk stage takes 30 to 36 ps of cell delay
plus 5 to 30 ps of wire, the leaf about 40 ps, the mux 27 ps and a port
branch of 180 um about 85 ps, which makes about 480 ps from the core_clk
port to the latest register on the placement estimate. The insertion limit
of 350 ps is therefore not met by this structure. Skew comes from the
spread of the leaf delays (about 15 ps at SS with the gate sizes above) and
from the unequal wire lengths of each level, largest at the top, where the
branches run 60 to 150 um.

Clock wire RC. The global router puts clock wires on M2 to M5 (97% of the
clock guides' length in run r09, leaves on M2 and M3 above all, although
the router's clock range is M4 to M7), so the flow estimates clock wires at
the mean RC of M2 to M5 (30.5 ohm/um), not at M5 alone (19.3 ohm/um).

Balance. The trees of the three domains differ in depth, and the shorter
ones get BUFx4 delay buffers between their mux and their root buffer until
their mean register latency, counted from the mux, is within about 10 ps
of the core tree's. This delay sits after the mux, so it serves both modes.
In func mode the equal port wires then give equal means for core_clk and
ilkn_clk, and in shift mode scan_clk reaches all three trees from the same
gate at the root point, so every domain's mean arrival is the same to within
the balance step.

Shift mode. scan_clk passes its port buffer, one repeater, the scan gate and
each mux, so that shift-mode arrivals exceed func-mode ones by the
difference between this branch and the functional port branches, about
35 ps. Lockup latches stay where a chain changes domain, and the chains are
not reordered by tree.

Hold. With the core and ilkn means within 50 ps and skew near the 80 ps
limit, the crossing class needs little padding, and the port class is set
by the port registers' offset from the mean (at most 50 ps for core_clk).
The scan class needs the most, because chain neighbours often hang on
different leaves, whose arrivals can differ by up to the skew. The scan
class's planned 1.5% of section 8.10 is therefore exceeded by the scan-input
delay cells alone (2.63% at the tree stage of run r13), while the total of
both hold-repair steps, 4.7%, stays under the 10% limit.

Shift mode gets a repair round of its own after the trees, under the shift
constraints and on the placement estimate, ahead of the global route. The
functional rounds see neither the shift budgets of the ports nor the later
shift arrivals, and run r18, which repaired shift mode only after routing,
missed shift hold by 69.7 ps at sign-off on the ilkn_rx_data inputs. The
global route stage keeps the round's buffers, since its setup repair
removes none.

The figures of the built trees are in the run record of run r13 and are
measured by the project's clock tree check. Runs r16 and r17 measure this
structure on the tracker depth 16 placement and a third structure, with
the root buffer beside the core mux, two trunk levels and leaf drivers
sized for equal delay, which was not adopted because core_clk skew rose.

9.6 Scan
========

Flops are swapped for SDFH cells and stitched by location after global
placement into 24 chains whose lengths are within 5% of each other. A DLLx1
lockup latch is placed wherever a chain changes domain, and no chain ends on
the first stage of a synchroniser. The 48 scan pins lie together on the
south edge, so every chain starts and ends there. The flops are ordered by
angle around the top of the RAM above the pins, each chain takes an equal
share of that order as a petal, out along one half and back along the
other, and the apb and ilkn flops are taken as whole clusters at a
petal's tip, where the lockup latches stand. The chains of the final
database are given in the integration notes, section 8. SDFH has only an
inverting output, so the data inverts at every flop of a chain.

scan_en reaches every scan flop and clock gate through a two-level buffer
tree by location, with leaves of about 12 um that drive up to 40 pins and
branches of about 80 um that drive up to 40 leaves. The flow gives every
other signal net of more than 400 loads, the core reset above all, a tree of
the same kind before electrical repair.

9.7 Cells
=========

LVT is the base library. SLVT is allowed on at most 32% of cells. Hold
buffers use the HB delay cells, which the platform's stock dont-use list bars
and the flow allows.

9.8 Cell count
==============

The block synthesizes to about three times the 49,000 cells of the first
estimate. The table below gives the standard cells of each unit by kind,
from a synthesis that keeps the ten units of section 2 as modules, at
TRACKER_DEPTH 16. The last two columns give the hold cells of run r09's
routed database, each counted in the unit whose registers, macros or ports
its output reaches, and the delay cells among them that the clock-tree
stage puts on scan inputs. Run r09 was built at TRACKER_DEPTH 32. Macros
are not counted, and the totals include ten tie cells.

===================  ======  =====  ======  =======  =========  =======  ======  ==========
Unit                 Flops   Clock  Logic   Buffers  Inverters  Total    Hold    Scan delay
                             gates                                       (r09)   (r09)
===================  ======  =====  ======  =======  =========  =======  ======  ==========
idb_ingress          1,153   4      286     49       1,122      2,615    1,409   266
idb_burst_aligner    1,089   0      4,944   932      578        7,543    1,192   150
idb_reasm_buffer     4,655   513    7,496   1,031    1,671      15,367   3,178   2,155
idb_desc_prefetch    5,329   515    16,443  1,980    2,851      27,119   3,337   1,733
idb_write_engine     12,860  596    31,756  5,815    6,491      57,519   11,999  7,287
idb_write_tracker    1,257   76     3,235   289      290        5,148    1,696   1,018
idb_credit_calendar  1,130   1      14,898  2,098    1,025      19,153   247     162
idb_ring_manager     1,988   3      5,725   996      1,417      10,130   658     407
idb_apb_regs         480     3      1,271   242      264        2,261    208     106
idb_feedthrough      1,152   0      0       0        1,152      2,304    1,460   264
Top level            6       0      5       24       7          44       3       0
Several units                                                            195     0
Total                31,099  1,711  86,059  13,456   16,868     149,203  25,582  13,548
===================  ======  =====  ======  =======  =========  =======  ======  ==========

The flops set the count. The 31,099 flops take 9,072 um2, more than the
7,000 um2 that the planning row of section 9.1 allowed for all cells.
Of them, 10,240 hold the three tables that this specification keeps in
flops: the line tags of the reassembly buffer (4,096), the slot offsets of
the prefetcher (3,072) and the end records of the write engine (3,072).
A further 7,416 hold 512-bit words and their strobes in the data path and
the six W buffer entries, 1,152 the feedthrough stages, and about 7,100
the per-channel state in rows of 64. ASAP7 flops have an inverting output only, and 14,941
of the 16,868 inverters are driven straight by a flop. The logic adds 2.8
cells per flop.

At TRACKER_DEPTH 32 the same synthesis gives 152,322 cells. The tracker
grows by 3,070 to 8,218 cells, and no other unit moves by more than 64.
The flow's own synthesis, which flattens the block, gives 147,719 cells
at depth 16 (134,813 without buffers and ties) and 151,676 at depth 32
(the frozen RTL), so keeping the units costs 1,484 and 646 cells.

Run r09's routed database holds 201,314 standard cells: 151,293 that carry
synthesis names, 25,582 hold cells, 8,917 clock-tree cells, 8,752 repair
buffers, 5,347 tap cells, 1,276 cells of the scan_en and core reset fanout
trees, 145 tie cells and 2 lockup latches. Hold cells are the HB delay
cells and the repair's holdN buffers, as the hold-buffer check counts them.

The synthesis figures come from commit 30fec7b, run from the project's root
as ``make -C $FLOW_HOME DESIGN_CONFIG=$PWD/flow/config.mk
SYNTH_HIERARCHICAL=1 SYNTH_MINIMUM_KEEP_SIZE=1000000000`` with the flow's
synthesis settings otherwise, and with VERILOG_TOP_PARAMS="TRACKER_DEPTH
32" for depth 32. SYNTH_KEEP_MODULES holds the ten units under their
elaborated names (idb_ingress$mainsheet_idb.u_ingress and so on), which
a SYNTH_SCRIPT sets before it sources the flow's own script, because make
would expand the dollar signs. The routed figures were read from run r09's
route-stage database through OpenROAD's database interface.

================
10 Verification
================

10.1 Protocol models
====================

Two Murphi models check the write-ordering protocol before and beside the
RTL, and make model runs both. They run outside CI.

==========================  ============================================  ===========  ========
Model                       Checks                                        States       Time
==========================  ============================================  ===========  ========
formal/write_messages.m     Message order, ownership, ring placement,     3,527,168    53 s
                            4 KB splits, one completion per descriptor,
                            deadlock and liveness
formal/tracker_pipeline.m   Tracker table and completion pipeline cycle   261,123      40 s
                            by cycle: ownership, data, order, deadlock
==========================  ============================================  ===========  ========

The message model has 2 channels, a payload pool of 2 and a completion pool
of 1, rings of 8 entries with indices counted modulo 16, and packets of 0 to
2 payload writes. One ring starts 64 bytes below a 4 KB boundary. Responses
are reordered across IDs and delayed freely, and a message that a state does
not expect is an error. Record data, byte lengths, AWLEN, descriptor fetch,
the W channel, APB and reset are left out, and the host keeps at most 3
descriptors in flight.

The pipeline model has 2 channels, TRACKER_DEPTH 1 with 2 turnaround entries,
a completion pool of 1 and a done queue of 3, one rule per core cycle. It
leaves out addresses, ring wrap and the phase bit (covered by the message
model), byte lengths, fetch and APB traffic on the ring context port, the W
channel and AWREADY backpressure. The timer flush is an arbitrary operation
of lowest priority.

The models found two faults in the first form of the tracker rules, and both
became the rules in section 7.3 and a bench run.

* A bready that followed the done queue deadlocked. Finished packets filled
  the queue, the ring manager waited for a completion entry, and the
  completion entries waited for B responses that the low bready held back.
  The short run coalesces by 1 with long response latency, so that payload
  responses meet many outstanding completion writes.
* A B response that retired the oldest entry of its channel retired a null
  entry in place of the write it answered, when the null entry waited for
  room in the done queue and the channel's next write was answered at once.
  The ignore_xoff run answers writes after 2 cycles, so that zero-line
  packets retire next to new writes of their channel.

Decisions that the models needed and that the specification now states are
these. Null entries take a payload entry. One allocation and one retirement
happen per cycle, and a freed entry can be taken again in the same cycle.
The ring manager starts a read-modify-write only while its completion output
has room.

