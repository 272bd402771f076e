Run 011: release 1.0
====================

The release run is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of the project with an empty
build folder. It started at commit d2969c5, and its route stage stopped on its own clock pin slew check on the
global routes::

   route: 98.3 ps at s_axi_rdata[10]_reg/CLK on clknet_3_2_0_axi_clk
   route: clock pin slew at TT AND FF, worst 98.3 ps at s_axi_rdata[10]_reg/CLK, 57 of 8917 pins over 60 ps
   Error: route_shift.tcl, 36 route: 57 clock pins over 60.0 ps at TT AND FF

The tree stage's moves of branch-net flops onto leaves within 16 um had made leaves of up to 67 sinks (61, 39 and
a dozen more over 30), and the largest, a leaf of ``axi_clk`` over the register port, read 98 ps. The same leaf
had read 56.7 ps on run 010's global routes and passed the sign-off after routing, so the global-route estimate of
such a leaf is not stable. The tree stage now cuts every leaf of more than 24 sinks into strips of about 16, each
on a copy of its buffer (commit 069b53f), which split 74 leaves. The clone was then moved to 069b53f and make
resumed: synthesis, floorplan, power grid, scan and placement kept their results, since their inputs are the same
at both commits, and every stage from the tree on ran again.

Stages
------

::

   cts: 74 leaf buffers split off leaves wider than 30.0 um or of more than 24 sinks
   cts: clock pin slew at TT, worst 30.1 ps at g_lane[0].u_lane.profile_table[930]_reg/CLK, 0 of 8917 pins over 55 ps
   cts: clock pin slew at SS, worst 35.6 ps at g_lane[0].u_lane.delay_word[192]_reg/CLK of 8917 pins
   route: after global route and repair in the function mode, setup WNS 0.1 ps (ss), hold WNS 10.0 ps (ff)
   route: shift mode before repair, hold WNS -5.6 ps (tt), -19.9 ps (ff)
   route: clock pin slew at TT AND FF, worst 41.6 ps at g_lane[0].u_lane.profile_table[930]_reg/CLK, 0 of 8917 pins over 60 ps
   route: shift mode after repair, hold WNS 18.0 ps (tt), 10.0 ps (ff)
   route: function mode after the shift repair, setup WNS -34.3 ps (ss), hold WNS 3.9 ps (ff)
   route: 0 DRC markers after detailed route
   route: setup WNS -51.1 ps TNS -1563.8 ps (ss), hold WNS 1.7 ps TNS 0.0 ps (ff), hold WNS 19.2 ps (ss)
   eco: after, 983 setup and 6 hold swaps, setup WNS 6.4 ps (ss), hold WNS 1.7 ps (ff)
   final: setup WNS 6.4 ps TNS 0.0 ps (ss), hold WNS 1.7 ps TNS 0.0 ps (ff), hold WNS 19.2 ps (ss)
   stream: build/flow/final.gds written with 205 cells, 0 errors

The repair before routing fixed 230 slew misses at its 20% margin with 408 buffers, and 318 hold buffers went in
for the function mode. With the shift-mode Liberty copies the shift session found 310 hold misses, the AXI
inputs among them, and added 259 hold buffers. Detailed routing took six passes (24,379 markers after the first,
0 after the last). The threshold-voltage ECO took setup from -51.1 ps to +6.4 ps with 983 swaps.

Sign-off and the project's own scripts
--------------------------------------

``make signoff`` then wrote the views and ran the sign-off command with ``--record`` (``runs/011_signoff.txt``)::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 58 of the die's 288 windows; --seed draws others
   SIGNOFF PASS lalibela_cce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

``lock`` is not applicable in a clone outside the project's workspace, where the locked limits have no source to
compare with; ``record`` wrote the run's 21 figures into ``runs/signoff.csv`` instead of comparing them.

=====================================  ================================  ================================
Figure                                 Run 010                           Run 011
=====================================  ================================  ================================
Setup at SS, after the ECO             +5.3 ps (548 swaps)               +6.4 ps (983 swaps)
Hold at FF, function / shift mode      +2.4 ps / -14.0 ps                +1.7 ps / +1.7 ps
Hold at TT, shift mode                 -5.4 ps                           +14.8 ps
Clock pin slew at TT                   57.9 ps                           36.8 ps
Data slew at SS                        0.3265 ns, 11 pins over           0.3117 ns, none over
Cells (sign-off count)                 65,405                            66,083
Power at TT, workload                  45.35 mW                          45.55 mW
=====================================  ================================  ================================

The own scripts ran on the same layout::

   check: PASS utilization 62.5% placed (floorplan set at 54%, ceiling 66%)
   clock: PASS core_clk ss insertion 314.3 ps (limit 350), earliest 247.6, mean 279.5, skew 66.7 ps (limit 80), 8812 sinks with 6 macro pins
   clock: PASS axi_clk ss insertion 301.8 ps (limit 420), earliest 281.3, mean 286.7, skew 20.5 ps (limit 80), 105 sinks with 0 macro pins
   clock: PASS core_clk ff insertion 211.9 ps (limit 350), earliest 160.1, mean 185.5, skew 51.8 ps (limit 80), 8812 sinks with 6 macro pins
   clock: PASS axi_clk ff insertion 199.3 ps (limit 420), earliest 182.7, mean 188.5, skew 16.6 ps (limit 80), 105 sinks with 0 macro pins
   vt: PASS SLVT 9.8% (at most 32%), RVT 63.4% (at least 35%), LVT 26.8% of 66083 cells
   scan: PASS every chain shifts
   scan-shift-bad: refused as expected
   check: PASS setup_func_ss between registers 6.41 ps (flow 6.41), all paths 6.41 ps (flow 6.41), finish stage 6.4 ps
   check: PASS hold_func_ff between registers 1.71 ps (flow 1.71), all paths 1.71 ps (flow 1.71), finish stage 1.7 ps

With nothing pending, ``signoff run signoff/lalibela_cce.toml --release -j 8`` ran on the same layout with the
recorded figures in place::

   PASS  record       23 of 23 items passed
   SIGNOFF PASS lalibela_cce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Not run on this layout: ``make power-report`` (its netlist simulation takes about half an hour), the cell-adding
ECO of run 012 and the recovery by slack of run 010r, neither of which is part of the flow.
