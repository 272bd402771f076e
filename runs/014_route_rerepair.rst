Run 014: the function mode repaired again after the shift repair, a trial on run 011's tree
==========================================================================================

Run 011's route stage showed where the function mode loses its margins before detailed routing. After the
function-mode repair on the global routes, setup at SS stood at +0.1 ps and hold at FF at +10.0 ps; the shift
session's 259 hold buffers, their legalization and the new global routes took them to -34.3 ps and +3.9 ps on the
same estimate, and detailed routing then left -51.1 ps and +1.7 ps, with setup closed by 983 swaps of the ECO.

The trial added a second function-mode repair to ``flow/route.tcl``, after the shift repair and before detailed
routing: ``repair_timing -setup`` and ``repair_timing -hold`` at the stage's margins, incremental global route and
legalization. It ran on a copy of run 011's ``cts.odb`` (commit 5809b79 with the change, not committed) at four
threads, four for detailed routing, so its detailed routes are not those of an eight-thread run.

::

   route: function mode after the shift repair, setup WNS -34.3 ps (ss), hold WNS 3.9 ps (ff)
   route: function mode after its second repair, setup WNS -1.5 ps (ss), hold WNS 10.0 ps (ff)
   route: 0 DRC markers after detailed route
   route: setup WNS -43.1 ps TNS -486.4 ps (ss), hold WNS 1.2 ps TNS 0.0 ps (ff), hold WNS 19.7 ps (ss)
   eco: after, 420 setup and 7 hold swaps, setup WNS 5.2 ps (ss), hold WNS 3.6 ps (ff)

=====================================  ======================  ======================
Figure                                 Run 011                 Run 014
=====================================  ======================  ======================
Setup at SS after detailed routing     -51.1 ps, TNS -1,563.8  -43.1 ps, TNS -486.4
Hold at FF after detailed routing      +1.7 ps                 +1.2 ps
Swaps in the ECO                       983 setup, 6 hold       420 setup, 7 hold
Setup / hold (FF) after the ECO        +6.4 / +1.7 ps          +5.2 / +3.6 ps
Cells                                  66,089                  66,177
=====================================  ======================  ======================

The second repair cut the setup TNS after routing by two thirds and the ECO's swaps by more than half, and the
ECO then reached 3.6 ps of hold at FF, against 1.7 ps. The gap between the global-route estimate and the
extraction (about 40 ps of setup and 9 ps of hold on the worst paths) is unchanged, so the ECO still closes
setup. The run then went on from its ECO database with the recovery stage of commit 93702a5, finish, views and
``make signoff`` (sign-off at four jobs), in a build folder that held only the tree stage's database and what
followed it::

   recover: setup WNS 5.2 ps TNS 0.0 ps (ss), hold WNS 3.6 ps TNS 0.0 ps (ff), hold WNS 24.8 ps (ss)
   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   FAIL  record       21 of 22 items passed
   SIGNOFF FAIL lalibela_cce (not signed off): 24 passed; failed: gatesim, size, equiv, record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``gatesim``, ``size`` and ``equiv`` failed because the folder had no synthesized netlist (``files.synth: there is
no file build/flow/synth.v``), and ``record`` because the layout is not the recorded one; none of the four judged
this layout. The sign-off's slack check passed every mode and corner: setup +5.2 ps at SS, hold +3.6 ps at FF and
+14.5 ps at TT in both modes, +29.7 ps at SS; clock pin slew 36.8 ps, power 45.51 mW, IR drop 1.77%, 66,171
cells. The own scripts' part of ``make signoff`` was stopped, because its inner make, which did not inherit the
outer one's ``-o`` for the tree database, began to rebuild the stages before it.

The change is not in the released flow. It was kept on a local branch, ``route-rerepair`` (commit 90ee4c5), which
never reached main, so that commit is not in the repository; run 015 ran it at eight threads with a full sign-off.
The change was written again on main for release 1.2.
