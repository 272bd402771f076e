Lalibela-CCE specification
==========================

Lalibela-CCE is the congestion-control update engine of a 400 Gb/s RDMA NIC. For every flow it keeps an ECN
law, in the style of DCQCN, and a delay law on the round-trip time. Events from the receive pipeline (ACK, CNP,
RTT sample) and the engine's own timers change a flow's state, and each change is sent to the transmit
scheduler as a rate and window update. The block is one flat ASAP7 macro at 800 MHz with three update lanes and
six SRAM macros. The NIC carries two instances, one per port. Version 2 adds two rate-bound flags to every update
and is made as a functional ECO on release 1.2.

The ports, word formats and registers are in the interface page. This page gives the laws, the pipeline, the
timers, the resets and clocks, and the floorplan, with the sizes and margins behind them, and how version 2 is
built.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Top
     - ``lalibela_cce``
     - Ports, clock divider, reset synchronizers, scan ports
   * - Dispatcher
     - ``cce_dispatch``
     - 16-entry event FIFO with bypass, steering by lane field, per-lane counts of waiting events, malformed-event
       drop
   * - Update lane (3)
     - ``cce_lane``
     - Two-entry input queue, profile select and delay factor, slot control and credits, tag compare, forwarding,
       both laws, write-back, memory clear, four-entry output queue, rate-bound flags (version 2)
   * - Timer scanner (3)
     - ``cce_timer_scan``
     - Walks the lane's 256 timer words and issues timer events
   * - Output merge
     - ``cce_merge``
     - Round-robin over the lanes' output queues, registered output with skid buffer
   * - Register port
     - ``cce_axil_port``
     - AXI4-Lite slave on ``axi_clk``
   * - Profiles
     - ``cce_profiles``
     - Shadow and active copies of eight profiles, commit, ``TICK`` and time, status counters, the register read
       mux (``ID`` and ``CONFIG`` are formed there)
   * - Wrappers
     - ``cce_sram_state``, ``cce_sram_timer``, ``cce_clock_gate``, ``cce_reset_sync``, ``cce_clock_div``
     - The only modules that name kit cells or macros

``LANES`` is 3. The RTL allows 2 to 4, and the first synthesis and the second review decided the value (see
"Size"). A flow lives in lane ``flow_id[1:0]`` (``flow_id[0]`` at two lanes) at the entry given by the next eight
bits, and every higher bit of the ID must be zero. At three lanes the 768 valid IDs are not contiguous, because an
ID whose lane field is 3 is malformed. Flow 6 (binary 110) is lane 2, entry 1, and flow 7 is malformed.

Laws
----

All arithmetic is on unsigned integers. Products truncate by the stated shift, and the results saturate to the
bounds of the flow's profile. The engine and the reference model in the testbench agree bit for bit.

An event carries a profile index, and the lane uses the active fields of that profile as they were when the
event issued. ``now`` is the time in ticks at issue. A flow's stored state is its state word and timer word,
whose fields are listed under "Memories". ``s`` stands for the state word and ``t`` for the timer word as the
event finds them, with every earlier update of the flow applied. ``clamp(x, lo, hi)`` is ``lo`` if ``x < lo``,
else ``hi`` if ``x > hi``, else ``x``.

First event of a flow
   When ``s.valid`` is zero, the event starts from ``window = window_max``, ``rate = target = rate_max``,
   ``alpha = 0``, ``bytes = 0``, ``increase_deadline = now + increase_period`` and ``decay_deadline = now +
   decay_period``. The flow is armed from then on.

ACK
   ``sum = s.bytes + bytes_acked`` (25 bits). If ``byte_threshold`` is not zero and ``sum >= byte_threshold``,
   the increase step below is applied and ``bytes = min(sum - byte_threshold, 2^24 - 1)``. Otherwise
   ``bytes = min(sum, 2^24 - 1)``.

CNP
   ``target = s.rate``, ``rate = s.rate - ((s.rate * s.alpha) >> 11)``,
   ``alpha = s.alpha + ((1023 - s.alpha) >> alpha_shift)``, ``bytes = 0``,
   ``increase_deadline = now + increase_period`` and ``decay_deadline = now + decay_period``. The decrease uses the
   stored fraction before this CNP updates it, so the rate falls by one minus half of ``alpha``.

