# Muscovite-MVR slice: limits from the specification

kind = "block"
kit = "asap7"
cells = 46000

[limits]
ir_drop_pct = 0.8

[timing]
max_delay_ns = 0.938

[[timing.clock]]
name = ["clk_geo"]
modes = ["func", "bist"]
period_ns = 0.938
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["clk_geo"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[power]
macro_mw = { fakeram_256x128 = 3.5, fakeram7_128x64 = 1.2 }

# Outline at RTL freeze: 167.35 x 125.28 um, the 52% utilization of the frozen netlist
[[goal]]
figure = "die_area_um2"
max = 20966
