# Lalibela-CCE

Lalibela-CCE is the congestion-control update engine of a 400 Gb/s RDMA NIC. It keeps an ECN law (DCQCN style)
and a delay law for each of 768 flows, takes ACK, CNP and RTT-sample events on a 64-bit valid/ready stream, and
sends rate and window updates to the transmit scheduler. It is one flat ASAP7 macro at 800 MHz with three update
lanes, six SRAM macros and an AXI4-Lite register port on a divided 400 MHz clock.

![Routed layout before fill, run 018 (release 1.2; run 019 routed the same): state and timer macros brown, flops green, logic blue-grey, clock gates red](doc/images/routed.png)

**Status: signed off, release 1.2.** Two clean builds of commit 7ddfd5f, in two checkout folders with empty build
folders (runs 018 and 019), each ran `make signoff` to GDS and gave SIGNOFF PASS: 28 checks passed, none open, with
`frozen`, `antenna`, `rebuilt`, `levels`, `faults` and `record` not applicable. Every own script passed in both, the flat timing of two instances among them. The two builds
wrote byte-identical databases at every stage (their GDS and SPEF differ only in time stamps). `signoff run --release` on run 018's layout gave SIGNOFF PASS, 29
passed (`lock` and `record` compared). The SRAMs have typical views only, so every timing, power and IR figure that touches them is an estimate. Version 2, the rate-bound flags and the timer scanner's mend as a functional ECO on release 1.2, gave SIGNOFF PASS in run 023 ("Version 2" below).

## Release 1.2

Version 1.2 is the flow of commit 7ddfd5f. It answers a rebuild of release 1.1 that failed: a fresh checkout of
commit 8154f0b (release 1.1's flow) with an empty build folder, built by `make signoff THREADS=8` on another machine
of the same kind, gave run 011's figures up to the tree stage and then routed differently: setup -61.3 ps (TNS
-1,569.0) and hold -0.8 ps at FF after routing, against -51.1 ps and +1.7 ps, and after the ECO setup +8.0 ps and
hold -0.8 ps at FF. Its sign-off gave SIGNOFF FAIL (27 passed, failed `slack` and `electrical`): `hold/func/FF`
-0.8 ps on 2 of 18,464 endpoints (`u_profiles.g_profile[2].g_word[1].shadow[12]_reg/QN` to
`g_lane[0].u_lane.profile_table[1484]_reg/D`), `recover-shift` failed on the same miss, and 22 pins stood over the
0.32 ns slew limit at SS (worst `place12558/A`, 0.3285 ns); `core_clk` read 329.0 ps of insertion and 74.4 ps of
skew at SS (release 1.1: 314.3 and 66.7). Release 1.1 was signed off only on the one build that made it (run 013):
the margins that it kept (hold 1.7 ps, slew 2.6%, skew 13 ps) were smaller than the spread between two builds. The
probes of run 016 did not find why that route differed (below, "Building and testing").

Release 1.2 closes with margins that cover that spread:

