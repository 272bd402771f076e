Design review
=============

The plan was reviewed before any design work by reviewers who had no part in it and read only the requirements
and the plan. Each worked concrete cases through it and reported only faults that they could show with a failing
case. A second reading of the plan against the requirements then added five more cases. Every case that held is
listed below with its fix and the test or run that covers it. The bench runs are named by their ``+test`` value.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 30 24 20

   * - Fault
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A flow's profile is not known at issue
     - high
     - An RTT sample for flow 37 on profile 5 needs profile 5's target and gain at edge 2, but the index was
       stored only in the SRAM words read at edge 3, and nothing ever set it, so every flow ran on profile 0
     - Every event carries a 3-bit profile index. The profile select and the delay factor are formed between
       edges 1 and 2, and each write-back stores the index in both words for the scanner
     - ``laws`` (all eight profiles, back-to-back events of one flow that change profile), placed timing of E1
       at SS
   * - One busy lane stops the timers of every lane
     - high
     - With lane 0 fed at 744 events per 1,000 cycles the shared FIFO stays full, and scanners gated on an empty
       FIFO leave 768 flows without increase or decay. A deadline more than half the range overdue reads as future
     - Each scanner is gated on its own lane only (its input queue and the per-lane count of waiting FIFO
       entries). Time is a 20-bit tick count with a programmable tick and a wrap-safe compare, and the
       specification states the lateness bound
     - ``timers_lane``, ``timers_spread``, ``wrap`` (deadline near the wrap)
   * - ``rst_n`` freezes the register port instead of resetting it
     - high
     - ``rst_n`` stops ``axi_clk``, so a synchronous reset of the slave never acts while it is held, and a
       handshake completes at the first edge after release. A frozen write strobe wrote a profile, and a registered
       ``event_ready`` accepted an event at the edge that reset the FIFO
     - Every ready and valid output of both ports and every strobe into the core is gated by its domain's
       synchronizer output. ``rst_n`` aborts register-port transfers. The interface page gives each reset's
       minimum length and first answer
     - ``reset_core`` (both resets together too), ``reset_port``, the four-state Icarus run
   * - A profile rewritten during traffic is seen half-written
     - medium
     - Moving profile 2's rate bounds from [1,000, 10,000] to [20,000, 100,000], minimum first, leaves the
       minimum above the maximum for several cycles
     - Shadow and active copies with a per-profile commit that copies in one core cycle. An event uses the active
       fields it captured at issue
     - ``commit``
   * - Lane steering fails at two and three lanes
     - medium
     - At three lanes flow 3's lane field names a lane that does not exist, so the event waits forever or is lost
     - The lane field is ``flow_id[1:0]`` (``flow_id[0]`` at two lanes), and a lane field of ``LANES`` or more is
       malformed. The floorplan is redrawn if ``LANES`` falls below 4
     - ``laws`` (malformed IDs at the chosen ``LANES``), lint and elaboration at 2, 3 and 4 lanes
   * - Nothing stops a lane when ``upd_ready`` is low
     - medium
     - With ``upd_ready`` low for ten cycles in the single-flow workload, results reach the output queue every two
       cycles and one is lost once it is full
     - A lane issues only with an output credit, four per lane, one for each output queue entry
     - ``stalls``, the single-flow figure of ``workload``
   * - Port budgets ignore clock insertion delay
     - medium
     - With delays from the ideal edge, a 0 ps minimum on ``event_data`` meets a capture clock up to 368 ps late,
       which needs about ten delay cells on each of 131 inputs
     - Port delays count from the mean clock arrival at the port registers, every port is registered at its pin,
       and ``axi_clk``'s insertion stays within about 50 ps of ``core_clk``'s
     - Sign-off timing in both modes, the project's insertion and skew script
   * - Scanners run during the memory clear and fire on cleared words
     - medium
     - During the 512-cycle clear scanners read uncleared words, and after it every deadline is zero and past, so
       all 1,024 flows fire with no event ever seen
     - Scanners stay off until the clear ends and skip words whose armed bit is clear. The first event sets it
     - ``reset_core``, the four-state Icarus run

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 18 8 30 24 20

   * - Case
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - A dropped timer event keeps its output credit
     - high
     - A scan read races a CNP that moves the deadline, and the timer event becomes a no-op. The credit taken at
       issue was returned only when the merge sent a result, so after four such races the lane never issues again
     - A dropped timer event returns its credit at edge 6. The lane asserts that credits, events in flight and
       queue entries add up to four
     - ``races``, the credit assertion in every run
   * - A busy lane starves its own timers without limit
     - high
     - One flow at 744 events per 1,000 cycles keeps its lane's queue full, so every read slot is used and the
       other 255 flows of that lane get no scan read at all. No bound could be stated
     - Scans use read slots whose event forwards its timer word, and after ``SCAN_WAIT`` read slots without a scan
       the scanner takes one. A pending timer event also goes first after ``SCAN_WAIT`` slots. The bound is derived
       in the specification, section "Timers"
     - ``timers_lane``
   * - A stale scan applies the old profile and writes it back
     - medium
     - An ACK moves flow F from profile 2 to 5 while the scanner holds F's old word with index 2. The increase is
       still due, so the timer event applies profile 2 and stores index 2 again
     - The lane compares the timer event's index with the index in the forwarded or read word and drops the timer
       event on a mismatch, keeping the words. A later scan retries
     - ``races``
   * - A register-port reset can cut a commit in half
     - medium
     - ``s_axi_aresetn`` asserted close to a core edge drops the gated commit strobe inside the setup window of the
       active copy's gate, so some bits load and others do not
     - The register port's synchronizer takes ``s_axi_aresetn`` as data, so both edges of that reset are
       synchronized to ``axi_clk``. Only ``rst_n`` asserts at once
     - ``reset_port``, the crossings check
   * - Merge priority can hold an event update behind a timer update
     - medium
     - Lane 0's queue holds a timer update ahead of a CNP's update while lanes 1 to 3 stay backlogged with event
       updates, so a merge that prefers event updates never serves lane 0
     - The merge is round-robin over lanes with a queued update, whatever its cause
     - ``races``

