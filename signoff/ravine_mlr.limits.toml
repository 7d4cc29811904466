# RAVINE-MLR top (ravine_mlr): limits of the specification
kind = "block"
kit = "ihp-sg13g2"
cells = 21400

[limits]
ir_drop_pct = 1.2

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["axi_clk"]
modes = ["func"]
period_ns = 17.02
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.26]

[[timing.port]]
name = ["fmt*"]
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10.0

[[timing.port]]
name = ["fill_*"]
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 30.0

[[timing.port]]
name = ["s_axi_*", "irq"]
modes = ["func"]
input_ns = [0.0, 7.7]
output_ns = [0.0, 7.7]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[timing.port]]
name = ["*"]
modes = ["func"]
driver = "sg13g2_buf_2"
load_ff = 20.0

[[goal]]
figure = "bench_stall_cycles"
max = 0

[[goal]]
figure = "bench_max_loop_exit_cycles"
max = 6

[[goal]]
figure = "bench_max_rejoin_spread_cycles"
max = 0

# Outline of the planned row: four sites at 54%, the pattern memory and its channels
[[goal]]
figure = "die_area_um2"
max = 9400000
