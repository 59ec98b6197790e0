######################################
Mainsheet-IDB ports and registers
######################################

This document gives what is seen at the ports and registers of mainsheet_idb,
in enough detail to verify the block from it. Clocking, reset timing and the
derivation of every size are in the Mainsheet-IDB specification, which is
cited here as the plan.

=====================
1 Interlaken input
=====================

The Interlaken input transfers one 512-bit word in every ilkn_clk cycle with
ilkn_rx_valid high. There is no backpressure, so the block takes or drops
every word. The signals follow these rules:

* Byte i of a word is ilkn_rx_data[8i+7:8i]. Byte 0 is first on the wire
  and is written to the lowest buffer address.
* ilkn_rx_sop marks the first word of a packet and ilkn_rx_eop the last.
  Both are set on a one-word packet.
* On an EOP word, bytes 0 to 63 - ilkn_rx_mty are valid. ilkn_rx_mty is
  ignored when ilkn_rx_eop is 0, and such a word carries 64 bytes.
* ilkn_rx_err is read only on an EOP word, where it marks the packet as
  errored. Its bytes are still written.
* ilkn_rx_burst_end is not used.
* Words of different channels may interleave in any order, and one channel
  may send words back to back.
* Words are processed the same way whether the channel shows XON or XOFF and
  whether it is enabled. Enable and status only act on the flow-control
  output.

Each word is handled according to the first matching row below. A packet is
open on a channel from an SOP that claimed a descriptor until its EOP.

==============================================  ==================================================  ==============
Word                                            Outcome                                             Counted in
==============================================  ==================================================  ==============
Any word while accept is 0                      Dropped                                             DROP_RESET
SOP while a packet is open on the channel       Open packet closed as truncated, then next rows
SOP, no unclaimed descriptor                    Packet dropped whole, claims nothing                DROP_NODESC
SOP, descriptor, no free line                   Descriptor claimed, packet truncated, 0 bytes       DROP_NOLINE
SOP, descriptor and free line                   Packet opened, word written
Non-SOP, packet dropped whole at its SOP        Dropped up to and including its EOP
Non-SOP, no open packet                         Dropped                                             DROP_PROTOCOL
Non-SOP, open packet already losing words       Dropped, packet closed at EOP
Non-SOP, open packet, no free line              Word and rest of packet dropped, status truncated   DROP_NOLINE
Non-SOP, open packet, free line                 Word written, packet closed at EOP
==============================================  ==================================================  ==============

DROP_NODESC and DROP_NOLINE count once per packet, and DROP_RESET and
DROP_PROTOCOL once per word. Every closed packet that claimed a descriptor
gets one completion (section 3.2). The internal accept signal is 0 while the
core is clearing its tables after a core or ilkn reset (plan, section 6).

=========================
2 Flow-control output
=========================

ilkn_fc_xon[s] shows the status of the channel named by CALENDAR[s], with 1
for XON and 0 for XOFF. All 64 slots are updated in every ilkn_clk cycle from
a register. A channel may appear in several slots or in none. A channel is
XON when all of the following hold:

* accept is 1 (no reset and no close sweep in progress),
* its bit in CHAN_ENABLE is 1,
* its free buffer lines (0 to 8) are at least LINE_THRESHOLD,
* its unclaimed prefetched descriptors (0 to 8) are at least DESC_THRESHOLD.

A word at the input changes its channel's slots within the response time
given in the plan, section 8.6. Lines freed by the write engine and
descriptors added by a fetch reach ilkn_fc_xon through the same pipeline.
Every slot shows XOFF while the ilkn or core domain is in reset and until
accept returns.

============================
3 Host data structures
============================

3.1 Descriptor
==============

A descriptor is 16 bytes in little-endian order, laid out as follows.

========  ======================================================================
Bytes     Content
========  ======================================================================
0 to 7    Buffer address, any byte alignment
8 to 9    Buffer length in bytes, 0 meaning 65,536
10 to 15  Ignored
========  ======================================================================

3.2 Completion
==============

