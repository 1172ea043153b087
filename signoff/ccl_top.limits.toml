kind = "block"
kit = "asap7"

# ceiling at twice the specification's estimate of 11,000 cells at the top
cells = 22000

[limits]
# 3% per rail at 1.25 times full load is 2.4% at the full-load workload, of which the top takes 2.0
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
# crossings between reg_clk and clk_pix, and the asynchronous resets, within one clk_pix period
max_delay_ns = 1.0

[[timing.clock]]
name = "clk_pix"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# stripe inputs from the renderer
[[timing.port]]
name = "stripe_*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# defect stream, ready included
[[timing.port]]
name = "defect_*"
modes = ["func"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# patch bus feedthrough
[[timing.port]]
name = "patch_*"
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# register port on reg_clk
[[timing.port]]
name = "host_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# scan shift at 100 MHz
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# one pixel per cycle per slice over the full-load swath
[[goal]]
figure = "bench_pixels_per_cycle"
min = 1.0

# eight slices of 8,256 um2 at 2:1, with release 1.2's channels and ends (55.7 um of the row)
# and its 34.56 um spine
[[goal]]
figure = "die_area_um2"
max = 107100
