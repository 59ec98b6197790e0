#######################################################
Run r14: hand-off views and their acceptance at the top
#######################################################

Run r14 adds the hand-off views to the flow (make views) and a test of them
at the top (make accept), and runs both on run r09's final database, the
one finished from r09's routed database with POST_ROUTE_REPAIR=0 (commit
2277460). That database is not signed off, so the views are a trial of the
scripts, not a delivery. The commands were these, on copies of r09's final
database and GDS, at one thread a session:

::

   make views accept VIEWS_ODB=<copy>/6_final.odb VIEWS_DIR=<folder> VIEWS_THREADS=1

They ran 75 minutes: 4 for the abstract, the netlists and the SPEF, 44 for
the six timing models, 6 for the two SDCs, 13 for the hold-buffer report
and 8 for the acceptance. A model session held 3.1 GB, a flat timing
session 2.2 GB and a hold-report session 3.5 GB.

Models as OpenSTA writes them
=============================

The first acceptance run took the models as write_timing_model writes them,
each in a session of its own corner from the signed-off SDC without
set_driving_cell, and compared the port slacks of the test top on the
abstract with those of the same top timed flat. Every mode and corner
failed. Three faults of the writer were found, the first also on a small
netlist of its own:

* It leaves set_timing_derate out (the same arcs came out with derates of
  0.5 and 1.5 as with none), so every setup and hold arc is nominal and
  misses 5% of both the data path and the capture clock, 33 ps at SS in the
  median.
* It writes one delay for each clock-to-output arc, the late one, so the
  top's hold at an output used the late clock-to-output.
* It models an output's driver with the port's wire as a lump and also
  writes the wire's capacitance as the pin's (17.8 fF at apb_prdata[10]),
  which the top adds to the load a second time.

The fix times every arc again in the model's own session and replaces it in
the model's text: the setup and hold arcs with the derates, as tables over
the input slew, and the clock-to-output arcs at the port with the extracted
wire, the late values in the model and the early ones in a twin
(_early.lib), with the outputs' pin capacitance set to 0. OpenSTA times a
load that is set after the parasitics as if it had not changed (a load
sweep gave the same delay at 1.44, 2.88 and 5.76 fF), so the output nets'
parasitics are read again after each load of the sweep.

Two more changes came from the same runs. In shift mode scan_en is left
free in the model and at the top, because with scan_en held at 1 OpenSTA
passes no clock edge through the clock gates and only 11,433 of 31,257
registers saw scan_clk. And the top's scan registers get no clock in func
mode: chain 0 starts in the APB domain, and its path from a core_clk
register met the APB bound without clock latency, which a model relating
the port to apb_clk cannot carry (scan_in[0] differed by 349 ps).

The table gives the range of the port slack differences, abstract less
flat, in ps in func mode at SS after each step.

==========================================  ===============  ==============  =============  =============
Models                                      Input setup      Input hold      Output setup   Output hold
==========================================  ===============  ==============  =============  =============
As written                                  +11.5 to +349.3  +10.7 to +43.5  -14.0 to -1.3  +24.8 to +57.5
Checks timed with the derates               -4.5 to +317.1   -8.0 to +2.9    -14.0 to -1.3  +24.8 to +57.5
Outputs timed at the port, early twin,      -4.5 to +9.4     -7.1 to +2.9    -0.5 to +0.1   -0.5 to +0.7
scan ports not clocked in func
Checks as tables over the input slew        -17.1 to 0.0     +0.3 to +15.4   -0.5 to +0.1   -0.5 to +0.7
==========================================  ===============  ==============  =============  =============

The single-valued checks landed closer on the longest port wires, because
their error from an ideal input edge and the error of the lumped pin load
have opposite signs. The tables were kept, since what remains then comes
from the lumped load alone, grows with the pin's capacitance, and is bounded
by the margin that the integration notes derive (2 ps plus 1 ps per fF),
where 1,447 of the 1,496 timed inputs stay within 1.8 ps.

Acceptance
==========

The final run passes. The comparison gives:

::

   mode   corner check    ports   abstract       flat      diff    margin  port                     misses
   func   SS     setup     2884     -184.3     -184.1      -0.5       2.0  axi_wstrb[4]                  0
   func   SS     hold      2884       39.0       38.9      +0.7       2.0  axi_bready                    0
   func   TT     setup     2884      -67.0      -66.9      +0.4       2.0  apb_prdata[17]                0
   func   TT     hold      2884       25.9       25.4      +0.6       2.0  axi_wlast                     0
   func   FF     setup     2884       10.3       10.4      +0.3       2.0  axi_wdata[169]                0
   func   FF     hold      2884       16.0       15.8      +0.3       2.0  axi_araddr[39]                0
   shift  SS     setup     2932     4587.5     4587.5      -0.5       2.0  axi_wstrb[4]                  0
   shift  SS     hold      2932     -101.8     -101.9      +0.7       2.0  axi_bready                    0
   shift  TT     setup     2932     4778.2     4778.1      +0.7       2.0  scan_out[12]                  0
   shift  TT     hold      2932      -97.3      -97.3      +0.6       2.0  axi_wlast                     0
   shift  FF     setup     2932     4896.5     4896.5      +0.5       2.0  scan_out[12]                  0
   shift  FF     hold      2932      -97.7      -97.8      +0.3       2.0  axi_araddr[39]                0
   accept_compare: PASS, every port's setup and hold slack on the abstract within 2 ps + 1 ps/fF of flat timing
   accept_pins: PASS, 3163 pins and 3191 shapes agree in name, layer and position

The port column names the port closest to its margin. The largest
differences are -17.1 ps of setup at apb_paddr[6] and +15.4 ps of hold at
apb_pwdata[1], whose pins carry 17.6 and 17.0 fF. The worst slacks are
r09's own misses (ft_out setup at SS, shift hold at the APB outputs and
Interlaken inputs), seen alike on both sides.

The acceptance was run once on a bad input: the func FF model written in a
session with SS and FF loaded (define_corners SS FF, the flow's libraries
of both, write_timing_model -scene FF, otherwise flow/views_model.tcl).
OpenSTA refuses write_timing_model without -scene in such a session. The
model then took SS arcs and SS insertion delays (482.1 ps of core_clk mean
against 326.7), and the comparison failed:

::

   func   FF     setup     2884     -184.6       61.1    -353.2       2.0  ft_out[130]                2859
   func   FF     hold      2884     -151.7     -139.6    -172.8       3.5  ilkn_rx_data[243]          2864
   accept_compare: FAIL, 2 mode, corner and check sets miss the margin or could not be read

The pin check failed on a LEF with ilkn_rx_data[7] moved 48 nm off the
west edge:

::

   ilkn_rx_data[7]: LEF [('M4', (48, 107184, 132, 107208))] against GDS [('M4', (0, 107184, 84, 107208))]
   accept_pins: FAIL, 1 of 3163 pins differ between the LEF and the GDS

Hold-buffer report
==================

The report is generated by make views from the final database in six
sessions, one for each mode and corner, on the views' SPEF. On r09's
database it reads:

::

   standard-cell area 28724.9 um2, hold cells 25582
   class      cells       um2   share   func SS   func TT   func FF  shift SS  shift TT  shift FF
   crossing      43      4.39   0.02%     186.7     112.2      60.9     259.3     179.2     124.9
   macro         83      7.69   0.03%      98.2      38.5       4.0      96.2      36.5       2.0
   scan       19559   1403.43   4.89%      31.8      15.4      -3.7      29.8      13.4      -5.7
   port         585     59.73   0.21%      61.7      22.6      20.7      42.5      14.0      -3.5
   other       5312    542.09   1.89%      56.9      16.4     -13.2     -93.2     -84.1     -79.5
   total      25582   2017.32   7.02%
   check_hold_buffers: PASS, hold cells are 7.02% of standard-cell area, limit 10%

The shares are r09's own (run r09's record). The func FF worst of -13.2 ps
is sign-off's func hold at FF. The report failed, as it must, when the SPEF
it was given could not be read: "check_hold_buffers: FAIL, 6 of 6 sessions
failed".

What was not checked
====================

* The views come from a database that fails sign-off; none is a delivery.
* The GDS is the flow's, copied. Its pins were compared with the LEF, but
  no DRC or LVS was run on the block with the abstract in a top.
* The platform's extraction rules hold one process corner, so one SPEF
  serves SS, TT and FF, as in sign-off.
* The resets' recovery arcs stay as write_timing_model writes them, nominal,
  and the acceptance does not compare the resets, which the block bounds
  with set_max_delay and no clock budget.
* In func mode the scan ports are not timed at the top. The sign-off
  command's check of a top that uses these models (levels, corners) was not
  run, since no top exists.
* Power was not measured in this run; the integration notes quote r09's
  sign-off power check.