A completion is 16 bytes in little-endian order, laid out as follows.

==========  ==============  =============================================================
Bits        Field           Content
==========  ==============  =============================================================
15 to 0     Length          Bytes written to the buffer
17 to 16    Status          0 good, 1 truncated, 2 errored, 3 clipped
30 to 18                    0
31          Phase           1 on the first pass through the ring, 0 on the second
127 to 32                   0
==========  ==============  =============================================================

The status priority and the phase rule are given in the plan, section 7.2.
A length of 65,536 bytes is written as 0. It occurs only with a
65,536-byte buffer, so a truncated packet with length 0 wrote either nothing
or the whole buffer.

3.3 Rings and indices
=====================

Each channel has a descriptor ring and a completion ring of the same size,
2^n entries of 16 bytes with n from 3 to 12. Both bases are 64-byte aligned.
Descriptor i is read from DESC_BASE + (i mod 2^n) x 16, and its completion
is written to COMP_BASE + (i mod 2^n) x 16. The indices are 16-bit and run
free, wrapping from 65,535 to 0.

==============  =======  ===================================================================================
Index           Owner    Meaning
==============  =======  ===================================================================================
DESC_PRODUCER   Host     One past the last descriptor posted
DESC_FETCH      Block    Next descriptor to read, advanced when a read is requested, before its data arrives
COMP_DONE       Block    Next completion slot to be handed to the write port
==============  =======  ===================================================================================

The block reads descriptors from DESC_FETCH up to DESC_PRODUCER and writes
completions at COMP_DONE, one per claimed descriptor, in descriptor order.
The host must follow these rules:

* Write a descriptor to memory, and make it visible, before the APB write of
  DESC_PRODUCER that posts it begins.
* Post index p only after processing the completion at index p - 2^n, so
  that DESC_PRODUCER - COMP_DONE never exceeds 2^n.
* Leave a posted descriptor unchanged until its completion has been written.
* Zero the completion ring before the channel is first enabled and after
  every core reset, because the first pass writes phase 1.

The host finds new completions by their phase bit. A record written on pass
k through the ring has phase 1 when k is even, counting from 0.

Completions are coalesced. A channel's pending records are written together
when their number reaches the channel's count (1 to 4), or between 1 and 2
ticks of COALESCE_TIMER after the first of them became pending. Under load a
write due on its count starts at most 2,000 core cycles after the response
to the last payload write of its records. A write due on the timer also
waits its turn among other channels' timer writes and behind completions and
fetches on the ring context, for at most 1,000 core cycles more. Neither
bound counts cycles in which AWREADY or WREADY is low. While the completion
pool is full, records wait for an entry, and the order in which channels'
records are then written is free. With
COALESCE_TIMER at 0 records are written only when the count is reached.
Records pending when a nonzero value is written are written within 2 ticks
of it. A group is split into two writes where it would cross the end of the
ring or a 4 KB boundary.

==================
4 AXI write port
==================

The AXI write port carries payload and completion writes. Its signals follow
these rules:

* AWID is {0, channel} for payload and {1, channel} for completions.
* AWADDR is 64-byte aligned and AWLEN is 0 to 3. The absent signals take the
  AXI4 defaults, so bursts are INCR of 64-byte beats with AWCACHE 0.
* No burst crosses a 4 KB boundary.
* WSTRB enables only bytes that the write is meant to store. No byte outside
  a descriptor's buffer is ever enabled.
* W beats follow the order of the AW transfers and bursts never interleave.
  The slave must accept W data before, with or after its address, as AXI4
  allows.
* Up to TRACKER_DEPTH + TRACKER_TURNAROUND payload writes and as many
  completion writes may be outstanding, with any number on one ID.
* axi_bready is registered and high whenever the core is out of reset. A
  response only marks its write as answered, so it never waits for room
  further on.