- The ECO stage adds cells on the routed database. After its threshold-voltage swaps it repairs shift-mode hold,
  function-mode hold and slew with new and resized cells, legalizes them with the routed cells locked, and routes
  the changed nets (incremental global route, their old wires removed, detailed route; a route that stops on
  DRT-1231 runs again with that net's wire removed). Its targets on the flow's extraction are hold of at least 5 ps
  at FF and TT in both modes, setup of at least 5 ps at SS, and data slew 3% under the Liberty's limit at SS; its
  repairs run on estimates with 10 ps of hold and 6% of slew. Run 018: 78 shift-mode hold buffers, 502 swaps, 11
  slew buffers, one resized cell and two function-mode hold buffers, 91 cells in all; hold +9.8 ps at FF, +16.0 ps
  at TT, setup +5.0 ps, worst slew 6.3% under its limit; 34 minutes with one DRT-1231 retry.
- The route stage repairs the function mode a second time, after the shift-mode repair and before detailed
  routing (run 014's change, written again on main), and prints `core_clk`'s insertion and skew on the global
  routes.
- The tree pads its early leaves: a leaf buffer whose flops are clocked more than three quarters of a chain buffer
  ahead of all flops' mean takes chain buffers at its input (71 in run 018). The skew at the tree stage fell from
  66.6 to 51.4 ps at SS with the insertion unchanged; after routing, `core_clk` reads 330.5 ps and 61.7 ps at SS,
  within the 335 ps and 72 ps that leave one build-to-build spread (14.7 and 7.7 ps) under the limits.
- `make signoff` also times two instances of the delivered netlist flat (`make flat-timing`); hold inside the block
  reads the same there as alone (+9.8 ps at FF in both instances and both modes), so the block's hold target
  stays at 5 ps.

| Step | Verdict |
|---|---|
| `make signoff SIGNOFF_FLAGS=--record THREADS=8`, run 018 (a clone of its own, empty build folder) | SIGNOFF PASS, 28 passed |
| `make signoff SIGNOFF_FLAGS=--record THREADS=8`, run 019 (another clone, empty build folder) | SIGNOFF PASS, 28 passed; every database byte-identical to run 018's, GDS and SPEF apart from their time stamps |
| `signoff run signoff/lalibela_cce.toml --release -j 8`, run 018's layout | SIGNOFF PASS, 29 passed (`lock` compared the locked limits, `record` compared with run 018's recorded figures) |
| Own scripts in both runs: `check-floorplan-final`, `clock-report` (SS, FF), `vt-report`, `recover-shift`, `scan-shift`, `check-views`, `flat-timing`, `xcheck` | all PASS |
| Bad cases in both runs: `clock-report-bad`, `vt-report-bad`, `recover-shift-bad`, `scan-shift-bad`, `check-views-bad`, `flat-timing-bad` | each refused as expected |
| `power-report`, `power-report-bad` (run 018) | workload power and loop slack before and after recovery; the partial activity refused as expected |

The hand-off views are in `build/views/` and listed in `doc/integration.rst`. Release 1.1 (run 013, the flow of
commit 93702a5) added leakage recovery by slack to release 1.0 (run 011, commit 069b53f); its record is
`runs/013_release.rst`.

## Version 2

Version 2 adds two rate-bound flags to the update word, `rate_at_max` (bit 59) and `rate_at_min` (bit 58), and
reads 2 in `CONFIG`'s version field (`doc/interface.rst`, "Rate-bound flags"); every other port, field and
register, the latency and the throughput stay as in release 1.2. It also mends two faults of release 1.2's timer
scanner, which release 1.2 keeps. In release 1.2 a pending timer event counts every read slot toward its wait, so
a lane short of output credits gives every returning credit to a due timer event while due words remain, and its
waiting events get no update for as long as that lasts (with every flow due and the scheduler taking one update
in 12 cycles, 556 timer updates and no event update per lane in 20,000 cycles); and with `TICK` = 0 a due timer
event still takes about one read slot in eleven from a waiting event. In version 2 the wait counts only read
slots that begin with an output credit and is cleared while time stands still, so a lane whose input queue holds
events sends at least 8 event updates between two timer updates (`doc/specification.rst`, "Timers"). The
figures are version 2's bench runs `backpressure` and `tick_stopped` on both scanners (`runs/022_version2_timer_mend.rst`). It is made as a functional ECO on release 1.2's
final database, since the NIC top integrates that release: `rtl/`, the flow, the constraints and `make signoff`'s
release build stay as they are, and the change is a patch (`eco/version2.patch`) that make applies to a copy in
`build/v2/src`. `eco/netlist_patch.py` compares the copy's resynthesized netlist with release 1.2's by simulation
and lists the new logic, and `eco/patch_proof.py` proves the patched netlist equal to the resynthesized one with
ABC's `cec` before anything is placed (a failed proof's counterexample is simulated and the patch made again;
`make patch-proof-bad` shows a one-round patch refused), `eco/version2.tcl` and `eco/version2_scan.tcl` apply it on `build/flow/final.odb`
(placement with every routed cell locked, the clock at the nearest leaf of each new flop's own gate, the chains
balanced again), and the release's timing ECO, recovery, finish and views follow in `build/v2/flow`. Its sign-off
configuration is `signoff/lalibela_cce_v2.toml`: the same locked limits, the patched RTL, a `[frozen]` table
against release 1.2's final database and goals of its own. Release 1.2 stays the signed-off version 1.

![Version 2's final layout, run 023: the patch's cells and tap inverters (named version2_*) orange, drawn 2 um larger than they are; macros brown, flops green, logic blue-grey](doc/images/version2_routed.png)

