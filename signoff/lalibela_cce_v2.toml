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
# but those listed, as the functional ECO's log names them: the two tie cells of
# upd_data[59:58], whose ports the new output flops drive, and the released cones of the
# registers whose next state the patch rebuilt (s_axi_rdata[1:0]_reg and the lanes' wait
# counts, u_scan.pending_wait[3:0]_reg). Fill is taken out where the new cells go and
# placed again; the check does not count it.
[frozen]
start = "build/flow/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
except = ["_100510_", "_100511_", "_084858_", "_084854_", "_084852_", "_100293_", "_086640_",
    "_086636_", "_086634_", "_099880_", "_088422_", "_088418_", "_088416_", "_099489_", "_094673_",
    "_094480_", "_084856_", "_084857_", "_084853_", "_084851_", "_100292_", "_086638_", "_086639_",
    "_086635_", "_086633_", "_099879_", "_088420_", "_088421_", "_088417_", "_088415_", "_099488_",
    "hold17068", "place9841", "_084855_", "_084850_", "place14794", "_084849_", "_086637_",
    "_086632_", "place14791", "_086631_", "_088419_", "_088414_", "place14787", "_088413_",
    "_094672_", "_094479_", "place14879", "_084848_", "place14878", "_086630_", "place14852",
    "_088412_", "place14827", "hold17067", "hold17796", "place14881", "place14854", "place14829",
    "_094671_", "_094478_", "hold17066", "_094476_", "hold17795", "_094578_", "hold20455",
    "_094477_", "hold17065", "_094573_", "_094577_", "place14803", "_094574_", "_094576_",
    "_094575_"]
reason = "tie cells of upd_data[59:58] replaced by the new output flops; dead cones of the rewired registers replaced by the patch's"

# Version 2's own targets: no released cell moved, the release's ECO margins on setup
# and hold, and a bound on the cells added, set before the timing ECO of run 023 ran: the
# patch's 423 (392 logic cells and 31 flops from the resynthesized netlist), the 58 tap
# inverters that the ECO script put at the registers behind far released inverters, and
# an allowance of 60 for hold and slew buffers, 541 in all. Run 022 added 35 shift-mode
# hold buffers and 6 slew buffers for the same 31 flops.
[[goal]]
figure = "cells_added"
max = 541

[[goal]]
figure = "cells_moved"
max = 0

# Nets rerouted, set before run 023's timing ECO: the 1,147 nets that its functional ECO
# lists to route (the changed nets and the three nets of the pins at which earlier routes
# stopped on DRT-1231), 983 more for those that the router and the timing ECO reroute
# beyond that list (run 022's count, over four detailed routes of the changes and one of
# its timing ECO), and a tenth of that as room, 98: 2,228.
[[goal]]
figure = "nets_rerouted"
max = 2228

[[goal]]
figure = "setup_slack_ns"
min = 0.005

[[goal]]
figure = "hold_slack_ns"
min = 0.005
