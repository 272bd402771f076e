Run 021: version 2 with the compares' taps at the result registers
==================================================================

Run 020 (``runs/020_version2.rst``) built version 2 to its views on one 15-core machine (Intel Xeon at 2.0 GHz;
OpenROAD 26Q2, Yosys 0.69, OpenSTA 3.1.0) and left its sign-off run undone. Run 021, on the same machine and
build folder, first read that layout (the sign-off command on a copy of version 2's configuration that names the
run-020 folder, and the own scripts from a work tree of commit 1dbd0e0, whose stage hashes equal that folder's),
then changed the ECO script where that layout failed and built version 2 again from the patch (commits 0eac3b2
to 53996ec; the later commits change the records, ``power-report`` and the layout picture). Release 1.2's databases are run 020's rebuild (``final.odb`` MD5 968e0b13..., as run 018).

Run 020's layout
----------------

``signoff run`` with ``--only frozen,equiv,rtl,structure`` on run 020's layout::

   PASS  structure    7 of 7 items passed, 67 s
   PASS  equiv        6 of 6 items passed, 141 s
   FAIL  frozen       4 of 6 items passed, 252 s
         fail placement: 7 changes: _071636_ (was 205.47 46.44 R0, is 205.47 45.09 MX), _071641_ (was 214.38 28.35 MX, is 213.678 27.0 R0), ...
         fail listed: 1 frozen.except names that match no change: FILLER_*
   PASS  rtl          7 of 7 items passed, 719 s
         note: not a full proof: 99 of 26781 compare points rest on 20000 random cycles (g_lane[0].u_lane.csa_sum[10], ...)

and its figures: 376 cells added, 25 removed, 272 resized, 7 moved, 1,323 nets rerouted. The seven moved cells
are released inverters that the timing ECO's slew repair (``repair_design``, 20 cells resized and 55 buffers in
36 nets) took from ``INVx1`` to ``INVx2``; the wider cells overlapped their neighbours, and legalization, which
moves only new and resized cells, shifted them by 0.05 to 2.05 um and flipped four of them. So run 020's layout
fails ``frozen`` (placement) and the goal of no cell moved, besides the goal on cells added. The layout, timing and
deck checks, run in a second folder (``--only`` with every check of those groups, ``crossings``, ``size`` and
``gatesim``, three jobs), passed all 19, ``antenna`` not applicable: setup +7.2 ps and hold +29.1 ps at SS,
+10.0 ps of hold at FF, 0 DRC markers, LVS on the traced GDS, IR drop 1.76%, 45.72 mW on the workload, 66,427
placed cells at 62.8%. The own scripts from the work tree of commit 1dbd0e0:

.. list-table::
   :header-rows: 1

   * - Script
     - Result on run 020's layout
   * - ``check-floorplan-final``
     - 0 failures; chains 1,116 and 7 of 1,117; utilization 62.8%
   * - ``clock-report`` and its bad case
     - ``core_clk`` 332.0 ps of insertion and 62.3 ps of skew at SS (8,840 sinks), ``axi_clk`` 308.8 and 21.7 ps;
       the bad case refused
   * - ``vt-report`` and its bad case
     - SLVT 9.0%, RVT 70.3%, LVT 20.8% of 66,427 cells; refused
   * - ``recover-shift`` and its bad case
     - shift-mode hold +27.5, +17.3 and +10.0 ps at SS, TT and FF; refused
   * - ``scan-shift`` and its bad case
     - every chain shifts at the traced lengths; the bad case, 512 mismatches, refused
   * - ``check-views`` and its bad case
     - FAIL: the functional setup at SS over all paths reads -1.21 ps in the delivered views against the
       flow's +7.2 ps; the bad case refused
   * - ``flat-timing`` and its bad case
     - FAIL: each instance's functional setup at SS reads -5.6 ps at the top (-1.2 ps alone)
   * - ``xcheck``
     - XCHECK PASS, the fault XCHECK FAIL

