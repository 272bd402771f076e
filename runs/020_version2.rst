Run 020: version 2 as a functional ECO on release 1.2
=====================================================

Version 2 adds the rate-bound flags to update bits 59:58 and reads 2 in ``CONFIG``'s version field (interface
page, "Rate-bound flags"). It is built as a functional ECO on release 1.2's final database: ``make version2``
patches a copy of the frozen RTL and bench, resynthesizes it, derives the netlist patch, applies it on release
1.2's ``final.odb`` and takes the result through the release's timing ECO, recovery, finish and views. The runs
below are of commits 5aa7d26 to e653805 on one 15-core machine (Intel Xeon at 2.0 GHz; OpenROAD 26Q2, Yosys 0.69,
OpenSTA 3.1.0), with the build folder empty at the start.

Function
--------

The patch (``eco/version2.patch``) changes ``cce_pkg`` (the two bit positions, ``VERSION`` 2) and ``cce_lane``
(the flags formed one cycle after the result stage from the result register's rate and the carry-save register's
bounds, the assertion ``bounds_held``, two bits in each output-queue entry), and the bench: the model gives both
flags bit for bit, every update is checked against them, a directed run ``bounds`` runs after ``laws`` in one
bench run (``+test=laws,bounds``), and ``commit``, ``stalls``, ``races``, ``reset_core`` and ``reset_port`` gain
flag cases. The merge needs no source change: the bits were constant in version 1 and synthesis now keeps them.

.. list-table::
   :header-rows: 1

   * - Step
     - Result
   * - ``make version2-bench`` in the CI suite (clean clone of f6d7b12): 12 bench runs, four-state check, its fault
     - 12 BENCH PASS, XCHECK PASS, the fault refused
   * - ``signoff run signoff/lalibela_cce_v2.toml --only lock,design,bench,coverage,mutants -j 4``
     - SIGNOFF PARTIAL, 5 passed: latency 8, spread 1,000, single flow 500, lines and branches 100%, mutants
       96.7% (29 of 30), control 100%; 13 minutes
   * - Release 1.2's RTL under version 2's bench (a design file naming ``rtl/`` with the patched bench)
     - all 12 runs BENCH FAIL (``CONFIG`` reads 0x301, flags zero where the model sets them)
   * - ``bench-faults`` on the patched copy: the release's nine faults and five new ones (``FLAG_SWAP``,
       ``AT_MAX_ZERO``, ``AT_MIN_ZERO``, ``FLAG_PREVIOUS``, ``CONFIG_V1``)
     - all 14 BENCH FAIL, as they must

The one surviving mutant is the release's: bit 2 of the dispatcher's per-lane count stuck at 0
(``cce_dispatch.sv`` line 179), which only moves the slot in which a pending timer event issues. No mutant of the
31 listed for the whole design (one set aside by rule) or the 20 for control fell in the new logic (none names the flags, their bounds or
``VERSION`` in ``mutants.csv``).

Release 1.2 rebuilt
-------------------

Version 2 starts from release 1.2's final database, so ``make views THREADS=8`` first rebuilt release 1.2 from the
empty build folder with this run's Makefile (commit 5aa7d26 and later only add version 2's rules and variables;
``rtl/``, ``flow/`` and ``constraints/`` are release 1.2's). Every stage printed run 018's lines (route -38.5 ps
before the ECO, 502 swaps, 91 cells added by the ECO with one DRT-1231 retry at
``u_dispatch.fifo_words[946]_reg/SE``, setup +5.0 ps, hold +9.8 ps at FF, 66,082 cells), and ``final.odb`` has run
018's MD5 sum, 968e0b13e4c8a90c94b76845425679ef. This is the second processor on which the release repeats byte
for byte: a rebuild of commit 6cb7ded on an Intel Xeon at 2.6 GHz gave the same sum and SIGNOFF PASS (28 passed).
The sign-off command and the own scripts were not run again on this rebuild in this run.

This machine is about half as fast as run 018's: synthesis to placement took 18 minutes, the tree 12, the route
stage 160 (its detailed route on 8 threads alone about 125), the ECO 83 (two detailed routes), recovery 18 and
finish 4, 4 hours 55 minutes to GDS against about 2 hours 25 minutes in run 018. Two CI runs of the suite (at
lower priority) and version 2's function checks shared the machine during about 80 minutes of the placement,
tree and route stages.

Netlist patch
-------------

