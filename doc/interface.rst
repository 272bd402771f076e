Lalibela-CCE interface
======================

Lalibela-CCE takes per-flow events on a 64-bit valid/ready stream from the receive pipeline and sends rate and
window updates on a 64-bit valid/ready stream to the transmit scheduler. An AXI4-Lite slave holds eight
parameter profiles, a tick divider and status counters. This page gives everything that is seen at the ports
and registers. The laws that turn an event into an update are in the specification, section "Laws".

There are two versions of the block. Version 1 is release 1.2. Version 2 adds two rate-bound flags to the update
word, and its ``CONFIG`` register reads 2 as the version. Every other port, field and register, the latency and
the throughput are the same in both.

Ports
-----

All ports are synchronous to ``clk`` except the two resets. The register port is sampled and driven on
``axi_clk``, the divided clock that is made inside the block, so its external delays count from the rising
edges of ``clk`` at which ``axi_phase`` was high in the cycle before.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Description
   * - ``clk``
     - in
     - 1
     - north
     - Core clock, 800 MHz
   * - ``rst_n``
     - in
     - 1
     - north
     - Core reset, active low, asserted asynchronously
   * - ``axi_phase``
     - out
     - 1
     - north
     - High in the core cycle that ends with a rising edge of ``axi_clk``
   * - ``event_valid``
     - in
     - 1
     - west
     - Event word valid
   * - ``event_ready``
     - out
     - 1
     - west
     - Engine accepts an event at this edge
   * - ``event_data``
     - in
     - 64
     - west
     - Event word
   * - ``upd_valid``
     - out
     - 1
     - east
     - Update word valid
   * - ``upd_ready``
     - in
     - 1
     - east
     - Scheduler accepts the update at this edge
   * - ``upd_data``
     - out
     - 64
     - east
     - Update word
   * - ``s_axi_*``
     - 
     - 
     - north
     - AXI4-Lite slave, 12-bit address, 32-bit data, on ``axi_clk``
   * - ``s_axi_aresetn``
     - in
     - 1
     - north
     - Register-port reset, active low, asynchronous input
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan shift enable, also opens every clock gate
   * - ``test_mode``
     - in
     - 1
     - south
     - Test mode, routes both resets straight from their pins
   * - ``scan_in``
     - in
     - 8
     - south, west part
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 8
     - south, east part
     - Scan chain outputs

A transfer takes place at a rising edge of ``clk`` where valid and ready are both high. A valid source holds
its word and valid until the transfer. Both stream ports follow that rule in both directions, so ``upd_valid``
never falls and ``upd_data`` never changes before the scheduler has taken the word. ``event_ready`` and
``upd_valid`` are driven straight from registers, and neither depends on the other side's valid or ready in the
same cycle.

``scan_en`` and ``test_mode`` must be low in functional operation. The scan outputs are driven only when the
layout has stitched the chains, and the RTL ties them low.

Event word
----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``type``
     - 0 ACK, 1 CNP, 2 RTT sample, 3 reserved
   * - 61:59
     - ``profile``
     - Profile index of the flow, 0 to 7
   * - 58:48
     - reserved
     - Ignored
   * - 47:32
     - ``flow_id``
     - Flow ID. Bits 1:0 name the lane, bits 9:2 the entry, and bits 15:10 must be zero
   * - 31:0
     - ``argument``
     - ACK: bytes acknowledged in bits 23:0. RTT sample: the sample in bits 19:0. Other bits and CNP: ignored

An event is malformed when its type is 3, when its lane field is ``LANES`` or more, or when any bit of
``flow_id`` above the entry is set. ``LANES`` is 3, so an ID whose lane field is 3 is malformed, and the 768 valid flow
IDs are those below 1,024 whose two low bits are not both set. A malformed event is accepted, dropped without an
update and counted in ``DROPPED``.

Update word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 63:62
     - ``cause``
     - 0 ACK, 1 CNP, 2 RTT sample, 3 timer
   * - 61
     - ``increase``
     - A rate increase step was applied (ACK byte count or increase timer)
   * - 60
     - ``decay``
     - The EWMA decay was applied (decay timer)
   * - 59
     - ``rate_at_max``
     - Set in version 2 when the rate equals ``rate_max`` of the event's profile fields. Zero in version 1
   * - 58
     - ``rate_at_min``
     - Set in version 2 when the rate equals ``rate_min`` of the event's profile fields. Zero in version 1
   * - 57:48
     - ``flow_id``
     - Bits 9:0 of the flow ID
   * - 47:24
     - ``rate``
     - New rate, after saturation
   * - 23:0
     - ``window``
     - New window, after saturation

Every well-formed event gives exactly one update. A timer event gives an update only when it applies a step,
and its cause is 3.

Rate-bound flags
^^^^^^^^^^^^^^^^

In version 2, ``rate_at_max`` is set when the update's rate (bits 47:24) equals ``rate_max``, and ``rate_at_min``
when it equals ``rate_min``. The bounds are the active profile fields that the event captured when it issued,
which are the same values that its clamp used. A profile committed while the event is in flight therefore changes
neither its rate nor its flags, and the new bounds apply from the first event that issues after the commit. Every
update carries the flags, whatever its cause. A dropped timer event gives no update and so no flags.

