Run 007: a tree balanced by padding its heads
=============================================

Run 005's tree (runs 004 and 005) reached 386.3 ps of insertion and 98.0 ps of skew at SS on ``core_clk``. Its
path reports showed where the delay went: the tree builder treats the 66 clock gates as macros and builds the
ungated registers a tree of their own (``clk_regs``), then pads both with chains of delay buffers to balance them.
Ahead of the ungated registers stood four BUFx16f in a row (``delaybuf_35`` to ``delaybuf_38``, 88 ps at SS),
and two or three more ahead of most gates. A BUFx8 branch driving 16 loads at a 130 ps slew added another 100 ps
on some branches.

Run 007 (flow/cts.tcl on the run 006 placement) changes three things:

- SLVT clock buffers, BUFx16f and BUFx12f only (flow/settings.tcl).
- The tree builder's delay chains are taken out again: 39 buffers.
- Every branch head, each clock gate and each ungated leaf buffer or macro clock buffer, is brought to one
  target, the latest mean arrival of a gate branch as the tree builder left it, by a chain of BUFx12f at its
  clock input, sized from its deficit and the measured delay of the chain buffer (three passes).

Two intermediate attempts, on a scratch copy of the same placement, moved the heads to other tree nets by their
arrival instead, as run 005 did for the gates. The first counted the head's own input arrival twice in the arrival
it looked for, so the heads crowded onto the root's nets and the mean rose to 548.6 ps. The second, with that
error fixed, the root's nets left out and at most three heads moved onto a net in each pass, left the ungated
leaves and macros 80 to 100 ps early, since no net within 30 um of them arrived late enough, and skew stayed at
about 118 ps. Padding has neither problem, since each head's chain loads the net above it as the head did. The
divider's gate is padded to the same target, which puts ``axi_clk`` on ``core_clk``.

The stage's lines (build/flow/cts.log)::

   cts: 39 delay buffers taken out of the tree
   cts: 49 flops moved from branch nets to leaves
   cts: padding pass 1, 89 heads to 290.8 ps at SS, 267 buffers at 15.7 ps each, worst head 43.8 ps off
   cts: padding pass 2, 89 heads to 290.8 ps at SS, 64 buffers at 13.8 ps each, worst head 16.3 ps off
   cts: padding pass 3, 89 heads to 290.8 ps at SS, 34 buffers at 14.0 ps each, worst head 8.4 ps off
   cts: setup WNS 0.1 ps TNS 0.0 ps (ss), hold WNS 10.0 ps TNS 0.0 ps (ff), hold WNS 10.2 ps (ss)
   cts: 63148 cells without taps and fill

and ``make clock-report-cts`` (scripts/clock_report.tcl, one corner a session, placement estimates)::

   clock: PASS core_clk ss insertion 308.7 ps (limit 350), earliest 274.9, mean 289.6, skew 33.8 ps (limit 80), 8812 sinks with 6 macro pins
   clock: PASS axi_clk ss insertion 290.6 ps (limit 420), earliest 286.1, mean 288.8, skew 4.5 ps (limit 80), 105 sinks with 0 macro pins
   clock: PASS core_clk ff insertion 212.3 ps (limit 350), earliest 174.8, mean 190.7, skew 37.5 ps (limit 80), 8812 sinks with 6 macro pins
   clock: PASS axi_clk ff insertion 189.7 ps (limit 420), earliest 185.7, mean 188.0, skew 4.1 ps (limit 80), 105 sinks with 0 macro pins

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 005
     - Run 007
   * - core_clk insertion / skew at SS
     - 386.3 / 98.0 ps
     - 308.7 / 33.8 ps
   * - core_clk insertion / skew at FF
     - 247.6 / 83.9 ps
     - 212.3 / 37.5 ps
   * - axi_clk mean minus core_clk mean at SS
     - +37.6 ps
     - -0.8 ps
   * - Hold buffers after the tree
     - 4,207
     - 2,369
   * - Cells after the tree
     - 64,421
     - 63,148

These are placement estimates; the final figures come from the extracted layout (``make clock-report``).
