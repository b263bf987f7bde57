# Limits of the 150 MHz grade, the project's own: the specification's limits
# (signoff/ssp.limits.toml) with two changes, clk_core in mode func at a period
# of 6.666 ns (150.0 MHz), its uncertainty as at 125 MHz, and the fe_* budgets
# in mode func at 3.0 ns, 45% of that period as at 125 MHz. Everything else is
# the specification's and unchanged.
kind = "block"
kit = "ihp-sg13g2"
cells = 45000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.666
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.05, 0.30]

[[timing.clock]]
name = "clk_core"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.24]

[[timing.clock]]
name = "clk_fab"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.30]

# port budgets by interface and mode
[[timing.port]]
name = "fe_*"
modes = ["func"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0.0, 45.0]
output_pct = [0.0, 45.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# drivers and loads at every port
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20.0

# throughput: one output word every 4B clk_core cycles, and no sample held off
[[goal]]
figure = "output_period_ratio"
value = "bench_cycles_per_output / (4 * bench_bands)"
max = 1.01

[[goal]]
figure = "bench_sample_stall_cycles"
max = 0

# outline fixed at RTL freeze: a 4:1 strip, long edges north and south, no larger than the frozen die
[[goal]]
figure = "die_area_um2"
max = 2431935

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 3.98
max = 4.02