Both failures are one path: ``s_axi_arvalid`` through the register port's read decode to
``s_axi_rdata[1]_reg/D``, whose last two cells are the patch's (``version2_cell_249``, ``AO221x1``, and
``version2_cell_248``, ``INVx1``), the rewired cone of the ``CONFIG`` version bit that now reads 1. The flow's
constraints time it at +13.4 ps at SS, both before and after recovery: the input delay counts from the late clock
arrival at a reference register, and the tree that it shares with the capturing register returns 32.4 ps of
reconvergence pessimism. The delivered views time it from the mean arrival, 270.4 ps, against the capturing
register's early 245.4 ps, with no such credit, and read -1.2 ps. Release 1.2's views read +9.05 ps on its worst
such path (``s_axi_rdata[0]_reg``). The sign-off command's ``slack`` passed, since it counts from a register's
arrival as the flow does.

Cause
-----

The six compares of each lane read the result register's rate in both polarities. Release 1.2 has the
complement at the register (``result_rate[i]_reg/QN``, in the loop's channel) and forms the true value with an
inverter beside the output queue, which stores it: ``_077605_`` (``INVx1``) at x = 213 um drives
``g_lane[0].u_lane.result_rate[8]`` to the four entries' bit 32, behind the repeaters ``place14430`` (x = 59 um,
beside the register) and ``place14429`` (x = 96 um). Resynthesis gave compare cells such as ``AO221x1`` that read
that true-polarity net together with the carry-save bounds and other rate bits at the registers, so wherever such
a cell lay, one of its inputs was about 120 um away, and a weak released driver gained a long stub. ``eco/version2.tcl`` also placed
each new cell at a first load of each read net, not at its driver.

Probes on the placed database (``eco_placed.odb``, before routing), each a session of ``scripts/eco_probe.tcl``
with release 1.2's extraction for the nets that keep their wires and placement estimates for the others, at SS:

.. list-table::
   :header-rows: 1

   * - Placed database
     - Pins over the slew limit (320 ps)
     - Same-flow loop: read to carry-save, carry-save to result
   * - Release 1.2's ``final.odb`` (its own extraction)
     - 0
     - +9.2 ps, +18.0 ps
   * - Run 020's ECO script
     - 168
     - +9.2 ps, +18.0 ps
   * - Placement at drivers, and 48 tap inverters at the registers (run 021)
     - 0
     - +9.2 ps, +18.0 ps

Change
------

``eco/version2.tcl`` (commit 0eac3b2) now places a new cell at the mean of the drivers of the released nets it
reads and the released loads of the nets it drives, and, where a new cell reads a released net driven by an
inverter that lies more than 20 um from the register behind it (through repeaters), it reads instead a new
inverter of the same master on the register's own output, placed at the register. The released net keeps its
pins and wires. On release 1.2 the rule finds 48 such nets, with 79 new-cell pins on them, all true-polarity rate
bits of the result registers: these are the plan's tap buffers, and the loop sees one inverter input at the
register in place of each long stub.

The bound on cells added in ``signoff/lalibela_cce_v2.toml`` was restated before this run's layout was built:
285 from the patch, 48 tap inverters and the allowance of 45 for hold and slew buffers, 378. The first bound,
330, had no room for the taps; run 020 added 376 cells against it. The goal on nets rerouted was set before run
021's sign-off read its figure: 935 nets that run 021's functional ECO lists to route, 387 that run 020's timing
ECO and router added beyond its own list (1,323 read against 936), and two for each of the 45 allowed buffers,
1,412. ``FILLER_*`` left the ``except`` list, since the check does not count fill.

Layout
------

``make version2 THREADS=8`` from the patch on (the resynthesized netlist and ``patch.json`` are run 020's, and
``synth`` and ``patch`` were up to date), the route pinned at 14 threads, on the same machine while run 020's
layout was read beside it (three sign-off jobs and the own scripts at two threads). The functional ECO::

   eco: 48 tap inverters at their registers, for 79 pins on far inverters
   eco: 305 logic cells and 28 flops placed, at most 7.0 um from their targets
   eco: scan chains 1116 1117 1117 1117 1117 1117 1117 1117, 28 flops added, 96 handed, longest new hop 67.55 um
   eco: 333 cells added (28 flops), 25 removed, 935 nets to route

