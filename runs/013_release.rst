Run 013: release 1.1, leakage recovery by slack in the flow
===========================================================

The release run is ``make signoff SIGNOFF_FLAGS=--record THREADS=8`` on a clean clone of the project with an empty
build folder, started at commit 5809b79. That commit moved the recovery stage behind the timing ECO (stage order
route, eco, recover, finish) and made it recover leakage by slack instead of only meeting the Vt shares.

First attempt
-------------

Every stage from synthesis to the ECO gave run 011's results to the last figure (setup -51.1 ps after routing,
983 ECO swaps, +6.4 ps setup and +1.7 ps hold after the ECO), since their inputs are the same and the flow repeats
at a fixed thread count. The recovery stage, judged by slack alone, then left 57 pins up to 4.6% over the
Liberty's 320 ps slew limit at SS (worst ``_085032_/B``, 334.9 ps), and the sign-off failed::

   FAIL  electrical   11 of 13 items passed
   SIGNOFF FAIL lalibela_cce (not signed off): 26 passed; failed: electrical; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check and every own script passed on that layout. A cell moved to a higher threshold voltage drives
its nets with a slower edge, and that edge slows the next cell's output edge too; the pins over the limit were
loads of such cells. The stage now puts a swapped cell back where a pin on its output nets, or on the nets that
its loads drive, ends over 310 ps (the limit less 3%), and undoes a whole pass if more pins break a slew limit
than at its start (commit 93702a5). The clone was moved to 93702a5 and make resumed: every stage up to the ECO
kept its result, since its inputs are the same at both commits, and the recovery stage, finish, views, the
sign-off and the own scripts ran again.

Recovery
--------

::

   recover: before leakage 0.973 mW (standard cells 0.200 mW) at TT, SLVT 9.8% RVT 63.4% LVT 26.8% of 66083 cells
   recover: before same-flow loop setup WNS 9.0 ps (ss)
   recover: before 0 pins over their slew limit
   recover: pass 1 (slack over 120 ps) moved 345 SLVT cells to LVT and 2599 LVT cells to RVT, 179 put back
   recover: pass 2 (slack over 60 ps) moved 157 SLVT cells to LVT and 1239 LVT cells to RVT, 1083 put back
   recover: pass 3 (slack over 30 ps) moved 123 SLVT cells to LVT and 285 LVT cells to RVT, 4840 put back
   recover: pass 4 (slack over 15 ps) moved 2 SLVT cells to LVT and 32 LVT cells to RVT, 2350 put back
   recover: pass 5 (slack over 15 ps) moved 0 SLVT cells to LVT and 2 LVT cells to RVT, 0 put back
   recover: pass 6 found no cell with slack to give
   recover: after leakage 0.964 mW (standard cells 0.191 mW) at TT, SLVT 8.8% RVT 69.7% LVT 21.5% of 66083 cells
   recover: after same-flow loop setup WNS 9.0 ps (ss)
   recover: after 0 pins over their slew limit

The leakage in these lines is the stage's own, with OpenSTA's default activity. The stage moved 4,784 logic cells
one step up; setup at SS stayed at +6.4 ps and hold at FF at +1.7 ps in every pass, and hold at SS rose from 19.2 to
25.8 ps. Most of the third and fourth passes went back, because cells swapped together on one path took each
other's slack. The stage took 10 minutes on eight threads.

``make power-report`` on the same layout, with the workload activity (the bench's ``workload`` test on the final
netlist, annotated on all 231,646 pins; recovery and fill change no signal net, so one activity serves the
database before recovery and the final one)::

   power: before recovery leakage 1.006 mW (standard cells 0.232 mW), total 25.40 mW (tt, workload activity on 231646 of 231646 pins)
   power: before recovery same-flow loop setup WNS 9.0 ps (ss): read to carry-save 9.0 ps, carry-save to result 11.7 ps
   power: after recovery leakage 0.993 mW (standard cells 0.220 mW), total 25.36 mW (tt, workload activity on 231646 of 231646 pins)
   power: after recovery same-flow loop setup WNS 9.0 ps (ss): read to carry-save 9.0 ps, carry-save to result 11.7 ps
   power-report-bad: refused as expected