Review of the two-lane plan
---------------------------

The first synthesis put ``LANES`` at 2, and the redrawn plan was reviewed again by a reviewer who read only the
requirements and the plan. The faults below held. The plan went to three lanes, which removes the first one at
its cause.

.. list-table::
   :header-rows: 1
   :widths: 18 8 30 24 20

   * - Fault
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - Two lanes cannot carry the load
     - high
     - At one event per cycle every read slot of both lanes is taken, and with random flows a stalled FIFO head
       blocks the other lane. A cycle model gave about 835 events per 1,000 cycles with time stopped, 763 with it
       running, and back-pressure at the NIC's peak of 744
     - ``LANES`` is 3, so each lane keeps a third of its read slots at one event per cycle
     - ``workload`` (spread and random-flow figures with time running), ``timers_spread``
   * - ``axi_phase`` has no budget
     - medium
     - Taken with 1,250 ps outside, the phase output has about -90 ps
     - None needed. The specification's limits give ``axi_phase`` 500 ps outside, so the block has 710 ps
     - Sign-off port budgets
   * - ``upd_ready`` cannot be registered at its pin
     - medium
     - A word taken at edge k is offered again at k+1 if the output register sees ``upd_ready`` a cycle late
     - The specification now says that ``upd_ready`` and ``event_valid`` drive the enables of their port registers
       directly, which sit at the pins
     - ``stalls`` (no duplicate or lost update), sign-off port budgets
   * - A commit under back-pressure uses old fields
     - medium
     - An event held in the issue register while ``upd_ready`` is low would issue after a commit with the old fields
     - The event waits in its input queue and enters the issue register only when it issues, so its fields are
       captured at issue. The pipeline table now says so
     - ``commit``
   * - Two-lane floorplan is too dense in the middle
     - medium
     - About 5,800 um2 of cells fall in 7,760 um2 between the lanes, about 75%, while the ends stay at 10%
     - The three-lane core of about 230 x 115 um has a 30 um register band and a 16 um gap east of each timer macro
     - Placement run (utilization, congestion map)
   * - Register-port delays count from ``axi_clk``
     - medium
     - A master on ``clk`` sees the port's registers up to 50 ps later than the core's
     - None. The limits time the register port against ``axi_clk``, its own clock at the boundary, and the tree keeps
       ``axi_clk`` within 50 ps of ``core_clk``
     - The project's insertion and skew script, sign-off port budgets
   * - ``s_axi_rvalid`` stays high during a port reset
     - low
     - The synchronized reset reaches the port two ``axi_clk`` edges after the pin falls
     - None. Gating the valid outputs by the pin makes a path from an asynchronous input straight to an output,
       which the 500 ps input and 1,250 ps output budgets cannot hold, and the synchronized assertion is what keeps
       a commit whole. The interface page states that the outputs fall two or three ``axi_clk`` edges late, that
       the master ignores them while it is in reset, and that the pin stays low for at least 3 ``axi_clk``
       cycles, so that the port is in reset before the master leaves it even when the fall misses the first
       synchronizer stage's setup window
     - ``reset_port``
   * - ``TICK`` = 0 and a period of zero
     - low
     - A period of zero is always due, and a deadline due when time stops may wait for an idle slot
     - The specification now states both behaviours, and the lateness bound holds while time runs
     - ``tick_zero``

Checked and found sound by the first review: the read and write slot schedule and the single forwarding source,
the latency of 7 or 8 cycles, the ``axi_clk`` waveform and ``axi_phase``, timed paths between the two clocks, scan
shift through the divider's gate, the outline against the macros and lane columns, pin density on each edge, the
loop inside its own pipeline, the 350 ps tree over the die, IR drop with the stated macro powers, the Vt shares
given the loop's slack, and eight scan chains of about 1,200 flip-flops at 100 MHz.

Version 2
---------