The picture is `make version2-image` (`scripts/layout_image.tcl` and `scripts/layout_image.py`), copied from
`build/v2/flow/final.png` into `doc/images/`.

**Status: version 2 gave SIGNOFF PASS** in run 023 (flow of commit 8ea0382, sign-off configuration of commit
cf68887, `runs/023_version2_proved_patch.rst`): `signoff run signoff/lalibela_cce_v2.toml -j 8 --record`, 29
passed, with `antenna`, `rebuilt`, `levels`, `faults` and `record` not applicable. `signoff run --release` on the same layout gave SIGNOFF PASS, 30 passed (`record` compared 23 of 23 figures), and `make signoff THREADS=8` on the same build ran both versions' sign-off and own scripts as one command: SIGNOFF PASS on both configurations, every own script passed and every bad case was refused. Release 1.2
stays the signed-off version 1, and release 1.2 keeps the timer scanner's two faults.

On release 1.2's final database (run 022's rebuild, run 018's MD5 sum), run 023's functional ECO added the proved
patch's 423 cells (392 logic cells, 31 scan flops) and 58 tap inverters, removed 74 cells and balanced the chains
at 1,117 and 1,118 flops; its route was clean at the first attempt. The timing ECO added 34 shift-mode hold
buffers and 7 slew buffers (522 cells added, against the bound of 541 stated before it ran), and the loop session
after recovery brought the loop's carry-save-to-result half from +16.7 to +20.4 ps with one swap. The sign-off
command read setup +5.8 ps at SS, hold +10.0 ps at FF and +17.3 ps at TT, worst data slew 0.3091 ns at SS, clock
pin slew 38.6 ps at TT, 0 DRC violations, IR drop 1.74%, 45.70 mW on the workload, 8,942 of 8,942 registers'
next states equal to the resynthesized netlist, no released cell moved (`frozen`, 6 of 6), 2,127 nets rerouted
(at most 2,228), and mutants 96.7% and 100%.

| Step | Verdict |
|---|---|
| Version 2's bench on the patch before the timer mend (commit dedeb89) and after it, runs `timers_lane,backpressure` and `tick_zero,tick_stopped` (run 022) | before: BENCH FAIL (0 event and 556 timer updates per lane; 9,091 events and 909 timer updates with `TICK` 0); after: BENCH PASS (493 to 495 event and 61 or 62 timer updates per lane; 10,000 events, no timer update) |
| `races,forced_timer` on the mended patch and on a copy whose wait count runs past `SCAN_WAIT` (run 022) | PASS on the patch; the copy BENCH FAIL (the timer update did not go ahead of the event from the FIFO) |
| Patch and its proof (run 023) | round 1 refused at the wait counts; proved in round 4, 392 logic cells and 31 flops; `patch-proof-bad` refused |
| Functional ECO and its route (run 023, 14 threads) | 481 cells added, 74 removed, 1,147 nets to route; one route, 0 DRC markers; before repair setup -44.6 ps (SS), hold -34.8 ps (FF) |
| Timing ECO, recovery with the loop session, finish, views (run 023) | setup +5.8 ps (SS), hold +10.0 ps (FF); 34 hold and 7 slew buffers, 522 cells added in all; loop +9.4 and +20.4 ps; 66,530 cells |
| `signoff run signoff/lalibela_cce_v2.toml -j 8 --record` on run 023's layout | SIGNOFF PASS, 29 passed; figures written to `runs/signoff.csv` |
| `signoff run signoff/lalibela_cce_v2.toml -j 8 --release` on run 023's layout | SIGNOFF PASS, 30 passed, `record` compared 23 of 23 figures |
| Release 1.2 rebuilt from an empty build folder (run 022, `make views THREADS=8`, AMD EPYC) | every stage as run 018, `final.odb` MD5 968e0b13e4c8a90c94b76845425679ef, 2 hours 35 minutes to the views |
| Release 1.2's sign-off on run 022's rebuild (`signoff run signoff/lalibela_cce.toml -j 4`, during run 023) | SIGNOFF PASS, 29 passed, `record` compared 23 of 23 figures |
| Own scripts on run 023's layout (version 2's make variables, four threads) | `check-floorplan-final`, `clock-report` (`core_clk` 332.5 and 62.6 ps at SS), `vt-report` (SLVT 9.0%, RVT 70.1%, LVT 20.8%), `recover-shift`, `scan-shift`, `check-views`, `flat-timing`, `xcheck` and `power-report` (loop floor met, +9.4 and +20.4 ps) pass; every bad case, `scan-shift-release-lengths` (2,090 mismatches) and `patch-proof-bad` refused |
| CI suite (`.ci/run`) on a clean clone of commit 38b7765, with an empty HOME | passed in 10 minutes 17 seconds |
| `make signoff THREADS=8` on run 023's build (every stage up to date, both versions) | SIGNOFF PASS on both configurations (29 and 30 passed); every own script passes on both layouts and every bad case is refused; 2 hours 6 minutes |

