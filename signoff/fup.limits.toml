# Damavand-FUP sign-off limits, from the specification

kind = "block"
kit = "asap7"

# Ceiling on synthesized cells: twice the planned 50,000
cells = 100000

# Setup at SS (0.63 V, 100 C), hold at SS and FF
[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3.0

[timing]
# Longest bound on a crossing: one lclk period
max_delay_ns = 0.941

# Functional periods
[[timing.clock]]
name = ["lclk"]
modes = ["func"]
period_ns = 0.941

[[timing.clock]]
name = ["mclk"]
modes = ["func"]
period_ns = 1.25

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 4.0

# Scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["lclk", "mclk", "hclk"]
modes = ["shift"]
period_ns = 10.0

# Uncertainty, [hold, setup], in both modes
[[timing.clock]]
name = ["lclk"]
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["mclk"]
uncertainty_ns = [0.008, 0.038]

[[timing.clock]]
name = ["hclk"]
uncertainty_ns = [0.008, 0.120]

# North edge, link layer, lclk
[[timing.port]]
name = ["lk_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.420]

# South edge, memory controller, mclk
[[timing.port]]
name = ["mc_*"]
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# Read-return pass-through, south in and north out, mclk
[[timing.port]]
name = ["rr_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# West edge, AHB-Lite, hclk
[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan shift, every port
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Driver and load on every port in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# Macro power counted into the static drop
[power.macro_mw]
fakeregfile_128x64 = 2.0
fakeregfile_64x64 = 1.2

# Sustained workload throughput and first-line latency
[[goal]]
figure = "bench_lclk_beats_per_mille"
min = 1000

[[goal]]
figure = "bench_mclk_lines_per_mille"
min = 1000

[[goal]]
figure = "bench_first_line_lclk_cycles"
max = 8

# Outline at RTL freeze: cells and macros at 52% utilization, 1.4:1, with the core margin
[[goal]]
figure = "die_area_um2"
max = 25000
