Run 023: version 2 with a proved patch
======================================

Run 022's layout of version 2 failed ``equiv`` and ``rtl`` at the lanes' twelve wait-count registers, since
``eco/netlist_patch.py`` took released nets that equal the resynthesized ones on its random values but not on
every value. Run 023 proves the patch against the resynthesized netlist before it is laid out, lets the proof's
counterexamples correct the matching, and builds version 2 again on release 1.2's final database of run 022's
rebuild (MD5 968e0b13e4c8a90c94b76845425679ef, run 018's). The flow ran at commit 8ea0382 and the sign-off on
the configuration of commit cf68887, whose bounds were committed before the timing ECO ran, on one 15-core
machine (AMD EPYC; OpenROAD 26Q2, Yosys 0.69, OpenSTA 3.1.0), ``make version2 THREADS=8`` from 09:10 to 10:34.

The patch's proof
-----------------

``eco/patch_proof.py`` writes release 1.2's final netlist with the patch applied (its new cells and flops, the
rewired register inputs and output ports) and the resynthesized netlist as two combinational networks in BLIF,
each cell from its Liberty function. Their inputs are the input ports, one state per register (its QN the
inverse) and the outputs of the macros and clock gates; their outputs, matched by name, are the data, set and
reset inputs of every register, every output port but the scan outputs, and the inputs of the macros and the
clock gates' enables. Clock and scan pins are left out, since the layout adds the tree and the chains. ABC's
``cec`` compares them, and only "Networks are equivalent" passes; a difference, an undecided or missing verdict, a
time-out or a compare point on one side only fails.

``eco/netlist_patch.py`` now makes the patch in rounds. A failed proof's counterexample (ABC's input pattern of
the first failed output) takes one of the simulation's patterns, both netlists are simulated again, and the patch
is made again; it is written only once proved. The simulation also clears its values between rounds: without
that, a second simulation evaluated cells in an order that read stale values, and the second round's patch
listed registers that had not changed. On run 022's release netlist and version 2's resynthesized netlist::

   patch: round 1, 0 counterexamples simulated, 389 logic cells
   proof: abc Networks are NOT EQUIVALENT.  Time =    11.11 sec
   proof: differs at g_lane\[2\].u_lane.u_scan.pending_wait\[0\]_reg/D
   patch: round 2, 1 counterexamples simulated, 390 logic cells
   patch: round 3, 2 counterexamples simulated, 391 logic cells
   patch: round 4, 3 counterexamples simulated, 392 logic cells
   patch: proved equal to the resynthesized netlist in round 4
   patch: 392 logic cells and 31 flops to add, 51973 released nets matched by value

The first round's patch is the same JSON as the one that the script of run 022 writes on the same netlists
(compared with the script of commit 1ea78df). The three rounds changed one input in each lane's wait-count cone:
run 022's patch took the XNOR of a ``TICK`` flop's output with a net that the random values held at 0, where the
resynthesized netlist reads that flop's output inverted; the proved patch takes the flop (``u_profiles.tick``)
through a new inverter, three ``INVx1`` more. The proof of release 1.2's own final netlist against its own
synthesis, with an empty patch, passed in 2.5 s.

The bad case ``patch-proof-bad`` makes the patch in one round (``PATCH_ROUNDS=1``), which must be refused at a
wait count and not written; it was refused, at ``g_lane[2].u_lane.u_scan.pending_wait[0,1,3]_reg/D``.

Functional ECO and route
------------------------

The functional ECO also removes the wires of the nets of the three pins at which the route of the changes
stopped on DRT-1231 in runs 018 and 020 to 022 (``u_dispatch.fifo_words[946]_reg/SE``,
``g_lane[0].u_lane.g_out_entry[2].stored[51]_reg/D``, ``u_profiles.tick[10]_reg/SE``), so that the first route
takes them afresh::

   eco: 58 tap inverters at their registers, for 92 pins on far inverters
   eco: 450 logic cells and 31 flops placed, at most 8.0 um from their targets
   eco: scan chains 1117 1117 1117 1117 1117 1117 1118 1118, 31 flops added, 85 handed, longest new hop 67.55 um
   eco: 245 buffers of nets with 30 loads or more back to LVT
   eco: 481 cells added (31 flops), 74 removed, 1147 nets to route
   eco: 0 DRC markers after detailed route
   eco: 66489 cells after the ECO, 407 more than routed, SLVT 9.1% RVT 69.6% LVT 21.3%
   eco: function mode on the extraction, setup WNS -44.6 ps (ss), hold WNS -34.8 ps (ff), -26.1 ps (tt), worst slew -24.5% under its limit

The 74 removed cells are the names of run 022's, so the ``except`` list stands. The route of the changes was
clean at its first attempt, and the stage took 27 minutes where run 022's four attempts took about 90. Before
repair the worst setup path ends at lane 0's ``now[19]_reg`` (-44.6 ps) and the wait counts read -37.4 ps at
worst, against -122.4 ps in run 022, whose worst path ran through the wrongly matched XNOR.