## Targets and results

Every figure below comes from run 018, the release run: `make signoff SIGNOFF_FLAGS=--record THREADS=8` on a
clean clone with an empty build folder, the flow of commit 7ddfd5f (excerpts in `runs/018_signoff.txt`, figures in
`runs/signoff.csv`), and `make power-report` on the same layout. Run 019, the second clean build, wrote the same
databases and the same figures. Sign-off figures are from the `signoff` command's checks named; the others
are the project's own make targets.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Spread throughput | at least 1,000 events per 1,000 cycles | 1,000 | sign-off `bench` |
| Single-flow throughput | at least 500 events per 1,000 cycles | 500 | sign-off `bench` |
| Latency, accept to present | at most 10 cycles | 8 | sign-off `bench` |
| Timer lateness | 9,248 cycles (specification, "Timers") | within bound in every run | bench `timers_spread`, `timers_lane` |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | sign-off `mutants` |
| Line and branch coverage | 90% each | 100%, 100% | sign-off `coverage` |
| Setup at SS, 5% OCV, 40 ps uncertainty | 0 ps (the ECO's target 5 ps) | +5.0 ps (-38.5 ps before the ECO's 502 swaps) | sign-off `slack` |
| Hold at SS, TT and FF, both modes | 0 ps (the ECO's target 5 ps at FF and TT) | +9.8 ps at FF, +17.3 ps at TT, +30.0 ps at SS | sign-off `slack` |
| Clock insertion, skew, `core_clk` | 350 ps, 80 ps (335 ps and 72 ps leave one build-to-build spread) | 330.5 ps and 61.7 ps at SS, 231.5 ps and 58.5 ps at FF | `make clock-report` |
| Clock insertion, skew, `axi_clk` | 420 ps, 80 ps | 307.6 ps and 21.6 ps at SS, 201.7 ps and 15.9 ps at FF | `make clock-report` |
| Clock pin slew | 60 ps at TT | 38.6 ps | sign-off `clocks` |
| Port skew | 62.5 ps `core_clk`, 125 ps `axi_clk` | 15.8 ps, 15.5 ps at SS | sign-off `clocks` |
| Data slew and capacitance | Liberty's 0.32 ns and 23.04 fF (slew 3% under at SS, the ECO's target) | 0.3094 ns (3.3% under) at SS, 10.79 fF | sign-off `electrical` |
| Static IR drop | 3% per rail | VDD 1.75%, VSS 0.96% | sign-off `ir` |
| Power, workload at TT | (reported) | 45.7 mW, SRAMs from typical views and stated estimates | sign-off `power` |
| Leakage recovery | recover leakage after closure, setup and hold still met | standard-cell leakage 0.238 to 0.225 mW (-5.5%), block 1.012 to 0.999 mW, total 25.53 to 25.49 mW at TT, workload; loop setup +9.2 ps at SS before and after | `make power-report` |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 9.1%, RVT 70.0%, LVT 21.0% of 66,076 cells | `make vt-report` |
| Utilization | 54% at floorplan | 54.1% at floorplan, 62.6% placed at the end | `make check-floorplan-final` |
| Outline, die area goal | 26,850 to 26,900 um2 | 231.926 x 115.963 um, 26,895 um2 | sign-off `goals` |
| Placed cells | about 50,000 | 66,076 (sign-off count; 55,936 synthesized) | sign-off `size` |
| Routing | no overflow, no DRC | 0 overflow, 0 router markers; `routing`, `lvs` and `drc` pass | route stage, sign-off |
| Scan | eight chains, each shifts | 8 chains of 1,113 or 1,114 flops, all shift | `make scan-shift` |