RTT sample
   If ``rtt > rtt_target``, ``excess = rtt - rtt_target``,
   ``factor = min((excess * delay_gain) >> 8, delay_max)`` and ``window = s.window - ((s.window * factor) >> 10)``.
   Otherwise ``window = s.window + window_step``. The factor depends only on the event and its profile.

Increase step
   ``target = min(s.target + rate_step, rate_max)``, then ``rate = (s.rate + target) >> 1``. This is DCQCN's
   additive increase of the target with fast recovery of the rate towards it.

Timer event
   The scanner issues a timer event with the profile index it read from the flow's timer word. The lane checks it
   again on ``s`` and ``t``. If ``s.valid`` is zero, or ``t.profile`` differs from the event's index, or neither
   deadline is due, the timer event is dropped with no update and the words are kept. Otherwise, when the increase
   deadline is due, the increase step is applied and ``increase_deadline = now + increase_period``. When the decay
   deadline is due, ``alpha = s.alpha - (s.alpha >> alpha_shift)`` and ``decay_deadline = now + decay_period``.
   Both may apply to one timer event.

Saturation and write-back
   Every event, whatever its type, stores ``rate = clamp(rate, rate_min, rate_max)``,
   ``target = clamp(target, rate_min, rate_max)`` and ``window = clamp(window, window_min, window_max)``, where a
   field that the law did not change keeps its value from ``s`` before the clamp. So a flow moved to another
   profile is brought into that profile's bounds by its next event. The event's profile index is stored in both
   words, ``s.valid`` and ``t.armed`` are set, and an ACK, CNP or RTT sample sets ``t.last = now``. The update
   carries the stored rate and window, the cause, and whether an increase step or a decay was applied. In version
   2 it also carries the rate-bound flags, which compare the stored rate with the ``rate_min`` and ``rate_max``
   that the clamp used.

Deadlines are compared with wrap-safe arithmetic. A deadline ``d`` is due when bit 19 of ``(now - d) mod 2^20``
is zero, which means ``now`` has reached ``d`` and is less than half the range past it.

Worked example: a CNP on a flow with ``rate = 12,800,000`` (400 Gb/s) and ``alpha = 512`` under the reset profile
gives ``rate = 12,800,000 - (12,800,000 * 512 >> 11) = 9,600,000`` (300 Gb/s), ``target = 12,800,000`` and
``alpha = 512 + (511 >> 4) = 543``.

Event flow and ordering
-----------------------

Events are accepted into the dispatcher's 16-entry FIFO, or straight into its bypass register when the FIFO is
empty. The head of the FIFO is steered by its lane field into that lane's two-entry input queue, one event per
cycle. A malformed head is dropped and counted instead. When the head's lane queue is full, the head waits, and
so do the events behind it. ``event_ready`` is low when the FIFO is full, while ``rst_n`` is in effect and
until every lane has cleared its memories.

Each lane keeps the order of its events, and the merge keeps each lane's order, so the updates of one flow leave
in event order. Updates of flows in different lanes may leave in either order. A timer event can fall between
two events of its flow.

The lane pipeline
-----------------

A lane owns one single-port SRAM of each kind, so it alternates read slots and write slots by a lane-local phase
bit. An event takes one read slot and, three edges later, a write slot. That gives one event every two cycles per
lane, and one every two cycles for a single flow. With the flows spread over the three lanes, each lane takes
one event every three cycles, so the dispatcher's one event per cycle is the limit and every lane keeps a third
of its read slots for its scanner.

.. list-table::
   :header-rows: 1

   * - Edge
     - Registered at this edge
   * - 0
     - The accepted event word, in the FIFO or its bypass register
   * - 1
     - The event in its lane's input queue
   * - 2
     - The issue register: SRAM address, event fields, the selected profile fields, the terms of the delay factor,
       the flow tag and the forwarding select. The event waits in its input queue for a read slot and an output
       credit, and enters the issue register only when it issues, so every field it uses is captured there
   * - 3
     - The SRAMs sample the read address. E1 runs on the read data in the next cycle
   * - 4
     - The carry-save register. E2 runs in the next cycle
   * - 5
     - The result register, which an E1 starting now may take in place of the SRAM data
   * - 6
     - The SRAM write of the result, and the update in the lane's output queue (with its rate-bound flags in
       version 2)
   * - 7
     - The merge's output register, with ``upd_valid`` high

