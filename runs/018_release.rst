Runs 018 and 019: release 1.2, two clean builds of one commit
=============================================================

Both runs are ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on the flow of commit 7ddfd5f, each in a clone of
its own (two different checkout folders in the workspace) with an empty build folder, started together at 22:07
and run side by side on the same machine (AMD EPYC, 15 cores; OpenROAD 26Q2, Yosys 0.69, OpenSTA 3.1.0). Run 018 is
the release build; ``signoff run --release`` ran on its layout from the workspace.

Stage times of run 018, with run 019 beside it on the machine: synthesis to placement 11 minutes, the tree 7, the
route stage 80 (its detailed route shared the cores with run 019's and with run 017's ECO), the ECO 34 with one
DRT-1231 retry, recovery 10, finish 1, views 7, the sign-off command 23 and the own scripts about 30.

Same databases
--------------

Every stage's database of the two runs has the same MD5 sum: ``synth.v``, ``floorplan.odb``, ``pdn.odb``,
``scan.odb``, ``global_place.odb``, ``place.odb``, ``cts.odb``, ``route.odb``, ``eco.odb``, ``recover.odb``,
``final.odb`` (968e0b13...) and ``final.v``. ``final.spef`` differs only in its ``*DATE`` line, and ``final.gds`` only
in 420 bytes of its time stamps; KLayout's ``LayoutDiff`` found the two GDS files' layouts the same. So the two
builds routed alike, and both equal run 017's trial (its ``final.odb`` has the same sum), which built the same flow
in a third folder. This repeats what run 016 found on this machine; it does not show that another machine routes the
same (run 016).

Route and ECO
-------------

::

   route: after global route and repair in the function mode, setup WNS 0.1 ps (ss), hold WNS 10.0 ps (ff)
   route: core_clk at SS, insertion 335.5 ps, skew 55.7 ps over 8812 sinks
   route: function mode after the shift repair, setup WNS -109.2 ps (ss), hold WNS -3.0 ps (ff)
   route: function mode after its second repair, setup WNS -0.4 ps (ss), hold WNS 10.0 ps (ff)
   route: core_clk at SS, insertion 366.2 ps, skew 78.3 ps over 8812 sinks
   route: 0 DRC markers after detailed route
   route: setup WNS -38.5 ps TNS -878.0 ps (ss), hold WNS 4.2 ps TNS 0.0 ps (ff), hold WNS 16.0 ps (ss)
   eco: shift mode, 78 hold buffers added
   eco: after swaps, 502 setup and 0 hold swaps, setup WNS 5.0 ps (ss), hold WNS 10.0 ps (ff)
   eco: after repair, setup WNS 5.0 ps (ss), hold WNS 10.0 ps (ff), 16.1 ps (tt), 17.1 ps (ss)
   eco: 14 cells new or resized in the function mode, 178 nets to route
   eco: DRT-1231 at u_dispatch.fifo_words\[946\]_reg/SE, net net19698 to be routed afresh
   eco: 0 DRC markers after detailed route
   eco: 66082 cells after the ECO, 91 more than routed, SLVT 10.0% RVT 63.7% LVT 26.3%
   eco: function mode on the extraction, setup WNS 5.0 ps (ss), hold WNS 9.8 ps (ff), 16.0 ps (tt), worst slew 6.3% under its limit
   eco: function mode targets met
   eco: shift mode after extraction, hold WNS 16.0 ps TNS 0.0 ps (tt), 9.8 ps TNS 0.0 ps (ff)

The 91 added cells are 78 shift-mode hold buffers (which also raised the function mode's hold at FF from 4.2 to
10.0 ps), 11 slew buffers and 2 function-mode hold buffers; one cell was resized. The recovery stage then moved
4,756 cells one Vt step up and put 8,414 back, with setup +5.0 ps and hold +9.8 ps at FF in every pass and 0 pins
over a slew limit; its slew guard (310 ps) let the worst data slew rise to 0.3094 ns at SS, 3.3% under the limit.