The throughput figures are measured with time stopped, as the specification allows, and the bench also measures
the spread load with time running (1,000) and with random flows (881, informational). Timing and power paths
that touch the SRAMs rest on their typical views only, which the sign-off run names as estimates. The two power
figures differ by the SRAMs' stated estimates: the sign-off adds each macro's `power.macro_mw` from the locked
limits (4.0 mW for a 256x128, 2.5 mW for a 256x64, 19.5 mW for the six) to its Liberty power (`signoff help
layout`, power), and its 33.43 mW on the SRAMs is their Liberty power of 13.93 mW (internal 12.98, switching 0.19,
leakage 0.77 mW, from the sign-off's `power/instances.tsv`) plus 19.50 mW. `make power-report` reads the same
Liberty views only, 13.7 mW (internal 13.0, leakage 0.773 mW). The estimates account for 19.5 of the 19.7 mW
between the two SRAM figures; the rest is the 0.19 mW of switching that the sign-off puts on the SRAMs. Of the
totals' difference (45.65 against 25.49 mW, run 018), 0.46 mW more is the combinational group (4.15 against
3.69 mW), whose cause was not analysed; the clock groups agree (5.94 mW each) and the sequential within 1% (2.12
and 2.11 mW). The kit's DRC deck ran on 58 of the die's 288 windows, as the sign-off command samples them.

The block is one flat partition: no sub-block is hardened, so the sign-off's `levels` check reads "not
applicable" and every path is timed flat in the sign-off run. The NIC carries two instances of the block and
times them flat; `make flat-timing` does that with the delivered files (two instances under a generated top, one
clock port through a `BUFx16f_ASAP7_75t_SL`, each instance's SPEF read by path, the delivered constraints carried
to the top) and compares each instance with the block alone on the same files. On run 018 hold inside each instance reads the
same flat as alone in every mode and corner (+9.8 ps at FF, +17.3 ps at TT, +30.1 ps at SS), and setup at SS reads
+4.6 ps flat against +5.0 ps alone (`doc/integration.rst`, "Flat timing").

## RTL freeze

The RTL is frozen at commit 9cdda04. The synthesized standard-cell area at freeze is 7,141 um2, and with the six
macros (6,320 um2) at 54% utilization it gives a core of 223.236 x 111.51 um and a die of 231.926 x 115.963 um,
2:1. The floorplan script sets that die and core explicitly, and the locked limits hold the die area as a goal
(26,850 to 26,900 um2). No file under `rtl/` changed after the freeze.

## Open items

Nothing is pending in `signoff/pending`. These weaknesses and unfinished parts remain:

- The cause of the route that differed between release 1.1's two builds is not found (run 016). On this machine
  the flow repeats byte for byte; across machines it may not, and release 1.2's margins are sized from the one
  spread seen (hold 2.5 ps at FF, setup 10 ps after routing, the latest clock sink 15 ps). A larger spread on
  another machine would eat into them: hold at FF is +9.8 ps and setup +5.0 ps at SS in run 018.
- Setup still closes through the ECO's swaps (502, from -38.5 ps to +5.0 ps in run 018), and its margin at SS is
  the ECO's target, 5 ps. The global-route estimate reads about 40 ps short of the extraction on the worst paths;
  run 009 found the per-layer resistance and capacitance in agreement and the gap in single sink delays of long
  buffer nets.
- The global-route estimate of the clock is unstable on long branch nets: after the shift repair it read
  `core_clk` at 366.2 ps of insertion and 78.3 ps of skew at SS where the extraction read 330.6 ps and 61.8 ps
  (run 017), because the global router took another path for one branch net of lane 1's issue gate. The route
  stage's second function-mode repair acts on that estimate (setup -109.2 ps before it, -34.3 ps in run 011).
- The tree's top nets are where routes differ: `core_clk`'s insertion at SS was 314.3 ps after run 013's route and
  330.5 ps after run 018's on the same tree stage, the difference on the root net and one trunk net of ten loads
  (run 017). 330.5 ps leaves 19.5 ps to the limit of 350 ps.
