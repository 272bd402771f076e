include = "signoff/lalibela_cce.limits.toml"
design = "eco/design.json"
patience = 4

# Version 2: the patched copy of the RTL, its resynthesized netlist, and the layout of
# the functional ECO on release 1.2's final database
[files]
synth = "build/v2/flow/synth.v"
odb = "build/v2/flow/final.odb"
gds = "build/v2/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every register for a scan flip-flop and stitches eight chains by placement, and the ECO stitches the new flops into them"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "core reset pin, asserted asynchronously and released through u_core_reset and u_axi_reset"

[[crossing]]
scheme = "synchroniser"
from = ["s_axi_aresetn"]
modes = ["func"]
reason = "register-port reset pin, synchronized on both edges by u_axi_reset on axi_clk"

[power]
workload = "test=workload"
from_ns = "workload_from_ns"
to_ns = "workload_to_ns"

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI responses are only OKAY or SLVERR"

# The ECO keeps release 1.2's ports, pin shapes and order, outline and every placed cell
# but those listed: the two tie cells of upd_data[59:58], whose ports the new output
# flops drive, and the released cones of s_axi_rdata[1:0]_reg, whose next state now
# reads version 2 and which the patch rebuilt. Fill is taken out where the new cells go
# and placed again; the check does not count it (run 020's layout: "FILLER_*" matched no
# change), so it is not listed.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_100510_", "_100511_",
    "_094476_", "_094477_", "_094478_", "_094479_", "_094480_", "_094573_", "_094574_", "_094575_",
    "_094576_", "_094577_", "_094578_", "_094671_", "_094672_", "_094673_",
    "hold17065", "hold17066", "hold17067", "hold17068", "hold17795", "hold17796", "hold20455",
    "place9841", "place14803"]
reason = "tie cells of upd_data[59:58] replaced by the new output flops; dead cones of s_axi_rdata[1:0]_reg replaced by the patch's"

# Version 2's own targets: no released cell moved, the release's ECO margins on setup
# and hold, and a bound on the cells added, set before the layout run: the patch's 285
# (257 logic cells and 28 flops from the resynthesized netlist), the 48 inverters that
# the ECO script puts at the result registers for the compares' taps (its rule counts
# them from the netlist and the released placement, before routing), and an allowance
# of 45 for hold and slew buffers, 378 in all. The first bound, 330, left no room for
# the taps: run 020 formed them at far released inverters and added 376 cells.
[[goal]]
figure = "cells_added"
max = 378

[[goal]]
figure = "cells_moved"
max = 0

# Nets rerouted, set before run 021's sign-off read its figure: the 935 nets that run
# 021's functional ECO lists to route, 387 more that run 020's timing ECO and router
# rerouted beyond its own functional list (1,323 read by frozen on run 020's layout,
# against 936 listed), and two for each of the 45 cells of the buffer allowance: 1,412.
[[goal]]
figure = "nets_rerouted"
max = 1412

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005
