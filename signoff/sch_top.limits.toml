kind = "block"
kit = "asap7"
cells = 36000                  # twice the planned 18,000 cells of the top's own logic

[limits]
ir_drop_pct = 2.0              # top share of 3% at 1.25x peak power (2.4% at peak), shared with the tile

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_32x46 = 2.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[goal]]
figure = "bench_cycles_per_match"
max = 8

[[goal]]
figure = "die_area_um2"        # bounding box of the notched outline at RTL freeze: 610.2 x 305.1 um
max = 186173
