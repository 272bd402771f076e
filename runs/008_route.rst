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
at the heads. The detailed router's marker count after its first passes: 22,150 and 2,827.
