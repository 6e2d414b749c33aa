kind = "block"
kit = "asap7"
cells = 48000                  # twice the planned 24,000 cells a tile

[limits]
ir_drop_pct = 0.4              # tile share of 3% at 1.25x peak power (2.4% at peak), shared with the top

[routing]
top_layer = "M6"
top_supply_layer = "M6"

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

[[goal]]
figure = "die_area_um2"        # outline at RTL freeze: 185.922 x 53.19 um, 58% utilisation of the synthesised tile
max = 9889.2
