# The 175 MHz speed grade of the stub router, built from the fill-threshold
# revision's RTL: the outline, ports, port budgets, corners and bench figures
# of the 155 MHz grade, with core_clk at 5.714 ns and cfg_clk, its
# divide-by-two, at 11.428 ns.

kind = "block"
kit = "ihp-sg13g2"
cells = 210000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 5.714
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 11.428
uncertainty_ns = [0.05, 0.2]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.2]

[[timing.port]]
name = "link_*"
modes = ["func"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "frame_sync"
modes = ["func"]
input_ns = [0.0, 3.2]

[[timing.port]]
name = "sector_*"
modes = ["func"]
output_ns = [0.0, 2.9]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 6.5]
output_ns = [0.0, 6.5]

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10.0

[[goal]]
figure = "bench_stubs_per_frame"
min = 1920

[[goal]]
figure = "bench_max_header_latency_cycles"
max = 13

[[goal]]
figure = "die_area_um2"
max = 5323100
