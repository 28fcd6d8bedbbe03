include = "signoff/vor_slice.limits.toml"
design = "designs/vor_slice.json"

[files]
synth = "build/synth/vor_slice.v"
def = "build/vor_slice/7_eco.def"
gds = "build/vor_slice/7_eco.gds"

[[mode]]
name = "func"
sdc = ["constraints/vor_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/vor_slice.shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[allow]]
what = "constant_output"
names = ["sm_grp_slot[0]", "sm_grp_slot[1]", "sm_grp_slot[2]", "sm_grp_slot[3]", "sm_grp_slot[4]"]
reason = "a group's base slot has its five lane bits at zero, so these port bits are tied low"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan; the RTL ties scan_out low"

# port budgets of the slice's first budget set, counted from the mean clock arrival
[[timing.port]]
name = "*"
input_ns = [0.0, 0.25]
output_ns = [0.0, 0.20]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[timing.port]]
name = "sm_*"
modes = ["func"]
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]

[[timing.port]]
name = "ft_in*"
modes = ["func"]
input_ns = [0.0, 0.36]

[[timing.port]]
name = "rb_*"
modes = ["func"]
output_ns = [0.0, 0.25]

[[timing.port]]
name = "st_*"
modes = ["func"]
output_ns = [0.0, 0.25]

# The SRAM Liberty charges a macro only on the cycles its gated clock runs,
# so each macro also gets the 3 mW that the specification assumes for an
# accessed macro. That counts all 32 as accessed, which bounds the drop from
# above; the top then takes this run's power for each slice.
[power]
macro_mw.fakeram_256x64 = 3.0
