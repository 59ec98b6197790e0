############################
Mainsheet-IDB design review
############################

The plan was reviewed against the requirements before any design work, and
findings R1 to R9 come from that review. The revised plan was reviewed
again, which gave R10 to R14, and R15 was found while the specification was
written. Each finding was shown with a failing case, and the plan and the
specification were changed as listed.

Severity is high where the case loses or misplaces data, deadlocks, or
misses a stated target by construction, and medium where it limits a rate
or erodes a margin. Testbench runs are named by their +test value. The
protocol models formal/write_messages.m and formal/tracker_pipeline.m are run
by make model. The hold-buffer report by class is made by the project's own
check (make check-hold-buffers) on the clock tree and routed databases of
run r07.

.. list-table::
   :header-rows: 1
   :widths: 5 37 8 32 18

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Completion writes used the payload tracker, and each entry turned
       around a cycle late. With 1,024-byte packets at count 4, 4.25 writes leave per
       32 ns, so 256 ns of latency needs 34 entries, and 32 entries carry
       about 240 Gb/s (205 Gb/s at count 1).
     - High
     - Completion writes get their own pool and their own IDs. An entry is
       taken at the AW handshake and freed at the B handshake, latency is
       counted from the AW handshake to BVALID, and the workload uses
       256-byte writes. R11 and R14 set the final pool sizes.
     - workload, workload_small, formal/write_messages.m
   * - R2
     - At offset 2 a mid-packet 256-byte write needs 5 resident lines. The
       channel went XOFF at 4 lines in use, and the engine waited for a
       fifth line that an XOFF channel never sends, so the channel
       deadlocked.
     - High
     - The engine writes the complete beats it holds as a shorter write at
       EOP and whenever the channel shows line XOFF, keeping the boundary
       line. The line threshold is derived in the plan (now 4, see R12).
     - offset2
   * - R3
     - A 4-beat write has 2 beats sent when core_rst_n is asserted. The next
       write's first beats complete the old burst, and old B or R responses
       on reused IDs retire new entries, so data lands in a reclaimed buffer
       and a completion can precede its payload.
     - High
     - core_rst_n is the ARESETn of both AXI interfaces, and the facing
       interconnect ports reset with it, so no transaction survives the
       reset. Stray-response handling is removed.
     - reset_core
   * - R4
     - Closing 64 open packets takes 128 core cycles on the single-port
       state RAM. After a 10-cycle ilkn_rst_n pulse, an SOP in the first
       cycle read in-packet from the old packet, and its data was merged
       into the old buffer.
     - High
     - Words are ignored and every slot shows XOFF until the close sweep
       ends, within the bound given in the plan, section 6.1. A word in the
       first cycle after the reset is dropped.
     - reset_ilkn
   * - R5
     - Four buffer pairs (189.8 um) and the descriptor pair (47.4 um) left
       12.8 um of a 250 um core, under the 14 um minimum beside a macro.
       The descriptor pair (84 um) did not fit the 79 um north band either.
     - High
     - All ten 256x128 RAMs stand in one south row of five facing pairs
       flush with the south edge. The logic sits in the band above, the
       sliver is blocked, and the south-edge pins route over the row on M5
       and M7.
     - First floorplan and global placement run, floorplan check
   * - R6
     - 64-byte packets at offset 2 need 2 W beats each plus a share of a
       completion beat, 2.25 to 3 beats against 2, which caps them at 228 or
       171 Gb/s. One ring context read-modify-write per packet fills the
       single-port RAM.
     - Medium
     - None in hardware. Line rate is stated for packets of 65 bytes and
       more, and one-word packets are carried at the lower rate with XOFF
       and no loss. The plan records this as a conflict with the
       requirements, together with the tracker's own limit on one-word
       packets (80 Gb/s at 8 ns x 32 of latency, 72.7 Gb/s measured).
     - short
   * - R7
     - With core and ilkn means 50 ps apart and 80 ps of skew, each crossing
       bit needs about 113 ps of padding. With RAM, port and scan hold the
       estimate was 9.6 to 12.1% of cell area against 10%, and the stock
       dont-use list barred the HB delay cells.
     - Medium
     - Trees balanced within 15 ps, a multicycle hold on the phase-enabled
       crossings if their buffers exceed 3%, HB cells allowed, and a share
       for each class, 8.5% in total.
     - Hold-buffer report by class, make check-hold-buffers, run r07
   * - R8
     - A channel with no free line but 3 descriptors receives an SOP. The
       descriptor was claimed, nothing was written and no completion
       followed, so the host paired the next completion with the wrong
       descriptor.
     - Medium
     - Every claimed descriptor gets exactly one completion, with length 0
       and status truncated if nothing was written. An SOP that finds no
       descriptor claims nothing.
     - ignore_xoff
   * - R9
     - With a 256-entry completion ring at a 4 KB-aligned base and count 4,
       the group 253, 254, 255, 0 was one 64-byte write whose last record
       landed outside the ring, across the 4 KB boundary.
     - Medium
     - A group is split into two writes at the end of the ring and at a 4 KB
       boundary.
     - ring_wrap, formal/write_messages.m
   * - R10
     - A packet truncated in the block (no free line, new SOP, ilkn reset)
       never told the write engine that it had ended, so the engine appended
       the next packet's lines to it and wrote them into the wrong buffer.
     - High
     - The ingress sends the engine a per-channel, in-order packet-end
       record for every claimed descriptor, including truncated and
       zero-line packets. The engine ends a packet when the record's line
       pointer meets its read pointer.
     - ignore_xoff, reset_ilkn, mixed
   * - R11
     - With a pool of eight completion entries, 256-byte packets at count 1
       make one completion write per 8 ns, each held for the write-response
       latency. At 256 ns the pool carried 64 Gb/s.
     - High
     - The completion pool has the payload pool's capacity,
       TRACKER_DEPTH + TRACKER_TURNAROUND entries.
     - workload, workload_small
   * - R12
     - With line threshold 5, a channel at an unaligned offset shows line
       XOFF at 4 lines in use, one line before four beats are complete, so
       its writes never reach 256 bytes. At 192 bytes per write the tracker
       covers 6 ns x TRACKER_DEPTH, and line rate failed above 192 ns.
     - Medium
     - Line threshold reset to 4, and the flow-control response bounded at
       4 ilkn_clk cycles so that 4 still covers it.
     - unaligned
   * - R13
     - With line threshold 8, a channel in an unaligned multi-word packet
       that holds only its boundary line shows XOFF. The boundary line alone
       makes no complete beat, the far end sends nothing more and the
       channel hangs.
     - Medium
     - The threshold is limited to 7 in hardware (a 3-bit field, 0 taken
       as 1).
     - threshold_max
   * - R14
     - Tracker entries could not be taken again in the cycle of their B
       response. At 8 ns x TRACKER_DEPTH of latency each entry is then busy
       one cycle longer than a write interval allows, which caps the rate at
       255 Gb/s against the required 256.
     - High
     - TRACKER_TURNAROUND extra payload entries cover the B-to-AW turnaround.
     - workload, formal/tracker_pipeline.m
   * - R15
     - With DESC_THRESHOLD at 5 or more, a channel holding one open packet
       and 4 unclaimed descriptors has only 3 free slots, so no fetch
       starts. It shows XOFF in mid-packet, the far end stops, the packet
       never ends and its descriptor is never released.
     - Medium
     - DESC_THRESHOLD is limited to 4 in hardware, and a larger write is
       taken as 4.
     - reset_apb, offset2

