Run 016: why a rebuild of release 1.1 routed differently, probes on this machine
================================================================================

A fresh checkout of commit 8154f0b (release 1.1's flow) with an empty build folder, built by ``make signoff
THREADS=8`` on another machine of the same kind, printed run 011's figures up to the tree stage and then routed
differently from the route stage's first step on::

   route: after global route and repair in the function mode, setup WNS 0.0 ps (ss), hold WNS 10.0 ps (ff)    run 011: 0.1 / 10.0
   route: shift mode before repair, hold WNS -3.7 ps (tt), -11.9 ps (ff)                                        run 011: -5.6 / -19.9
   route: setup WNS -61.3 ps TNS -1569.0 ps (ss), hold WNS -0.8 ps TNS -1.1 ps (ff)                             run 011: -51.1 / +1.7

The probes below looked for the cause on this machine (AMD EPYC, 15 cores, OpenROAD 26Q2, Yosys 0.69, OpenSTA
3.1.0). Each compares whole databases by checksum, not figures.

Every stage up to the tree, and the route stage's first step
-----------------------------------------------------------

Run 011 (commit 069b53f) and run 013 (commit 5809b79, a clean clone with an empty build folder) wrote
byte-identical databases at every stage from synthesis to the route: ``synth.v``, ``floorplan.odb``,
``place.odb``, ``cts.odb``, ``route_global.odb`` and ``route.odb`` have the same MD5 sums in both build folders.
Run 013 routed afresh (its route stage ran from 13:27 to 14:23), so it did not reuse run 011's route.

The route stage's first session (``flow/route_global.tcl``: global route, repair in the function mode on its
parasitics, incremental global route and legalization) was then run three more times on run 013's ``cts.odb``,
each from an export of commit 8154f0b into a new folder of its own, at ``THREADS=8``:

=========================================================  ==============================================
Session                                                    ``route_global.odb``
=========================================================  ==============================================
Another checkout path and a shorter environment            same MD5 as runs 011 and 013 (21eeeae2...)
The same on four cores only (``taskset -c 8-11``)           same MD5
The same with glibc's AVX2, FMA and AVX-512 code paths     same MD5
off (``GLIBC_TUNABLES=glibc.cpu.hwcaps=-AVX2,-FMA,...``;
its loader then reported the x86-64-v3 libraries unused)
=========================================================  ==============================================

The trial of run 017 rebuilt synthesis to global placement from an empty build folder in a fourth folder, at a
commit whose settings file had gained the ECO's settings (read by no stage before it): ``synth.v``,
``floorplan.odb``, ``pdn.odb``, ``scan.odb`` and ``global_place.odb`` again matched run 013's byte for byte.

Finding
-------

On this machine the flow repeats byte for byte at a fixed thread count, whatever the checkout's path, the
environment, the cores that it may use (so the thread scheduling), and glibc's choice of mathematical routines by
processor. The probes did not reproduce the different route, so its cause is not found: it lies in what differs
between the two machines and was not probed here, such as the processor model beyond glibc's dispatch (the
third-party libraries that OpenROAD loads, among them OR-Tools and Abseil, choose code paths by processor too),
or a different build of a tool. The report of that rebuild names neither its tool versions nor its processor; the release
runs (018, 019) record both. The flow is therefore closed with margins that cover the spread seen between the
two builds (hold at FF 2.5 ps, setup after routing 10 ps, the latest clock sink 15 ps) instead of relying on an
exact repeat.