Standard-cell leakage fell by 5.2% at TT (0.232 to 0.220 mW). The SRAMs' 0.773 mW, from their typical views only,
is most of the block's leakage and does not move, so the block's leakage fell by 1.3% and its total workload power
by 0.2%. The loop's worst path (lane 2's state SRAM read data into the carry-save register, +9.0 ps; the second
half +11.7 ps) kept its slack, since the stage moves no cell on a path with less than 15 ps. The total here
differs from the sign-off's 45.51 mW because the sign-off's power session puts 33.4 mW on the SRAMs against
13.7 mW here (the SRAMs' clock-to-read-data arc read as combinational there, run 010r). The clock groups agree
(5.82 mW each) and the sequential within 1% (2.12 and 2.10 mW); the combinational group reads 4.14 mW in the
sign-off against 3.69 mW here, a gap whose cause was not analysed.

Sign-off and the project's own scripts
--------------------------------------

``runs/013_signoff.txt`` holds the sign-off command's summary::

   PASS  electrical   13 of 13 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       13 of 13 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 58 of the die's 288 windows; --seed draws others
   SIGNOFF PASS lalibela_cce: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

=====================================  ================================  ================================
Figure                                 Run 011                           Run 013
=====================================  ================================  ================================
Setup at SS                            +6.413 ps                         +6.419 ps
Hold at FF / TT / SS, function mode    +1.7 / +14.8 / +23.0 ps           +1.7 / +14.8 / +29.6 ps
Data slew at SS                        0.3117 ns                         0.3117 ns
Clock pin slew at TT                   36.8 ps                           36.8 ps
Vt mix, SLVT / RVT / LVT               9.8 / 63.4 / 26.8%                8.8 / 69.7 / 21.5%
Power at TT, workload (sign-off)       45.55 mW                          45.51 mW
Leakage at TT (sign-off)               1.004 mW                          0.992 mW
IR drop, VDD / VSS                     1.77 / 0.96%                      1.77 / 0.96%
Cells (sign-off count)                 66,083                            66,083
=====================================  ================================  ================================

The own scripts ran on the same layout in ``make signoff``::

   check: PASS utilization 62.5% placed (floorplan set at 54%, ceiling 66%)
   clock: PASS core_clk ss insertion 314.3 ps (limit 350), earliest 247.6, mean 279.5, skew 66.7 ps (limit 80), 8812 sinks with 6 macro pins
   clock: PASS axi_clk ss insertion 301.8 ps (limit 420), earliest 281.3, mean 286.7, skew 20.5 ps (limit 80), 105 sinks with 0 macro pins
   clock: PASS core_clk ff insertion 211.9 ps (limit 350), earliest 160.1, mean 185.5, skew 51.8 ps (limit 80), 8812 sinks with 6 macro pins
   clock: PASS axi_clk ff insertion 199.3 ps (limit 420), earliest 182.7, mean 188.5, skew 16.6 ps (limit 80), 105 sinks with 0 macro pins
   vt: PASS SLVT 8.8% (at most 32%), RVT 69.7% (at least 35%), LVT 21.5% of 66083 cells
   slack: shift setup WNS 3752.9 ps TNS 0.0 ps, hold WNS 29.6 ps TNS 0.0 ps (ss)
   slack: shift setup WNS 4130.4 ps TNS 0.0 ps, hold WNS 14.8 ps TNS 0.0 ps (tt)
   slack: shift setup WNS 4294.6 ps TNS 0.0 ps, hold WNS 1.7 ps TNS 0.0 ps (ff)
   slack: PASS shift
   scan: PASS every chain shifts
   scan-shift-bad: refused as expected
   check: PASS setup_func_ss between registers 6.42 ps (flow 6.42), all paths 6.42 ps (flow 6.42), finish stage 6.4 ps
   check: PASS hold_func_ff between registers 1.71 ps (flow 1.71), all paths 1.71 ps (flow 1.71), finish stage 1.7 ps
   check-views-bad: refused as expected
   xcheck: 778 cycles, 40 updates, 0 errors

The ``slack:`` lines are ``recover-shift``, the shift mode timed at SS, TT and FF after recovery, which
``make signoff`` now runs. The clock figures equal run 011's: recovery moves no clock cell.

With nothing pending, ``signoff run signoff/lalibela_cce.toml --release -j 8`` ran in the project's workspace on
the release clone's build folder, with the recorded figures in place::

   PASS  lock         2 of 2 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF PASS lalibela_cce: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

After the release, the own scripts that had no bad case got one, each an in-memory edit of the database under
``tests/cases/``, and each was run on this layout (build of run 013, the flow unchanged)::

   vt: FAIL SLVT 78.5% (at most 32%), RVT 0.0% (at least 35%), LVT 21.5% of 66083 cells
   vt-report-bad: refused as expected
   clock: FAIL core_clk ss insertion 882.8 ps (limit 350), earliest 586.2, mean 716.8, skew 296.5 ps (limit 80), 8812 sinks with 6 macro pins
   clock: FAIL axi_clk ss insertion 781.1 ps (limit 420), earliest 704.1, mean 717.3, skew 77.0 ps (limit 80), 105 sinks with 0 macro pins
   clock-report-bad: refused as expected
   slack: shift setup WNS 4296.0 ps TNS 0.0 ps, hold WNS -10.2 ps TNS -284.8 ps (ff)
   slack: FAIL shift hold at ff
   recover-shift-bad: refused as expected

``make signoff`` runs them from now on with the other own scripts.

Not run on this layout: the cell-adding ECO of run 012 and the second function-mode repair of run 014, neither of
which is part of the flow.
