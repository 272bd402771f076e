Integration notes
=================

Lalibela-CCE is delivered as one flat hard macro, ``lalibela_cce``, for the NIC top level, which places two
instances, one per port. This page lists what the top level must provide and what it gets. The ports and
registers are in the interface page.

Placement
---------

The macro is 231.926 x 115.963 um, with the events on the west edge, the updates on the east edge, the register
port, clock and resets on the north edge and the test ports on the south edge. Each of the two instances may be
placed R0, MX, MY or R180, which keeps the M4 pins on the west and east edges and the M5 pins on the north and
south edges, but not rotated by 90 degrees, since the pins' layers would then cross their edges. An instance
placed MY has its event pins on the east, so the receive pipeline of that port should sit east of it. The
abstract obstructs every layer up to M9 over the whole outline, so no top-level cell or signal wire may cross the
block. The top level reaches the block's supply only through its M8 and M9 straps (1.6 um wide at a 21.6 um
pitch), and its own straps over the block must lie on the block's.

Views
-----

``make views`` writes the hand-off set into ``build/views/`` from the final layout. Each timing file is written in
an OpenROAD session of its own with one corner loaded, because a session with several corners gives the fast view
the slow clock-to-output. The corners are the kit's SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C).

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lalibela_cce.gds``
     - Layout with the kit's cell layouts. The SRAMs have no layout in the kit and stay abstract.
   * - ``lalibela_cce.lef``
     - Abstract: outline, signal pins on M4 (west and east edges) and M5 (north and south edges), ``VDD`` and
       ``VSS`` on their M8 and M9 straps, and every layer up to M9 obstructed over the whole block
   * - ``lalibela_cce.v``
     - Final netlist, without fill, tap cells or supply connections
   * - ``lalibela_cce_ss.lib``, ``lalibela_cce_tt.lib``, ``lalibela_cce_ff.lib``
     - Timing models of the functional mode at SS, TT and FF (libraries ``lalibela_cce_ss``, ``lalibela_cce_tt``
       and ``lalibela_cce_ff``, cell ``lalibela_cce``)
   * - ``lalibela_cce.spef``
     - Parasitics of the final layout, for every corner
   * - ``lalibela_cce_func_ss.sdc``, ``lalibela_cce_func_tt.sdc``, ``lalibela_cce_func_ff.sdc``
     - Constraints of the functional mode at SS, TT and FF
   * - ``lalibela_cce_shift_ss.sdc``, ``lalibela_cce_shift_tt.sdc``, ``lalibela_cce_shift_ff.sdc``
     - Constraints of the scan shift mode at SS, TT and FF

The kit has a single extraction rule set, so the SPEF is extracted once and stands for all three corners. The flow
and sign-off both extract with that rule set and read one set of parasitics at SS, TT and FF, so there is no SPEF
of a corner of its own.

The timing models are written from the delivered functional constraints without their driving cells, so the clock
port's driving cell is not counted into every arc. They cover the functional mode only. The SRAMs have a typical
view only, which stands in at every corner with a 10% derate, so every figure of a path through a macro is an
estimate.

The constraints are written by the flow from ``constraints/func.sdc`` and ``constraints/shift.sdc``, read on the
final layout with its parasitics at one corner and written out again by OpenSTA. Every value is resolved (clocks,
uncertainty, derates, case analysis, exceptions, drivers, loads and port delays, one port to a line, in ps and fF),
so they read in any SDC timer without the sign-off helper that the block's constraints source. The port delays are
the one change. In ``constraints/`` each of them counts from the mean clock arrival at the block's registers
(specification, "Port budgets"), which the helper measures on the layout and gives as a ``-reference_pin`` on the
register nearest that mean. In the delivered files the reference is a virtual clock, ``core_clk_outside`` or
``axi_clk_outside``, with the waveform and uncertainty of its clock and the mean arrival at that corner as its
latency, and the port delays keep the specification's budgets (500 ps on the event port, for example). The mean is
taken over the registers' clock pins, the SRAMs left out, midway between each pin's early and late arrival, so it
lies below the late arrivals that the clock report gives. It differs by corner, so there is one file for each mode
and corner. On the layout of release 1.2 (run 018) the latencies are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk_outside``, ``func``
     - ``axi_clk_outside``, ``func``
     - ``core_clk_outside``, ``shift``
   * - SS
     - 266.4 ps
     - 269.3 ps
     - 266.5 ps
   * - TT
     - 207.4 ps
     - 207.8 ps
     - 207.4 ps
   * - FF
     - 178.0 ps
     - 177.2 ps
     - 178.0 ps

