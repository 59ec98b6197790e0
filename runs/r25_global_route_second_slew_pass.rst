#####################################################################
Run r25: the global route stage with a second slew pass
#####################################################################

Run r25 runs the global route stage of commit ea541bf (the stage's script
alone, 12 threads) on run r24's shift-mode database: the slew margin of
repair_design at 20%, no mid-net slew buffers, and a second repair_design
after hold repair, followed by setup repair and the stage's last reroute.
The stage took 54.5 min at a 6.05 GB peak.

Stage
=====

The first global route was r24's (no overflow, 1,978,061 um, -199.92 ps
setup, -29.46 ps hold). repair_design found 659 slew violations and one
capacitance violation, inserted 1,104 buffers in 595 nets and resized 259
cells, and the reroute after it ended without overflow. Setup repair then
reached +25.1 ps with 204 resizes, and hold repair found 66 endpoints and
ended at +3.49 ps without a buffer (RSZ-0064: within the 10 ps margin
not everywhere). The second repair_design found 199 slew violations and
inserted 305 buffers in 188 nets, setup repair found nothing to do, and
the last reroute (legalisation moved cells up to 44.2 um) ended without
overflow, but the stage's own report after it read:

::

  tns max -311.17
  wns max -184.57
  worst slack min -163.91
  u_ingress.rx_data[455]$_DFF_P_/SE     320.00 1296.12 -976.12 (VIOLATED)
  hold11005/Y                            23.04   40.16  -17.12 (VIOLATED)

Diagnosis
=========

A timing session on the stage's database with the global route's
parasitics (4 setup and 32 hold endpoints below zero) shows both misses
on the Interlaken capture registers, and both from their clock:

::

  u_ingress.rx_data[199]/CLK  clock network delay 592.5 ps, slew 499.8 ps (SS)
  rx_data[199] -> align_data[199] setup  -184.6 ps (SS)
  ilkn_rx_data[303] -> rx_data[303] hold  -163.9 ps (FF, clock at 455.2 ps)

The project's clock check on the same database (global routing
estimate) gives:

==========  ===========  ===========  =============  ===============
Domain      Func SS      Func SS      Shift SS       Shift SS
            skew (ps)    insertion    skew (ps)      insertion
==========  ===========  ===========  =============  ===============
core_clk    81.4         449.6        82.7           485.9
ilkn_clk    210.5        592.5        208.8          635.8
apb_clk     212.6        530.6        248.2          633.3
==========  ===========  ===========  =============  ===============

Clock-pin slew at TT is 491.5 ps on 48 ilkn_clk pins (u_ingress.rx_data,
limit 60), and apb_clk's latest port register (u_apb_regs.held_addr[1]) is
132.2 ps after the mean; core and ilkn means are 0.5 ps apart in func
mode. At the clock stage, on the placement estimate, the same trees gave
ilkn_clk 17.2 ps of skew and 416.6 ps of insertion and apb_clk 50.7 and
399.5 ps (run r24), so the rise comes from the global route: the leaf
nets of the Interlaken capture registers and of the APB registers were
routed far round after the last legalisation. The rx_data registers stand
in the west band by the Interlaken pins, where run r24's congestion report
put 45 of its 155 overflowing gcells. A late, slow clock on those
registers both lengthens the rx_data to align_data paths (r21's func
setup miss at sign-off, -80.6 ps) and tightens the input hold into them
(r21's shift hold miss, -18.4 ps at FF), and r21's apb_clk skew of 147.4
ps at sign-off, up from 59.1 in r18, fits the same pattern; neither r21
figure was traced to its nets, so this is the likely cause, not a shown
one.

Change and run r27
==================

Commit 4f9f658 drops the second repair_design, so that the stage ends
with the reroute after setup and hold repair as in r21. Run r27 ran that
stage (the script alone, 12 threads, 49.4 min, 6.05 GB) on the same database. Up to its
hold repair it repeated r25 exactly (+25.1 ps setup, +3.49 ps hold, no
hold buffer), but after its last reroute, with only setup repair's 204
resizes to legalise, the stage's report read -276.55 ps setup (TNS -0.59
ns) and -199.96 ps hold. So the damage comes from the last reroute itself,
not from the second slew pass, and commit 4f9f658 does not cure it; r21's
stage, with the same last step, ended at 0.0 and +10.2 ps. The
reroute's legalisation after repair moves cells (up to 44 um in r25), and
the incremental global route then sends the touched clock leaves far
round. Not yet done: keep clock nets and their sinks fixed through that
legalisation and reroute, or route the clock leaves before the signal
nets.
