# Kilmar-CSS sign-off limits of the metal-only revision with the leaky
# ionogram accumulation, from the specification: the same as the base revision
kind = "block"
kit = "ihp-sg13g2"
cells = 204000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Clocks by mode
[[timing.clock]]
name = ["clk_sample"]
modes = ["func"]
period_ns = 7.8125
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = ["clk_sample"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk_fabric"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.30]

# Port budgets in the functional mode
[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.1]

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 4.5]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["irq"]
modes = ["func"]
output_ns = [0.0, 5.0]

# Outline fixed at RTL freeze: 58% utilization at the start of placement,
# 4:1, 1,168.8 x 4,675.2 um (5.464 mm2), within the 7 mm2 ceiling
[[goal]]
figure = "die_area_um2"
max = 5465000

# Sustained sample rate
[[goal]]
figure = "bench_sample_rate_msps"
min = 32.0