``eco/netlist_patch.py`` simulates release 1.2's ``final.v`` and version 2's resynthesized netlist on the same
random values (registers, macros and ports matched by name, 256 rounds of 64 values, cells evaluated from their
Liberty functions), matches each of version 2's nets to a released net that carries the same values, and copies
what has no match::

   patch: 28 registers added, 2 changed, 0 removed: s_axi_rdata\[0\]_reg s_axi_rdata\[1\]_reg
   patch: 2 output ports changed: upd_data[58] upd_data[59]
   patch: 257 logic cells and 28 flops to add, 51972 released nets matched by value

The 257 logic cells are 71 ``XOR2x2`` and the AND-OR trees of the six 24-bit equality compares of each lane and
the output queues' read muxes (22 kinds of cell). With the 28 flops that is 285 cells before any hold or slew
buffer. The sign-off configuration's bound on cells added was set before the layout run from that count, 330:
285 plus 45 for the timing ECO's buffers (the design review's fault 12).

Functional ECO
--------------

``eco/version2.tcl`` on release 1.2's ``final.odb`` (MD5 968e0b13...)::

   eco: 257 logic cells and 28 flops placed, at most 11.0 um from their targets
   eco: scan chains as built 1113 1113 1114 1113 1113 1114 1113 1114
   eco: scan chains 1116 1117 1117 1117 1117 1117 1117 1117, 28 flops added, 98 handed, longest new hop 67.55 um
   eco: 285 cells added (28 flops), 25 removed, 936 nets to route

Each new flop joined a leaf of its own clock gate 2.4 to 16.4 um from the leaf's driver. All 28 fall in the
east band of chain 7 (the lanes' output-queue entries and the merge's output stand beside the merge), so the
script handed 98 boundary flops westward, chain by chain (7 to 6, 6 to 5 and so on), with restitched hops of
0.5 to 9.2 um from the flop to its new predecessor. The longest hop that the release's chains did not have is
67.55 um; the log does not say which move made it (a handed flop's old neighbours joined, or an insertion). The 25 removed cells are the two
``TIELOx1`` cells of ``upd_data[59:58]`` and the 23 cells of the two rewired read-data registers' old cones (ten
of them the release's hold and placement buffers), each named in the stage log and listed under ``except`` in
the ``[frozen]`` table. 936 nets lose their wires or are new, and the router takes them with every other wire
kept.

The route of the changes, by ``flow/eco_route.tcl`` on 14 threads, stopped twice on DRT-1231, the first in
pin access about seven minutes in, the second in the 2nd optimization iteration about 35 minutes in, and each
time the retry removed the named net's wire and routed again:

   [ERROR DRT-1231] Pin u_dispatch.fifo_words\[946\]_reg/SE does not have access point
   [ERROR DRT-1231] Pin g_lane\[0\].u_lane.g_out_entry\[2\].stored\[51\]_reg/D does not have access point

The first is the pin at which release 1.2's own ECO route stops (run 018, and run 020's rebuild), on a net that the
patch does not touch. The second is the input of a released output-queue bit beside the new flops of the same
entry. The third attempt routed clean. The route stage, from the start of the patch to the extraction, took 97
minutes (11:47 to 13:24, three detailed routes on 14 threads, the machine shared with a CI run in the last 50
minutes). Its lines on the extraction, before any timing repair::

   eco: 0 DRC markers after detailed route
   eco: 66342 cells after the ECO, 260 more than routed, SLVT 9.1% RVT 70.0% LVT 21.0%
   eco: function mode on the extraction, setup WNS -18.0 ps (ss), hold WNS -34.5 ps (ff), -25.8 ps (tt), worst slew -57.4% under its limit
   eco: function mode targets MISSED: setup, hold, slew

(66,342 is 66,082 plus 285 less 25.) A session of its own on the same database (``report_check_types
-max_slew -violators`` at SS) lists 168 pins over the 320 ps limit. The worst are inputs of the new compares,
``version2_cell_15/B1`` at 503.7 ps among them, on nets of released drivers such as the inverter ``_077605_``
(487.8 ps at its output), which drove bit 32 of lane 0's four output-queue entries and now also the new cells:
the compares' taps load the result register's rate nets, as the plan foresaw. The worst setup paths end at lane 1's ``pending_entry`` register (-16.8 ps
at ``pending_entry[4]``), the worst slew is 57.4% over the limit at SS, and the functional hold misses are at FF
and TT. These are the timing ECO's to repair, as they are on release 1.2's route. The register port's two
rewired read-data bits have +5.9 and +9.5 ps of setup at SS on ``axi_clk``.