Sign-off and own scripts
------------------------

``runs/018_signoff.txt`` holds the sign-off's summaries. Both runs::

   SIGNOFF PASS lalibela_cce: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``lock`` passed in both clones, which lie inside the workspace. ``signoff run signoff/lalibela_cce.toml --release -j
8`` from the workspace on run 018's build folder, with run 018's ``runs/signoff.csv``: SIGNOFF PASS, 29 passed (``lock`` and ``record``, 23 of 23 figures, compared); not applicable: frozen,
antenna, rebuilt, levels, faults.

Own scripts, the same in both runs (make signoff's second half):

================================  ============================================================================
Script                            Run 018 and run 019
================================  ============================================================================
``check-floorplan-final``         0 failures; 62.6% placed
``clock-report``                  ``core_clk`` 330.5 ps and 61.7 ps at SS, 231.5 and 58.5 ps at FF; ``axi_clk``
                                  307.6 and 21.6 ps at SS, 201.7 and 15.9 ps at FF
``vt-report``                     SLVT 9.1%, RVT 70.0%, LVT 21.0% of 66,076 cells
``recover-shift``                 shift hold +9.8 ps at FF, +17.3 ps at TT, +27.9 ps at SS
``scan-shift``                    every chain shifts
``check-views``                   0 failures at SS, TT and FF in both modes and for the abstract
``flat-timing``                   0 failures; hold flat equal to alone everywhere (+9.8 ps at FF), setup at
                                  SS +4.6 ps flat against +5.0 ps alone
``xcheck``                        XCHECK PASS, and its fault case XCHECK FAIL as expected
bad cases                         ``clock-report-bad``, ``vt-report-bad``, ``recover-shift-bad``,
                                  ``scan-shift-bad``, ``check-views-bad`` and ``flat-timing-bad`` refused as
                                  expected
================================  ============================================================================

``make power-report power-report-bad THREADS=4`` on run 018 (workload activity on all 231,632 pins)::

   power: before recovery leakage 1.012 mW (standard cells 0.238 mW), total 25.53 mW (tt, workload activity on 231632 of 231632 pins)
   power: after recovery leakage 0.999 mW (standard cells 0.225 mW), total 25.49 mW (tt, workload activity on 231632 of 231632 pins)
   power: after recovery same-flow loop setup WNS 9.2 ps (ss): read to carry-save 9.2 ps, carry-save to result 18.0 ps
   power-report-bad: refused as expected

Margins against the spread between two builds
---------------------------------------------

=====================================  ============  ==================  ===============================
Figure (run 018)                       Result        Target              Spread seen between two builds
=====================================  ============  ==================  ===============================
Hold at FF, both modes                 +9.8 ps       at least 5 ps       2.5 ps (release 1.1)
Hold at TT, both modes                 +17.3 ps      at least 5 ps
Setup at SS                            +5.0 ps       at least 5 ps       10 ps after routing, before the ECO
Data slew at SS                        0.3094 ns     3% under 0.32 ns    16.8 ps (0.3117 against 0.3285 ns)
``core_clk`` insertion at SS           330.5 ps      about 335 ps        14.7 ps
``core_clk`` skew at SS                61.7 ps       about 72 ps         7.7 ps
Flat hold against the block alone      0.0 ps        within 3 ps
=====================================  ============  ==================  ===============================

The slew spread of release 1.1's two builds came from routes that nothing repaired for slew after detailed
routing. The ECO now repairs slew with a 6% margin over the routed nets' extraction (6.3% under the limit on its
own extraction in run 018), and the recovery stage puts back a swap that leaves a pin near it over 310 ps, so a
route's slew misses are repaired after detailed routing instead of reaching the sign-off. The final 0.3094 ns is
the recovery's ceiling at work, not a route's spread.