Timed in a fresh OpenSTA session with the delivered netlist and SPEF, the worst path between registers has the
same slack as under the block's constraints on the final layout in every mode and corner, and run 008d's
functional setup at SS (+5.5 ps) and hold at FF (-13.4 ps) come out the same. Port paths differ, because sign-off
times them from the reference register's own early or late arrival, with the common part of their clock paths
credited, where the delivered files count from the mean. On run 008d the worst port hold in function mode at SS
is 11.3 ps in sign-off (from ``scan_in[3]``) and 26.9 ps with the delivered files (from ``s_axi_wdata[24]``), and
the worst port setup at TT is 235.8 ps in sign-off and 220.3 ps with the delivered files (both at ``upd_valid``).

In the shift mode, which holds ``scan_en`` at 1, OpenSTA with the kit's Liberty passes no clock through a clock gate
whose test enable is held, and would leave every register behind a gate unclocked (13,874 endpoints on run 008d).
The flow's shift-mode sessions, the views' among them, therefore read run-time copies of the kit's sequential
Liberty in which the gate's falling arc drops its enable condition (``scripts/shift_liberty.sed``), so that every
register is clocked in the shift files as in sign-off. A top level that times the shift mode with the kit's
Liberty needs the same copies.

Hold inside the block is +9.8 ps at FF in both modes on run 018 (release 1.2), +17.3 ps at TT and +30.0 ps at SS;
the flow's ECO holds it to at least 5 ps at FF and TT on its own extraction. Setup at SS is +5.0 ps.

Flat timing
-----------

The NIC carries two instances, and its top level times them flat. ``make flat-timing`` (run by ``make signoff``)
does the same with the delivered files: it writes a top of two instances of the delivered netlist, ``u_cce0`` and
``u_cce1``, into the build folder (the top is generated on every run and not delivered), and times it in OpenSTA,
one mode and corner a session, beside the block timed alone on the same files. One top-level clock port drives the
``clk`` of both instances through one ``BUFx16f_ASAP7_75t_SL``, the block's own clock-root buffer; the wire from
that driver to the two pins is taken as ideal, since the pair has no layout. Every other port of each instance
becomes a top port with the prefix ``i0_`` or ``i1_``. Each instance reads the delivered SPEF under its own path
(``read_spef -path``); the block's port nets are also written under the top's net names and read at the top,
because OpenSTA looks up a driver's parasitics under the highest net that it reaches. The delivered constraints of
each mode and corner are carried to the top: the core clock on the top clock port, ``axi_clk`` generated at each
instance's clock gate, the port clocks, and every port delay, load, driving cell, case analysis and reset exception
on that instance's top ports. The port clocks keep their delivered latency, moved by the change in clock arrival at
the block's first clock buffer between the top and the block alone. The figures are the worst setup and hold over
the endpoints inside each instance; output ports are left out in both views. The check fails on a file that is
missing or unread, a constraint that it cannot carry, an instance without parasitics, a missing figure, negative
slack, or a flat hold more than 3 ps worse than the block alone; ``make flat-timing-bad`` drops the second
instance's SPEF and must be refused.