The same-flow loop at this point, read on ``route.odb`` and its extraction with the loop procedure of
``make power-report`` (the functions of ``scripts/workload_power.tcl`` in a session of their own)::

   same-flow loop setup WNS 10.6 ps (ss): read to carry-save 10.6 ps (g_lane[2].u_lane.u_timer.u_ram/rd_out[40] to g_lane[2].u_lane.csa_decay_deadline[0]_reg/D), carry-save to result 15.9 ps (g_lane[2].u_lane.csa_carry[6]_reg/QN to g_lane[2].u_lane.result_state_word[2]_reg/D)

Read to carry-save is 1.4 ps better than release 1.2's final +9.2 ps, and carry-save to result 2.1 ps worse than
its +18.0 ps, on the same endpoints. This is before version 2's timing ECO and recovery, so it is not the
comparison that the plan asks for (on the final layout); it shows that the halves moved by about 2 ps after the
new cells and the reroute.

The timing ECO stage (``eco``) of version 2 started at 13:24. Its first lines::

   eco: shift mode before repair, hold WNS -25.8 ps TNS -55.5 ps (tt), -34.5 ps TNS -110.4 ps (ff)
   eco: shift mode after repair, hold WNS 17.3 ps TNS 0.0 ps (tt), 10.0 ps TNS 0.0 ps (ff)
   eco: shift mode, 33 hold buffers added
   eco: before, setup WNS -18.0 ps (ss), hold WNS 1.9 ps (ff)

The hold misses were on the shift hops (the restitched scan paths), and the 33 shift-mode buffers also lift the
function mode's hold at FF from -34.5 to +1.9 ps. The function mode's swaps and repairs followed::

   eco: setup pass 1, 89 cells one step faster, 2 undone, setup WNS 7.2 ps (ss), hold WNS 1.9 ps (ff)
   eco: after swaps, 89 setup and 0 hold swaps, setup WNS 7.2 ps (ss), hold WNS 1.9 ps (ff)
   [INFO RSZ-0034] Found 36 slew violations.
   [INFO RSZ-0039] Resized 20 instances.
   [INFO RSZ-0038] Inserted 55 buffers in 36 nets.
   [INFO RSZ-0032] Inserted 3 hold buffers.
   eco: after repair, setup WNS 7.2 ps (ss), hold WNS 10.0 ps (ff), 17.3 ps (tt), 28.9 ps (ss)
   eco: 78 cells new or resized in the function mode, 173 nets to route

So version 2 adds 285 + 33 + 55 + 3 = 376 cells, over the bound of 330 that its configuration states (285 and
45 for hold buffers). The allowance counted hold buffers only. The slew repair on the released nets that the new
compares tap needs 55 buffers, which the plan did not count. The bound was not raised after the fact: the
``cells_added`` goal will fail at version 2's sign-off as configured. The remedies are in the ECO script, not in
the goal. One is to buffer the rate taps once per net, as the plan gives for the loop, so that the released
drivers see one load each. The other is to size the released drivers up in place, with the resized cells'
placement checked against ``frozen``. Both are left for the next run.

The stage's detailed route (14 threads) routed clean on its first attempt, without a DRT-1231 stop, and the
stage ended at 14:26, 62 minutes after it began::

   eco: 0 DRC markers after detailed route
   eco: 66433 cells after the ECO, 91 more than routed, SLVT 9.1% RVT 69.9% LVT 21.0%
   eco: function mode on the extraction, setup WNS 7.2 ps (ss), hold WNS 10.0 ps (ff), 17.3 ps (tt), worst slew 5.9% under its limit
   eco: function mode targets met
   eco: shift mode after extraction, hold WNS 17.3 ps TNS 0.0 ps (tt), 10.0 ps TNS 0.0 ps (ff)
   eco: shift mode hold meets its target of 5.0 ps

On the flow's own extraction, version 2 after its timing ECO meets the release's ECO targets: setup +7.2 ps at
SS (release 1.2: +5.0), hold +10.0 ps at FF and +17.3 ps at TT in the function mode, and the same in the shift
mode, with the worst slew 5.9% under the limit. It has 66,433 cells, 351 more than release 1.2 (376 added, 25
removed). These are the flow's figures, not the sign-off command's. Recovery started at 14:26, and recovery,
finish, views, the sign-off run and the own scripts on version 2's layout had not run when this record was last
written.

Recovery, finish and views of this layout completed at the start of run 021, which then read it with the sign-off
command and the own scripts (``frozen`` failed on seven moved inverters, ``check-views`` and ``flat-timing`` on
``s_axi_rdata[1]``); see ``runs/021_version2_taps.rst``.
