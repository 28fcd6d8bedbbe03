include = "signoff/vor_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/vor_top.v"
def = "build/vor_top/6_final.def"
gds = "build/vor_top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/vor_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vor_top.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x34"
model = ["tb/models/fakeram7_256x34.sv"]

[[macro]]
name = "vor_slice"
lef = "build/vor_slice/abstract/vor_slice.lef"
gds = "build/vor_slice/6_final.gds"
lib = { slow = "build/vor_slice/abstract/vor_slice_slow.lib", fast = "build/vor_slice/abstract/vor_slice_fast.lib", typical = "build/vor_slice/abstract/vor_slice_typical.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties the top's own scan_out bits low"

[[crossing]]
scheme = "reset"
from = ["rst_n", "presetn"]
modes = ["func"]
reason = "asynchronous resets from outside the die, each through its own two-stage synchronizer"

# drivers and loads of every port, and the budget of ports that the specification leaves open
[[timing.port]]
name = "*"
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4
