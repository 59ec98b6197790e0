#####################################################################
Run r29: global route with full reroutes and 5% held back on M5 to M7
#####################################################################

Run r28 found two causes of the global route stage's misses in runs r25
and r27: overflow passes of the first route that send about a thousand
nets round the RAM row and the west Interlaken band, and the last
incremental reroute, which routed the clock leaf of the resized
u_ingress.rx_data registers on top of everything else. Commit 1e5ca43
holds back 5% of M5 to M7 instead of a quarter and routes every net again
after each repair's legalisation. This run is that stage alone on run
r24's shift-mode database (commit e38ff4d), at 12 threads, as r25 and r27
were.

Results
=======

The stage's own lines, with the global route's parasitics at SS (setup)
and FF (hold):

====================  ==========  ========  ========  =========  =========
Step                  Wire (um)   Route     WNS (ps)  TNS (ns)   Hold (ps)
====================  ==========  ========  ========  =========  =========
First route           1,908,621   5 min 22  -87.4     -3.62      -10.0
After repair_design   1,918,201   3 min 29  n/r       n/r        n/r
End of stage          1,957,614   4 min 05  -12.45    -0.080     +7.27
====================  ==========  ========  ========  =========  =========

repair_design found 363 slew violations (659 in r27) and inserted 620
buffers in 316 nets (1,104 in 595); setup repair resized 151 cells to
+25.0 ps on its own estimate, and hold repair inserted 17 buffers. The
stage took 41.7 min with a 6.06 GB peak (r27: 49.4 min, 6.05 GB).

The run's database was then read by the project's clock check at SS in
each mode (global route estimate) and by the route detour report
(tests/cases/route_detours.tcl):

=================================  ===============  ===============  ===============
Figure                             r25              r29 func         r29 shift
=================================  ===============  ===============  ===============
core_clk skew / insertion (ps)     81.4 / 449.6     78.9 / 443.8     81.8 / 469.8
ilkn_clk skew / insertion (ps)     210.5 / 592.5    32.3 / 412.1     29.9 / 448.1
apb_clk skew / insertion (ps)      212.6 / 530.6    74.4 / 418.0     80.5 / 466.8
Nets over 20 um beyond their box   n/r              519 signal, 0 clock
=================================  ===============  ===============  ===============

At TT in func mode the worst clock pin is 60.9 ps (u_ingress.rx_data[454],
11 ilkn_clk pins over the 60 ps limit), core_clk 51.1 ps and apb_clk
39.6 ps, against 491.5 ps on the rx_data pins in run r25.

The worst setup path left is the feedthrough input ft_in[247] into
u_feedthrough.stage1[247] (-12.4 ps), behind two HB4 delay cells that the
shift-mode round put on it for port hold; 11 endpoints are below zero, no
hold endpoint is. At SS 91 pins are over the 320 ps slew limit on the
global route's parasitics, the worst _205104_/Y at 728.2 ps, most of them
inputs of long-wire buffers; repair_design judges them on its own wire
estimate and met them there. Insertion stays over the 350 ps limit in
every domain, as in every run since r13.

Whether the detailed router fits the busier upper layers is shown by run
r30, the full flow of commit 1e5ca43 from an empty build folder.
