kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
# 2 % of the supply at 1.25 times the workload power
ir_drop_pct = 1.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# clocks by mode
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.843
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk_shift"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# west event lanes
[[timing.port]]
name = "ev*"
modes = ["func"]
input_ns = [0.1, 3.1]
driver = "sg13g2_buf_4"
load_ff = 20

# east tagged lanes
[[timing.port]]
name = "tag*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# east report stream
[[timing.port]]
name = "rpt_*"
modes = ["func"]
input_ns = [0.1, 3.9]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

# other functional ports
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.1, 3.1]
output_ns = [0.0, 3.9]
driver = "sg13g2_buf_4"
load_ff = 20

# scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.1, 16.0]
output_ns = [0.0, 16.0]
driver = "sg13g2_buf_4"
load_ff = 20

# sustained workload: words leaving east a cycle
[[goal]]
figure = "bench_words_per_cycle"
min = 2.0

# sustained workload: ON events left untagged by a busy bank, percent of ON events
[[goal]]
figure = "bench_busy_pct"
max = 2.0

# outline at RTL freeze: 3:2, sized for 63% starting utilization (2991.36 x 1995.84 um)
[[goal]]
figure = "die_area_um2"
max = 5971000
