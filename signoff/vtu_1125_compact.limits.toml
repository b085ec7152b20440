# Vector translation unit, 1.125 GHz grade of the 16-entry miss table on the compact outline: the specification's limits

kind = "block"
kit = "asap7"

# ceiling: twice the planned 76,000 placed cells of the grade, whose netlist this level takes
cells = 152000

[limits]
ir_drop_pct = 3.0

# setup at SS; hold at SS and FF; power and IR drop at TT
[[corner]]
name = "SS"

[[corner]]
name = "TT"

[[corner]]
name = "FF"

[routing]
top_layer = "M7"

# 6 mW per 64x256 and 3 mW per 128x64 at 1.0625 GHz, scaled to 1.125 GHz
[power.macro_mw]
fakeram7_64x256 = 6.4
fakeram7_128x64 = 3.2
fakeregfile_128x64 = 3.2

# core clock: 112.5 Gb/s lane rate / 100
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888
uncertainty_ns = [0.008, 0.028]

[[timing.clock]]
name = ["apb_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# scan shift at 100 MHz on every clock
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# request and fill inputs; result credit and miss ready use the same budget
[[timing.port]]
name = ["req_*", "fill_*", "res_*", "miss_*"]
modes = ["func"]
input_ns = [0.0, 0.376]

[[timing.port]]
name = ["res_*"]
modes = ["func"]
output_ns = [0.0, 0.424]

# miss outputs; request and fill ready use the same budget
[[timing.port]]
name = ["miss_*", "req_*", "fill_*"]
modes = ["func"]
output_ns = [0.0, 0.471]

[[timing.port]]
name = ["apb_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# clocks arrive from the chip's clock distribution
[[timing.port]]
name = ["clk", "apb_clk"]
driver = "BUFx8_ASAP7_75t_R"

# abutting neighbours
[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# four elements per cycle on contention-free hits, 4.5 G/s
[[goal]]
figure = "bench_hit_elements_per_cycle"
min = 4.0

[[goal]]
figure = "hit_elements_per_ns"
value = "bench_hit_elements_per_cycle / period_ns"
min = 4.5

[[goal]]
figure = "bench_hit_latency_max_cycles"
max = 10

# stream with a new page on every element, answers in two cycles
[[goal]]
figure = "bench_miss_elements_per_cycle"
min = 0.9

# compact outline: the 2:1 die that at least 60% starting utilization gives on the grade's synthesis (about 294.3 x 147.2 um), with room for row rounding
[[goal]]
figure = "die_area_um2"
max = 43600
