#########################################
Run r02: clock gates and the offset table
#########################################

Synthesis with the clock-gate pass (minimum 4 flops per gate) was compared
with the plain netlist of r01 and with a minimum of 8. With 8, the rows of
the tag table, the end-record table and the tail counters keep 6 or 7 live
bits each after optimisation, so none of them got a gate.

==========================  ========  ========  =========  ==============
Netlist                     r01       Min 8     Min 4      Min 4, offsets
==========================  ========  ========  =========  ==============
Cells                       173,453   166,532   151,505    144,523
Buffers and inverters       33,592    33,006    31,087     30,324
Clock gates                 7         76        1,244      1,756
Standard-cell area (um2)    21,704    21,014    19,709     18,804
==========================  ========  ========  =========  ==============

The three right-hand columns are synthesized from the RTL of commit b089e4d,
which holds 8 tracker entries beyond TRACKER_DEPTH in place of 16. The last
column (commit b499e6a) adds the per-entry enables of the
descriptor offset table, whose 3,072 flops the pass could not gate before.
The outline of r01 now holds the design at 51.7% after global placement,
and the floorplan check passes.

The cost is 1,756 gated branches for the clock-tree builder, whose skew must
be watched at the first tree. The cell count stays about three times the
planned 49,000. The remaining flops are the specification's own tables
(descriptor offsets, line tags, end records, W buffer, tracker) and per-channel
state, and a further cut needs changes to the micro-architecture, which are
not made here.