Without contention an update is presented 7 or 8 cycles after its event is accepted, within the limit of 10.

The same-flow loop runs from the result register through the forwarding select, the 24 x 10-bit multiply, the
add and the clamp, and back to the result register. It spans exactly two edges, with the carry-save register in
the middle. An event of the same flow issued in the very next read slot reads the SRAM one edge before the
previous result is written, so it takes that result from the result register instead. An event two or more slots
later reads the written value from the SRAM. The result register is therefore the only forwarding source. The
select is decided at issue by comparing the issuing event's flow tag with the tag of the event one slot ahead, and
is registered, so only the data mux sits on the loop. Both words are forwarded.

The lane's one multiplier serves both laws. A CNP multiplies the rate by ``alpha`` and an RTT sample the window
by the delay factor, and both operands of the CNP product can come from the result register. The factor needs only
the event and its profile, so its terms (the excess over the target, the gain and the limit) are captured at issue
and the factor itself is formed in the read cycle, ready for E1.

Rate-bound flags
^^^^^^^^^^^^^^^^

In version 2 each lane forms the two flags in the cycle after the result stage, from the result register's rate
and the carry-save register's two rate bounds, and writes them into the output queue at edge 6 with the rest of
the update. The carry-save register loads only in write cycles, and the result register loads at the edge after
it, so in that cycle the carry-save register still holds the event's own bounds. The lane asserts this
(``bounds_held``). Nothing is added to the loop's E2 path. The only effect of the compares on the loop is their
load on the result register's rate outputs, which start the forwarding path. The flags take two more bits in
each of the four output-queue entries, on the entries' own clock gates, and in the queue's read mux.

Output credits
^^^^^^^^^^^^^^

A lane issues only while it holds an output credit. It has four, one for each entry of its output queue. A credit
is taken at issue and returned when the merge takes the update from the output queue, or at edge 6 when the event
was a dropped timer event. Credits held, events in flight and queue entries always add up to four, which the
lane asserts. A result is in flight for about six cycles, so four credits keep one event every two cycles. When
``upd_ready`` is low the lanes stop at issue and nothing is lost, and back-pressure fills the input queues and the
FIFO and drops ``event_ready``.

Output merge
^^^^^^^^^^^^

The merge takes one update per cycle from the lanes whose output queue holds one, round-robin from the lane after
the last one served, whatever the update's cause. So no lane's head waits more than ``LANES`` - 1 other
updates, and a timer update cannot hold back an event update behind it for long.

In version 2, update bits 59:58 pass through the merge's grant mux, skid register and output register like the
rest of the word. In version 1 those bits are constant zero, so synthesis removes them from the merge and drives
the two port pins from tie cells.

Timers
------

Time is a 20-bit count of ticks, and a tick is ``TICK`` core cycles (256 by default, 320 ns, so half the range is
168 ms). ``TICK = 0`` stops time, which stops every timer.

Each lane's scanner walks entries 0 to 255 in turn, reading one timer word in each read slot that the lane's
event does not need for its timer SRAM. That is a slot where nothing issues, or one whose event takes its timer
word from the result register. After ``SCAN_WAIT`` (8) read slots without a scan read, the scanner takes the next
read slot's timer read even from a waiting event, which then waits a slot unless it forwards its timer word. A word whose armed bit is clear, or whose deadlines are not due, is skipped.
A due word becomes the scanner's pending timer event, and the walk pauses until it has issued. The pending event
issues in a read slot when the lane's input queue is empty and no FIFO entry waits for the lane. While time runs
it also goes ahead of waiting events once it has waited ``SCAN_WAIT`` read slots that began with the lane holding
an output credit, which are the slots in which the lane could have issued. Like any event it needs an output
credit. So while a lane's input queue holds an event at every read slot that begins with a credit, the lane
sends at least ``SCAN_WAIT`` event updates between two of its timer updates, and its timers take at most one of
every ``SCAN_WAIT`` + 1 of its updates, however slowly the scheduler takes them. A read slot that begins with a
credit while the lane's input queue is empty and its next event still waits in the shared FIFO, behind another
lane's event, counts toward the wait too, and the timer event then goes ahead of that event when it arrives. A
lane whose events mostly wait so can send more timer updates than the share above. The scanners stay off until the memory clear has ended. Release 1.2 counts every read slot toward the
pending event's wait, with or without a credit, and lets the event go ahead with time stopped too.

