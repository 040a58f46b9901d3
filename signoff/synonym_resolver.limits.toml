# L1 synonym resolver, limits from the specification
kind = "block"
kit = "asap7"

# Planned size: about 48,000 cells
cells = 48000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

# Macro power for the static IR-drop analysis
[power]
macro_mw.fakeram_256x128 = 3.0
macro_mw.fakeram7_256x32 = 1.0

# Clocks by mode
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 1.176
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "hclk"
modes = ["func", "mbist"]
period_ns = 2.5
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# West edge: adjacent L1
[[timing.port]]
name = "l1_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.47]
output_ns = [0.0, 0.47]

# East edge: mesh stop
[[timing.port]]
name = "ms_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.59]
output_ns = [0.0, 0.59]

# North edge: AHB-Lite on hclk
[[timing.port]]
name = "ahb_*"
modes = ["func", "mbist"]
input_ns = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Bench figures
[[goal]]
figure = "bench_request_lookups_per_cycle"
min = 1.0

[[goal]]
figure = "bench_mixed_lookups_per_cycle"
min = 1.5

[[goal]]
figure = "bench_request_latency_cycles"
max = 5

[[goal]]
figure = "bench_snoop_latency_cycles"
max = 5

[[goal]]
figure = "bench_mbist_cycles"
max = 6000

# Outline at RTL freeze: a rectangle 1.5 times as tall as wide at 53% starting
# utilization, 175.0 x 262.4 um
[[goal]]
figure = "die_area_um2"
min = 45500
max = 46400
