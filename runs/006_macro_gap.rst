Run 006: the gap behind the macros
==================================

Run 005's tree met setup with placement estimates, but its global route read far worse. The diagnosis session
(flow/route.tcl's first steps on the run 005 tree database, then ``estimate_parasitics -global_routing``) gave::

   placement estimate: wns -0.8 ps (ss)
   global route:       wns -334.9 ps, tns -44,251 ps (ss)

The worst path ran from ``g_lane[1].u_lane.csa_rate_low[0]_reg`` to ``result_state_word[51]_reg`` of the same
lane. Its launch flop's output carried 36.2 fF at a slew of 475.6 ps, and the AO222x2 ahead of the capture flop
carried 33.6 fF, although each net's pins lay within 26 um of each other::

     4   36.2  475.6  201.4  563.4 ^ g_lane[1].u_lane.csa_rate_low[0]_reg/QN (SDFHx1_ASAP7_75t_L)
     1   33.6  281.9  148.5 1704.1 ^ _062221_/Y (AO222x2_ASAP7_75t_R)

The flop stood at x = 110 um, in lane 1's channel east of its state macro (x 88.3 to 105.1 um), and its loads
at x = 83 to 85 um, in the 16.6 um gap west of that macro, between it and lane 0's timer macro. The macro blocks
M1 to M4 over its full 84 um height, so only M6 runs east-west over it, and the router's guides for these nets
were 254 and 274 um long: they went round the macro. The placer's estimate counts the straight 24 um. Run 005's
floorplan set the lane pitch to 64 um, which left that gap behind every timer macro; the placer filled it with
lane logic, and each path from there to the channel crossed a macro.

The fix follows the plan in the specification ("Floorplan"): the lane pitch is now the state macro, the channel,
the timer macro and the two halos (51.4 um), so each timer's blank east edge backs onto the next state macro with
only the halos between them, and no row stands there. The die is unchanged. On the new placement, the same
diagnosis with ideal clocks read::

   place: setup WNS -13.4 ps TNS -338.5 ps (ss), hold WNS -7.2 ps TNS -335.5 ps (ff), hold WNS 24.0 ps (ss)
   place: 59124 cells without taps and fill
   placement: wns -13.4 ps (ss)
   global route: wns -60.4 ps, tns -11,781 ps (ss)

The remaining difference sits on high-fanout nets (a BUFx10 with 89 loads and 72 fF ahead of the worst
endpoint, ``g_lane[0].u_lane.issue_ack_offset[23]_reg``), which the repair on global-route parasitics in
flow/route.tcl acts on.
