Integration notes
=================

Lalibela-CCE is delivered as one flat hard macro, ``lalibela_cce``, for the NIC top level, which places two
instances, one per port. This page lists what the top level must provide and what it gets. The ports and
registers are in the interface page.

Views
-----

``make views`` writes the hand-off set under ``build/views/``: the GDS, an abstract LEF, Liberty timing views at
the slow, typical and fast corners, the final netlist, SPEF at each corner and the constraints by mode. Each
timing view is written in an OpenROAD session of its own with one corner loaded, because a session with several
corners gives the fast view the slow clock-to-output. The views are written from a copy of the constraints without
``set_driving_cell``, so the clock port's driving cell is not counted into every arc.

Clocks
------

``clk`` is the only clock input. It must be balanced at the top level to the same insertion figures that the block
uses for its own port budgets (350 ps to the block's registers), since every port delay counts from the mean clock
arrival at the block's port registers. On the routed layout of run 008d the block's own tree reaches its
``core_clk`` registers and SRAM clock pins at a mean of 276.5 ps at SS (257.3 to 314.1 ps) and 183.2 ps at FF
(164.9 to 229.9 ps), and its ``axi_clk`` registers at a mean of 280.4 ps at SS and 184.6 ps at FF, as
``make clock-report`` measures them with the extracted parasitics. The register port runs on the block's own ``axi_clk``, which rises with
``clk`` at the end of every cycle in which ``axi_phase`` is high. A register master on ``clk`` must change its
outputs and sample the slave's outputs only at those edges.

Resets
------

``rst_n`` and ``s_axi_aresetn`` are asynchronous inputs and may come from any source. Their minimum low times and
the first cycle in which each port answers afterwards are in the interface page. ``rst_n`` resets the register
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
add. Signals use M1 to M7 only, so the top level may route over the block on M8 and M9 only where its own straps
leave room.

Test
----

The block has eight scan chains, ``scan_in[i]`` to ``scan_out[i]``, stitched by placement. ``scan_en`` opens every
clock gate and ``test_mode`` routes both reset pins straight to the registers. Shift runs at 100 MHz. The chains
invert, because ASAP7's scan flip-flop has only an inverted output.
