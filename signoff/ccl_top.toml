include = "signoff/ccl_top.limits.toml"
design = "design.json"

[files]
synth = "build/flow/ccl_top/synth/netlist.v"
def = "build/flow/ccl_top/place/3_place.def"

# ports that the specification's limits leave open: scan ports in functional mode, every port in
# shift mode with its functional budget, and the drivers and loads of the rest
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.40]
load_ff = 5

[[timing.port]]
name = "stripe_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
driver = "BUFx2_ASAP7_75t_R"

[[timing.port]]
name = "defect_*"
modes = ["shift"]
input_ns = [0.0, 0.40]
output_ns = [0.0, 0.40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "patch_*"
modes = ["shift"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.50]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "host_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[macro]]
name = "ccl_slice"
lef = "build/flow/ccl_slice/abstract/ccl_slice.lef"
gds = "build/flow/ccl_slice/final/ccl_slice.gds"
lib = { slow = "build/flow/ccl_slice/abstract/ccl_slice_SS.lib", typical = "build/flow/ccl_slice/abstract/ccl_slice_TT.lib", fast = "build/flow/ccl_slice/abstract/ccl_slice_FF.lib" }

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
sdc = ["constraints/ccl_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ccl_top_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement; the slices' chains reach the top's ports in the layout"

# host port
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request*"]
to = ["u_regs.u_request_sync.stage1*"]
reason = "the host request, held until acknowledged, into clk_pix"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.acknowledge*"]
to = ["u_regs.u_ack_sync.stage1*"]
reason = "the acknowledge, held until the request falls, into reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.held_*"]
gated_by = ["u_regs.u_request_sync.stage2*"]
reason = "write flag, address and data, stable while the synchronized request is high"

[[crossing]]
scheme = "qualified"
from = ["u_regs.return_data*"]
gated_by = ["u_regs.u_ack_sync.stage2*"]
reason = "read data, stable while the synchronized acknowledge is high"

# resets
[[crossing]]
scheme = "synchroniser"
from = ["u_pix_reset.stage2*"]
to = ["u_regs.u_pix_reset_sync.stage1*"]
reason = "the synchronized clk_pix reset, seen by the host port in reg_clk"

[[crossing]]
scheme = "reset"
from = ["rst_pix_n", "rst_reg_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each into its own two-flop synchronizer"


# power and IR drop at the full-load workload, the load that the IR limit is set for
[power]
from_ns = "full_start_ns"
to_ns = "full_end_ns"

# a fault planted in a copy of the project: a distance from -32768 to -16385 that the density unit never
# takes as an edge pixel, seen by the bench's hazards run at the top's defect port
[[fault]]
patch = "signoff/faults/edge_magnitude_sign.patch"
fails = "bench:run/test=hazards,verilator+seed+8"