- The ECO's detailed route reruns the router's full passes for a few hundred changed nets (about 20 minutes at
  eight threads), and a DRT-1231 stop on an untouched net, as in run 018, costs a second route.
- Leakage recovery gains little: standard-cell leakage falls by 5.5% (0.238 to 0.225 mW at TT, run 018), and the SRAMs' 0.773 mW (typical views only) is most of the block's
  leakage. The flip-flops and the clock tree's cells keep their threshold voltage by design, and a cell put back
  after its pass is not tried again: 8,414 went back in run 018, most in the third and fourth passes (5,231 and
  2,643), because cells swapped together on one path took each other's slack.
- The route stage's shift-mode session reads the constraints before the parasitics, so the port register that
  the constraints' helper chooses can differ from the sign-off's (run 012). The shift repair's 10 ps margin
  covered it in runs 011, 013 and 018, and the ECO's shift-mode sessions read the parasitics first.
- The global-route estimate of clock pin slew is not stable on large leaves: one leaf read 56.7 ps in run 010 and
  98.3 ps in run 011's first attempt. Leaves are now held to 24 sinks and 30 um, and the extracted worst is
  38.6 ps (run 018).
- The sign-off's `rtl` check proves 26,599 of its 26,701 compare points; 102, the carry-save sums, rest on
  20,000 random cycles, and it compares with the test inputs held off.
- One mutant survives: bit 2 of the dispatcher's per-lane count stuck at 0 only moves the slot in which a pending
  timer event issues, which the specification leaves free. Catching it would need a cycle-exact model of the
  dispatcher.
- The bench assumes a four-entry output queue and two merge words in its check of a commit under a long stall.
- The mend counts a read slot that begins with a credit toward a pending timer event's wait even when the lane's
  input queue is empty and its next event still waits in the shared FIFO behind another lane's event, so that
  event then follows the timer update. With one event per cycle, 31 of 32 to lane 0, every flow due and
  `upd_ready` high, lane 1 sent 284 event and 1,707 timer updates on the mended RTL (a trial kept out of the
  bench, since it fails the stated share). The specification states the behaviour; counting only slots in which
  the queue holds an event would close it.
- The bench's lateness check still uses 9,248 cycles net of `upd_ready`-low time, the specification's bound for a
  lane whose read slots all begin with a credit; the bound that the specification gives while `upd_ready` stays
  high is 18,464. Every run meets the tighter figure. The old `tick_zero` run's count of scanner visits assumes a
  due word costs one read slot beyond its scan read, where the RTL takes two; it passes with its six due words per
  lane.
- The mend's `time_running_next` reads the register port's write strobes straight from their flops, whose nets
  already drove wide loads: they crossed the slew limit at placement in run 022 (53 pins up to 339.9 ps), and run
  023's timing ECO put 6 of its 7 slew buffers on the two strobes' nets. Reading `TICK`'s next-state nets would
  avoid them.
- Version 2's rows in `runs/signoff.csv` come from the `--record` run of run 023's layout (SIGNOFF PASS).
  `make signoff` passes `SIGNOFF_FLAGS` to both configurations.
- Run 020's layout showed a port path that only the hand-off views catch: `s_axi_arvalid` to
  `s_axi_rdata[1]_reg`, through the patch's rewired cone, read +13.4 ps in the flow and at sign-off (which credit
  32.4 ps of common clock path) but -1.2 ps in the delivered views and -5.6 ps in flat timing at SS. Run 021's
  placement read +28.1 ps in the flow before recovery and +13.5 ps in its views, and both own checks passed; the
  ECO script does not guard that path.
- An ACK increase takes the mean of rate and target and truncates it, so a rate that climbs back by increase steps
  stops one LSB short of `rate_max` (12,799,999 under the reset profile) and `rate_at_max` stays clear. The flag
  is set for a flow that is already at `rate_max`, on a first event and on a clamp. Whether the transmit
  scheduler wants a flow one LSB below `rate_max` treated as at the bound is open.
- The ECO's detailed route stops on DRT-1231 at `u_dispatch.fifo_words[946]_reg/SE` (net19698) in release 1.2's
  own ECO, in runs 018, 020 and 022, and costs a second route each time. Version 2's route of its changes
  stopped at that pin and at two others in runs 020 to 022; its functional ECO now removes the three pins' nets'
  wires before the first route, which was clean in run 023. A new pin would still cost a route (up to five).