Payload byte j of a packet (j below the buffer length) is written to buffer
address + j, exactly once. Bytes at or beyond the buffer length are
discarded. The writes of a packet run in increasing address order. Each has
at most 4 beats and none extends past a 4 KB boundary or the end of the
buffer. Beyond these rules the split of a packet into bursts is
free, and it depends on arrival, flow control and the LINE_THRESHOLD value.

The write engine serves one channel at a time, and each service gives at
most one payload burst. A channel is waiting when the reassembly buffer
holds the end of one of its packets, four or more of its lines, or at least
one of its lines while the channel is in line XOFF or its packet has run
past the end of its buffer. A channel is not waiting while its previous
service is still being planned. After serving channel c the engine serves
the first waiting channel in the order c + 1, c + 2, ..., 63, 0, ..., c, and
after a core reset the order starts at channel 0. Payload bursts leave on AW
in the order of service, with completion writes between them. Where every
packet has arrived whole before its channel is served, each payload burst
therefore belongs to the first channel after the previous burst's channel
that still has a packet waiting.

A completion write covers the consecutive records of one group, at most 4.
AWADDR is the 64-byte line of its first record, AWLEN is 0 or 1, and WSTRB
enables exactly the 16-byte records written.

A B response with BRESP other than OKAY is counted in AXI_ERRORS, and the
write retires as if it were OKAY, so the completion status does not change.
A B response whose ID has no outstanding write is counted in AXI_ERRORS and
ignored. It cannot occur while core_rst_n is the interconnect's ARESETn. A
response counts once in AXI_ERRORS, whatever its causes.

=================
5 AXI read port
=================

The AXI read port fetches descriptors. Its signals follow these rules:

* ARID is the channel, ARADDR is 64-byte aligned and ARLEN is 0 or 1.
* Each channel has at most one read outstanding, so up to 64 reads are
  outstanding in all.
* A read never crosses the end of the ring or a 4 KB boundary. Where the
  second beat would cross one, the read has one beat.
* Each R beat carries four descriptors, descriptor lane k in bytes 16k to
  16k + 15. The first descriptor wanted is in lane (DESC_FETCH mod 4) of the
  first beat, and the rest follow in ring order.
* R beats of different IDs may interleave. axi_rready is registered and may
  be low while the prefetcher's RAMs are busy.

An R beat with RRESP other than OKAY is counted in AXI_ERRORS and its
descriptors are discarded. DESC_FETCH is not rewound, so the channel's
completions no longer pair with its descriptors. The channel can only be
recovered by a core reset.

========
6 APB
========

The register port is an APB3 slave with 32-bit registers. apb_paddr is a
byte address whose bits 1 to 0 are ignored. Every access is carried into the
core domain by a handshake and holds PREADY low until the core answers, so it
has wait states. Their number depends on the clock ratio and on the ring
manager's load and is not specified. Accesses to per-channel registers also
wait while the ring context is being cleared after a core reset.

An access ends with PSLVERR and has no effect in these cases, and its read
data is 0:

* The address is not in the register map.
* The core domain is in reset. This error is given after two wait states,
  without waiting for the core.
* core_rst_n falls while the access is in progress, unless the core had
  already answered it.
* The access starts within 4 apb_clk cycles after core_rst_n rises. Such an
  access may also complete normally (plan, section 6.2).

An access that the core had answered before core_rst_n fell completes
normally, with its read data, on one of the first four apb_clk rising edges
after the fall, counting the edge on which PREADY is sampled high. An access
in progress that ends on one of the first three has always completed
normally. A write so completed is cleared by the reset like any earlier
write.

Writes to RO and RC registers and to reserved bits are ignored without an
error.

==============
7 Registers
==============

7.1 Global registers
====================

The global registers are listed below. Reserved bits read as 0.

