Run 010r: leakage recovery by slack, a trial on run 010's routed layout
======================================================================

The recovery stage in the flow (``flow/recover.tcl``) swaps cells to RVT only until the Vt shares are met, and
the routed layouts already meet them (SLVT 9.3%, RVT 64.5% on run 010), so it swaps nothing. A recovery by slack
was tried outside the flow, on copies of run 010's ``route.odb`` and ``route.spef`` (commit 7e6ae80). It moved
cells one step up (SLVT to LVT, LVT to RVT) in passes over cells with more than 120, 60, 30 and then 15 ps of
setup slack at SS, counting the slack of each cell's input drivers and loads as well, and re-read the extraction
after every pass, since a master swap drops the parasitics. A pass was undone cell by cell where setup at SS or
hold at SS, TT or FF fell more than 0.5 ps. Power is at TT with the workload activity: a SAIF of the bench's
``workload`` test on the layout netlist over the sign-off's window (``make power-report`` builds the same
activity), annotated on all 230,290 pins.

::

   recover: pass 1 (slack over 120 ps) moved 268 SLVT cells to LVT and 2260 LVT cells to RVT, 36 put back
   recover: pass 2 (slack over 60 ps) moved 153 SLVT cells to LVT and 1147 LVT cells to RVT, 196 put back
   recover: pass 3 (slack over 30 ps) moved 71 SLVT cells to LVT and 354 LVT cells to RVT, 4694 put back
   recover: pass 4 (slack over 15 ps) moved 4 SLVT cells to LVT and 55 LVT cells to RVT, 1569 put back

=================================================  ==================  ==================
Figure                                             Before              After
=================================================  ==================  ==================
Leakage at TT, all (standard cells)                0.994 mW (0.221)    0.984 mW (0.210)
Total power at TT, workload                        25.18 mW            25.15 mW
SLVT / RVT / LVT share of 65,405 cells             9.3 / 64.5 / 26.2%  8.6 / 70.3 / 21.1%
Same-flow loop, worst setup at SS                  -8.5 ps             -8.5 ps
Setup at SS, function mode                         -41.0 ps            -41.0 ps
Hold at SS / TT / FF, function mode                7.6 / 9.8 / 5.1 ps  20.1 / 15.2 / 5.0 ps
=================================================  ==================  ==================

Standard-cell leakage fell by 5.0%. The SRAMs' 0.773 mW, from their typical views only, is most of the leakage
and does not move, so the block's leakage fell by 1%. The loop and the setup figures are those before the ECO,
which this trial did not run, so "still met after recovery" could not be shown here. Hold at FF lost 0.1 ps. The
undo put most of the third pass back (4,694 cells), because cells swapped together on shared paths took each
other's slack.

The trial took 14 minutes on four threads here (18 on two threads on run 008d's data), and it is not part of the
flow or of the release: the release's recovery stage is the one that only meets the Vt shares. The total
power differs from the sign-off's (45.3 mW on run 010), because the sign-off's power session reads the SRAMs'
clock-to-read-data arc as combinational, which puts 33 mW on the SRAMs against 13.7 mW here; the standard-cell
groups agree within 1%.