The bounds of ``signoff/lalibela_cce_v2.toml`` were set from these lines and committed (cf68887) before the timing
ECO ran: ``cells_added`` at most 541 (the patch's 423, 58 tap inverters, an allowance of 60 buffers) and
``nets_rerouted`` at most 2,228 (the 1,147 listed nets, run 022's 983 beyond its list, and a tenth of that).

Timing ECO, recovery, finish
----------------------------

::

   eco: shift mode, 34 hold buffers added
   eco: setup pass 1, 386 cells one step faster, 0 undone, setup WNS 5.8 ps (ss), hold WNS 10.0 ps (ff)
   [INFO RSZ-0038] Inserted 7 buffers in 3 nets.
   eco: 66530 cells after the ECO, 41 more than routed, SLVT 9.2% RVT 69.2% LVT 21.6%
   eco: function mode on the extraction, setup WNS 5.8 ps (ss), hold WNS 10.0 ps (ff), 17.3 ps (tt), worst slew 6.5% under its limit
   recover: after leakage 0.969 mW (standard cells 0.196 mW) at TT, SLVT 9.0% RVT 70.1% LVT 20.8% of 66524 cells
   recover: loop _062887_ OA211x2_ASAP7_75t_R to OA211x2_ASAP7_75t_L, half 16.7 to 20.4 ps
   recover: loop floor met
   final: setup WNS 5.8 ps TNS 0.0 ps (ss), hold WNS 10.0 ps TNS 0.0 ps (ff), hold WNS 23.5 ps (ss)
   stream: build/v2/flow/final.gds written with 212 cells, 0 errors

Stage times: patch 3 minutes, route 27, timing ECO 27, recovery with the loop session 15, finish 2, GDS and views
9. Cells added in all: 423 from the patch, 58 tap inverters, 34 hold and 7 slew buffers, 522. ``final.odb`` MD5
079b6b96acfe13e687fa1a2095d00ebe.

Sign-off
--------

``signoff run signoff/lalibela_cce_v2.toml -j 8 --record --out build/v2/signoff/full`` (10:34 to 11:00)::

   PASS  equiv        6 of 6 items passed, 205 s
         registers: 8942 of 8942 registers' next states proved equal to the synthesised netlist
   PASS  frozen       6 of 6 items passed, 249 s
   PASS  rtl          7 of 7 items passed, 1472 s
   PASS  goals        10 of 10 items passed, 0 s
         cells_added 522 (at most 541), cells_moved 0, nets_rerouted 2127 (at most 2228)
   SIGNOFF PASS lalibela_cce_v2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Figures: setup +5.817 ps at SS, hold +10.008 ps at FF, worst data slew 0.3091 ns at SS, clock pin slew 38.57 ps at
TT, IR drop 1.744% (VDD), power 45.70 mW on the workload at TT, cell area 9,192.1 um2, 0 DRC violations in the
deck's windows, mutants 96.7% (29 of 30) and control 100%, the survivor the release's dispatcher ``lane_count``
mutant. ``frozen``: 0 changes to ports, pins, pin order, outline and placement beyond the 74 listed removals;
522 cells added, 74 removed, 577 resized, 0 moved, 2,127 nets rerouted (the same count as run 022's, with one
route of the changes where run 022 had four). ``--record`` wrote the figures into ``runs/signoff.csv``.

Release 1.2's own sign-off on run 022's rebuild, ``signoff run signoff/lalibela_cce.toml -j 4 --out
build/signoff/full`` during version 2's route and ECO: SIGNOFF PASS, 29 passed, ``record`` compared 23 of 23
figures (setup +5.029 ps, hold +9.755 ps, 45.651 mW, as run 018).

``signoff run signoff/lalibela_cce_v2.toml -j 8 --release --out build/v2/signoff/release`` on the same layout
(11:02 to 11:29): SIGNOFF PASS, 30 passed, ``record`` compared 23 of 23 figures with the rows just written.

Own scripts
-----------

The own-check targets through version 2's make variables on run 023's layout, four threads, beside the sign-off
runs:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check-floorplan-final``
     - 0 failures; chains 1,117 and 1,118
   * - ``clock-report`` and its bad case
     - ``core_clk`` 332.5 and 62.6 ps at SS, 232.7 and 59.2 ps at FF; ``axi_clk`` 308.8 and 21.7 ps at SS, 202.3
       and 15.9 ps at FF; refused
   * - ``vt-report`` and its bad case
     - SLVT 9.0%, RVT 70.1%, LVT 20.8% of 66,524 cells; refused
   * - ``recover-shift`` and its bad case
     - shift-mode hold +27.8, +17.3 and +10.0 ps at SS, TT and FF; refused
   * - ``scan-shift`` and its bad case
     - every chain shifts at the lengths traced on version 2's database; refused (512 mismatches)
   * - ``check-views`` and its bad case
     - 0 failures in every mode and corner (functional setup at SS +5.82 ps in the views and the flow); refused
   * - ``flat-timing`` and its bad case
     - 0 failures at the top in every mode and corner; refused
   * - ``xcheck``
     - XCHECK PASS, the fault XCHECK FAIL
   * - ``power-report``
     - PASS on its loop floor after recovery: read to carry-save +9.4 ps (floor 9.2), carry-save to result +20.4
       ps (floor 18.0); workload power at TT 25.55 and 25.54 mW before and after recovery, leakage 1.001 and 0.999
       mW, activity on all 233,265 pins
   * - ``scan-shift-release-lengths``
     - refused as expected: release 1.2's chain lengths give 2,090 mismatches on version 2's layout
   * - ``patch-proof-bad``
     - refused as expected at the wait counts of lane 2

``make signoff`` on one build
----------------------------

After the commits of the records, ``make signoff THREADS=8`` ran as one command on the same build folder (11:46
to 13:52): every stage of both versions printed "up to date", both sets of views were written again, and it
exited 0::

   SIGNOFF PASS lalibela_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS lalibela_cce_v2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The second compares version 2's figures with the rows written above (``record`` passed). Every own script passed
on both layouts and every bad case was refused, on release 1.2's rebuild as in run 018 (``core_clk`` 330.5 and
61.7 ps at SS; SLVT 9.1%, RVT 70.0%, LVT 21.0% of 66,076 cells; loop +9.2 and +18.0 ps) and on version 2's with
the figures of the table above, ``scan-shift-release-lengths`` and ``patch-proof-bad`` refused.