=======  ==============  ======  ======  ===========  ===========================================================
Address  Name            Access  Bits    Reset        Function
=======  ==============  ======  ======  ===========  ===========================================================
0x0000   ID              RO      31:0    0x1DB0_0001  Block identity
0x0004   STATUS          RO      0       0            ready, set when accept is 1 and the ring context is clear
0x0004   STATUS          RO      1       live         ilkn_active, set while the ilkn domain is out of reset
0x0010   LINE_THRESHOLD  RW      2:0     4            Free lines for XON, 1 to 7, a write of 0 is taken as 1
0x0014   DESC_THRESHOLD  RW      3:0     4            Descriptors for XON, 0 to 4, larger writes taken as 4
0x0018   COALESCE_TIMER  RW      15:0    256          Core cycles per completion timer tick, 0 disables
0x0020   DROP_NODESC     RC      31:0    0            Packets dropped at SOP for lack of a descriptor
0x0024   DROP_NOLINE     RC      31:0    0            Packets truncated for lack of a free line
0x0028   DROP_RESET      RC      31:0    0            Words dropped while accept is 0
0x002C   DROP_PROTOCOL   RC      31:0    0            Non-SOP words with no open packet
0x0030   AXI_ERRORS      RC      31:0    0            B and R responses other than OKAY, unknown B IDs
0x0040   CHAN_ENABLE_LO  RW      31:0    0            Bit c enables channel c
0x0044   CHAN_ENABLE_HI  RW      31:0    0            Bit c enables channel 32 + c
0x0100   CALENDAR[s]     RW      5:0     s            Channel shown in slot s, at 0x0100 + 4s, s = 0 to 63
=======  ==============  ======  ======  ===========  ===========================================================

Registers read back the value in effect, so LINE_THRESHOLD reads 1 after a
write of 0, and DESC_THRESHOLD reads 4 after a larger write (plan, section
8.7). The
counters saturate at 2^32 - 1. A read returns the count and clears it, and
an event in the cycle of the clearing read is kept in the new count.

7.2 Per-channel registers
=========================

The registers of channel c are at 0x1000 + 0x20 x c, with the offsets below.
They are held in the ring context RAM and are all 0 after core reset.

======  ==============  ======  ======  ===================================================================
Offset  Name            Access  Bits    Function
======  ==============  ======  ======  ===================================================================
0x00    DESC_BASE_LO    RW      31:6    Descriptor ring base bits 31 to 6, bits 5 to 0 read 0
0x04    DESC_BASE_HI    RW      31:0    Descriptor ring base bits 63 to 32
0x08    COMP_BASE_LO    RW      31:6    Completion ring base bits 31 to 6, bits 5 to 0 read 0
0x0C    COMP_BASE_HI    RW      31:0    Completion ring base bits 63 to 32
0x10    RING_CONFIG     RW      3:0     log2 of the ring size, 0 for off, 3 to 12
0x10    RING_CONFIG     RW      10:8    Coalescing count, 1 to 4
0x14    DESC_PRODUCER   RW      15:0    Host producer index, written as the doorbell
0x18    DESC_FETCH      RO      15:0    Fetch index
0x1C    COMP_DONE       RO      15:0    Done index
======  ==============  ======  ======  ===================================================================

A ring size field of 1 or 2 is taken as 3 and one of 13 to 15 as 12. A count
of 0 is taken as 1 and one of 5 to 7 as 4. A channel whose size is 0 fetches
no descriptor, so every SOP on it is dropped at the input. RING_CONFIG
reads back the values taken. A write of DESC_PRODUCER that makes it differ
from DESC_FETCH starts fetching, as does a RING_CONFIG write that makes the
size nonzero while they differ.

==================================
8 Where requests meet
==================================

