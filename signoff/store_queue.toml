include = "signoff/store_queue.limits.toml"
design = "design.json"

# Build folder of the flow, so that a run in another folder can be judged with -D build=FOLDER
[vars]
build = "build"

[files]
synth = "$build/synth/store_queue.v"
odb = "$build/final/store_queue.odb"
gds = "$build/final/store_queue.gds"

# Project's own models of the kit's register files
[[macro]]
name = "fakeregfile_32x46"
model = ["rtl/models/fakeregfile_32x46.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/models/fakeregfile_64x64.v"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Scan chains are stitched in layout
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after placement, so the RTL has the ports alone"