Lateness bound. The walk needs at most 256 scan reads, each at most ``SCAN_WAIT`` + 1 read slots apart, and each
pending event delays the walk until it issues, which takes at most ``SCAN_WAIT`` + 1 read slots that begin with
an output credit. A lane whose read slots all begin with a credit thus presents the timer update of a due deadline
at the update port within 512 x (``SCAN_WAIT`` + 1) read slots of two cycles and 32 cycles more, 1024 x
(``SCAN_WAIT`` + 1) + 32 = 9,248 core cycles after ``TIME`` reaches it, which is 37 ticks at the reset ``TICK``.
While ``upd_ready`` stays high, a lane without a credit holds at least two updates in its output queue and the
merge takes one within ``LANES`` cycles, so at most two read slots in a row begin without a credit, and the bound
is 2048 x (``SCAN_WAIT`` + 1) + 32 = 18,464 cycles. When an ACK or RTT sample moves the flow to another profile
between the scan read and the timer event, the timer event is dropped and the deadline waits for the next walk,
so each such move adds the bound once more (9,248 or 18,464 cycles). While ``upd_ready`` is low the bound grows by
the time it was low. A lane fed beyond its own rate loses at most two read slots in ``SCAN_WAIT`` + 2 to its
timers.

Forced slots cost throughput only while a lane has an event waiting in every read slot, which a spread load of
one event per cycle over three lanes never causes. While time stands still (``TICK`` = 0) the scanner takes no
forced slot, because only a period of zero can then make a deadline due, and a deadline that is already due waits
for an idle slot. A period of zero makes its timer fire at every visit of the scanner. A timer event that meets an event of its flow is checked again on the
forwarded state, so a stale scan read costs at most a dropped timer event.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Size (um)
     - Word
   * - ``g_lane[i].u_lane.u_state.u_ram``
     - ``fakeram_256x128``
     - 16.72 x 84.0
     - State word
   * - ``g_lane[i].u_lane.u_timer.u_ram``
     - ``fakeram_256x64``
     - 16.72 x 42.0
     - Timer word

.. list-table::
   :header-rows: 1

   * - State word bits
     - Field
   * - 23:0
     - ``window``
   * - 47:24
     - ``rate``
   * - 71:48
     - ``target``
   * - 81:72
     - ``alpha``
   * - 105:82
     - ``bytes``
   * - 108:106
     - ``profile``
   * - 109
     - ``valid``
   * - 127:110
     - zero

.. list-table::
   :header-rows: 1

   * - Timer word bits
     - Field
   * - 19:0
     - ``last``, time of the flow's last ACK, CNP or RTT sample (kept for diagnostics, read by no logic)
   * - 39:20
     - ``increase_deadline``
   * - 59:40
     - ``decay_deadline``
   * - 62:60
     - ``profile``
   * - 63
     - ``armed``

The macros are single-port, with every signal pin on the left edge in metal 4 and a typical-only timing view.
Their read data is used only in the cycle after a read, because their model reads X while the chip enable is low.
Their contents are unknown at power-up, so after ``rst_n`` each lane writes zero to its 256 entries, one write
slot each (512 cycles), and ``event_ready`` stays low until every lane has finished.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Frequency
     - SDC name
   * - core
     - port ``clk``
     - 800 MHz
     - ``core_clk``
   * - register port
     - ICG in ``cce_clock_div``, enable toggled by a divider register
     - 400 MHz, high in the first half of every second core cycle
     - ``axi_clk``, generated with ``-edges {1 2 5}`` on the gate's output
   * - scan shift
     - port ``clk``
     - 100 MHz
     - ``core_clk`` in mode ``shift``

