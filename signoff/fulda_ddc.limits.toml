kind = "block"
kit = "asap7"
cells = 40000

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 5.0

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 1.77778
uncertainty_ns = [0.008, 0.025]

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

[[timing.port]]
name = "sub*"
modes = ["func"]
input_ns = [0.060, 0.355]
against = "pin"

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [-0.030, 0.400]
against = "mean"

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.890]
output_ns = [0.0, 0.890]
against = "mean"

[[goal]]
figure = "bench_in_samples_per_cycle"
min = 8.0

[[goal]]
figure = "bench_out_samples_per_cycle"
min = 2.0

# outline at RTL freeze: a 6:1 strip with four lanes at 54% and the top's own cells and SRAMs at 52%, plus 1%
[[goal]]
figure = "die_area_um2"
max = 69320
