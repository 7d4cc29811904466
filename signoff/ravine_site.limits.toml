# RAVINE-MLR site partition (ravine_site): limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 28800

[limits]
ir_drop_pct = 0.4

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

# Outline at 54% utilization (standard cells and both macros over the core)
[[goal]]
figure = "die_area_um2"
max = 975000
