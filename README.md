# Lalibela-CCE

Lalibela-CCE is the congestion-control update engine of a 400 Gb/s RDMA NIC. It keeps an ECN law (DCQCN style)
and a delay law for each of 768 flows, takes ACK, CNP and RTT-sample events on a 64-bit valid/ready stream, and
sends rate and window updates to the transmit scheduler. It is one flat ASAP7 macro at 800 MHz with three update
lanes, six SRAM macros and an AXI4-Lite register port on a divided 400 MHz clock.

![Routed layout before fill, run 008d: state and timer macros brown, flops green, logic blue-grey, clock gates red](doc/images/routed.png)

**Status: not signed off.** The RTL, the bench and the whole flow to GDS are done and the full `signoff run` has
run on the routed layout (run 008d). Its verdict with the pending rows of commit 2f882c9 is SIGNOFF OPEN: 26 checks
pass, among them goals and record, and three are open in `signoff/pending`. The misses: hold at FF misses by 13.4
ps on 8 endpoints in function mode (54 in shift mode), 10 clock pins of one leaf net have 148 ps of slew at TT
against 60 ps, and 6 data pins are up to 5% over the slew limit at SS. The project's own scripts all pass on the
same layout. See "Open items".

## Targets and results

Figures from the full sign-off run are from run 008d (layout of commit 0fad583; excerpts in
`runs/008_signoff.txt`); "own script" figures come from the make targets named, on the same layout.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Spread throughput | at least 1,000 events per 1,000 cycles | 1,000 | sign-off bench, run 008d |
| Single-flow throughput | at least 500 events per 1,000 cycles | 500 | sign-off bench, run 008d |
| Latency, accept to present | at most 10 cycles | 8 | sign-off bench, run 008d |
| Timer lateness | 9,248 cycles (specification, "Timers") | within bound in every run | bench `timers_spread`, `timers_lane` |
| Mutants caught | 85% of 30, 70% of 20 in control | 96.7%, 100% | sign-off `mutants`, run 008d |
| Line and branch coverage | 90% each | 100%, 100% | sign-off `coverage`, run 008d |
| Setup at SS, 5% OCV, 40 ps uncertainty | 0 ps | +5.5 ps (-56.5 ps before the ECO) | sign-off `slack`, run 008d |
| Hold at FF and TT | 0 ps | -13.4 ps at FF, -6.5 ps at TT in shift mode (missed) | sign-off `slack`, run 008d |
| Clock insertion, skew | 350 ps core, 420 ps divided, 80 ps | core 314.1 ps and 56.8 ps at SS, 229.9 ps and 65.0 ps at FF; divided 282.5 ps and 4.9 ps at SS | `make clock-report`, run 008d |
| Clock pin slew (sign-off bar) | 60 ps at TT | 148.0 ps on 10 of 8,911 pins (missed) | sign-off `clocks`, run 008d |
| Data slew | Liberty's 0.32 ns at SS | 0.3371 ns on 6 pins (missed) | sign-off `electrical`, run 008d |
| Static IR drop | 3% per rail | VDD 1.75%, VSS 0.91% | sign-off `ir`, run 008d |
| Power, workload at TT | (reported) | 44.5 mW, of which the SRAMs 33.4 mW (typical views only, an estimate) | sign-off `power`, run 008d |
| Vt mix | SLVT at most 32%, RVT at least 35% | SLVT 8.8%, RVT 64.7%, LVT 26.4% | `make vt-report`, run 008d |
| Utilization | 54% at floorplan | 54.1% at floorplan, 61.0% placed at the end | `make check-floorplan-final`, run 008d |
| Outline, die area goal | 2:1, at most 26,900 um2 | 231.93 x 115.96 um die, 26,895 um2 | sign-off `goals`, run 008d |
| Placed cells | about 50,000 | 63,371 (sign-off count; 55,936 synthesized) | run 008d |
| Routing | no overflow, no DRC | 0 overflow, 0 router markers; sign-off `routing`, `lvs` and `drc` pass | run 008d |
| Scan | eight chains, each shifts | 8 chains of 1,113 or 1,114 flops, all shift | `make scan-shift`, run 008d |

The throughput figures are measured with time stopped, as the specification allows, and the bench also measures
the spread load with time running (1,000) and with random flows (881, informational). Timing and power paths
that touch the SRAMs rest on their typical views only, which the sign-off run names as estimates. The kit's DRC
deck ran on 58 of the die's 288 windows, as the sign-off command samples them.

## RTL freeze

The RTL is frozen at commit 9cdda04. The synthesized standard-cell area at freeze is 7,141 um2, and with the six
macros (6,320 um2) at 54% utilization it gives a core of 223.24 x 111.51 um and a die of 231.93 x 115.96 um, 2:1.
That die area stands as a goal in the sign-off configuration. A later RTL change needs a reason from a report, a
review or a failing test. No file under `rtl/` changed after the freeze.

## Open items

- Hold (run 008d): 8 endpoints miss at FF in function mode, worst -13.4 ps, and 54 in shift mode. The worst is
  the scan hop from `g_lane[2].u_lane.pending_profile[2]_reg` to `pending_valid_reg`: its capture flop sits
  50 um from its leaf buffer `clkbuf_leaf_0_clk_regs` on a 108 um wire on M2 and M3, 51 ps late with 153 ps of
  slew at FF. The same ten far sinks make the clock pin slew miss. The likely cause is the tree stage's move of
  49 flops from branch nets to leaves, which does not bound the distance to the leaf; the fix is in the tree
  stage and needs a new route.
- Hold at TT in shift mode: `s_axi_wdata[24]` to its register misses by 6.5 ps (9 endpoints), an input hold with
  the specification's 0 ps minimum input delay.
- Six load pins of placement buffers are up to 5% over the slew limit at SS. The ECO swaps threshold voltages
  only and does not resize them.
- OpenROAD's resizer cannot repair the routed database (RSZ-0074, or a crash without global routes; run 008),
  so the ECO stage adds no cell: it swaps threshold voltages, which moves no wire, and can fix setup but not a
  hold miss that needs delay.
- Repair margins of the gap between global-route estimates and extraction made the routed result worse
  (run 008c), so the gap (about 56 ps of setup) is left to the ECO.
- One mutant survives: bit 2 of the dispatcher's per-lane count stuck at 0 only moves the slot in which a pending
  timer event issues, which the specification leaves free. Catching it would need a cycle-exact model of the
  dispatcher.
- The bench assumes a four-entry output queue and two merge words in its check of a commit under a long stall.
- A period of zero with ``TICK`` = 0 has no directed test.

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

The project needs the tools of this machine kind: Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout, the ASAP7 platform of OpenROAD-flow-scripts under `$FLOW_HOME`, `jq` and `bc`, and the
`signoff` command. `signoff` is the project's sign-off and is not part of this repository, and only its
SIGNOFF PASS counts as signed off. `build/` may be a link to a cache folder.

```
make test        # the CI suite: bench, four-state check, sign-off function checks, flow to global placement, early sign-off
make place       # synthesis, floorplan, power grid, scan, placement
make signoff     # every stage to GDS, the full sign-off run and the project's own scripts
make route ROUTE_THREADS=14   # detailed route on 14 threads (default 8); run 008 used 14
```
