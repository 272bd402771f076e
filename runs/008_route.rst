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
