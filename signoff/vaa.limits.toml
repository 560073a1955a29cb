# vaa: limits from the specification
kind = "block"
kit = "ihp-sg13g2"

# Ceiling at twice the 30,000-instance estimate
cells = 60000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[timing]
max_delay_ns = 8.5

# Clocks, functional mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.5106
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 25.0
uncertainty_ns = [0.05, 0.255]

# Clocks, scan shift at 25 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# Port budgets, functional mode
[[timing.port]]
name = ["ing*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name = ["egr_*"]
modes = ["func"]
input_ns = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name = ["ftin_*", "ftout_*"]
modes = ["func"]
input_ns = [0.0, 4.7]
output_ns = [0.0, 4.7]

[[timing.port]]
name = ["csr_*"]
modes = ["func"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Port budgets, scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Driver and load at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput from the sustained workload, release latency over every run
[[goal]]
figure = "bench_vector_cycles"
max = 96.0

[[goal]]
figure = "bench_max_head_latency_cycles"
max = 14.0

# Outline fixed at RTL freeze: 2673.12 x 1341.90 um, sized so that the base
# netlist's standard cells take 50 % of the core less the macros
[[goal]]
figure = "die_area_um2"
min = 3587000.0
max = 3587120.0

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