On run 018 both instances give the same figures:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup, flat / alone
     - Hold, flat / alone
   * - function, SS
     - +4.6 / +5.0 ps
     - +30.1 / +30.1 ps
   * - function, TT
     - +271.1 / +274.0 ps
     - +17.3 / +17.3 ps
   * - function, FF
     - +385.8 / +387.8 ps
     - +9.8 / +9.8 ps
   * - shift, SS
     - +3,757.4 / +3,761.9 ps
     - +30.1 / +30.1 ps
   * - shift, TT
     - +4,109.0 / +4,111.9 ps
     - +17.3 / +17.3 ps
   * - shift, FF
     - +4,297.8 / +4,299.8 ps
     - +9.8 / +9.8 ps

Hold inside the block reads the same flat as alone in every mode and corner, so a top level that times the two
instances flat with these files sees the block's internal hold as the block alone does; setup at SS reads 0.4 ps
worse flat (+4.6 ps), a difference whose path was not analysed; a top with its own clock distribution and extraction around the
instances should still time the block's internal paths at FF, because the timing models carry only the port arcs.

``make check-views`` reads the set back. The abstract is read in OpenROAD with the kit's technology LEF, and each
pin must lie on the edge and layer that the floorplan names. Each timing model is read in OpenSTA against the
netlist's ports. The netlist, SPEF and constraints of each mode and corner are timed in a fresh OpenSTA session
against the flow's own timing of the block's constraints.

Clocks
------

