kind = "block"
kit = "asap7"
cells = 52000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 0.88889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.025]

# outline at RTL freeze: the routed cell area at 54%, plus 1%
[[goal]]
figure = "die_area_um2"
max = 9410
