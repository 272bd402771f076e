Run 012: an ECO that adds cells on the routed database, a trial on run 008d
===========================================================================

The ECO stage swaps threshold voltages only. A stage that also inserts hold buffers and resizes drivers on the
routed database was built and run on copies of run 008d's ``recover.odb`` and ``route.spef`` (4 threads). It was
not landed: it took 51 min 45 s and left one miss, so the release (run 011) keeps the swap-only stage.

Sequence
--------

1. Shift mode in a session of its own (TT and FF, the shift-mode Liberty copies): every routed cell locked,
   ``repair_timing -hold`` with a 5 ps margin, legalization, the new nets' wires removed.
2. Function mode (SS and FF): placement estimates for the nets changed in step 1 over the extraction, the
   threshold-voltage swaps, ``repair_design -slew_margin 5``, ``repair_timing -setup`` without buffering,
   ``repair_timing -hold``, unchanged cells locked for ``detailed_placement``, the changed nets' wires removed,
   ``global_route -end_incremental``, detailed route and extraction.
3. On DRT-1231 the stage writes the net's name and runs step 2 again in a new session, with that net's wire
   removed first.
4. Shift mode timed again on the ECO's extraction.

Findings
--------

- RSZ-0074, which stopped the resizer in run 008, comes from the routes that the global router rebuilds from
  the stored guides after ``read_db``. For some nets the rebuilt route misses a pin, for example
  ``Failed to build tree from global routes for pin '_099672_/Y' and net '_052947_' ... found route to 1 pins,
  expected 2``, a driver pin that spans a gcell row boundary. ``repair_timing`` uses those routes for any
  buffering once the design is routed, so the stage repairs slew on placement estimates and does setup without
  buffering. Hold buffering works.
- EST-0104 (inconsistent parasitics) follows the swaps: estimating once more and reading the extraction again
  cures it.
- DRT-1231 stopped every detailed route of the ECO at ``g_lane\[0\].u_lane.csa_last\[16\]_reg/SE``, a net the ECO
  did not touch, whose pin crosses the router's tile edge. Routing again in the same session kept the stopped
  pass's wires and ended at 192 markers after 64 iterations; a new session with that net's wire removed first
  ended at 0.
- The shift constraints must be read after the extraction, because the port delays count from a register that
  the constraints' helper chooses when they are read. Read before it, ``s_axi_wdata[24]`` read +6.3 ps at TT
  against the sign-off's -6.5 ps; read after, -6.6 ps. The route stage's shift session and
  ``scripts/mode_slack.tcl`` still read the constraints first, which is listed as open in the README.

Figures
-------

========================  ==============================  ====================================
Figure                    Run 008d after the swaps        After the trial ECO (own extraction)
========================  ==============================  ====================================
Setup at SS               +5.5 ps                         +5.5 ps
Hold at FF, function      -13.4 ps                        -3.9 ps, one endpoint
Hold at FF, shift         -13.4 ps, 54 endpoints          -3.9 ps, the same endpoint
Hold at TT, shift         -6.5 ps, 9 endpoints            +12.3 ps
Slew at SS                6 pins, 0.3371 ns               none over
Cells                     63,377                          63,539 (157 hold buffers, 5 slew buffers)
DRC markers               0                               0
Stage time                                                51 min 45 s (detailed route 25 min 38 s)
========================  ==============================  ====================================

The last miss is ``g_lane[1].u_lane.u_timer.u_ram/wd_in[54]``, which the estimate read at +5.0 ps and the
extraction 9 ps worse. The detailed router ran three full-die passes for the few changed nets, about 25 minutes
on four threads whatever the size of the change. The sign-off was not run on the result.