- 28 of the 31 new flops (the flags' output-queue and merge flops) fall in the east bands of chains 6 and 7, so
  balancing the chains hands released flops westward (85 in runs 022 and 023) and changes every chain's length; a tester
  program for release 1.2 does not serve version 2.
- `eco/version2.tcl` repeats `flow/eco.tcl`'s short `net_pins` procedure (eight lines), and
  `eco/version2_loop.tcl` repeats `flow/recover.tcl`'s session opening and `read_eco_spef` (13 lines), since a
  shared file would change the release's stage inputs.
- The patch's proof (`eco/patch_proof.py`) is a combinational comparison with registers matched by name and the
  scan and clock pins left out; it names only the outputs that ABC reports, and each round takes the
  counterexample of the first. `nets_rerouted` read 2,127 in runs 022 and 023 alike, with four routes of the
  changes and with one, so the count does not follow the route attempts; run 023's bound of 2,228 was derived
  from run 022's count.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | Reference model, self-checking testbench and behavioural models of the kit cells for the project's own runs |
| `tests/` | Bench make file, four-state check, test inputs (`tests/cases/`) |
| `constraints/` | SDC by mode, `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one per stage |
| `scripts/` | The project's own checks and measures |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `doc/` | Specification, interface, design review, integration notes |
| `runs/` | Table of runs and a record of each run that decided something |

## Building and testing

The project needs the tools of this machine kind: Yosys with `read_slang` and its `yosys-abc` (which proves version 2's patch), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, `jq` and `bc`, and the
`signoff` command. `signoff` is the project's sign-off and is not part of this repository, and only its
SIGNOFF PASS counts as signed off. `build/` may be a link to a cache folder.

```
make test        # the CI suite: bench, four-state check, sign-off function checks of both versions, flow to global placement, early sign-off
make place       # synthesis, floorplan, power grid, scan, placement
make signoff     # both versions to GDS and views, the sign-off run of each configuration and the own scripts on each layout
make version2    # release 1.2 to GDS, then version 2 by its ECO on release 1.2's final database, to GDS and views in build/v2
make version2-bench version2-function   # version 2's bench and four-state check, and its sign-off function checks
make version2-image   # version 2's layout picture, the patch's cells drawn apart, in build/v2/flow/final.png
make signoff SIGNOFF_FLAGS=--record   # the same, writing the run's figures into runs/signoff.csv
make views       # hand-off views in build/views (GDS, LEF, netlist, SPEF, Liberty and SDC at SS, TT and FF)
make power-report       # workload power at TT and the same-flow loop's setup at SS, before and after recovery, from a netlist simulation
make clock-report vt-report check-views scan-shift   # some of the own scripts that make signoff runs
```

Every stage runs again only when the content of its inputs changes. On one machine the flow repeats byte for byte
at a fixed thread count: runs 011 and 013 wrote the same databases at every stage to the route, and a rebuild in
another folder, with another environment, on four cores, or with glibc's AVX2 and FMA routines turned off, did too
(run 016). It does not repeat across machines: a rebuild of release 1.1 on another machine of the same kind gave
the same figures to the tree stage and a different route, whose cause the probes did not find (run 016), so the
flow's margins are sized for that spread rather than for an exact repeat. Releases use `THREADS=8` and the default
eight detailed-routing threads (`ROUTE_THREADS` overrides them).
A full `make signoff` from an empty build folder took 3 hours 12 minutes in runs 018 and 019, which ran side by side
on one 15-core machine at eight threads each; the route stage (80 minutes) and the ECO (34) are most of it.
On a machine of this kind with an Intel Xeon at 2.0 GHz, release 1.2 alone took 4 hours 55 minutes to GDS (run
020). CI runs `make -j 6 --output-sync=target test THREADS=8`, the suite's steps side by side: 19.7 minutes in a
clean clone of commit f6d7b12 that shared the machine with a route at eight threads. Version 2's own steps run
in the order `make version2` gives: its patched copy, synthesis, `patch` (the netlist patch and its proof), `route` (the
functional ECO and its detailed route, up to five times on DRT-1231), then the release's `eco`, `recover` (with
`eco/version2_loop.tcl` after it) and `finish` stages and the views.
