#########################
Run r11: tracker depth 16
#########################

Run r11 sets the default of TRACKER_DEPTH from 32 to 16 (commit 30fec7b)
and runs the bench, coverage and mutant checks of the sign-off command on
it. The specification names the tracker depth as the block's area lever,
accepted from 16 to 48, and the synthesized cell count (151,676 at commit
3f9a1e5) is about three times the estimate of 49,000, so the nearest end
of the accepted range is taken. Nothing else in the RTL changed. The
testbench's write-response latency follows the depth, 8 ns x 16 = 128 ns.
No synthesis, layout or timing figure comes from this run.

Throughput
==========

The figures below are the bench's own lines in the sign-off run of commit
6bf59f2, `signoff run signoff/mainsheet_idb.toml --only
bench,coverage,mutants -j 4`. The run of commit 30fec7b, before the bench
changes described below, printed the same four rates and windows.

::

  FIGURE rx_gbps 256.00
  window: 4000 words in 4000 ilkn cycles
  FIGURE small_gbps 256.00
  window: 4000 words in 4000 ilkn cycles
  FIGURE unaligned_gbps 256.00
  window: 3000 words in 3000 ilkn cycles
  FIGURE short_gbps 81.79
  window: 639 words in 2000 ilkn cycles

The table compares them with the depth-32 figures of run r09's sign-off
run. The window is r11's, in ilkn cycles.

==============  ========  =========================  =========================
Bench run       Window    TRACKER_DEPTH 32, r09      TRACKER_DEPTH 16, r11
==============  ========  =========================  =========================
workload        4000      256.00 Gb/s                256.00 Gb/s
workload_small  4000      256.00 Gb/s                256.00 Gb/s
unaligned       3000      256.00 Gb/s                256.00 Gb/s
short           2000      73.34 Gb/s                 81.79 Gb/s
==============  ========  =========================  =========================

The three line-rate runs hold 256 Gb/s, so bench_rx_gbps still reaches its
floor. The short run has no floor. By the specification's estimate for
one-word packets (section 8.9), the tracker carries TRACKER_DEPTH + 8
writes of 64 bytes per response latency, which with the bench's latency is
80 Gb/s at depth 32 and 96 Gb/s at depth 16. The short run rose in the same
direction, and its rate was not analysed further.

Flush limit in run mixed
========================

The first mutant run at depth 16 stopped before any mutant, because run
mixed failed on the RTL as Yosys reads it:

::

  channel 11 completion 7 written 580 cycles after its last B, limit 480

The bench's limit is two COALESCE_TIMER ticks, one write-response latency
and 200 cycles, so it fell from 608 to 480 cycles with the latency. On the
RTL, mixed with seeds 3 and 8 failed the same way (485 and 557 cycles).
Traced with the bench's +trace, every case was a clipped packet: its buffer
was full and its last B back long before the source sent the packet's EOP,
and a completion cannot be pending before the packet has ended (channel 1,
seed 8: last B near 7,610 ns, EOP at 8,014 ns, completion at 8,167 ns). The
block was not late, so the tracker was left as it is. The bench now counts
the limit from the later of the last B and the packet's end (commit
fdbf9e2). Runs mixed and ring_wrap then pass with seeds 1 to 20, and mixed
still fails the check with COALESCE_TIMER written at four times the
model's value (533 cycles against 480).

Service order and mutants
=========================

Mutant 20 (`rotate_mask[41]` computed as `40 > pick_chan`) survived at
commit 3f9a1e5, because the write engine's order among channels was not
stated. The interface document now states it, and run workload_small ends
with a phase in which two whole packets per channel wait behind a stalled
AW and W port before the order of the payload bursts is checked against
it (commit 6bf59f2). The check failed on a copy of the RTL with the
mutation at burst 13, and in the sign-off run the mutant is caught:

::

  service order: payload burst 70 is for channel 42 after channel 40, expected 41

The sign-off run gave these results.

==========  ======================================================
Check       Result, commit 6bf59f2
==========  ======================================================
bench       PASS, all twelve runs
coverage    PASS, lines 99.642%, branches 99.233%
mutants     PASS, 27 of 30 caught, 20 of 20 in control logic
==========  ======================================================

Mutants 11, 25 and 31 still survive. They stay listed, with their reasons,
in the project's README. Gate-level simulation, synthesis and the layout
checks were not run at depth 16.