The route stopped on DRT-1231 at the same two pins as run 020 (``u_dispatch.fifo_words[946]_reg/SE``, then
``g_lane[0].u_lane.g_out_entry[2].stored[51]_reg/D``), and the third detailed route was clean::

   eco: 0 DRC markers after detailed route
   eco: 66390 cells after the ECO, 308 more than routed, SLVT 9.1% RVT 70.0% LVT 20.9%
   eco: function mode on the extraction, setup WNS -18.9 ps (ss), hold WNS -34.4 ps (ff), -25.7 ps (tt), worst slew -0.0% under its limit

The worst slew now sits at the limit, where run 020's was 57.4% over it. The timing ECO (``eco``)::

   eco: shift mode, 36 hold buffers added
   eco: after swaps, 96 setup and 1 hold swaps, setup WNS 6.3 ps (ss), hold WNS 3.2 ps (ff)
   [INFO RSZ-0034] Found 12 slew violations.
   [INFO RSZ-0039] Resized 1 instances.
   [INFO RSZ-0038] Inserted 24 buffers in 12 nets.
   [INFO RSZ-0032] Inserted 2 hold buffers.
   eco: 0 DRC markers after detailed route
   eco: 66452 cells after the ECO, 62 more than routed, SLVT 9.1% RVT 69.9% LVT 21.0%
   eco: function mode on the extraction, setup WNS 6.3 ps (ss), hold WNS 10.0 ps (ff), 17.3 ps (tt), worst slew 6.3% under its limit
   eco: function mode targets met
   eco: shift mode hold meets its target of 5.0 ps

Its one detailed route was clean at the first attempt. Recovery then gave::

   recover: after leakage 0.969 mW (standard cells 0.195 mW) at TT, SLVT 9.0% RVT 70.3% LVT 20.7% of 66446 cells
   recover: after same-flow loop setup WNS 9.5 ps (ss): read to carry-save 9.5 ps (...), carry-save to result 16.9 ps (g_lane[2].u_lane.csa_carry[6]_reg/QN to g_lane[2].u_lane.result_state_word[2]_reg/D)
   final: setup WNS 6.3 ps TNS 0.0 ps (ss), hold WNS 10.0 ps TNS 0.0 ps (ff), hold WNS 27.9 ps (ss)
   final: 66452 cells without taps and fill

Times: the route stage 89 minutes (15:26 to 16:55, three detailed routes), the timing ECO 54, recovery 18,
finish and stream 4, views about 15.

Cells added: 285 from the patch, 48 tap inverters, 36 shift-mode and 2 function-mode hold buffers and 24 slew
buffers, 395 against the bound of 378. The 24 slew buffers are not on the taps. Four are on the two scan-enable
nets that new flops joined (``net15639`` and ``net15573``, 36 and 33 loads, whose ``BUFx2`` drivers release 1.2's
recovery had moved from LVT to RVT; ``fanout15639`` was also resized, in place). The other 20 are on ten released
fanout nets of 32 loads that the patch does not touch (``net15880``, ``net15846``, ``net16089`` and others): their
``BUFx2`` drivers were LVT in release 1.2's ``eco.odb`` and RVT in its ``final.odb``, moved by its recovery, which
judges slew on the extraction (310 ps). The timing ECO judges slew on placement estimates, 6% under the Liberty's
320 ps, after its setup swaps: ``scripts/eco_probe.tcl`` on run 021's ``eco_shift.odb`` (before the swaps,
placement estimates for every net, ``FLOW_SLEW_LIMIT=300.8``) lists 73 pins over it, all on the two scan-enable
nets and the net of ``_084047_/A``, so the ten fanout nets crossed the margin inside the timing ECO's session,
after its 96 setup swaps; which swap or estimate moved each net was not traced. Release 1.2's own timing ECO also
buffered 11 nets for slew (``build/flow/eco.log``). So 20 of the buffers fall on nets that the patch does not
touch, where the release's timing ECO, run again on release 1.2's recovered database, finds slew over its
margin; neither bound allowed for them.

