Run 009: wire RC of the global-route estimate against extraction
================================================================

On run 008d the route stage's repair closed setup on the global-route estimate (0.0 ps at SS), and the extraction
of the detailed routes read -56.5 ps on the lanes' issue paths. We fitted per-layer unit R and C of the estimate
to the extraction, to see whether the platform's values account for the gap.

Method
------

scripts/correlate_rc.tcl (``make correlate-rc``) reads run 008d's route_global.odb, routes it again with the route
stage's global-route settings and takes each net's layer lengths and via counts from the router. It then compares
``estimate_parasitics -global_routing`` with the platform's values against the extraction of the same nets
(route.spef read onto the same netlist), fits unit R and C for M2 to M6 by least squares over the 62,420 routed
signal nets (M7 carries 0.5% of the wire and keeps its value), writes the fitted values into the build folder (correlate_rc/layer_rc.tcl) and estimates again with the
fitted values. The layer lengths times the platform's values give exactly the estimate's own wire C (ratio
1.0000), so the lengths are the ones the estimate uses. A layer-length file scaled on one layer is refused.

Results
-------

Fitted values, per um::

   rc: layer  length um  share  R ohm/um platform -> fitted  C fF/um platform -> fitted
   rc: M2        165647  34.3%    46.23 ->   50.74   0.1845 -> 0.1685
   rc: M3        146166  30.3%    36.33 ->   34.20   0.1540 -> 0.1459
   rc: M4         66762  13.8%    20.31 ->   20.15   0.1894 -> 0.2008
   rc: M5         36190   7.5%    19.30 ->   21.69   0.1716 -> 0.1547
   rc: M6         65605  13.6%    11.86 ->   12.65   0.1761 -> 0.1832

Estimate over extraction, on nets above 0.1 fF and 1 ohm (ratios per net, totals over the nets):

=======================  ================  =================  =================  ================
Figure                   Signal, platform  Signal, fitted     Clock, platform    Clock, fitted
=======================  ================  =================  =================  ================
Nets                     47,203            47,203             1,173              1,173
C ratio, median (p10-90) 1.319 (0.94-2.23) 1.229 (0.89-2.06)  1.217 (0.98-2.12)  1.153 (0.95-2.00)
Total C                  1.083             1.043              1.095              1.057
R ratio, median (p10-90) 1.061 (0.81-1.46) 1.093 (0.83-1.50)  1.118 (1.00-1.93)  1.140 (1.03-1.98)
Total R                  1.005             1.030              1.090              1.114
=======================  ================  =================  =================  ================

Setup at SS on the same netlist:

==========================================  ==========  ==========  ==========
Figure                                      Platform    Fitted      Extraction
==========================================  ==========  ==========  ==========
WNS (ps)                                    -27.8       -20.7       -56.5
TNS (ps)                                    -1039.6     -290.5      -934.7
issue_decay_period[15] of lane 1, slack     +37.5       +44.3       -56.5
Same path, net delay (ps)                   162.9       164.8       241.7
==========================================  ==========  ==========  ==========

The platform's values already match extraction within 8% in total C and 1% in total R, and the fit moves each layer
by at most 13%. The fitted values make the issue paths read a few picoseconds more optimistic, not less, so they
do not close the gap. The gap sits in single net arcs of the placement buffer tree that fans out each lane's
pending profile. On the worst path::

   rc:   place12984/Y -> place12982/A      33.97  34.16  85.45
   rc:   place12994/Y -> place12992/A      10.24  10.13  17.71
   rc:   place8238/Y  -> ...issue_decay_period[15]_reg/D   8.91   9.77  20.38

net12984 drives 71 loads. The global route gives it 136 um (M2 86.6, M3 47.3, M4 2.3 um) and the detailed route
139 um (M2 42.1, M3 60.9, M4 31.2, M5 4.4 um). Its C reads 23.7 fF estimated and 26.5 fF extracted, and its R 8.1
kohm estimated and 9.3 kohm extracted, so the totals agree within 15%, and the sink delay differs by 2.5 times. The routed tree
reaches that load over a much longer path than the global route's tree does, which no unit R or C can
represent. The fix belongs in the netlist of those trees (fanout and the buffering of the pending profile), or in
a repair on the routed wires.

Not checked
-----------

Only run 008d's layout and the SS corner were checked, and hold at FF was not compared. The estimate's R was taken
from the layer lengths, because the session reads no resistance back from the estimate's networks. The stage's own
estimate after repair (0.0 ps) was not reproduced, since a fresh global route of the repaired netlist reads -27.8
ps, and the guides stored in route_global.odb read -49.3 ps. No route run has used the fitted values.
