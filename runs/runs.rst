Runs
====

One row for each flow run that decided something. Slack is in ps at SS for setup and FF for hold. Cells are
placed cells without taps and fill. Each row names its record.

Release 1.2 is run 018, the flow of commit 7ddfd5f: ``make signoff`` on two clean clones (runs 018 and 019) gave
SIGNOFF PASS with byte-identical databases, and ``signoff run --release`` on run 018's layout SIGNOFF PASS
(``runs/018_release.rst``). Release 1.1 was run 013, the flow of commit 93702a5 (``runs/013_release.rst``), which a
rebuild on another machine did not repeat (run 016); release 1.0 was run 011, the flow of commit 069b53f
(``runs/011_release.rst``).

Version 2 (rate-bound flags) is a functional ECO on release 1.2's final database; run 020 rebuilt release 1.2 and
ran the ECO's function checks and its first stage (``runs/020_version2.rst``), and run 021 read run 020's layout,
moved the compares' taps to the result registers and took version 2 to its sign-off run, SIGNOFF FAIL on
``goals`` (``runs/021_version2_taps.rst``). Run 022 rebuilt release 1.2 on another machine (same MD5 sum), added
the timer scanner's mend to version 2 and built it again, SIGNOFF FAIL on ``equiv``
(``runs/022_version2_timer_mend.rst``). Run 023 proved the patch against the resynthesized netlist before layout
and built version 2 again, SIGNOFF PASS (``runs/023_version2_proved_patch.rst``).

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Overflow
     - DRC
     - Cells
     - Std-cell area (um2)
     - Record
   * - 001
     - 201a43f
     - 2, 3, 4
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 43,193 / 55,489 / 67,418 (synthesized)
     - 5,543 / 6,967 / 8,381
     - 001_lane_count
   * - 002
     - 0747336
     - 2
     - placement
     - -67.7
     - -885.9
     - -6.9 (before hold repair)
     - not run
     - not run
     - 45,605
     - 
     - 001_lane_count, 002_delay_factor
   * - 003
     - 9cdda04
     - 3
     - placement
     - -7.2
     - -168.7
     - -8.7 (before hold repair)
     - 0 (trial global route)
     - not run
     - 58,774
     - 7,141 (synthesized)
     - 002_delay_factor
   * - 004
     - 9cdda04
     - 3
     - clock tree
     - -28.5
     - -1,034.0
     - -80.4
     - not run
     - not run
     - 72,556
     - 
     - 004_clock_tree
   * - 005
     - ec99879
     - 3
     - clock tree, global route
     - 0.0
     - 0.0
     - +10.0
     - 0
     - not run
     - 64,421
     - 
     - 004_clock_tree
   * - 006
     - 32e7039
     - 3
     - placement, trial global route
     - -13.4 (-60.4 on global-route parasitics, ideal clocks)
     - -338.5
     - -7.2 (before hold repair)
     - 0
     - not run
     - 59,124
     - 
     - 006_macro_gap
   * - 007
     - 32e7039
     - 3
     - clock tree
     - +0.1
     - 0.0
     - +10.0
     - not run
     - not run
     - 63,148
     - 
     - 007_clock_padding
   * - 008a
     - 3981afe
     - 3
     - global route (stopped)
     - 
     - 
     - 
     - cleared after 176 extra iterations; stopped at 39 in the repeat
     - not run
     - 63,148
     - 
     - 008_route
   * - 008b
     - 262ea8e
     - 3
     - detailed route
     - -56.5 (0.0 on global-route parasitics)
     - -934.7
     - -13.4
     - 0
     - 0
     - 63,377
     - 
     - 008_route
   * - 008c
     - 03651d1 and repair margins
     - 3
     - detailed route
     - -99.8 (+13.5 on global-route parasitics)
     - -1,649.5
     - -33.7
     - 0
     - 0
     - 71,586
     - 
     - 008_route
   * - 008d
     - 0fad583
     - 3
     - detailed route, ECO, fill, GDS
     - +5.5 (-56.5 before the ECO)
     - 0.0
     - -13.4
     - 0
     - 0
     - 63,377
     - 
     - 008_route
   * - 009
     - 0fad583 (run 008d's layout)
     - 3
     - estimate against extraction
     - -27.8 on a fresh global route, -56.5 extracted
     - 
     - 
     - 
     - 
     - 63,377
     - 
     - 009_rc_correlation
   * - 010
     - 7e6ae80
     - 3
     - detailed route, ECO, fill, GDS, sign-off
     - +5.3 (-41.0 before the ECO)
     - 0.0
     - +5.1 (function mode); -14.0 in shift mode at sign-off
     - 0
     - 0
     - 65,411
     - 8,985.8 (sign-off)
     - 010_tree_reach
   * - 010r
     - 7e6ae80 (run 010's routed layout)
     - 3
     - leakage recovery by slack, outside the flow
     - -41.0 (before the ECO, unchanged)
     - -349.2
     - +5.0
     - 
     - 
     - 65,411
     - 
     - 010_recovery_trial
   * - 011
     - 069b53f (started at d2969c5)
     - 3
     - release: every stage to GDS, views, sign-off (SIGNOFF PASS), own scripts
     - +6.4 (-51.1 before the ECO)
     - 0.0
     - +1.7
     - 0
     - 0
     - 66,083 (sign-off count)
     - 9,124.7 (sign-off)
     - 011_release
   * - 012
     - 0fad583 (run 008d's routed layout)
     - 3
     - ECO that adds cells, outside the flow
     - +5.5
     - 0.0
     - -3.9
     - 
     - 0
     - 63,539
     - 
     - 012_eco_cells
   * - 013
     - 93702a5 (started at 5809b79)
     - 3
     - release 1.1: every stage to GDS with recovery by slack, views, sign-off (SIGNOFF PASS), own scripts
     - +6.4 (-51.1 before the ECO)
     - 0.0
     - +1.7
     - 0
     - 0
     - 66,083 (sign-off count)
     - 9,124.7 (sign-off)
     - 013_release
   * - 014
     - 5809b79 with a second function-mode repair in the route stage (run 011's tree, 4 threads)
     - 3
     - ECO, outside the flow
     - +5.2 (-43.1 before the ECO)
     - 0.0
     - +3.6
     - 0
     - 0
     - 66,177
     - 
     - 014_route_rerepair
   * - 015
     - 90ee4c5 (a local branch that did not land; run 013's build up to the tree)
     - 3
     - candidate: route with a second function-mode repair to GDS, sign-off (SIGNOFF PASS), own scripts
     - +5.2 (-43.1 before the ECO)
     - 0.0
     - +3.6
     - 0
     - 0
     - 66,171 (sign-off count)
     - 9,132.2 (sign-off)
     - 015_route_rerepair_candidate
   * - 016
     - 8154f0b (exports in other folders, run 013's tree)
     - 3
     - route stage's first session, four times, to find why a rebuild routed differently
     - 
     - 
     - +10.0 (global routes)
     - 0
     - 
     - 
     - 
     - 016_rebuild_probes
   * - 017
     - working tree of 7ddfd5f's flow (trials)
     - 3
     - tree padding trials, the new ECO on run 015's route, then the whole flow to the final layout
     - +5.0 (-38.5 before the ECO)
     - 0.0
     - +9.8
     - 0
     - 0
     - 66,082
     - 
     - 017_release12_trials
   * - 018
     - 7ddfd5f (clean clone, release 1.2)
     - 3
     - GDS, sign-off (SIGNOFF PASS), own scripts, ``signoff run --release``
     - +5.0 (-38.5 before the ECO)
     - 0.0
     - +9.8
     - 0
     - 0
     - 66,076 (sign-off count)
     - 9,138.5 (sign-off)
     - 018_release
   * - 019
     - 7ddfd5f (a second clean clone)
     - 3
     - GDS, sign-off (SIGNOFF PASS), own scripts; every database the same as run 018's
     - +5.0 (-38.5 before the ECO)
     - 0.0
     - +9.8
     - 0
     - 0
     - 66,076 (sign-off count)
     - 9,138.5 (sign-off)
     - 018_release
   * - 020
     - 5aa7d26 to e653805 (version 2)
     - 3
     - release 1.2 rebuilt to GDS (``final.odb`` as run 018's); version 2's function checks (PARTIAL, 5 passed)
       and its functional ECO on release 1.2's final database (285 cells added, 25 removed)
     - +5.0 (release 1.2 rebuilt)
     - 0.0
     - +9.8
     - 0
     - 0
     - 66,082 (release 1.2 rebuilt); version 2: 285 added, 25 removed before its timing ECO
     - 
     - 020_version2
   * - 021
     - 0eac3b2 to 53996ec (version 2)
     - 3
     - version 2 to GDS, views and sign-off (FAIL: ``goals``, 395 cells added against 378; ``record``); run 020's
       layout read (``frozen`` FAIL, 7 cells moved)
     - +6.3 (sign-off)
     - 0.0
     - +10.0 (sign-off)
     - 0
     - 0
     - 66,452; 395 added, 25 removed
     - 9,188.8 (sign-off)
     - 021_version2_taps
   * - 022
     - 85d56bc to 2257665 (version 2)
     - 3
     - release 1.2 rebuilt (``final.odb`` as run 018's); version 2 with the timer mend to GDS, views and sign-off
       (FAIL: ``equiv``, 12 wait-count registers differ from the resynthesized netlist)
     - +5.9 (sign-off)
     - 0.0
     - +10.0 (sign-off)
     - 0
     - 0
     - 66,527; 519 added, 74 removed
     - 9,191.9 (sign-off)
     - 022_version2_timer_mend
   * - 023
     - 8ea0382, cf68887 (version 2)
     - 3
     - version 2 with a proved patch to GDS, views and sign-off (PASS, 29 passed); ``make signoff`` of both
       versions on one build (PASS on both)
     - +5.8 (sign-off)
     - 0.0
     - +10.0 (sign-off)
     - 0
     - 0
     - 66,530; 522 added, 74 removed
     - 9,192.1 (sign-off)
     - 023_version2_proved_patch