Sign-off
--------

``signoff run signoff/lalibela_cce_v2.toml -j 8 --out build/v2/signoff/full`` on run 021's layout (18:11 to
18:42), excerpts::

   PASS  equiv        6 of 6 items passed, 254 s
   PASS  slack        39 of 39 items passed, 279 s
   PASS  frozen       6 of 6 items passed, 369 s
         note: placement: frozen.except allows 25 changes
   PASS  rtl          7 of 7 items passed, 1450 s
   PASS  mutants      2 of 2 items passed, 1658 s
   FAIL  goals        9 of 10 items passed, 0 s
         fail cells_added: 395 (at most 378)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for lalibela_cce_v2: run once with --record, and commit it
   SIGNOFF FAIL lalibela_cce_v2 (not signed off): 28 passed; failed: goals, record; not applicable: antenna, rebuilt, levels, faults

``frozen``'s figures: 395 cells added, 25 removed, 230 resized (threshold-voltage swaps and ``fanout15639``), 0
moved, 1,286 nets rerouted. ``rtl`` proves 8,906 of 9,005 registers' next states; the other 99 (carry-save sums
among them) rest on 64 random runs of 20,000 cycles, as for release 1.2. The goals on moved cells, rerouted nets
(at most 1,412), setup and hold pass. Mutants: 29 of 30 caught (96.7%), control 20 of 20, the survivor the
release's dispatcher ``lane_count`` mutant. ``signoff run --release`` was not run, since the full run does not
pass. A second run with ``--record`` (``--out build/v2/signoff/record``, 18:45 to 19:19) gave the same verdict on
``goals`` and the same figures but for one run time, and wrote version 2's 21 rows into ``runs/signoff.csv``, so
that the next run's ``record`` compares with run 021's layout; it does not make run 021's figures signed off.

Own scripts
-----------

