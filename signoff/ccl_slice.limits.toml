kind = "block"
kit = "asap7"

# ceiling at twice the specification's estimate of 24,000 cells a slice
cells = 48000

[limits]
# 3% per rail at 1.25 times full load is 2.4% at the full-load workload, of which the slice takes 0.4
ir_drop_pct = 0.4

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# full-rate macro power for analysis, estimates
[power]
macro_mw.fakeregfile_64x64 = 1.5
macro_mw.fakeregfile_128x64 = 1.5
macro_mw.fakeram7_64x28 = 0.8

# outline at 53% utilization of release 1.2's routed cells, taps and macros (4,375 um2), 2:1
[[goal]]
figure = "die_area_um2"
max = 8256