``axi_clk`` is synchronous to ``core_clk``, so the paths between them are timed and need no synchronizer.
``axi_phase`` is high in the core cycle that ends with a rising edge of ``axi_clk``, so the NIC's register master
can run on ``clk`` with that enable and stay in phase. In scan shift the divider's gate is opened by its test
enable, and every register shifts on ``clk``.

``rst_n`` is asserted asynchronously and released through a two-stage ``cce_reset_sync`` on ``clk``, whose
output asserts at once. It resets the core domain and the divider, so ``axi_clk`` stops. The register port's
synchronizer, on ``axi_clk``, is cleared asynchronously by ``rst_n`` and takes ``s_axi_aresetn`` as its data, so
that reset is synchronized on both edges. The port's state and every strobe it sends into the core domain then
change only at ``axi_clk`` edges, and a reset of the port alone can never cut a profile commit in half. Every
ready and valid output of both ports, and every strobe from the register port, is gated by its domain's
synchronizer output. Every other register has a synchronous reset, since ASAP7's scan flip-flops have none. With
``test_mode`` high both synchronizers pass their reset pins straight through, so scan can control every reset.

The modes are ``func`` and ``shift``. Every register except the four synchronizer stages is a scan flip-flop in
one of eight chains, which the layout stitches by placement. Clock gating is explicit, through ``cce_clock_gate``
with its test enable on ``scan_en``, per pipeline stage, per FIFO entry, per profile and per queue entry.

Sizes and margins
-----------------

Size
^^^^

``LANES`` is set once, to the value whose placed cell count comes nearest 50,000 among those that carry the
load. The first synthesis of the full RTL gave 43,193 cells at two lanes, 55,489 at three and 67,418 at four,
so two lanes came nearest. The review of the two-lane plan then showed that two lanes cannot carry the NIC's
load. Every read slot of both lanes is taken at one event per cycle, which leaves the scanners nothing, and with
random flows a stalled FIFO head blocks the other lane, so a cycle model gave about 835 events per 1,000 cycles
with time stopped and 763 with it running, and back-pressure at the NIC's peak of 744. Three lanes keep a third
of every lane's slots free at one event per cycle and are the next value, so ``LANES`` is 3. The counts and the
placed figures are in the runs record of the lane count.

Same-flow loop budget
^^^^^^^^^^^^^^^^^^^^^

At SS, 0.63 V, 100 C with 5% OCV and 40 ps setup uncertainty, the period of 1,250 ps leaves about 1,150 ps for
each half of the loop after the flip-flop's own clock-to-output and setup. The SRAM's clock-to-output is 218 ps in
its typical-only Liberty and is derated by 10% to 240 ps, so E1 has about 900 ps for the wire from the macro
pin, the forwarding select (about 40 ps), Booth encoding and the partial-product tree (about 400 ps). E2 has about
1,150 ps for the final add of the product, the subtract, the mean of the increase step and the three clamps.
The lane moves the short work into E1 beside the multiplier (the byte count and its threshold compare, the
increase target, the EWMA and the deadlines), and prepares offsets before issue, so that E2 holds only one
carry chain and a compare.

Outline
^^^^^^^

The six macros cover 3 x (16.72 x 84.0 + 16.72 x 42.0) = 6,320 um2. At 54% utilization, as
``initialize_floorplan -utilization`` counts it, the core holds (standard cells + 6,320 um2) / 0.54. The first
synthesis gave 6,967 um2 of standard cells, which scan flip-flops and repair grow to about 8,000 um2, so the core
is about 26,500 um2, a 2:1 core of about 230 x 115 um. Until RTL freeze the flow sizes the core from the
synthesized area, and at freeze the outline is fixed from the measured area.

The frozen netlist has 7,141.2 um2 of standard cells, so the core holds (7,141.2 + 6,320.2) / 0.54 = 24,929 um2,
2:1. Snapped to 413 rows of 0.27 um and 4,134 sites of 0.054 um, that is a core of 223.236 x 111.510 um. The side
margins are 4.32 um and the top and bottom ones 2.16 um, and the die ends where ``initialize_floorplan`` put it at
freeze: die (0, 0) to (231.926, 115.963) um, 26,895 um2, core (4.32, 2.16) to (227.556, 113.67) um. The floorplan
script sets exactly these coordinates, so a later netlist change moves neither, and the floorplan check fails when
the script or the database differs from them by more than 0.5 nm.

