kind = "block"
kit = "asap7"
cells = 104000

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram_256x128 = 6.0
macro_mw.fakeregfile_128x64 = 2.5

[[timing.clock]]
name = "clk_link"
modes = ["func"]
period_ns = 0.94118
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = "clk_fab"
modes = ["func"]
period_ns = 1.88236
uncertainty_ns = [0.010, 0.050]

[[timing.clock]]
name = "clk_cfg"
modes = ["func"]
period_ns = 3.76471
uncertainty_ns = [0.010, 0.080]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.200]

[[timing.port]]
name = "mac_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "os_*"
modes = ["func"]
input_ns = [0.0, 0.376]
output_ns = [0.0, 0.376]

[[timing.port]]
name = "fab_*"
modes = ["func"]
input_ns = [0.0, 0.941]
output_ns = [0.0, 0.941]

[[timing.port]]
name = "cfg_*"
modes = ["func"]
input_ns = [0.0, 2.07]
output_ns = [0.0, 2.07]

[[goal]]
figure = "bench_tx_beat_rate_pct"
min = 100.0

[[goal]]
figure = "bench_rx_beat_rate_pct"
min = 100.0

# The outline at the specification's starting utilization of 53%, fixed at RTL freeze.
[[goal]]
figure = "die_area_um2"
max = 36600.0