The table gives the outcome wherever two requests can meet on one address or
resource, or states that their order is free.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Words of one channel back to back
     - Each word sees the state left by the one before it. No spacing is
       needed between words of a channel.
   * - SOP on a channel with an open packet
     - The open packet is closed as truncated first, so its completion
       precedes the new packet's.
   * - Line write and line read in one buffer bank
     - The write goes first and the read waits one cycle. Only latency is
       visible.
   * - Descriptor fill and engine read in the prefetch RAMs
     - The engine read goes first and the fill waits, with axi_rready low if
       needed. Only latency is visible.
   * - Payload and completion writes on AW and W
     - Arbitrated round robin between whole bursts. Payload bursts keep the
       channel service order of section 4. Beyond that their order is free,
       subject to the ordering in the plan, section 7.3.
   * - Two writes to one host 64-byte line
     - Their strobes never overlap. Writes on one AXI ID complete in the
       order they were sent, and across IDs the order is free.
   * - Completion, fetch, APB and timer flush on the ring context
     - Served one at a time in the priority order of the plan, section 8.8.
       Each sees the result of the one before it. APB waits with PREADY low.
   * - Doorbell write and a fetch of the same channel
     - The fetch uses the producer index in effect when it is served. A
       later doorbell starts another fetch, so every posted descriptor is
       read. The block may read a descriptor as soon as the doorbell write
       has reached the core, before PREADY rises.
   * - Doorbell write and a completion of the same channel
     - They change different fields, and both take effect.
   * - Count reached and timer expiry for one group
     - Whichever comes first writes the group. No record is written twice.
   * - Clearing read of a counter and an event
     - The event is kept in the new count.
   * - APB write during traffic
     - See section 8.1.

8.1 APB writes during traffic
=============================

The table states which registers can be written while a channel carries
traffic.

==========================================  =======================================================
Registers                                   While traffic runs
==========================================  =======================================================
DESC_PRODUCER                               Safe at any time
LINE_THRESHOLD, DESC_THRESHOLD              Safe, used from the next status update
COALESCE_TIMER                              Safe, the new period applies from the next tick
CHAN_ENABLE_LO, CHAN_ENABLE_HI              Safe, changes only the channel's status
CALENDAR[s]                                 Safe, the slot shows the new channel from the next update
DESC_BASE, COMP_BASE, RING_CONFIG           Only while the channel is disabled and idle
==========================================  =======================================================

A channel is idle when no packet is open on it and COMP_DONE equals
DESC_FETCH. A write of DESC_BASE, COMP_BASE or RING_CONFIG at any other time
has an undefined result on that channel. A write while the channel is
disabled and idle leaves DESC_PRODUCER, DESC_FETCH and COMP_DONE unchanged,
and the host fills each slot of the new completion ring with the phase
opposite to that of the next record written there. Disabling a channel
does not stop its traffic, so words that the far end still sends are
written and completed. Reads are safe at any time, and a counter read
clears the count.

=====================================
9 Resets in the middle of transfers
=====================================

The effect of each reset alone, its duration and what the first access after
it sees are given in the plan, section 6. At the ports a reset in the middle
of a transfer has these results:

* ilkn_rst_n during a packet. The packet is closed as truncated with the
  bytes that reached the buffer, which are written, and its completion
  follows. Its remaining words after the release are dropped and counted in
  DROP_RESET or DROP_PROTOCOL. A packet being dropped whole (no descriptor
  at its SOP) is ended too, so its later words are counted in
  DROP_PROTOCOL. AXI and APB are not disturbed.
* core_rst_n between W beats or during a read. The transaction is abandoned
  together with the facing interconnect ports, which reset with the same
  ARESETn. Beats that reached memory before the reset stay there, and no
  completion is written for their packet. The host sets up its rings again.
* core_rst_n during an APB access. The access ends with PSLVERR, or
  completes normally if the core had already answered it (section 6), and
  is never applied later.
* core_rst_n during Interlaken traffic. Words are ignored without a count
  while the core is in reset, then dropped and counted in DROP_RESET until
  accept rises.
* apb_rst_n during an access. The access is applied whole or not at all, and
  its response is lost. Traffic is not disturbed.

===============
10 Scan inputs
===============

In func mode scan_mode and scan_en are 0. scan_mode selects scan_clk at the
root of every clock domain, so while it is high every register, the reset
synchronisers included, is clocked by scan_clk alone. With scan_clk held,
every output then keeps its value whatever the functional clocks, resets and
inputs do, and an APB access gets no PREADY. scan_mode changes only while
core_clk, ilkn_clk and apb_clk are all low, and after it returns to 0 the
block is used again only after a reset of all three domains.
