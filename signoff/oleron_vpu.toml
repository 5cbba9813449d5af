# The bump feed points are written by the top's grid stage and committed,
# and [[rebuilt]] holds the copy to the one that the flow builds.
include = ["signoff/oleron_vpu.limits.toml", "signoff/oleron_vpu.power.toml"]
design = "design.json"

[vars]
lane_views = "build/flow/lane"
top_dir = "build/flowtop/top"

[files]
synth = "$top_dir/synth.v"
odb = "$top_dir/final.odb"
gds = "$top_dir/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/top/oleron_vpu.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/top/oleron_vpu.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[[macro]]
name = "oleron_lane"
lef = "$lane_views/oleron_lane.lef"
lib = { slow = "$lane_views/oleron_lane.slow.lib", fast = "$lane_views/oleron_lane.fast.lib", typical = "$lane_views/oleron_lane.typical.lib" }
gds = "$lane_views/final.gds"

# Scan ports in both modes and every port in shift; the functional links are
# bound by the specification's entries
[[timing.port]]
name = "*"
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asynchronous and enters only the two-stage reset synchronizer"

[[crossing]]
scheme = "static"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode holds the synchronizer's output inactive in shift"

[[allow]]
what = "latch"
names = ["*lockup*"]
reason = "a lockup latch joins each top chain segment to its lane's chain, for hold across the lane boundary"

[[rebuilt]]
committed = "signoff/oleron_vpu.power.toml"
built = "$top_dir/power_sources.toml"
