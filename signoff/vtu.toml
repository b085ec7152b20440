# Vector translation unit sign-off

include = "signoff/vtu.limits.toml"
design = "design.json"

[files]
synth = "build/flow/vtu.synth.v"
def = "build/flow/final/vtu.def"
gds = "build/flow/final/vtu.gds"

# functional mode
[[mode]]
name = "func"
sdc = ["constraints/vtu_func.sdc"]

# scan shift at 100 MHz on both clocks
[[mode]]
name = "shift"
sdc = ["constraints/vtu_shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/macros/fakeram7_128x64.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.v"]

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"
