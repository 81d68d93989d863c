# Lovebug-RXU, 1.2 GHz speed grade: the specification's limits

kind = "block"
kit = "asap7"

# Ceiling, twice the planned 50,000 instances
cells = 100000

[limits]
# 3% of the supply at 1.25 times full-load power; static drop scales with current, so 3 / 1.25 at full load
ir_drop_pct = 2.4

[routing]
# M8 and M9 carry the supplies
top_layer = "M7"

[timing]
# One core period of the 1.2 GHz grade bounds every crossing and asynchronous input
max_delay_ns = 0.833

# Core clock of the 1.2 GHz grade, one eighth of the 9.6 Gb/s HBM3E pin rate
[[timing.clock]]
name = "core_clk"
modes = ["func", "mbist"]
period_ns = 0.833
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func", "mbist"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "shift_clk*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "test_clk"
modes = ["shift", "capture"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.030]

# Any other clock
[[timing.clock]]
name = "*"
uncertainty_ns = [0.010, 0.030]

# West edge, the sampler abuts: the same absolute budget as the 1.1 GHz grade
[[timing.port]]
name = "edge_in_*"
modes = ["func", "mbist"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.36]

# East edge, the feature-gather engine: the same absolute budget as the 1.1 GHz grade
[[timing.port]]
name = ["idmap_out_*", "csr_out_*"]
modes = ["func", "mbist"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# South edge, and every port in the test modes
[[timing.port]]
name = "*"
input_pct = [0, 45]
output_pct = [0, 45]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

# Cycles a block, 3,400 at a presort run of 8 and 3,800 at 4, from the workload's FIGURE lines
[[goal]]
figure = "block_cycles_margin"
value = "3800 - 100 * (min(max(bench_presort_run, 4), 8) - 4) - bench_block_cycles"
min = 0

# The outline of the 1.1 GHz grade, so that either grade fits the die's eight slots: die 154.386 by 229.5 um
[[goal]]
figure = "die_area_um2"
min = 35431
max = 35432
