#####################################################################
Run r39: the shift round's port pads against the registers' mean
#####################################################################

Run r39 lays out the RTL of commit 1df34e7 (run r38's) with the flow of
commit 1b79109 from an empty build folder. Up to the route-fix stage that
flow is the one that `make signoff` ran from a clean checkout of commit
bce24b8, which read -1.94 ps of shift-mode hold at FF from
ilkn_rx_data[196] into u_ingress.rx_data[196]. The shift round and the
threshold swaps differ:

* The shift round reads, with the parasitics loaded and scan_en held, how
  far the port budgets' reference register lies after the registers' mean
  arrival at each corner, and pads the paths from input ports to 10 ps
  beyond that lateness with HB1xp67 cells (was 20 ps against the reference
  with HB4xp67).
* The threshold swaps write their swaps, and a second session of the
  stage times shift mode on the final parasitics and puts back the first
  master of each swapped cell on a shift hold path short of 5 ps (input
  ports: 5 ps beyond the lateness).

Each stage ran as a make target (`make eco`, then `make gds picture
unit-picture`), at 12 threads and routes at 14, on one machine of 15
cores (2.0 GHz) and 47 GB, with nothing else of size beside the routes.
The stages up to the route-fix stage ran in one session; the rounds and
the rest in the next, on the same build folder.

Stages to the route-fix stage
=============================

Legal placement gives the same timing as run r38 (core_clk setup +1.79
ps, hold +34.68 ps at SS on placement parasitics). The global route
(64.7 min, 6.1 GB) ends with no overflow and 1,969,523 um of wire after
its last reroute, and +5.57 ps of setup and +1.88 ps of hold in its
report. The route took 107.7 min and 30.3 GB and left one violation after
20 iterations (12 to 14 skipped):

::

  62793 9919 7314 438 182 86 6 3 3 1 1 1 1 1 1 1 1 1 1 1

The route-fix stage passed in its first attempt (54.9 min, 32.1 GB), with
one metal spacing left between VSS and net8530 on M3 at (47.65, 223.00)
um; the wire restore gave the ilkn_clk port net one shape back.

First functional round
======================

Before repair the round reads -60.91 ps of setup at SS and +5.95 ps of
hold. Its repair inserted 124 buffers for slew and capacitance and 37 on
load pins over the slew limit, resized 31 cells, and repaired 32 setup
endpoints (3 buffers, 7 cells resized) and 3 hold endpoints, and ended at
+10.12 ps of setup and +5.95 ps of hold on the estimate of its 167 new
cells. The route took 74.8 min and 37.1 GB in its first attempt and left
the same spacing at net8530 after 20 iterations (5 skipped):

::

  7394 241 98 10 10 1 1 1 1 1 1 1 1 1 1 1

The wire restore compared 191,393 nets and gave net5499 two shapes back.

Second functional round
=======================

Before repair the round reads -20.22 ps of setup at SS and +6.33 ps of
hold. Its repair inserted 4 buffers for slew and 63 on load pins over the
limit and resized 2 cells for setup, and ended at +8.00 ps of setup and
+6.33 ps of hold on the estimate of its 67 new cells. The first attempt
stopped after 35.9 min on u_burst_aligner.out_data[163]/SE, which had no
access point (DRT-1231); the second, with that pin's net released, routed
to no violation in 65.9 min at 36.6 GB:

::

  3498 142 43 2 2 1 1 1 1 0

The wire restore compared 191,560 nets and gave net8099 one shape back.

Shift round
===========

The round reads the reference register u_burst_aligner.out_line[3] at
357.46 ps against a mean of 339.15 ps at SS (+18.31 ps) and 240.80 against
226.61 ps at FF (+14.19 ps), so it pads the ports to 28.31 ps. Before
repair it reads -7.82 ps of shift hold (u_ingress.rx_data[192], 9
endpoints, -11.5 ps in all) and one pin over the slew limit
(eco_slew_3223071/A at 408.9 ps). It inserted 9 hold buffers, 7 slew
buffers and 153 HB1xp67 cells on paths from input ports in three passes
(138, 14, 1), and ended at +5.22 ps of shift hold on the estimate of its
169 new cells, with every pin within the slew limit (318.9 ps worst). The
first attempt stopped after 36.6 min on u_reasm_buffer.tag_table[1381]/SI
(DRT-1231).
The second attempt, with that pin's net released, routed to no violation
in 65.6 min at 37.0 GB:

::

  1393 136 75 13 13 0

The wire restore compared 191,627 nets and restored none.

Threshold swaps
===============

On the shift round's parasitics (extraction 2.9 min) the swaps stage reads
+8.67 ps of functional setup at SS and +7.22 ps of hold, finds no setup
endpoint below 5 ps and no slew pin, and swaps no cell (5.3 min, 4.7 GB).
Its shift-mode session (6.5 min, 4.4 GB) reads the reference register at
+18.29 ps from the mean at SS and +14.17 ps at FF, finds no swapped cell
and no port hold path short of its margin, and reads +5.22 ps of shift
hold at worst over all endpoints, with every pin within the slew limit
(318.9 ps worst). Its shift-mode hold from input ports, against the
reference register that the SDC picks before the parasitics are read:

======  ======================================  ==========
Corner  Endpoint                                Slack (ps)
======  ======================================  ==========
SS      u_reasm_buffer.rd_data[253]/SI          +43.98
FF      u_ingress.lookup_chan[5]/D              +26.31
FF      u_feedthrough.stage1[228]/D             +28.17
FF      u_ingress.rx_data[181]/D                +28.24
======  ======================================  ==========

Against the registers' mean these read 14.17 ps less at FF (+12.1 ps at
worst). The clean-checkout build of commit bce24b8 had padded to 20 ps
against the same reference.

Finish placed 201,972 fill cells (45.6 s, 1.3 GB); the GDS and both
pictures followed.

Stage times and peaks after the route-fix stage:

=========================  ==========  =========
Stage                      Wall        Peak (GB)
=========================  ==========  =========
First functional round     about 82    37.1
                           min
Second functional round    about 114   36.6
                           min
Shift round                about 110   37.0
                           min
Threshold swaps            11.5 min    4.7
=========================  ==========  =========

The rounds' times hold their extraction, clearance list, patches, both
attempts and restore, read from the stage times; the second and the
shift round each lost 36 min to a first attempt stopped on DRT-1231.

Sign-off
========

`signoff run --only slack,electrical` (10 cores, 23 min) on the final
database under commit 1b79109 met every setup, hold, slew and capacitance
item in both modes at every corner. Its only failures were the two pending
rows with nothing left under them (shift-mode hold at FF and the
electrical row), which are removed. Worst slack, in ps:

======  ======  =====  =======================================================
Mode    Corner  Check  Slack and path
======  ======  =====  =======================================================
func    SS      setup  +8.67, u_desc_prefetch.fetch_req_chan[0] to
                       fetch_req_space[1]
func    SS      hold   +14.28
func    FF      hold   +7.22
shift   SS      hold   +12.28
shift   FF      hold   +5.18, ilkn_rx_chan[5] to u_ingress.lookup_chan[5]
======  ======  =====  =======================================================

Sign-off reads the worst shift-mode port path at FF 21.1 ps below the
flow's +26.31 ps; the reference register's lateness at FF (14.17 ps)
accounts for most of it, and the rest was not traced. No pin is over the
slew limit (312.8 ps worst at SS, u_cell_clone_338/SE) and no pin over
its capacitance limit.

Not run on r39
==============

The other sign-off checks (routing, drc, lvs, clocks, ir, gatesim and the
rest), the project's own checks, the views, and a run with --record.
