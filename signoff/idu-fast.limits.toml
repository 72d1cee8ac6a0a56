# Levice-IDU sign-off limits, 1.15 GHz speed grade

kind = "block"
kit = "asap7"

# Size check ceiling at twice the planned 45,000 synthesized cells, because synthesis settings alone move the count by half
cells = 90000

[limits]
ir_drop_pct = 3

# 1.2 mW a macro at 1.05 GHz, scaled by 952/869 and rounded up, because a macro's
# energy for each access stays the same at the faster clock
[power]
macro_mw.fakeram_32x46 = 1.32

[routing]
top_layer = "M7"

# Core clock, 1.15 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.869
uncertainty_ns = [0.008, 0.030]

# Scan shift clock on the same port
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Port budgets as at 1.05 GHz, because the time outside is the neighbouring units'
# clock-to-output and the wires across the core, which do not shrink with the period

# Fill link, configuration packets, frame update and issue-port ready
[[timing.port]]
name = ["fill_*", "frame_*", "iss_*_ready"]
modes = ["func"]
input_ns = [0.0, 0.430]

# Issue ports
[[timing.port]]
name = ["iss_*"]
modes = ["func"]
output_ns = [0.0, 0.520]

# Response link and fill ready
[[timing.port]]
name = ["resp_*", "fill_ready"]
modes = ["func"]
output_ns = [0.0, 0.475]

# Load-return pass-through bus
[[timing.port]]
name = ["load_return_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# Other ports in functional mode, held to the tightest figures given
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.430]
output_ns = [0.0, 0.520]

# Every port in scan shift, at 40 percent of the shift period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Drivers and loads in every mode
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 3.0

# Throughput, one bundle a cycle for every three decode lanes, in every run that measures it
[[goal]]
figure = "bundles_per_cycle_per_three_lanes"
value = "bench_min_bundles_per_cycle * 3 / bench_decode_lanes"
min = 0.99

# Outline fixed at RTL freeze, 198.72 x 99.36 um, the base placed at 53% of its core
[[goal]]
figure = "die_area_um2"
max = 19745

# Power at TT on the four-thread workload at 1.15 GHz, with the clock, flops and logic
# 5% under the 31.4 mW of the first fast layout and the macros' estimate unchanged
[[goal]]
figure = "power_mw"
max = 175.6

# Standard-cell area, routed, no more than the final revision's at 952 ps
[[goal]]
figure = "cell_area_um2"
max = 8761
