Run 008: detailed routing
=========================

First attempt: the double-width clock rule
------------------------------------------

The route stage (flow/route.tcl) on the run 007 tree, commit 362757c. Global route ended with no overflow after
20 extra iterations and 14 min 52 s, and the repair on its parasitics converged::

   RSZ-0094 Found 607 endpoints with setup violations.
       0* ... -111.074 ...
    final ...    0.019 ...
   RSZ-0032 Inserted 385 hold buffers.
   route: after global route and repair, setup WNS 0.0 ps (ss), hold WNS 10.0 ps (ff)

The detailed router's marker count fell from 29,782 after its first pass to 7,412, 6,910, 2,609, 1,840 and 1,471,
but no lower, and the last count was almost all on M5::

   Viol/Layer          M2     M3     M4     M5     M6
   Metal Spacing        0      1      0      9      4
   Recheck              6      7      1      0      0
   Rect Only            0      0      0   1425     18

The clock tree's trunk and branch nets carried a rule of twice the minimum width and spacing on M5 and M6
(run 004). The technology LEF gives both layers a width table, 0.024, 0.12, 0.216 um and up on M5 and 0.032,
0.16, 0.288 um and up on M6, so a 0.048 or 0.064 um wire is not a legal width, and the router cannot draw its via
landings as rectangles. The run was stopped at the sixth pass. The rule now keeps the minimum width at twice the
minimum spacing (flow/cts.tcl), and the stage runs again from the tree.

Second attempt: the spacing rule at the tree stage
--------------------------------------------------

Commit 3981afe, the rule at minimum width and twice the minimum spacing, set on the tree's 575 trunk and branch
nets by the tree stage. Global route needed 176 extra iterations and 39 min 54 s to clear its overflow (609,713
um of wire), against 20 extra iterations with the first rule, and the machine was replaced before detailed
routing ended, so no log remains. Run again on a new machine from the same commit, it was at its 39th extra
iteration after 31 minutes and was stopped::

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 39/50

The rule makes the global router reserve extra tracks for each tree net on M5 and M6 over the whole die, but the
tree's wires are few: with the rule left out, the same database routes globally with M5 12.6% and M6 28.1% used.
The detailed router applies the spacing of a rule assigned before it starts, so the rule moved to the route
stage, after global route and its repair (flow/route.tcl).

Third attempt: the spacing rule after global route
--------------------------------------------------

Commit ce787ad. The tree stage gives the same figures as run 007 (setup +0.1 ps at SS, hold +10.0 ps at FF,
63,148 cells). Global route::

   [INFO GRT-0102] Start extra iteration 1/50
   Total          3247559        787956           24.26%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 569691 um
   [INFO GRT-0303] Global routing runtime = 00:00:13

Repair on the global-route parasitics::

   0* ... -51.176 ... 466 ...
   final ... 0.032 ...
   RSZ-0032 Inserted 139 hold buffers.
   route: after global route and repair, setup WNS 0.0 ps (ss), hold WNS 10.0 ps (ff)
   route: 210 tree nets on the double-spacing rule

The rule covers the 210 nets of the tree that drive only buffers and gates, not the padding chains (``clkpad_*``)
at the heads. That run on 8 threads was stopped by mistake in its third detailed pass, and the stage ran again
from the tree on 14 detailed-route threads (ROUTE_THREADS=14, commit 262ea8e), with the same 22,150 markers after
the first pass. Detailed route took 20 min 2 s::

   [INFO DRT-0199]   Number of violations = 22150.
   [INFO DRT-0199]   Number of violations = 2827.
   [INFO DRT-0199]   Number of violations = 2027.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 1.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 465972 um.
   Total number of vias = 701930.
   route: 0 DRC markers after detailed route

With the parasitics that OpenROAD extracts from the routed wires, timing fell behind the global-route estimate::

   route: setup WNS -56.5 ps TNS -934.7 ps (ss), hold WNS -13.4 ps TNS -66.0 ps (ff), hold WNS -5.1 ps (ss)
   route: 63377 cells without taps and fill

The 30 setup misses are all on ``core_clk`` in the lanes' issue and carry-save registers
(``issue_decay_period``, ``issue_window_max``, ``issue_ack_offset``, ``csa_*``), the worst in lane 1.

The sign-off command's timing and electrical checks on this routed database (``--only timing``, a scratch
configuration pointed at ``route.odb``) read the same slack::

   fail setup/func/SS: -0.05647 ns (at least 0) ... 106 of 18468 endpoints miss
   fail hold/func/FF: -0.013392 ns (at least 0), g_lane[2].u_lane.pending_profile[2]_reg/QN to
        g_lane[2].u_lane.pending_valid_reg/SI; 11 of 18464 endpoints miss
   fail slew/func/SS: 14 pins over; worst place11465/A 0.3371 ns (at most 0.32)
   fail SS: 16 of 63676 loaded nets have no or partial parasitics (unrouted or open?)

Diagnosis:

- The 16 unannotated nets are the inputs and outputs of the eight scan-out buffers, which the scan stage named
  ``scan_out[N]_buffer``. Escaped in the SPEF, the name matched no instance (STA-1648 in OpenROAD too). The
  buffers are now ``scan_out_buffer_N`` (flow/global_place.tcl); placement gives the same figures as before.
- The worst setup path runs from lane 1's ``pending_profile[2]`` through a chain of six placement buffers over
  about 100 um, each 30 to 80 ps, into ``issue_decay_period``. The global-route estimate read such wires
  about 56 ps short of the extraction.
