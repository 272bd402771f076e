Run 010: leaf reach in the tree stage, shift-mode hold repair
=============================================================

Run 008d missed the sign-off's clock pin slew bar (60 ps at TT) on ten pins of ``clknet_leaf_0_clk_regs`` and
the hold target at FF on the same far sinks. The tree stage had moved 49 flops from branch nets to the nearest
ungated leaf without bounding the distance, and seven of them landed 37 to 52 um from their leaf buffer on 108 um
of M2 and M3 wire. The same layout also had three pins of ``clknet_leaf_14_clk_regs`` at 60.8 ps, one of them 64.5
um from its buffer.

Estimate against extraction
---------------------------

The tree stage's slew estimate was compared pin by pin with the extracted slew of the routed layout (run 008d, TT,
8,917 clock pins). On ordinary leaves the estimate read a median 1.1 ps under the extraction (99th percentile 9.7
ps), but on the far sinks it read 60.8 ps against 148.0 ps. Estimating the clock wires with M2 or M3 resistance
instead of M5's changed no pin by more than 0.4 ps, so the estimate cannot see a long leaf wire, and the distance
has to be bounded instead::

   estimate  extracted  net
     60.8     148.0     clknet_leaf_0_clk_regs (33 sinks, farthest 51.7 um from the buffer)
     48.4      60.8     clknet_leaf_14_clk_regs (23 sinks, farthest 64.5 um)
     24.2      54.8     clknet_leaf_1_u_profiles.g_profile[3].active_clock
     54.7      46.6     clknet_4_1__leaf_g_lane[2].u_lane.result_clk

The routed leaves with high slew carried 90 to 100 um of wire on M2 to M4, none of it on the tree's M5 and M6.

Fix
---

Four attempts at the tree stage, the first two stopped by its own slew check before routing:

1. A reach of 16 um for flops moved off the ungated tree's branch nets, with a local leaf buffer for farther
   groups: 7 local leaves, and 13 pins over 50 ps at TT, worst 54.7 ps on a leaf of lane 2's result gate.
2. Leaves of at most 16 flops in 30 um as well, in place of 20 flops in 40 um: 14 pins over 50 ps, worst 72.8 ps
   on ``g_lane[1].u_lane.issue_delay_max[3]_reg``, a flop left on a branch net of lane 1's issue gate 40 um from
   its driver. The tree builder's gated trees had 1,342 such flops, which the first fix did not reach, and some of
   their leaf buffers stood more than 20 um from every one of their sinks.
3. Leaves split wherever a sink lay more than 20 um from the leaf buffer. This split one or two flops off dozens of
   ordinary leaves and moved whole leaves off buffers that then drove nothing, so it was stopped before padding.
4. The 16 um reach for the gated trees' branch nets as well (1,342 flops moved, 286 local leaf buffers), leaf
   buffers moved to their sinks' centre when more than 5 um off it (18), and leaves split beyond 30 um from the
   buffer (7 copies), the reach of the run 008d leaves that stayed under 46 ps after routing.

The fourth attempt passed::

   cts: longest leaf wire 65.7 um half-perimeter (clknet_leaf_2_u_profiles.g_profile\[6\].active_clock)
   cts: clock pin slew at TT, worst 37.6 ps at u_axil.wdata_reg[6]_reg/CLK, 0 of 8917 pins over 55 ps
   cts: clock pin slew at SS, worst 45.6 ps at u_axil.wdata_reg[6]_reg/CLK of 8917 pins
   route: clock pin slew at TT AND FF, worst 56.7 ps at u_axil.awaddr_reg[0]_reg/CLK, 0 of 8917 pins over 60 ps

With the tree's estimate, ``core_clk`` reads 326.6 ps of insertion and 65.7 ps of skew at SS (226.2 ps and 58.9 ps
at FF), and ``axi_clk`` 292.7 ps and 18.5 ps (``make clock-report-cts``).

Route stage
-----------

The route stage now repairs in three sessions: the function mode on the global routes, with a 10% slew and
capacitance margin in ``repair_design``; hold in the shift mode at TT and FF; and detailed routing, which first
reports the function mode on a fresh global route::

   route: after global route and repair in the function mode, setup WNS -4.5 ps (ss), hold WNS 10.0 ps (ff)
   route: shift mode before repair, hold WNS 18.0 ps (tt), 9.8 ps (ff)
   route: shift mode after repair, hold WNS 18.0 ps (tt), 11.2 ps (ff)
   route: function mode after the shift repair, setup WNS -20.4 ps (ss), hold WNS 6.2 ps (ff)

Placement now splits nets of more than 32 loads (run 009's finding), which added 836 buffers and took placement
setup from -13.4 ps to -11.3 ps at SS.

Result
------

The ECO (threshold-voltage swaps only) took setup from -41.0 ps to +5.3 ps at SS with 548 swaps; function-mode
hold was +5.1 ps at FF without a swap. The layout has 65,411 cells, 0 overflow and 0 router markers. The full
sign-off on it (pending rows of run 008d still in place) passed 25 checks, routing, lvs, drc, ir, power,
gatesim, equiv and mutants among them, and every clock check::

   FAIL  clocks       13 of 14 items passed
           fail pending/*: nothing fails under the pending row lalibela_cce:clocks: remove the row
   OPEN  slack        37 of 39 items passed
           fail hold/shift/TT: -0.005432 ns (at least 0), s_axi_wdata[11] to u_axil.wdata_reg[11]_reg/D; 11 of 18464 endpoints miss
           fail hold/shift/FF: -0.013968 ns (at least 0), s_axi_wdata[11] to u_axil.wdata_reg[11]_reg/D; 34 of 18464 endpoints miss
   OPEN  electrical   11 of 13 items passed
           fail slew/func/SS: 11 pins over; worst _093676_/A 0.3265 ns (at most 0.32)
   FAIL  record       21 of 23 items passed
   SIGNOFF FAIL lalibela_cce (not signed off): 25 passed; failed: clocks, record; open: slack, electrical

Function-mode setup and hold now pass at every corner (setup +5.3 ps at SS, hold -14.0 ps only in shift mode).
The shift-mode misses are AXI inputs into ``u_axil``, which the route stage's shift repair never saw: in OpenSTA
a clock gate whose test enable is held at 1 passes no clock with the kit's Liberty, so in the flow's shift
session every register behind a gate, the divided AXI registers among them, was unclocked. Timed with run-time
Liberty copies whose gate arcs drop that enable condition, the same layout reads -5.4 ps at TT and -13.5 ps at FF
in shift mode, as sign-off does. The route stage's shift session now reads those copies, and on run 010's
database it then finds and repairs 60 hold misses (before: -0.7 ps at FF) instead of none.

The 10% slew margin before routing left eleven pins 2% over the limit, so the extraction read up to 13% above the
estimate there; the margin is now 20%. The record check failed because ``runs/signoff.csv`` still held run
008d's figures.
