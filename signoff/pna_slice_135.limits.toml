kind = "block"
kit = "ihp-sg13g2"
# The 135 MHz speed grade of the same design: the core clock in func is
# 7.407 ns, and every other limit, port budget and goal is the 117.5 MHz part's.
# Planned cells: the size check allows 1.5 times this figure, which is
# about twice the specification's estimate of 15,000 cells for this level.
cells = 20000

[limits]
ir_drop_pct = 0.6

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.407
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "bench_offset_frame_cycles"
max = 8192

[[goal]]
figure = "die_area_um2"
max = 1262200
