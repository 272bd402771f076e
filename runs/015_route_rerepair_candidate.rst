Run 015: the second function-mode repair at eight threads, a candidate for the next release
==========================================================================================

Run 014's change (a second function-mode repair in the route stage, after the shift repair) was committed on a
local branch, ``route-rerepair``, as 90ee4c5, on top of the release 1.1 records, and run with ``make signoff THREADS=8``
in a clone whose build folder was a copy of run 013's. Synthesis to the tree stage kept run 013's results, since
their inputs are the same; the route stage and every stage after it ran again. It is not a release: the build
folder was not empty, and main's flow is still release 1.1's.

The route and ECO stages gave run 014's figures to the last digit, although run 014 had routed on four threads::

   route: function mode after its second repair, setup WNS -1.5 ps (ss), hold WNS 10.0 ps (ff)
   route: setup WNS -43.1 ps TNS -486.4 ps (ss), hold WNS 1.2 ps TNS 0.0 ps (ff), hold WNS 19.7 ps (ss)
   eco: after, 420 setup and 7 hold swaps, setup WNS 5.2 ps (ss), hold WNS 3.6 ps (ff)
   recover: before leakage 0.973 mW (standard cells 0.200 mW) at TT, SLVT 9.8% RVT 64.0% LVT 26.2% of 66171 cells
   recover: after leakage 0.965 mW (standard cells 0.191 mW) at TT, SLVT 8.9% RVT 70.0% LVT 21.1% of 66171 cells
   final: setup WNS 5.2 ps TNS 0.0 ps (ss), hold WNS 3.6 ps TNS 0.0 ps (ff), hold WNS 24.8 ps (ss)
   SIGNOFF PASS lalibela_cce: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

``record`` compared this layout's figures with release 1.1's recorded ones and passed (23 of 23).

=====================================  ================================  ================================
Figure (sign-off)                      Run 013, release 1.1              Run 015
=====================================  ================================  ================================
Setup at SS                            +6.4 ps (983 ECO swaps)           +5.2 ps (420 ECO swaps)
Setup TNS after detailed routing       -1,563.8 ps                       -486.4 ps
Hold at FF / TT / SS, both modes       +1.7 / +14.8 / +29.6 ps           +3.6 / +14.5 / +29.7 ps
Data slew at SS                        0.3117 ns                         0.3132 ns
Clock pin slew at TT                   36.8 ps                           36.8 ps
Power / leakage at TT                  45.51 / 0.992 mW                  45.51 / 0.992 mW
IR drop, VDD / VSS                     1.77 / 0.96%                      1.77 / 0.96%
Cells, cell area                       66,083, 9,124.7 um2               66,171, 9,132.2 um2
=====================================  ================================  ================================

Hold at FF, the release's thinnest margin, doubles to 3.6 ps, and setup keeps 5.2 ps with fewer than half the
swaps. Every own script in ``make signoff`` passed on it (utilization 62.5%, SLVT 8.9% and RVT
70.0%, ``core_clk`` 312.3 ps insertion and 65.1 ps skew at SS, shift mode at SS, TT and FF after recovery, scan
shift, views), and every bad case was refused (make exit status 0).

To release it, the next run merges the branch and runs ``make signoff`` on a clean clone with an empty build
folder, then ``signoff run --release``.

Commit 90ee4c5 did not land: it was on a branch that never reached main, and it is not in the repository. The same
change was written again on main for release 1.2 (``flow/route.tcl``, "Function mode repaired again"), where runs
016 to 018 judge it.
