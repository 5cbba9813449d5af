include = "signoff/oleron_vpu.limits.toml"
design = "design.json"

[files]
synth = "build/flowtop/top/synth.v"
odb = "build/flowtop/top/final.odb"
gds = "build/flowtop/top/final.gds"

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