Version 2 adds rate-bound flags to the update word as a functional ECO on release 1.2. Its plan was reviewed in
the same way, against the requirements, the plan and release 1.2 as built. The flags were worked through for
back-to-back events of one flow, flows spread over the lanes, a full output queue with the skid register in use, a
profile committed while an event is in flight, a flow's first event, CNPs, RTT samples above and below the
target, timer steps, dropped timer events, ``rate_min`` above ``rate_max`` and a reset of each domain, and gave
the right bits in every case. The faults that held are in how the ECO meets the project's own checks.

.. list-table::
   :header-rows: 1
   :widths: 18 8 30 24 20

   * - Fault
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - The scan-shift test reads release 1.2's chain lengths
     - medium
     - The lengths were read from the global-placement log, which the ECO does not run again. A chain that gains k
       flops delivers each bit k shift cycles later and through k more inverting outputs, so the test fails on
       random data
     - The scan-shift test reads the chain lengths that the floorplan check traces on the final layout
     - ``scan-shift`` and ``scan-shift-bad`` on the version-2 layout, and ``scan-shift-release-lengths``, which
       shifts version 2's netlist with release 1.2's lengths and must fail
   * - The new flops unbalance the scan chains
     - medium
     - The chains are bands by x, and the lanes' output-queue entries are placed beside the merge, so all 28 new
       flops fall in the east band (chain 7). That chain gains 28 flops and the others none, while the floorplan
       check allows the chains to differ by one
     - ``eco/version2_scan.tcl`` hands boundary flops westward from chain to chain with short restitches until
       the chains are within one flop, and shift-mode hold is repaired on the new hops. The check stays as it is
     - ``check-floorplan-final`` on the version-2 layout, shift-mode hold in version 2's sign-off
   * - The tie cells of ``upd_data[59:58]`` break the frozen placement
     - low
     - Synthesis of version 1 drives each constant output bit from its own ``TIELOx1``. The new output flops take
       their place, so ``frozen`` reads the two tie cells as removed. The two read-data registers of the
       ``CONFIG`` version bits are rewired, which leaves their old input cones unused, and fill is taken out
       where the new cells go
     - The ``[frozen]`` table of ``signoff/lalibela_cce_v2.toml`` lists the two tie cells, the cells of the two
       rewired register cones and the fill under ``except``, with the reason
     - Sign-off ``frozen`` on the version-2 configuration
   * - The cell estimate is below its own floor
     - low
     - Six 24-bit equality compares need at least 30 cells each, so with 28 flops and about 60 gates of muxing
       the change needs at least 268 cells before hold buffers, and a bound of about 250 cells added fails
     - The bound on cells added is the patch's new logic, counted in the resynthesized netlist, plus a stated
       allowance for hold buffers
     - Sign-off ``goals`` (``cells_added``) on the version-2 configuration

Runs 020 and 021 (``runs/020_version2.rst``, ``runs/021_version2_taps.rst``) took these to version 2's
sign-off:

- Fault 9: ``scan-shift`` on run 021's layout (and on run 020's) shifts every chain at the lengths traced on
  version 2's database, and ``scan-shift-release-lengths``, the same test with release 1.2's lengths, is refused
  with 2,045 mismatches.
- Fault 10: the ECO script balanced the chains at 1,116 and 1,117 flops (96 flops handed in run 021), and
  ``check-floorplan-final`` passed on both layouts; the shift mode's worst hold is +10.0 ps at FF at
  sign-off.
- Fault 11: ``frozen`` failed on run 020's layout, not on the tie cells, which the ``except`` list names, but on
  seven released inverters that the timing ECO resized for slew and legalization moved; the fill entry matched no
  change, since the check does not count fill. On run 021's layout, where the compares read new tap inverters
  at the result registers, ``frozen`` passed (6 of 6, 0 cells moved, 1,286 nets rerouted).
- Fault 12: the fix is not enough. Run 020 added 376 cells against 330; the bound restated before run 021 as
  378 (the patch's 285, 48 tap inverters, 45 for buffers) was missed again with 395: the timing ECO, run again
  on release 1.2's recovered database, buffered ten released fanout nets that the patch does not touch (20
  buffers) and two scan-enable nets that new flops joined (4). ``goals`` fails on ``cells_added``.

Run 023 (``runs/023_version2_proved_patch.rst``), with the timer scanner's mend in the patch, passed version 2's
sign-off (SIGNOFF PASS, 29 passed): ``scan-shift`` shifts every chain at the lengths traced on its database and
``scan-shift-release-lengths`` is refused (fault 9); the chains stand at 1,117 and 1,118 flops, 85 handed, and
``check-floorplan-final`` passed (fault 10); ``frozen`` passed, 6 of 6, 0 cells moved, every ``except`` entry
matched (fault 11); ``cells_added`` read 522 against the bound of 541 stated before the timing ECO (the patch's
423, 58 tap inverters, 60 for buffers), with 34 hold and 7 slew buffers added (fault 12).

The plan also placed ``CONFIG`` in the register port's read mux. It is formed in the profile block's read mux,
as the specification's section "Units" says.
