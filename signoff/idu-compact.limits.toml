# Levice-IDU sign-off limits, compact part

kind = "block"
kit = "asap7"

# Size check ceiling at twice the planned 45,000 synthesized cells, because synthesis settings alone move the count by half
cells = 90000

[limits]
ir_drop_pct = 3

[power]
macro_mw.fakeram_32x46 = 1.2

[routing]
top_layer = "M7"

# Core clock
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.952
uncertainty_ns = [0.008, 0.030]

# Scan shift clock on the same port
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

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

# Outline of the compact part, a 2:1 slot of at most 17,300 um2 for the next core
[[goal]]
figure = "die_area_um2"
max = 17300