``clk`` is the only clock input. It must be balanced at the top level to the same insertion figures that the block
uses for its own port budgets (350 ps to the block's registers), since every port delay counts from the mean clock
arrival at the block's port registers. On the routed layout of run 018 (release 1.2) the block's own tree reaches its
``core_clk`` registers and SRAM clock pins at a mean of 287.6 ps at SS (268.8 to 330.5 ps) and 191.8 ps at FF
(173.0 to 231.5 ps), and its ``axi_clk`` registers at a mean of 290.8 ps at SS and 190.9 ps at FF, as
``make clock-report`` measures them with the extracted parasitics. The register port runs on the block's own ``axi_clk``, which rises with
``clk`` at the end of every cycle in which ``axi_phase`` is high. A register master on ``clk`` must change its
outputs and sample the slave's outputs only at those edges.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are asynchronous inputs and may come from any source. ``rst_n`` must stay low for
at least 2 core cycles (2.5 ns) and ``s_axi_aresetn`` for at least 3 ``axi_clk`` cycles (7.5 ns). A fall of
``s_axi_aresetn`` inside the setup window of the synchronizer's first stage reaches the port one ``axi_clk`` edge
late, and with a shorter pulse a master that leaves reset with the pin could then take the response of a transfer
that the reset abandoned. The first cycle in which each port answers afterwards is in the interface page. ``rst_n`` resets the register
port too, so the NIC must reset its register master whenever it asserts ``rst_n``. After ``rst_n`` the register
port answers within eight cycles, and profiles may be programmed while the lanes clear their memories.
``event_ready`` rises only once the clear has ended, about 512 cycles after release.

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Input budget outside
     - Output budget outside
   * - Events
     - west
     - 500 ps
     - 500 ps
   * - Updates
     - east
     - 625 ps
     - 625 ps
   * - Register port
     - north
     - 1,250 ps against ``axi_clk``
     - 1,250 ps against ``axi_clk``
   * - ``axi_phase``
     - north
     - 
     - 500 ps
   * - Resets
     - north
     - bounded by 1.25 ns
     - 
   * - Test ports
     - south
     - 5 ns in ``shift``
     - 5 ns in ``shift``

The receive pipeline should abut the west edge and the transmit scheduler's channel should reach the east edge.
Input minimum delays are 0 ps, so the neighbours need no hold padding of their own.

Power
-----

The block's supply pins are its M8 and M9 straps, ``VDD`` and ``VSS``. The top-level grid must reach them over the
whole block, because the block's own static IR drop budget is part of the top-level budget, and the two drops
add. Fed at its M8 and M9 straps, the block drops 1.75% on VDD and 0.96% on VSS (sign-off ``ir``, run 018) of the
3% per rail that the specification allows, with the SRAMs' power taken from estimates. Signals inside the block use M1 to M7 only, but the abstract obstructs every layer up to M9 over the whole
block, so the top level routes no signal across it.

The block's power at TT over the bench's workload is 45.7 mW in the sign-off's ``power`` check (run 018), of
which 33.4 mW is the SRAMs' share: their Liberty power from typical views (13.9 mW) plus the stated estimate that
the sign-off adds for each macro (4.0 mW for a 256x128, 2.5 mW for a 256x64, 19.5 mW for the six). ``make
power-report`` reads the Liberty views alone and gives 25.49 mW, 13.7 mW of it on the SRAMs. Both rest on the
SRAMs' typical views and are estimates. Leakage at TT is 0.999 mW, of which 0.773 mW is the SRAMs' and 0.225 mW
the standard cells' after recovery (0.238 mW before). The final threshold-voltage mix, from ``make vt-report`` on
the layout of run 018, is SLVT 9.1%, RVT 70.0% and LVT 21.0% of 66,076 cells, against at most 32% SLVT and at
least 35% RVT.

Test
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, stitched by placement. ``scan_en`` opens every
clock gate and ``test_mode`` routes both reset pins straight to the registers. Shift runs at 100 MHz. The chains
invert, because ASAP7's scan flip-flop has only an inverted output.

Version 2
---------

Version 2 (interface page, "Rate-bound flags") is made as a functional ECO on release 1.2's layout, so the outline,
the pins, their order and every placed cell of release 1.2 stay where they are, and a top level that integrates
release 1.2 keeps its floorplan. What changes for the NIC top:

- ``upd_data[59]`` and ``upd_data[58]`` are driven by the merge's output register like the rest of the word. In
  release 1.2 they are tied low. They carry the update port's 625 ps output budget, as every other ``upd_data``
  bit does, and a top that timed them as constants must time them now. In version 2's views from run 021 they
  had +423.7 and +393.3 ps of setup at SS (``upd_data[57]``: +423.1 ps) and +40.1 and +52.9 ps of hold at FF.
- ``CONFIG`` reads 0x00000302. A scheduler that may meet either version reads the version field before it uses
  the flags.
- Timer updates under back-pressure. Release 1.2 has two faults in its timer scanner that version 2 mends
  (specification, "Timers"). A lane short of output credits gives every returning credit to a due timer event
  while due words remain, so with the scheduler taking one update in 12 cycles and every flow due at each visit
  of the scanner, a lane sends timer updates only (556 in 20,000 cycles) and its waiting events get none for as
  long as that lasts. With time stopped (``TICK`` = 0) a due timer event still goes ahead of a waiting event in
  about one read slot in eleven (909 timer updates against 9,091 events in 20,000 cycles). These figures are
  version 2's bench runs ``backpressure`` and ``tick_stopped`` on release 1.2's scanner. While a lane's input
  queue holds events, version 2's lane sends at least 8 event updates between two timer updates however slowly
  the scheduler takes them (493 events and 62 timer updates in the same case), and none of its timer events goes
  ahead of a waiting event while time stands still.
  A scheduler that may hold ``upd_ready`` low for long stretches should take version 2.
- The scan chains hold 31 more flops. They are balanced again within one flop, so each chain's length changes,
  and a tester program for release 1.2 must take the lengths of version 2.

``make version2`` writes version 2's hand-off set into ``build/v2/views/``, with the same files, names and
corners as release 1.2's set in ``build/views/``, each timing file again in a session of its own. The cell of the
abstract and of the timing models is still ``lalibela_cce``, so a top level reads one version or the other, not
both. On run 023's layout ``check-views`` and ``flat-timing`` passed (two instances at a top, every mode and
corner; functional setup at SS +5.82 ps in the views), and version 2's sign-off gave SIGNOFF PASS (README,
"Version 2").
