kind = "block"
kit = "ihp-sg13g2"
cells = 50000                  # twice the estimate of 25,000

[limits]
ir_drop_pct = 0.8              # at workload power; 1.0% of the 2% at 1.25 times that power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal2"

[timing]
max_delay_ns = 6.25            # one clk period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

[[timing.port]]
name = "mx_*"
modes = ["func"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "ttc_*"
modes = ["func"]
input_ns = [0.0, 3.1]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 2.8]
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]
driver = "sg13g2_buf_4"
load_ff = 10

[[goal]]
figure = "bench_trigger_period_cycles"
max = 160

# strip 14,510 um long, quadrants and center at 62% of their outlines: 155 rows
[[goal]]
figure = "die_area_um2"
min = 9450000
max = 9600000