Each bit is the equality of the rate with its own bound. When ``rate_min`` equals ``rate_max``, both bits are set
whenever the rate is that value. When ``rate_min`` is above ``rate_max``, the clamp returns one of the two bounds,
so only one bit is set (``rate_at_min`` when the rate before the clamp was below ``rate_min``, ``rate_at_max``
otherwise).

Version 1 drives both bits to zero on every update. A scheduler that may be paired with either version should read the
version field of ``CONFIG`` before it uses the flags, because a zero in version 1 says nothing about the bounds.

Examples under the reset profile (``rate_min`` 4,096, ``rate_max`` 12,800,000):

- A flow at 12,800,000 gets an ACK that applies the increase step. The target saturates at ``rate_max`` and the
  rate stays at 12,800,000, so ``rate_at_max`` is set.
- The increase step takes the mean of rate and target and truncates it, so a rate that climbs back from below by
  increase steps stops one LSB short of ``rate_max`` (12,799,999), and ``rate_at_max`` stays clear.
- A flow at 5,000 with ``alpha`` = 1,023 gets a CNP. The law gives 5,000 - (5,000 x 1,023 >> 11) = 2,503, which
  the clamp raises to 4,096, so ``rate_at_min`` is set.
- With a profile whose ``rate_min`` and ``rate_max`` are both 1,600,000 (50 Gb/s), every update of a flow on it
  has the rate 1,600,000 and both bits set.

Number formats
--------------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Format
     - Unit of one LSB
   * - rate, target rate
     - 24-bit unsigned, U19.5
     - 1/32 Mb/s (400 Gb/s is 12,800,000)
   * - window
     - 24-bit unsigned, U16.8
     - 1/256 packet
   * - EWMA of the marked fraction (``alpha``)
     - 10-bit fraction, U0.10
     - 1/1024
   * - delay decrease factor
     - 10-bit fraction, U0.10
     - 1/1024
   * - byte count and threshold
     - 24-bit unsigned
     - 1 byte
   * - RTT sample and target
     - 20-bit unsigned
     - the receive pipeline's timestamp unit
   * - time, deadlines, periods
     - 20-bit time, 16-bit periods
     - 1 tick (``TICK`` core cycles)

Register map
------------

Addresses are byte addresses. Every register is 32 bits wide and word aligned, and the two low address bits are
ignored. Bits that a table does not list read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4C434345
     - Block identifier
   * - 0x004
     - ``CONFIG``
     - RO
     - 0x00000302, or 0x00000301 in version 1
     - Bits 7:0 version (2, or 1 in version 1), bits 11:8 ``LANES``
   * - 0x008
     - ``TICK``
     - RW
     - 256
     - Bits 15:0, core cycles per tick. 0 stops time
   * - 0x00C
     - ``COMMIT``
     - WO
     - 0
     - Bit p set copies shadow profile p to active profile p. Reads as zero
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - Bit 0 ``ready``, set once every lane has cleared its memories, at the ``clk`` edge at which
       ``event_ready`` rises after ``rst_n``
   * - 0x014
     - ``TIME``
     - RO
     - 0
     - Bits 19:0, the current time in ticks
   * - 0x020
     - ``ACCEPTED``
     - RO, write clears
     - 0
     - Events accepted at the event port, malformed ones included
   * - 0x024
     - ``DROPPED``
     - RO, write clears
     - 0
     - Malformed events dropped
   * - 0x028
     - ``UPDATES``
     - RO, write clears
     - 0
     - Updates sent at the update port
   * - 0x02C
     - ``TIMERS``
     - RO, write clears
     - 0
     - Updates sent with cause 3
   * - 0x100 + 0x20 p + 4 w
     - ``SHADOW[p][w]``
     - RW
     - see below
     - Shadow profile p, word w
   * - 0x200 + 0x20 p + 4 w
     - ``ACTIVE[p][w]``
     - RO
     - see below
     - Active profile p, word w, as the lanes use it

The counters wrap at 2^32. ``TIME`` counts ticks, and a tick is ``TICK`` core cycles. A write to ``TICK``
restarts the cycle count of the current tick.

Profile words
-------------

.. list-table::
   :header-rows: 1

   * - Word
     - Bits
     - Field
     - Reset
   * - 0
     - 23:0, 27:24
     - ``rate_min``, ``alpha_shift``
     - 0x001000, 4
   * - 1
     - 23:0
     - ``rate_max``
     - 0xC35000 (400 Gb/s)
   * - 2
     - 15:0, 31:16
     - ``rate_step``, ``window_step``
     - 0x0A00 (80 Mb/s), 0x0100 (one packet)
   * - 3
     - 23:0
     - ``window_min``
     - 0x000100
   * - 4
     - 23:0
     - ``window_max``
     - 0x100000
   * - 5
     - 23:0, 31:24
     - ``byte_threshold``, ``delay_gain``
     - 0x020000, 0x40
   * - 6
     - 19:0, 29:20
     - ``rtt_target``, ``delay_max``
     - 4000, 0x200
   * - 7
     - 15:0, 31:16
     - ``increase_period``, ``decay_period``
     - 172, 172

