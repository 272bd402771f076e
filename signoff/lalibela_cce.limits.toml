# Lalibela-CCE sign-off limits, from the specification's targets.
kind = "block"
kit = "asap7"

# Planned size about 50,000 placed cells; this is the ceiling at twice that.
cells = 100000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Estimated macro power, added to each instance.
[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram_256x64 = 2.5

# Reset inputs are asynchronous and bounded by one core period.
[timing]
max_delay_ns = 1.25

# Clocks
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.040]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.040]

# Event interface: the receive pipeline abuts the block.
[[timing.port]]
name = "event_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 2.0

# Update interface: the transmit scheduler sits across the die.
[[timing.port]]
name = "upd_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Register port, against the divided clock.
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Other ports in functional mode (phase output, test ports held static).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Scan shift at 100 MHz: half the period each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

# Throughput and latency, from the bench's sustained workload.
[[goal]]
figure = "bench_spread_events_per_kcycle"
min = 1000

[[goal]]
figure = "bench_single_flow_events_per_kcycle"
min = 500

[[goal]]
figure = "bench_latency_cycles"
max = 10

# Outline fixed at RTL freeze: 2:1 at 54% starting utilization of the frozen netlist
# (7,141 um2 of cells and six macros), a die of 231.93 x 115.96 um.
[[goal]]
figure = "die_area_um2"
min = 26850
max = 26900