The own-check targets through ``V2_MAKE`` (version 2's build folder and views), on run 021's layout, four
threads:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``check-floorplan-final``
     - 0 failures; chains 1,116 and 7 of 1,117; 62.8% placed
   * - ``clock-report`` and its bad case
     - ``core_clk`` 331.7 ps and 61.9 ps at SS, 232.2 and 58.8 ps at FF; ``axi_clk`` 308.5 and 21.7 ps at SS,
       202.2 and 15.9 ps at FF; refused
   * - ``vt-report`` and its bad case
     - SLVT 9.0%, RVT 70.3%, LVT 20.7% of 66,446 cells; refused
   * - ``recover-shift`` and its bad case
     - shift-mode hold +27.9, +17.3 and +10.0 ps at SS, TT and FF; refused
   * - ``scan-shift`` and its bad case
     - every chain shifts at the lengths traced on version 2's database; refused (512 mismatches)
   * - ``check-views`` and its bad case
     - 0 failures in every mode and corner (functional setup at SS +6.33 ps in the views and the flow); refused
   * - ``flat-timing`` and its bad case
     - 0 failures at the top in every mode and corner; refused
   * - ``xcheck``
     - XCHECK PASS, the fault XCHECK FAIL
   * - ``power-report``
     - FAIL on its loop floor (new in commit 5714a85): read to carry-save +9.5 ps (floor 9.2), carry-save to
       result +16.9 ps (floor 18.0) after recovery; workload power at TT 25.53 mW before recovery and 25.52 mW
       after, leakage 0.999 mW (standard cells 0.226 and 0.225 mW), activity on all 232,957 pins
   * - ``scan-shift-release-lengths``
     - refused as expected: release 1.2's chain lengths give 2,045 mismatches on version 2's layout

Release 1.2 and version 2
-------------------------

Release 1.2 from run 018 (its sign-off and own scripts), version 2 from run 021 (sign-off command where it gives
the figure, else the own script named):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 018)
     - Version 2 (run 021)
   * - Setup at SS (sign-off)
     - +5.0 ps
     - +6.3 ps
   * - Hold at FF, TT, SS, function mode (sign-off)
     - +9.8, +17.3, +30.0 ps
     - +10.0, +17.3, +29.9 ps
   * - Worst data slew at SS (sign-off ``electrical``)
     - 0.3094 ns, 3.3% under
     - 0.3057 ns at ``version2_cell_30/B``, 4.5% under
   * - ``core_clk`` insertion and skew at SS; at FF (``clock-report``)
     - 330.5 and 61.7 ps; 231.5 and 58.5 ps
     - 331.7 and 61.9 ps; 232.2 and 58.8 ps
   * - ``axi_clk`` insertion and skew at SS; at FF
     - 307.6 and 21.6 ps; 201.7 and 15.9 ps
     - 308.5 and 21.7 ps; 202.2 and 15.9 ps
   * - Clock pin slew at TT (sign-off ``clocks``, limit 60 ps)
     - 38.6 ps
     - 57.7 ps
   * - Port skew at SS, ``core_clk`` and ``axi_clk``
     - 15.8 and 15.5 ps
     - 15.7 and 15.6 ps
   * - Static IR drop, VDD and VSS
     - 1.75%, 0.96%
     - 1.74%, 0.96%
   * - Vt mix (``vt-report``)
     - SLVT 9.1%, RVT 70.0%, LVT 21.0% of 66,076
     - SLVT 9.0%, RVT 70.3%, LVT 20.7% of 66,446
   * - Power on the workload at TT (sign-off)
     - 45.7 mW
     - 45.68 mW
   * - ``power-report`` after recovery: total, leakage, standard-cell leakage at TT
     - 25.49, 0.999, 0.225 mW
     - 25.52, 0.999, 0.225 mW
   * - Same-flow loop at SS: read to carry-save, carry-save to result (``recover`` stage)
     - +9.2, +18.0 ps
     - +9.5, +16.9 ps
   * - Scan chains
     - 1,113 and 1,114 flops
     - 1,116 and 1,117 flops
   * - Cells (flow), standard-cell area (sign-off)
     - 66,082; 9,138.5 um2
     - 66,452; 9,188.8 um2
   * - Build time on this machine
     - 4 h 55 min to GDS (run 020's rebuild)
     - 3 h from the patch to views: route stage 89 min, timing ECO 54, recovery 18, finish 4, views 15

What is open
------------

- ``cells_added`` 395 against 378, so version 2 is not signed off. 20 of the 24 slew buffers fall on released
  nets that the patch does not touch, whose drivers release 1.2's recovery moved to RVT, and four on two
  scan-enable nets that new flops joined. The next run's ECO script could give such drivers back, in place, the
  threshold voltage that release 1.2's timing ECO left them, and join new flops to scan-enable nets with room;
  either is to be judged on the placed database first (the ten fanout nets cross the margin only after the
  timing ECO's swaps, so ``scripts/eco_probe.tcl`` alone does not show them), and the bound restated before the
  run.
- The loop's carry-save-to-result half, +16.9 ps against the floor of +18.0 ps. On the worst path every cell
  delay is within 0.4 ps of release 1.2's; the launch clock is 1.4 ps later, the capture 1.0 ps, and
  ``_062551_``'s output net gained 0.1 fF. ``make power-report`` now checks the floor on version 2's final
  layout (``LOOP_FLOOR``) and fails there.
- The clock pin slew at ``g_lane[0].u_lane.g_out_entry[1].stored[4]_reg/CLK``, 57.7 ps at TT against 60 ps: the
  leaf has 12.3 fF in both version-2 runs, 29.3 ps of slew in run 020 and 57.7 ps here, with the same driver and
  input slew.
- ``signoff run --release`` on version 2, and one ``make signoff`` of both versions on one build.