All eight profiles reset to these values, in both copies.

Register-port transfers
-----------------------

The slave serves one transfer at a time. While it is idle, ``s_axi_awready``, ``s_axi_wready`` and
``s_axi_arready`` are high, so a request is taken at the first ``axi_clk`` edge at which it is valid. The write
address and the write data may arrive together or apart, and the first one is held until the other comes.
``s_axi_bvalid`` or ``s_axi_rvalid`` is high from the ``axi_clk`` edge at which the request is taken (for a write,
its second half), or, for a read held behind a write, from the edge at which the write's response is taken. It is
held until ``s_axi_bready`` or ``s_axi_rready``, and the ready outputs are low until then and high again from the
edge at which the last response is taken. A write is performed in the ``axi_clk`` cycle in which its
``s_axi_bvalid`` rises, and reaches the core registers at the next core clock edge. A read returns the value that
the register holds just before the ``axi_clk`` edge at which its ``s_axi_rvalid`` rises.

A field changes only where its byte strobe is set. A write to a counter clears it when any strobe bit is set. A
write to a read-only register is ignored and answered with OKAY. An address that the map does not list answers
SLVERR, reads return zero and writes change nothing.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - A read and a complete write are taken at the same edge, to any addresses
     - The write is answered first, and the read returns the value after the write
   * - A read is taken while only the address or only the data of a write is in
     - The read is answered first, and the write when its other half arrives
   * - A shadow profile is written while events use the profile
     - No effect on the lanes until the profile is committed
   * - A profile is committed while events use it
     - The active copy changes at one core clock edge. An event issued before that edge uses every old field, and
       an event issued after it every new field, for its rate-bound flags as for its clamp. An event accepted at
       the event port in or after the cycle in which ``s_axi_bvalid`` of the commit rises uses the new fields, and
       an event whose update was presented before ``s_axi_awvalid`` of the commit rose uses the old ones
   * - ``COMMIT`` with several bits set
     - Every named profile is copied at the same edge
   * - A counter is cleared in a cycle in which it also counts
     - The counter reads zero afterwards, so one count is lost. It is a count at a ``clk`` edge within one
       edge of the one at which the clear's ``s_axi_bvalid`` rises, and which of them is free
   * - An event and a timer event of one flow in one lane
     - They are applied one after the other in the lane's issue order, each to the result of the other. Which goes
       first is free. A timer event whose deadlines are no longer due, or whose profile index differs from the
       flow's stored index, is dropped with no update and no change of state
   * - Events of one flow
     - Updates leave in event order, each computed on the result of the one before
   * - Events of flows in different lanes
     - Their updates may leave in either order
   * - An address that the map does not list
     - SLVERR, read data zero, no write

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it resets
     - First answer after release
   * - ``rst_n``
     - 2 core cycles (2.5 ns)
     - The whole block: the core domain, the clock divider (``axi_clk`` stops) and the register port. Profiles,
       ``TICK``, counters and time return to their reset values and the memories are cleared again
     - Register port: accepts a transfer from the 9th ``clk`` rising edge after ``rst_n`` rises at the latest.
       Event port: ``event_ready`` rises at one of the 514th to 530th ``clk`` rising edges after ``rst_n`` rises,
       once every lane has cleared its 256 entries
   * - ``s_axi_aresetn``
     - 3 ``axi_clk`` cycles (6 core cycles, 7.5 ns)
     - The register port alone. Profiles, ``TICK``, counters and the lanes keep their state and keep running
     - Accepts a transfer from the 4th ``axi_clk`` rising edge after ``s_axi_aresetn`` rises at the latest

Edges after a reset are counted from the first rising edge after the pin rises, which is the 1st. While
``rst_n`` is low, ``event_ready``, ``upd_valid``, ``axi_phase`` and every ready and valid output of the
register port are low, and they fall as soon as ``rst_n`` falls. While the register port is in reset its ready
and valid outputs are low. Because ``s_axi_aresetn`` is synchronized on both edges, its ready and valid outputs
fall at the second or third ``axi_clk`` rising edge after the pin falls, not at once. As AXI requires, the master
holds its valid outputs low while ``s_axi_aresetn`` is low, and it ignores the slave's outputs then, so no
transfer takes place in between. ``s_axi_aresetn`` is synchronized to ``axi_clk`` on both edges of the pulse, so the
port's state and its strobes into the core enter reset at the second or third ``axi_clk`` rising edge after the
pin falls, and a write whose ``s_axi_bvalid`` had risen before then is kept. A transfer in progress when a reset takes the port is abandoned and gets no
response. The NIC must reset its register master whenever it asserts either reset. A write counts as performed
exactly when its ``s_axi_bvalid`` was high for at least one cycle, whether or not the master saw it.
