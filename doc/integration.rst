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
and corner. On the layout of release 1.1 (run 013; recovery moves no clock cell, so they equal run 011's) the
latencies are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``core_clk_outside``, ``func``
     - ``axi_clk_outside``, ``func``
     - ``core_clk_outside``, ``shift``
   * - SS
     - 258.8 ps
     - 265.3 ps
     - 258.8 ps
   * - TT
     - 200.9 ps
     - 204.8 ps
     - 200.9 ps
   * - FF
     - 172.1 ps
     - 174.8 ps
     - 172.1 ps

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

Hold inside the block is thin at FF: +1.7 ps in both modes on run 013 (lane 2's result register into its timer
SRAM's write data, whose hold time is 50 ps), +14.8 ps at TT and +29.6 ps at SS. A top level that times the two
instances flat, with its own extraction around them, may read hold inside the block a few ps worse than the block
alone, so its flat run must include the block's internal paths at FF rather than rely on the timing models, which
carry only the port arcs.

``make check-views`` reads the set back. The abstract is read in OpenROAD with the kit's technology LEF, and each
pin must lie on the edge and layer that the floorplan names. Each timing model is read in OpenSTA against the
netlist's ports. The netlist, SPEF and constraints of each mode and corner are timed in a fresh OpenSTA session
against the flow's own timing of the block's constraints.

Clocks
------

``clk`` is the only clock input. It must be balanced at the top level to the same insertion figures that the block
uses for its own port budgets (350 ps to the block's registers), since every port delay counts from the mean clock
arrival at the block's port registers. On the routed layout of run 013 (release 1.1) the block's own tree reaches its
``core_clk`` registers and SRAM clock pins at a mean of 279.5 ps at SS (247.6 to 314.3 ps) and 185.5 ps at FF
(160.1 to 211.9 ps), and its ``axi_clk`` registers at a mean of 286.7 ps at SS and 188.5 ps at FF, as
``make clock-report`` measures them with the extracted parasitics. The register port runs on the block's own ``axi_clk``, which rises with
``clk`` at the end of every cycle in which ``axi_phase`` is high. A register master on ``clk`` must change its
outputs and sample the slave's outputs only at those edges.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are asynchronous inputs and may come from any source. ``rst_n`` must stay low for
at least 2 core cycles (2.5 ns) and ``s_axi_aresetn`` for at least 2 ``axi_clk`` cycles (5 ns). The first cycle
in which each port answers afterwards is in the interface page. ``rst_n`` resets the register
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
add. Fed at its M8 and M9 straps, the block drops 1.77% on VDD and 0.96% on VSS (sign-off ``ir``, run 013) of the
3% per rail that the specification allows, with the SRAMs' power taken from estimates. Signals inside the block use M1 to M7 only, but the abstract obstructs every layer up to M9 over the whole
block, so the top level routes no signal across it.

The block's power at TT over the bench's workload is 45.5 mW in the sign-off's ``power`` check (run 013), of
which 33.4 mW is the SRAMs' share from their typical views; ``make power-report`` gives 25.36 mW with 13.7 mW on
the SRAMs, since the two sessions count the SRAMs' clock-to-read-data arc differently (run 010r). Both rest on
the SRAMs' typical views and are estimates. Leakage at TT is 0.993 mW, of which 0.773 mW is the SRAMs' and 0.220 mW the standard
cells' after recovery (0.232 mW before). The final threshold-voltage mix, from ``make vt-report`` on the layout of
run 013, is SLVT 8.8%, RVT 69.7% and LVT 21.5% of 66,083 cells, against at most 32% SLVT and at least 35% RVT.

Test
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, stitched by placement. ``scan_en`` opens every
clock gate and ``test_mode`` routes both reset pins straight to the registers. Shift runs at 100 MHz. The chains
invert, because ASAP7's scan flip-flop has only an inverted output.
