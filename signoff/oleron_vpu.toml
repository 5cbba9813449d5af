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

[[inserted]]
hold = { "u_lane*/scan_in" = 0 }
stage = "layout"
reason = "the scan stitch puts a lockup latch in front of each lane's scan_in, and the lane reads scan_in only while scan_en is high"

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

[[allow]]
what = "unread_input"
names = [
  "disp_data[99]", "disp_data[100]", "disp_data[101]", "disp_data[102]", "disp_data[103]",
  "disp_data[104]", "disp_data[105]", "disp_data[106]", "disp_data[107]", "disp_data[108]",
  "disp_data[109]", "disp_data[110]", "disp_data[111]", "disp_data[112]", "disp_data[113]",
  "disp_data[114]", "disp_data[115]", "disp_data[116]", "disp_data[117]", "disp_data[118]",
  "disp_data[119]", "disp_data[120]", "disp_data[121]", "disp_data[122]", "disp_data[123]",
  "disp_data[124]", "disp_data[125]", "disp_data[126]", "disp_data[127]"
]
reason = "dispatch word bits 127 to 99 are ignored by the interface specification (Dispatch word)"

[[rebuilt]]
committed = "signoff/oleron_vpu.power.toml"
built = "$top_dir/power_sources.toml"
