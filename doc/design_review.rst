############################
Mainsheet-IDB design review
############################

The plan was reviewed against the requirements before any design work, and
findings R1 to R9 come from that review. The revised plan was reviewed
again, which gave R10 to R14, and R15 was found while the specification was
written. Each finding was shown with a failing case, and the plan and the
specification were changed as listed. The clock structure and the power
grid of section 9 were reviewed again after they changed, which gave R16
to R22, whose fixes are not yet made.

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
   * - R16
     - The specification's section 9.5 gives core_clk no skew budget and puts
       the leaf spread at about 15 ps. At SS the kit's Liberty tables and the
       section's wire RC give a leaf stage of 13.5 ps on an ICGx1 clone with
       one sink (125 such clones) and 58.9 ps on a BUFx4 with 24 sinks, a
       spread of 45 ps. No trunk level is balanced either. On run r13's tree
       the latest register (u_burst_aligner.stage_data[464]) lies 303 um of
       driver-to-load distance below the root buffer and the earliest
       (u_write_engine.current[18]) 177 um. Computed on that tree in the same
       way, with lumped loads and Elmore wire delays, the two paths differ by
       0.7 ps at the root buffer, by 5.5, 16.5, 32.7 and 17.0 ps at levels 4
       to 1 and by 33.8 ps at the leaf, about 106 ps in all. The clock check
       gives 95.2 ps with the late derate (run r13), so the computation reads
       about 12% high. The 80 ps limit is missed by construction, and the
       core_clk port registers sit 46.5 ps from the mean against 50 ps (run
       r13).
     - High
     - The section budgets skew by level within 80 ps, and flow/clock_tree.tcl
       balances each level. Leaf drivers are sized to one delay at SS, with a
       delay cell ahead of a small clone where no gate size is slow enough,
       and the branches of each trunk node are padded to its slowest one
       before the level above is built.
     - Clock check scripts/check_clock_tree.tcl, run r13 (fails at 95.2 ps in
       func and 101.5 ps in shift mode)
   * - R17
     - The structure misses the 350 ps insertion limit by construction, and
       two stages cost more than section 9.5 states. The core clock mux
       (AO21x2, SLVT) drives 64 um of branch and the root buffer, 13.5 fF, and
       takes 49.2 ps at SS (Liberty) against the 27 ps stated. The apb_clk and
       scan_clk ports lie on the south edge under the RAM row, so their first
       repeater stands 88 um away above the row, and the port driver (BUFx4,
       LVT) drives 88 um of wire (17.8 fF, 84 ps of slew at the repeater at
       SS) instead of a short one. Computed on run r13's tree as in R16, the
       port branch and the mux take about 190 ps before the core root buffer,
       which leaves 160 ps for the root buffer, four trunk levels and the
       leaf, and these take about 365 ps. Less the 12% that the computation
       reads high, the miss stands. The clock check gives 488.9 ps in func and
       528.9 ps in shift mode (run r13).
     - High
     - The section either states a structure whose level budget sums to 350
       ps, which with 180 um port branches allows about three buffer stages
       below the mux, or records the limit as waived with its reason, because
       the flow cannot reach it by sizing. The south-edge clock ports get
       their first repeater within reach of the port or move off the RAM row.
     - Clock check scripts/check_clock_tree.tcl, run r13 (fails)
   * - R18
     - The root balance counts each tree's latency from its mux output, so the
       mux delay stays outside it. The core mux drives the 64 um branch and
       the BUFx24 root buffer (13.5 fF), while the ilkn_clk and apb_clk muxes
       drive one BUFx4 delay buffer beside them (0.7 fF). At SS the AO21x2
       takes 49.2 and 19.8 ps at these loads on its functional input and 43.9
       and 15.5 ps on its scan input (Liberty, 20 ps input slew), so core_clk
       arrives about 29 ps later in both modes whatever the balance step. Run
       r13 balanced the trees to within 5.3 ps from the mux, and the clock
       check still gives the core and ilkn means 31.0 ps apart in func mode,
       against the 15 ps of section 5.2 and the equal means that section 9.5
       claims, with 19 ps left of the 50 ps limit.
     - Medium
     - flow/cts.tcl measures each tree from its mux input, or gives the core
       mux the same first load as the others (a BUFx4 beside it), so that the
       mux delay is part of the balance.
     - Clock check scripts/check_clock_tree.tcl, pair figure, run r13; not yet
       run with the fix
   * - R19
     - In shift mode no rising clock edge passes a clock gate in the timer.
       With scan_en at 1 the kit's ICG takes its conditional arc (ENA + !ENA
       SE), which the Liberty gives a falling delay only, so the 19,825 gated
       registers have no rising clock arrival under the shift mode constraints
       (clock check, run r13). Their shift paths, 63% of the 31,249 scan
       flops, are then neither launched nor checked for hold in shift mode,
       and the shift-mode arrivals of section 9.5 and run r13, the 35 ps
       excess over func mode among them, are figures of the falling edge.
     - High
     - constraints/shift.sdc gives the constant of scan_en to the scan flops'
       SE pins alone, so that each clock gate keeps its unconditional arc,
       which carries both edges. The clock check fails when a register has no
       rising arrival instead of measuring all registers on the falling edge.
     - Clock check scripts/check_clock_tree.tcl and the sign-off slack check
       in shift mode, not yet run with the fix
   * - R20
     - Section 9.5 makes the trees' mean arrivals equal in shift mode, but the
       shift constraints time for hold the paths between apb_clk and core_clk
       registers that func mode excludes, and the ilkn and core crossings,
       although no flop captures its D input while scan_en is 1. Such a path
       needs the difference of the extremes, not of the means. At SS the clock
       check gives apb_clk registers 428.7 to 506.1 ps, ilkn_clk 440.0 to
       463.8 ps and core_clk 427.3 to 528.9 ps in shift mode (run r13, falling
       edges as in R19). A path from the earliest apb register to the latest
       core register thus needs 100.2 + 10 ps of delay, and one from ilkn_clk
       to core_clk 88.9 + 10 ps. The sign-off on run r09 failed 614 such
       endpoints (APB held data into the core's context registers) by up to
       185.8 ps, and padding them lengthens paths that func mode bounds to one
       core_clk period.
     - High
     - constraints/shift.sdc removes the checks at the scan flops' D inputs,
       which capture nothing while scan_en is 1, so that hold repair pads the
       shift paths alone. If a capture on scan_clk is wanted, the
       specification adds it as a mode with its own budget between the trees.
     - Sign-off slack check in shift mode, not yet run with the fix
   * - R21
     - The first VDD rail above the RAM row (y = 86.67 um) gets no M2 to M5
       stack over the RAMs, because the core's M5 straps start at the RAM
       halo, at 87.198 um, above the rail. Its stacks stand only in the
       channels between pairs, 43.2 um apart over four spans, and its east end
       runs 22.8 um past the last stack to the core edge. The rail feeds only
       the row above it (0.27 um), so at the section's mean of 2.63 uA/um2,
       with M1 and M2 in parallel at 27.9 ohm/um, a span drops J h r L^2 / 8 =
       4.6 mV and the east end J h r L^2 / 2 = 5.2 mV, against a rail budget
       of 2.0 mV at twice the density. The flow's drop check on run r12's grid
       shows the pattern. The worst VDD cell (load_slew3846 at 123.9, 86.7 um)
       lies mid-span at 9.40 mV, the row peaks at 6 to 9 mV in the middle of
       each span, and the next rail up, tapped every 10.8 um, reads 2 to 4 mV.
     - Medium
     - flow/pdn.tcl lets the core's M5 straps reach the first rail above each
       RAM, by a halo that ends below that rail or by straps extended to the
       macro edge, so that it is tapped every 10.8 um like the others. The
       section's rail row covers the rails at macro and core edges.
     - Drop check make check-ir, run r12 (passes at 9.40 mV); not yet run with
       the fix, and the sign-off ir check not yet run on the new grid
   * - R22
     - The track share table of section 9.4 counts power shapes by area and
       without the LEF's wide-metal spacing. Each stack's M4 pad (0.216 x
       0.024 um) sits on its rail and cuts the M4 tracks within 0.048 um of
       it, 1,573 of the core's 4,720 M4 tracks (33%, not 1%), at each stack
       column of that rail's net. A horizontal M4 wire longer than 10.8 um can
       therefore use only two thirds of the layer. Straps wider than 0.025 um
       on M5 and 0.033 um on M6 and M7 keep 0.072 um from any wire, which
       raises M5 from 4.9 to 6.7% and M6 and M7 from 13.0 to 16.0% (M3 4.7%,
       M2 14.3%). The global router reserves 25% on M2 to M7 alike
       (flow/global_route.tcl), less than the M4 cut alone, and 59% of the M4
       shorts of run r09 lie within 0.35 um of a stack column (run r12).
     - Medium
     - The section counts blocked tracks with the LEF spacing. The flow
       reserves at least the M4 cut share in the global router's M4
       adjustment, or places the stacks so that each M4 pad cuts one track.
     - Global route and the sign-off routing check on the new grid, not yet
       run

