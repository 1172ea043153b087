include = "signoff/ccl_slice.limits.toml"
design = "designs/ccl_slice.json"

[files]
synth = "build/flow/ccl_slice/synth/netlist.v"
def = "build/route/ccl_slice/final/6_final.def"
gds = "build/route/ccl_slice/final/6_final.gds"

# port budgets, derived in the specification's section on floorplan and budgets
[[timing.port]]
name = "patch_in_*"
input_ns = [0.06, 0.56]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "patch_out_*"
output_ns = [-0.07, 0.55]
load_ff = 5

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 4.5]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.5]
load_ff = 5

[[timing.port]]
name = "*"
input_ns = [0.0, 0.15]
output_ns = [0.0, 0.15]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.v"]
lef = "build/flow/kit/fakeregfile_128x64.lef"

[[macro]]
name = "fakeram7_64x28"
model = ["model/macros/fakeram7_64x28.v"]

[[mode]]
name = "func"
sdc = ["constraints/ccl_slice_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccl_slice_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched into four chains after global placement"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the slice's reset comes synchronized from the top, so it has no synchronizer for test_mode to bypass"

# power and IR drop at the full-load workload, the load that the IR limit is set for
[power]
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# faults planted in a copy of the project: a distance from -32768 to -16385 that the density unit never
# takes as an edge pixel, seen by the bench's hazards run at the slices' outputs and by the density
# unit's own check against the reference model
[[fault]]
patch = "signoff/faults/edge_magnitude_sign.patch"
fails = "bench:run/test=hazards,verilator+seed+8"

[[fault]]
name = "edge_magnitude_sign_unit"
patch = "signoff/faults/edge_magnitude_sign.patch"
command = "make density-check"
says = "density_check: FAIL"
