Run 017: trials of release 1.2's tree, route and ECO stages
=============================================================

The trials ran at ``THREADS=8`` (eight detailed-routing threads) on copies of the working tree whose flow became
commit 7ddfd5f, each in a build folder of its own. They decided the three flow changes of release 1.2; the release
builds are runs 018 and 019.

ECO with added cells, on run 015's route
----------------------------------------

The new ECO stage (``flow/eco_shift.tcl``, ``flow/eco.tcl``, ``flow/eco_route.tcl``; run 012's sequence, reading
the routed database and its extraction) ran on a copy of run 015's ``route.odb`` and ``route.spef``, the route
with the second function-mode repair on run 013's tree::

   eco: shift mode before repair, hold WNS 14.5 ps TNS 0.0 ps (tt), 1.2 ps TNS 0.0 ps (ff)
   eco: shift mode after repair, hold WNS 17.1 ps TNS 0.0 ps (tt), 10.0 ps TNS 0.0 ps (ff)
   eco: shift mode, 119 hold buffers added
   eco: before, setup WNS -43.1 ps (ss), hold WNS 9.5 ps (ff)
   eco: after swaps, 433 setup and 0 hold swaps, setup WNS 5.2 ps (ss), hold WNS 9.5 ps (ff)
   eco: after repair, setup WNS 5.2 ps (ss), hold WNS 10.0 ps (ff), 17.0 ps (tt), 22.8 ps (ss)
   eco: 2 cells new or resized in the function mode, 243 nets to route
   eco: 0 DRC markers after detailed route
   eco: 66298 cells after the ECO, 121 more than routed, SLVT 9.8% RVT 64.1% LVT 26.2%
   eco: function mode on the extraction, setup WNS 5.2 ps (ss), hold WNS 9.9 ps (ff), 17.0 ps (tt), worst slew 7.1% under its limit
   eco: shift mode after extraction, hold WNS 17.0 ps TNS 0.0 ps (tt), 9.9 ps TNS 0.0 ps (ff)

The stage took 27 minutes: 2 for the shift-mode repair, 4 for the swaps and repairs, 20 for the detailed route
(16 min 26 s of routing after pin access) and 2 for extraction and figures; run 012's took 52 minutes at four
threads. The router did not stop on DRT-1231, so the retry was not needed. The hold buffers that the shift-mode
repair puts on the scan hops also serve the function mode, whose hold at FF rose from 1.2 to 9.5 ps before any
function-mode change; the hold estimate of the new nets read within 0.1 ps of their extraction here.

Tree: early leaves padded
-------------------------

On run 013's tree the latest and earliest sinks at SS were, on placement estimates, lane 1's ``csa`` and
``issue_delay_max`` registers (327.6 ps) and lane 1's ``issue`` registers (260.9 to 268.8 ps): the heads are
balanced by the mean of their branch, and the leaves below one gate spread. Two versions of a leaf padding were
run on run 013's placement:

================================================  ===========  ============  =========  ==============
Tree stage, SS, placement estimates                Insertion    Skew          Mean       Pad buffers
================================================  ===========  ============  =========  ==============
Run 013, without leaf padding                      327.6 ps     66.6 ps       291 ps     418 (heads)
Leaves more than half a pad early, mean chased     327.1 ps     42.6 ps       298.2 ps   +297
Leaves more than 3/4 of a pad early, fixed target  327.5 ps     51.4 ps       292.7 ps   +71
================================================  ===========  ============  =========  ==============

The first version measured each pass against the new mean, which rose with every pad, and padded four leaves in
ten. The second pads towards the flops' mean before padding, and was kept: 71 buffers, the latest sink and the
insertion delay unchanged, setup +0.2 ps and hold +10.0 ps after the stage's repair.

Tree, route and ECO together
----------------------------

