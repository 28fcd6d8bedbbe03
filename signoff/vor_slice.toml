include = "signoff/vor_slice.limits.toml"
design = "designs/vor_slice.json"

[files]
synth = "build/vor_slice/1_synth.v"
def = "build/vor_slice/6_final.def"
gds = "build/vor_slice/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vor_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vor_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"