- The worst hold path is a scan hop, QN to SI through one hold buffer. Its capture flop hangs on a leaf net whose
  routed wire to that pin has 51 ps of delay and a 153.5 ps slew at FF, against 9 ps at the launch flop: skew,
  not a short data path.
- OpenROAD's resizer cannot repair the routed database: after ``global_route -start_incremental`` it stops on
  RSZ-0074 (``found route to 1 pins, expected 3`` on net ``_036765_``), with the guides of a fresh global route
  too, and without global routes it crashes (signal 11 in ``GlobalRouter::getPinGridPositions`` from its
  buffer-removal estimate). Skipping buffer removal or marking the net and its cells dont-touch did not help.

Fixes: the ECO (flow/eco.tcl) swaps threshold voltages only, which moves no wire, and reads the unchanged
wires' SPEF again after each pass. On this database it took setup from -56.5 to +5.5 ps at SS with 582 cells one
step faster, and left hold at -13.4 ps: the hold pass, which may also slow scan flops, found nothing that
changes the skewed hop.

Fourth attempt: repair margins of the gap's size
------------------------------------------------

The working tree of commit 03651d1 with the route stage's repair at margins of the gap's size, 60 ps for setup,
25 ps for hold and 10% for slew. The repair on global-route parasitics ended at +13.2 ps of setup, short of its
margin (RSZ-0062), and found 10,012 endpoints under the hold margin::

   route: after global route and repair, setup WNS 13.5 ps (ss), hold WNS 17.7 ps (ff)

The database then held 10,701 hold buffers, against about 2,500 before, and 71,586 cells. Detailed route ended
clean after seven passes (23,837, 3,256, 2,451, 74, 12, 12 and 0 markers), but the routed timing was worse on
both sides::

   route: setup WNS -99.8 ps TNS -1649.5 ps (ss), hold WNS -33.7 ps TNS -6444.6 ps (ff), hold WNS 4.6 ps (ss)
   route: 71586 cells without taps and fill

The extra buffers crowd the lanes, and a wider hold miss after routing points at the clock wires, as the skewed
hop of the third attempt did, not at short data paths. The margins were dropped again (commit 0fad583): the
repair keeps the tree stage's margins and the ECO takes the rest.

Fifth attempt: the tree stage's margins and the ECO (run 008d)
--------------------------------------------------------------

Commit 0fad583, with the scan-out buffers renamed. Global route, its repair and detailed route gave the same
figures as the third attempt (22,150 markers after the first pass, 0 at the end, 63,377 cells), and the stages
after it::

   route: setup WNS -56.5 ps TNS -934.7 ps (ss), hold WNS -13.4 ps TNS -66.0 ps (ff), hold WNS -5.1 ps (ss)
   recover: pass 0 SLVT 8.7% RVT 65.5% LVT 25.8%, setup WNS -56.5 ps (ss), hold WNS -13.4 ps (ff)
   eco: setup pass 1, 582 cells one step faster, 0 undone, setup WNS 5.5 ps (ss), hold WNS -13.4 ps (ff)
   eco: after, 582 setup and 20 hold swaps, setup WNS 5.5 ps (ss), hold WNS -13.4 ps (ff)
   final: setup WNS 5.5 ps TNS 0.0 ps (ss), hold WNS -13.4 ps TNS -55.9 ps (ff), hold WNS 2.1 ps (ss)
   stream: build/flow/final.gds written with 199 cells, 0 errors

The threshold-voltage shares already met their targets, so the recovery stage swapped nothing. The full sign-off
run on this layout (excerpts in ``runs/008_signoff.txt``) passed 24 checks, among them parasitics, routing, lvs,
drc, ir (VDD 1.75%, VSS 0.91%), power (44.5 mW), gatesim, equiv and rtl, and read setup +5.5 ps at SS. It
failed on:

- hold: -13.4 ps at FF on 8 endpoints in function mode and 54 in shift mode, and -6.5 ps at TT in shift mode on
  the input ``s_axi_wdata[24]``;
- clock pin slew: 148.0 ps at TT on 10 of 8,911 pins, all on ``clknet_leaf_0_clk_regs``, against 60 ps;
- data slew: 6 pins up to 0.3371 ns at SS against 0.32 ns.

The worst hold path and the clock slew share one cause. ``clknet_leaf_0_clk_regs`` is driven from
(69.3, 74.8) um and reaches ``g_lane[2].u_lane.pending_valid_reg`` at (119.5, 74.3) um over 108 um of wire, 62 um
on M2 and 44 um on M3. Of the leaf's 33 sinks, seven flops lie 37 to 52 um from its buffer (lane 1's
``pending_profile[0..2]``, lane 2's ``u_scan.pending_wait[1..3]`` and ``pending_valid``; read from the final
database), so they get a late, slow edge that the placement estimate of the tree stage did not show. The nearest
leaf buffer to ``pending_valid_reg`` is 4.6 um away, but it drives a gated leaf (``issue_clk``). The tree stage moves 49 flops from branch nets
to leaves without a bound on the distance; that move, or the builder's own clustering, is the next thing to
read, and the fix needs the tree and route stages again. The project's own scripts on this layout all pass:
utilization 61.0%, ``core_clk`` insertion 314.1 ps and skew 56.8 ps at SS, Vt shares SLVT 8.8% and RVT 64.7%,
the eight scan chains shift, the broken chain is refused, and the four-state check passes.
