###############################################
Run r20: hand-off views of the release database
###############################################

Run r20 builds the hand-off views and their acceptance at the test top on
run r18's final database (release 1.0, commit 29ab320) with the scripts of
run r14:

::

   make views accept -j 3

It took 23.7 minutes beside the sign-off run, with 4.2 GB for its largest
session, and passed.

The acceptance compares every port's setup and hold slack on the abstract
with flat timing of the same top. The table gives the worst slack of each
mode, corner and check, and the largest difference, in ps.

======  ======  =====  =====  ========  ======  ======  ================
Mode    Corner  Check  Ports  Abstract  Flat    Diff.   Port
======  ======  =====  =====  ========  ======  ======  ================
func    SS      setup  2884   -42.5     -42.4   -0.6    axi_wdata[208]
func    SS      hold   2884   64.6      64.1    +0.7    axi_wdata[208]
func    TT      setup  2884   57.9      58.0    -0.3    axi_arid[4]
func    TT      hold   2884   52.4      52.1    +0.6    axi_wlast
func    FF      setup  2884   120.3     120.3   +0.3    axi_wdata[91]
func    FF      hold   2884   43.2      43.0    +0.3    axi_wdata[192]
shift   SS      setup  2932   4726.8    4726.8  -0.6    axi_wdata[208]
shift   SS      hold   2932   -13.5     -13.9   +0.7    axi_wdata[208]
shift   TT      setup  2932   4917.1    4917.1  -0.4    scan_out[1]
shift   TT      hold   2932   -17.8     -18.1   +0.6    axi_wlast
shift   FF      setup  2932   5040.3    5040.3  +0.3    axi_wdata[91]
shift   FF      hold   2932   -22.3     -22.5   +0.3    axi_wdata[192]
======  ======  =====  =====  ========  ======  ======  ================

Every port lies within the margin of 2 ps plus 1 ps per fF, and the LEF's
3,163 pins and 3,267 shapes agree with the GDS in name, layer and
position. The negative slacks are the block's open timing (ft_out setup
at SS, the Interlaken inputs' hold in shift mode), which the abstract
carries as the flat timing does. The hold-buffer report reads 15,913 hold
cells, 4.40% of 25,085.2 um2 of standard cells (scan 3.27%, other 0.93%,
crossing 0.19%, macro 0.00%, port 0%). The figures are in the integration
notes. The views are not signed off, since their database is not.
