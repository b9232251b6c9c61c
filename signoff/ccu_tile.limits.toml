# Kratie-CCU traversal tile: the specification's limits
kind = "block"
kit = "asap7"
cells = 52000

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.037]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.037]

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[limits]
ir_drop_pct = 1.0

# outline fixed at RTL freeze: 125.176 x 137.110 um
[[goal]]
figure = "die_area_um2"
min = 17100
max = 17200