Floorplan
^^^^^^^^^

::

   north:   s_axi_* (write side)   clk rst_n   s_axi_* (read side)  axi_phase
   +------+------------------------------------------------------+------+
   |      |  register port and profiles (upper band, about 30 um) |      |
   | FIFO |   lane 0            lane 1            lane 2          | out  |
   | and  |  +--+    +--+      +--+    +--+      +--+    +--+    | merge|
   | disp.|  |S0|<ch>|T0|      |S1|<ch>|T1|      |S2|<ch>|T2|    |      |
   +------+------------------------------------------------------+------+
   south:   scan_en test_mode scan_in (west part), scan_out (east part)

The events enter on the west edge, where the dispatcher and its FIFO sit, and the updates leave from the merge on
the east edge. Each lane is a column about 51 um wide. Its state macro stands flush with the south core edge,
mirrored (MY) so its pins face east. Its timer macro stands beside it, unmirrored (R0) so its pins face west,
leaving a channel of about 14 um between the two pin edges for the loop datapath. The timer's blank east edge backs
onto the next lane's state macro with only the two halos between them, so no logic stands behind a macro. The rest
of the lane sits above its timer macro, and the register band with the profiles runs along the
north edge above the state macros, about 30 um tall. The macros keep a 2 um halo. Lane 0 starts at about x = 20
um. Macros stay unrotated, because their metal-4 pins need horizontal access. Signals may cross the macros on M5
to M7.

The placed layout leaves the south-west corner below the dispatcher and the south-east corner beyond lane 2's
timer macro nearly empty. The pin placer puts the 66 event pins at y = 58 to 64 um on the west edge and the 66
update pins at y = 52 to 58 um on the east edge, and the dispatcher (y = 19 to 90 um) and the merge with its
output registers (y = 33 to 56 um) gather around them (run 008d). Nothing else connects to the two corners, and
with 39% of the core free at the end they hold only fill and a few hold buffers. Moving the merge down into the
south-east corner would lengthen its paths from the lanes' result registers and the update pins for no timing
need, so the corners are left to the placer.

Clock tree
^^^^^^^^^^

The clock enters at the north centre. A trunk runs to the core centre, and a balanced tree built on M5 and M6 with
double-spaced wires reaches the lane columns, the dispatcher, the merge and the register band. The plan asked for
double width as well, but the kit's width tables allow no wire between the minimum and five times it on M5 and M6,
so the tree keeps the minimum width (run 008). The leaves hold at most 16 flops within 30 um, because leaves of 20
flops in 40 um routed 90 to 100 um of wire on M2 to M4 and reached 55 to 61 ps of clock pin slew at TT against the
sign-off's 60 ps (run 008d). A flop that the tree builder leaves on a branch net joins the nearest ungated leaf
only within 16 um of its buffer. Flops further out get a leaf buffer of their own at their centre, since seven of
them, 37 to 52 um from their leaf, had 148 ps of slew (run 008d). Leaf buffers stand at their sinks' centre, and a
leaf wider than 30 um or of more than 24 sinks is cut, each part on a copy of the leaf buffer (run 011). The macros' clock pins hang on the register tree,
not on a separate macro tree. The divider's gate sits near the root,
so ``axi_clk``'s insertion delay stays within about 50 ps of ``core_clk``'s. The targets are 350 ps of insertion
on ``core_clk``, 420 ps on ``axi_clk`` and 80 ps of skew.

Port budgets
^^^^^^^^^^^^