The whole flow of commit 7ddfd5f then ran from synthesis to the final layout in a trial folder (synthesis to
global placement rebuilt byte for byte as run 013's, run 016). The route stage now prints ``core_clk``'s insertion
and skew on the global routes, after the first repair and after the second::

   route: after global route and repair in the function mode, setup WNS 0.1 ps (ss), hold WNS 10.0 ps (ff)
   route: core_clk at SS, insertion 335.5 ps, skew 55.7 ps over 8812 sinks
   route: shift mode after repair, hold WNS 18.0 ps (tt), 10.0 ps (ff)
   route: function mode after the shift repair, setup WNS -109.2 ps (ss), hold WNS -3.0 ps (ff)
   route: function mode after its second repair, setup WNS -0.4 ps (ss), hold WNS 10.0 ps (ff)
   route: core_clk at SS, insertion 366.2 ps, skew 78.3 ps over 8812 sinks
   route: 0 DRC markers after detailed route
   route: setup WNS -38.5 ps TNS -878.0 ps (ss), hold WNS 4.2 ps TNS 0.0 ps (ff), hold WNS 16.0 ps (ss)

The second estimate is not the tree's: it follows one net. The latest sinks there are lane 1's ``issue_window``
registers behind three leaf pads, fed from ``clknet_1_1__leaf_g_lane[1].u_lane.issue_clk``, a branch net of 11
loads whose first pad stands 26 um from its driver. A fresh global route of the database after the first repair
gives that pin 12.8 ps of wire delay and 65 ps of slew; the same on the database after the shift repair gives
33.5 ps and 111 ps, so the global router took another path for that net once the shift repair's buffers were in.
The extraction after detailed routing reads the tree at 330.6 ps of insertion and 61.8 ps of skew at SS, close to
the first estimate. The global-route clock estimate stays unstable on long branch nets, as the README lists, and
the second repair acts on it: the shift repair's effect on setup (-109.2 ps) is larger than in run 011 (-34.3 ps)
for that reason.

The ECO stage met its targets on the extraction, after one DRT-1231 stop and its retry::

   eco: shift mode, 78 hold buffers added
   eco: before, setup WNS -38.5 ps (ss), hold WNS 10.0 ps (ff)
   eco: after swaps, 502 setup and 0 hold swaps, setup WNS 5.0 ps (ss), hold WNS 10.0 ps (ff)
   eco: after repair, setup WNS 5.0 ps (ss), hold WNS 10.0 ps (ff), 16.1 ps (tt), 17.1 ps (ss)
   eco: 14 cells new or resized in the function mode, 178 nets to route
   eco: DRT-1231 at u_dispatch.fifo_words\[946\]_reg/SE, net net19698 to be routed afresh
   eco: wire of net19698 removed ahead of the route
   eco: 66082 cells after the ECO, 91 more than routed, SLVT 10.0% RVT 63.7% LVT 26.3%
   eco: function mode on the extraction, setup WNS 5.0 ps (ss), hold WNS 9.8 ps (ff), 16.0 ps (tt), worst slew 6.3% under its limit
   eco: function mode targets met
   eco: shift mode after extraction, hold WNS 16.0 ps TNS 0.0 ps (tt), 9.8 ps TNS 0.0 ps (ff)
   eco: shift mode hold meets its target of 5.0 ps

The slew repair inserted 11 buffers and resized one cell; the function-mode hold repair two buffers. The net that
stopped the router, the scan-enable input of a dispatcher register, was not touched by the ECO: its pin crosses the
router's tile edge, as run 012 found for another register. The stopped route and its retry took about 50 minutes
together, with two other eight-thread runs on the machine.

After recovery and finish, ``signoff run --only slack,electrical,clocks`` on the trial's layout passed all three
(setup +5.0 ps at SS, hold +9.8 ps at FF, +17.3 ps at TT and +30.0 ps at SS in both modes, clock pin slew 38.6 ps),
and ``make clock-report`` read ``core_clk`` at 330.5 ps of insertion and 61.7 ps of skew at SS, ``axi_clk`` at 307.6
and 21.6 ps. Release 1.1's route put the same tree at 314.3 ps and 66.7 ps: the leaf padding lowered the skew by
5 ps, and the insertion came out 16 ps later, about the spread that release 1.1's rebuild on another machine showed (329.0 ps).

Where the later insertion comes from: the latest sink, ``u_profiles.g_profile[4].g_word[6].shadow[11]_reg``, has the
same buffers at the same places in both layouts, and reads 330.5 ps at SS here against 310.2 ps on run 013's final
extraction. The root buffer's output is the same (58.9 and 59.6 ps); the two trunk nets below it take the
difference: the root net to ``clkbuf_1_0_0_clk`` (+5.4 ps, slew 39.3 against 23.9 ps) and that buffer's net of ten
loads to ``clkbuf_leaf_6_clk`` (+8.0 ps more, slew 65.1 against 47.9 ps). The detailed router drew those two
trunk nets longer this time; every stage below them adds what it added before. The tree's top nets, long and on
the double-spacing rule, are where one route differs from the next.
