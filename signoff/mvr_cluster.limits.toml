# Muscovite-MVR cluster top: limits from the specification

kind = "block"
kit = "asap7"
cells = 32000

[limits]
ir_drop_pct = 1.6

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

[[timing.clock]]
name = ["tck"]
period_ns = 20.0
uncertainty_ns = [0.008, 0.030]

# Mesh-shader input stream, both directions
[[timing.port]]
name = ["in_*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.375]
output_ns = [0.0, 0.375]
load_ff = 4.0

# View ports to the per-view setup queues
[[timing.port]]
name = ["vp*"]
modes = ["func", "bist"]
input_ns = [0.0, 0.420]
output_ns = [0.0, 0.420]
load_ff = 10.0

# Test access port, against tck
[[timing.port]]
name = ["tms", "tdi", "tdo"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Every port
[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# Sustained unculled four-view throughput
[[goal]]
figure = "bench_meshlet_cycles"
max = 512

# Outline at RTL freeze: 705.35 x 352.67 um, 2:1, from the slice's freeze outline
[[goal]]
figure = "die_area_um2"
max = 248756