Every port delay counts from the mean clock arrival at the block's port registers, because the neighbours balance
their trees to the same insertion figures. Input minimum delays are 0 ps, so hold is checked against an input that
changes on that edge. Every event and update data input is registered at its pin, and every output is driven straight from a register
placed at its pin. The two handshake inputs, ``event_valid`` and ``upd_ready``, drive the enables of the FIFO
entry and of the output register and skid buffer directly, because a word taken at an edge must not be offered
again at the next one, so those flip-flops are placed at the west and east pins. The register port's read address goes through the address decode before its first register,
since it has half of the 2,500 ps ``axi_clk`` period. An event input then has 1,250 - 500 - 40 = 710 ps inside the block, less the flip-flop's setup,
and the update output 1,250 - 625 - 40 = 585 ps, less clock-to-output.

Power grid
^^^^^^^^^^

M1 and M2 rails, M5 and M6 straps, M7 straps, and M8 and M9 straps that carry the block's supply pins. The macros
join the grid from their M4 rails through M5 straps over them. Signals route on M1 to M7 only. Static IR drop is
at most 3% per rail with 4 mW per state macro and 2.5 mW per timer macro added. Those macro powers are estimates,
and so is every timing figure that rests on the macros' typical-only view.

Vt mix
^^^^^^

Synthesis maps LVT first (flip-flops and clock buffers), then RVT and SLVT. After the timing ECO has closed
setup and hold, a recovery stage moves logic cells one step up (SLVT to LVT, LVT to RVT) wherever the setup slack
around the cell exceeds 15 ps, in passes from 120 ps of slack down to 15 ps, with setup at SS and hold at SS, TT
and FF timed after every pass. A swapped cell goes back where a nearby pin's slew ends over 310 ps at SS (the
Liberty's 320 ps less 3%), and a pass that takes a worst slack under its floor, or adds slew misses, goes back
whole. SLVT must end at most 32% and RVT at least 35% of cells. The cells on the same-flow loop are the ones it
must leave fast.

Version 2
---------

Version 2 is made as a functional ECO on release 1.2, because the NIC top already integrates that release. Its
RTL changes are the rate-bound flags in the lanes and the merge (see "The lane pipeline"), ``VERSION`` 2, which
reaches ``CONFIG`` in the profile block's read mux, and the timer scanner's count of a pending event's wait (see
"Timers"). The count's compare stays as it was, and only the count's next state changes, so that the issue logic
behind it keeps its cells.

The frozen RTL of release 1.2 stays in ``rtl/``, and its testbench and flow stay as they are, so ``make signoff``
still rebuilds release 1.2. Version 2's changes to the RTL, the reference model and the testbench are a patch,
``eco/version2.patch``, that make applies to a copy in ``build/v2/src``.

The layout starts from release 1.2's final database. ``eco/netlist_patch.py`` compares the resynthesized netlist
of the patched copy with release 1.2's final netlist and lists the new flops, the new logic in front of them, the
registers whose next state changed (the ``CONFIG`` version bits and the lanes' wait counts) and the two output
ports that the new flops now drive. ``eco/version2.tcl`` applies that patch. It takes out fill, places the new
cells in the free space next to their loads with every routed cell fixed, joins each new flop to the nearest leaf
of its own clock gate, which release 1.2 already has, or of the ungated tree, and removes the two tie cells of
``upd_data[59:58]`` and the dead cones of the rewired registers. Within that session
``eco/version2_scan.tcl`` stitches the new flops into the scan chains and hands boundary flops westward from
chain to chain with short restitches, until the chains are balanced within one flop again. The release's ECO
router then routes the changed nets. The routed result goes through release 1.2's timing ECO, leakage recovery
and finish stages, and ``make version2`` builds it to GDS and the hand-off views. After recovery,
``eco/version2_loop.tcl`` moves cells on the same-flow loop's worst paths one threshold voltage down until each
half of the loop is back at its slack in release 1.2 (+9.2 and +18.0 ps at SS), which the plan keeps as a floor.

Version 2 has its own sign-off configuration, ``signoff/lalibela_cce_v2.toml``, with the same locked limits. It
names the patched RTL and its resynthesized netlist, no longer allows ``upd_data[59:58]`` as constant outputs, and
holds the ports, pins, pin order, outline and placement to release 1.2's final database in its ``[frozen]``
table. Its own goals bound the cells added, the nets rerouted and the cells moved. The project's own scripts run
on the version-2 layout as on release 1.2, and the scan-shift test reads the chain lengths that the floorplan
check traces on the final layout.
