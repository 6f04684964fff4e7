kind = "block"
kit = "ihp-sg13g2"
# The 135 MHz speed grade of the same design: the core clock in func is
# 7.407 ns, and every other limit, port budget and goal is the 117.5 MHz part's.
# Planned cells: the size check allows 1.5 times this figure, which is
# about twice the specification's estimate of 16,000 cells for this level.
cells = 21400

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["func"]
period_ns = 20.0
uncertainty_ns = [0.05, 0.6]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["pclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.6]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

[[timing.port]]
name = ["smp_*"]
modes = ["func"]
input_ns = [0.0, 3.4]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name = ["irq", "status*"]
modes = ["func"]
output_ns = [0.0, 4.7]
load_ff = 20.0

[[goal]]
figure = "bench_channelizer_frame_cycles"
max = 128

[[goal]]
figure = "bench_offset_frame_cycles"
max = 8192

[[goal]]
figure = "die_area_um2"
max = 9145000
