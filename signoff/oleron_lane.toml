include = "signoff/oleron_lane.limits.toml"
design = "designs/oleron_lane.json"

[files]
synth = "build/flow/lane/synth.v"
odb = "build/flow/lane/final.odb"
gds = "build/flow/lane/final.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[mode]]
name = "func"
sdc = ["flow/lane/oleron_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/lane/oleron_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

# Port budgets from the top's floorplan, derived in the lane port budget record
[[timing.port]]
name = "*"
input_ns = [0.02, 0.45]
output_ns = [0.0, 0.45]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 10
