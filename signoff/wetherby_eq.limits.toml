# Wetherby-EQ sign-off limits, from the specification's targets.
# The 133.3 MHz revision includes this file and tightens the core period itself.

kind = "block"
kit = "ihp-sg13g2"

# Planned size, corrected from synthesis. The requirements estimate about 31,000 cells; with one
# hypothesis engine, the fewest that meets throughput, the block synthesizes to 137,500 cells,
# 109,556 of them in the trellis, whose loop datapath the estimate did not count. The size check
# allows 1.5 times this figure, which the earlier 22-to-24-bit trellis (204,480 cells) would miss.
cells = 120000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

# Clocks in functional mode
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

# Clocks in scan shift mode
[[timing.clock]]
name = "core_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "hclk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

# Port budgets in functional mode, from the mean clock arrival at the registers
[[timing.port]]
name = "smp_*"
modes = ["func"]
input_ns = [0.0, 2.8]
output_ns = [0.0, 2.8]
against = "mean"

[[timing.port]]
name = "soft_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
against = "mean"

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]
against = "mean"

# Throughput: the workload prints 'FIGURE burst_cycles N', the mean core cycles per burst in steady state
[[goal]]
figure = "bench_burst_cycles"
max = 800
