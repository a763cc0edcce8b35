kind = "block"
kit = "ihp-sg13g2"
cells = 54000                  # twice the estimate of 27,000

[limits]
ir_drop_pct = 0.7              # at workload power; 0.875% of the 2% at 1.25 times that power

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 6.25
uncertainty_ns = [0.05, 0.19]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.19]

# outline that holds the placed area at RTL freeze (about 1.187 mm2) at 62%: 155 rows
[[goal]]
figure = "die_area_um2"
min = 1900000
max = 1935000
