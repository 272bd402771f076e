include = "signoff/lalibela_cce.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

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

# Scan chains are stitched by the layout flow.
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps every register for a scan flip-flop and stitches eight chains by placement"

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
names = ["s_axi_bresp[0]", "s_axi_rresp[0]", "upd_data[59]", "upd_data[58]"]
reason = "AXI responses are only OKAY or SLVERR, and update word bits 59:58 are zero by format"

