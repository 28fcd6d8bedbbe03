include = "signoff/vor_top.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/vor_top.v"
def = "build/vor_top/7_eco.def"
gds = "build/vor_top/7_eco.gds"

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
gds = "build/vor_slice/7_eco.gds"
lib = { slow = "build/vor_slice/abstract/vor_slice_slow.lib", fast = "build/vor_slice/abstract/vor_slice_fast.lib", typical = "build/vor_slice/abstract/vor_slice_typical.lib" }

[[allow]]
what = "unread_input"
names = ["apb_addr[0]", "apb_addr[1]", "apb_wdata[16]", "apb_wdata[17]", "apb_wdata[18]", "apb_wdata[19]", "apb_wdata[20]", "apb_wdata[21]", "apb_wdata[22]", "apb_wdata[23]", "apb_wdata[24]", "apb_wdata[25]", "apb_wdata[26]", "apb_wdata[27]", "apb_wdata[28]", "apb_wdata[29]", "apb_wdata[30]", "apb_wdata[31]"]
reason = "APB addresses are word aligned, so the two low address bits are ignored, and no writable register holds more than 16 bits (ERR_STATUS), while a write to a count clears it whatever its data"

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

# The APB access crosses from pclk to clk by a four-phase handshake
# (Caorle-VOR interface, section APB registers)
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.access_request", "u_registers.access_ack"]
reason = "four-phase handshake: the request level enters the core domain and the acknowledge level returns to pclk, each through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_apb.access_index", "u_apb.access_write", "u_apb.access_wdata"]
reason = "captured in pclk when the request rises and held until the handshake has returned to zero; the core domain acts on them only while it sees the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_registers.access_rdata"]
reason = "the read value is loaded before the acknowledge rises and held while it is high; the APB side takes it only once it sees the synchronized acknowledge"

# scan_in ports that feed the slices' chains straight through
[[crossing]]
scheme = "other"
from = ["scan_in"]
to = ["u_slice*.scan_in"]
modes = ["func"]
reason = "scan chain inputs of the slices, read only by scan flops while scan_en is high; functional mode holds scan_en low, and shift mode times these paths against clk"

# drivers and loads of every port, and the budget of ports that the specification leaves open
[[timing.port]]
name = "*"
input_ns = [0.0, 0.30]
output_ns = [0.0, 0.30]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# Flip-chip bumps, VDD and VSS alternating at a pitch of 40 um, with 16 um pads.
# Each bump feeds the M9 straps of its net that its pad covers, at four points
# along each; the grid stage writes these points (reports/bumps.toml).
[power]
sources.VDD = [
  ["M9", 19.160, 9.925],
  ["M9", 19.160, 13.925],
  ["M9", 19.160, 17.925],
  ["M9", 19.160, 21.925],
  ["M9", 9.160, 9.925],
  ["M9", 9.160, 13.925],
  ["M9", 9.160, 17.925],
  ["M9", 9.160, 21.925],
  ["M9", 19.160, 89.925],
  ["M9", 19.160, 93.925],
  ["M9", 19.160, 97.925],
  ["M9", 19.160, 101.925],
  ["M9", 9.160, 89.925],
  ["M9", 9.160, 93.925],
  ["M9", 9.160, 97.925],
  ["M9", 9.160, 101.925],
  ["M9", 19.160, 169.925],
  ["M9", 19.160, 173.925],
  ["M9", 19.160, 177.925],
  ["M9", 19.160, 181.925],
  ["M9", 9.160, 169.925],
  ["M9", 9.160, 173.925],
  ["M9", 9.160, 177.925],
  ["M9", 9.160, 181.925],
  ["M9", 19.160, 249.925],
  ["M9", 19.160, 253.925],
  ["M9", 19.160, 257.925],
  ["M9", 19.160, 261.925],
  ["M9", 9.160, 249.925],
  ["M9", 9.160, 253.925],
  ["M9", 9.160, 257.925],
  ["M9", 9.160, 261.925],
  ["M9", 59.160, 49.925],
  ["M9", 59.160, 53.925],
  ["M9", 59.160, 57.925],
  ["M9", 59.160, 61.925],
  ["M9", 49.160, 49.925],
  ["M9", 49.160, 53.925],
  ["M9", 49.160, 57.925],
  ["M9", 49.160, 61.925],
  ["M9", 59.160, 129.925],
  ["M9", 59.160, 133.925],
  ["M9", 59.160, 137.925],
  ["M9", 59.160, 141.925],
  ["M9", 49.160, 129.925],
  ["M9", 49.160, 133.925],
  ["M9", 49.160, 137.925],
  ["M9", 49.160, 141.925],
  ["M9", 59.160, 209.925],
  ["M9", 59.160, 213.925],
  ["M9", 59.160, 217.925],
  ["M9", 59.160, 221.925],
  ["M9", 49.160, 209.925],
  ["M9", 49.160, 213.925],
  ["M9", 49.160, 217.925],
  ["M9", 49.160, 221.925],
  ["M9", 59.160, 289.925],
  ["M9", 59.160, 293.925],
  ["M9", 59.160, 297.925],
  ["M9", 59.160, 301.925],
  ["M9", 49.160, 289.925],
  ["M9", 49.160, 293.925],
  ["M9", 49.160, 297.925],
  ["M9", 49.160, 301.925],
  ["M9", 99.160, 9.925],
  ["M9", 99.160, 13.925],
  ["M9", 99.160, 17.925],
  ["M9", 99.160, 21.925],
  ["M9", 89.160, 9.925],
  ["M9", 89.160, 13.925],
  ["M9", 89.160, 17.925],
  ["M9", 89.160, 21.925],
  ["M9", 99.160, 89.925],
  ["M9", 99.160, 93.925],
  ["M9", 99.160, 97.925],
  ["M9", 99.160, 101.925],
  ["M9", 89.160, 89.925],
  ["M9", 89.160, 93.925],
  ["M9", 89.160, 97.925],
  ["M9", 89.160, 101.925],
  ["M9", 99.160, 169.925],
  ["M9", 99.160, 173.925],
  ["M9", 99.160, 177.925],
  ["M9", 99.160, 181.925],
  ["M9", 89.160, 169.925],
  ["M9", 89.160, 173.925],
  ["M9", 89.160, 177.925],
  ["M9", 89.160, 181.925],
  ["M9", 99.160, 249.925],
  ["M9", 99.160, 253.925],
  ["M9", 99.160, 257.925],
  ["M9", 99.160, 261.925],
  ["M9", 89.160, 249.925],
  ["M9", 89.160, 253.925],
  ["M9", 89.160, 257.925],
  ["M9", 89.160, 261.925],
  ["M9", 139.160, 49.925],
  ["M9", 139.160, 53.925],
  ["M9", 139.160, 57.925],
  ["M9", 139.160, 61.925],
  ["M9", 129.160, 49.925],
  ["M9", 129.160, 53.925],
  ["M9", 129.160, 57.925],
  ["M9", 129.160, 61.925],
  ["M9", 139.160, 129.925],
  ["M9", 139.160, 133.925],
  ["M9", 139.160, 137.925],
  ["M9", 139.160, 141.925],
  ["M9", 129.160, 129.925],
  ["M9", 129.160, 133.925],
  ["M9", 129.160, 137.925],
  ["M9", 129.160, 141.925],
  ["M9", 139.160, 209.925],
  ["M9", 139.160, 213.925],
  ["M9", 139.160, 217.925],
  ["M9", 139.160, 221.925],
  ["M9", 129.160, 209.925],
  ["M9", 129.160, 213.925],
  ["M9", 129.160, 217.925],
  ["M9", 129.160, 221.925],
  ["M9", 139.160, 289.925],
  ["M9", 139.160, 293.925],
  ["M9", 139.160, 297.925],
  ["M9", 139.160, 301.925],
  ["M9", 129.160, 289.925],
  ["M9", 129.160, 293.925],
  ["M9", 129.160, 297.925],
  ["M9", 129.160, 301.925],
  ["M9", 179.160, 9.925],
  ["M9", 179.160, 13.925],
  ["M9", 179.160, 17.925],
  ["M9", 179.160, 21.925],
  ["M9", 169.160, 9.925],
  ["M9", 169.160, 13.925],
  ["M9", 169.160, 17.925],
  ["M9", 169.160, 21.925],
  ["M9", 179.160, 89.925],
  ["M9", 179.160, 93.925],
  ["M9", 179.160, 97.925],
  ["M9", 179.160, 101.925],
  ["M9", 169.160, 89.925],
  ["M9", 169.160, 93.925],
  ["M9", 169.160, 97.925],
  ["M9", 169.160, 101.925],
  ["M9", 179.160, 169.925],
  ["M9", 179.160, 173.925],
  ["M9", 179.160, 177.925],
  ["M9", 179.160, 181.925],
  ["M9", 169.160, 169.925],
  ["M9", 169.160, 173.925],
  ["M9", 169.160, 177.925],
  ["M9", 169.160, 181.925],
  ["M9", 179.160, 249.925],
  ["M9", 179.160, 253.925],
  ["M9", 179.160, 257.925],
  ["M9", 179.160, 261.925],
  ["M9", 169.160, 249.925],
  ["M9", 169.160, 253.925],
  ["M9", 169.160, 257.925],
  ["M9", 169.160, 261.925],
  ["M9", 219.160, 49.925],
  ["M9", 219.160, 53.925],
  ["M9", 219.160, 57.925],
  ["M9", 219.160, 61.925],
  ["M9", 209.160, 49.925],
  ["M9", 209.160, 53.925],
  ["M9", 209.160, 57.925],
  ["M9", 209.160, 61.925],
  ["M9", 219.160, 129.925],
  ["M9", 219.160, 133.925],
  ["M9", 219.160, 137.925],
  ["M9", 219.160, 141.925],
  ["M9", 209.160, 129.925],
  ["M9", 209.160, 133.925],
  ["M9", 209.160, 137.925],
  ["M9", 209.160, 141.925],
  ["M9", 219.160, 209.925],
  ["M9", 219.160, 213.925],
  ["M9", 219.160, 217.925],
  ["M9", 219.160, 221.925],
  ["M9", 209.160, 209.925],
  ["M9", 209.160, 213.925],
  ["M9", 209.160, 217.925],
  ["M9", 209.160, 221.925],
  ["M9", 219.160, 289.925],
  ["M9", 219.160, 293.925],
  ["M9", 219.160, 297.925],
  ["M9", 219.160, 301.925],
  ["M9", 209.160, 289.925],
  ["M9", 209.160, 293.925],
  ["M9", 209.160, 297.925],
  ["M9", 209.160, 301.925],
  ["M9", 259.160, 9.925],
  ["M9", 259.160, 13.925],
  ["M9", 259.160, 17.925],
  ["M9", 259.160, 21.925],
  ["M9", 249.160, 9.925],
  ["M9", 249.160, 13.925],
  ["M9", 249.160, 17.925],
  ["M9", 249.160, 21.925],
  ["M9", 259.160, 89.925],
  ["M9", 259.160, 93.925],
  ["M9", 259.160, 97.925],
  ["M9", 259.160, 101.925],
  ["M9", 249.160, 89.925],
  ["M9", 249.160, 93.925],
  ["M9", 249.160, 97.925],
  ["M9", 249.160, 101.925],
  ["M9", 259.160, 169.925],
  ["M9", 259.160, 173.925],
  ["M9", 259.160, 177.925],
  ["M9", 259.160, 181.925],
  ["M9", 249.160, 169.925],
  ["M9", 249.160, 173.925],
  ["M9", 249.160, 177.925],
  ["M9", 249.160, 181.925],
  ["M9", 259.160, 249.925],
  ["M9", 259.160, 253.925],
  ["M9", 259.160, 257.925],
  ["M9", 259.160, 261.925],
  ["M9", 249.160, 249.925],
  ["M9", 249.160, 253.925],
  ["M9", 249.160, 257.925],
  ["M9", 249.160, 261.925],
  ["M9", 299.160, 49.925],
  ["M9", 299.160, 53.925],
  ["M9", 299.160, 57.925],
  ["M9", 299.160, 61.925],
  ["M9", 289.160, 49.925],
  ["M9", 289.160, 53.925],
  ["M9", 289.160, 57.925],
  ["M9", 289.160, 61.925],
  ["M9", 299.160, 129.925],
  ["M9", 299.160, 133.925],
  ["M9", 299.160, 137.925],
  ["M9", 299.160, 141.925],
  ["M9", 289.160, 129.925],
  ["M9", 289.160, 133.925],
  ["M9", 289.160, 137.925],
  ["M9", 289.160, 141.925],
  ["M9", 299.160, 209.925],
  ["M9", 299.160, 213.925],
  ["M9", 299.160, 217.925],
  ["M9", 299.160, 221.925],
  ["M9", 289.160, 209.925],
  ["M9", 289.160, 213.925],
  ["M9", 289.160, 217.925],
  ["M9", 289.160, 221.925],
  ["M9", 299.160, 289.925],
  ["M9", 299.160, 293.925],
  ["M9", 299.160, 297.925],
  ["M9", 299.160, 301.925],
  ["M9", 289.160, 289.925],
  ["M9", 289.160, 293.925],
  ["M9", 289.160, 297.925],
  ["M9", 289.160, 301.925],
  ["M9", 339.160, 9.925],
  ["M9", 339.160, 13.925],
  ["M9", 339.160, 17.925],
  ["M9", 339.160, 21.925],
  ["M9", 329.160, 9.925],
  ["M9", 329.160, 13.925],
  ["M9", 329.160, 17.925],
  ["M9", 329.160, 21.925],
  ["M9", 339.160, 89.925],
  ["M9", 339.160, 93.925],
  ["M9", 339.160, 97.925],
  ["M9", 339.160, 101.925],
  ["M9", 329.160, 89.925],
  ["M9", 329.160, 93.925],
  ["M9", 329.160, 97.925],
  ["M9", 329.160, 101.925],
  ["M9", 339.160, 169.925],
  ["M9", 339.160, 173.925],
  ["M9", 339.160, 177.925],
  ["M9", 339.160, 181.925],
  ["M9", 329.160, 169.925],
  ["M9", 329.160, 173.925],
  ["M9", 329.160, 177.925],
  ["M9", 329.160, 181.925],
  ["M9", 339.160, 249.925],
  ["M9", 339.160, 253.925],
  ["M9", 339.160, 257.925],
  ["M9", 339.160, 261.925],
  ["M9", 329.160, 249.925],
  ["M9", 329.160, 253.925],
  ["M9", 329.160, 257.925],
  ["M9", 329.160, 261.925],
  ["M9", 379.160, 49.925],
  ["M9", 379.160, 53.925],
  ["M9", 379.160, 57.925],
  ["M9", 379.160, 61.925],
  ["M9", 369.160, 49.925],
  ["M9", 369.160, 53.925],
  ["M9", 369.160, 57.925],
  ["M9", 369.160, 61.925],
  ["M9", 379.160, 129.925],
  ["M9", 379.160, 133.925],
  ["M9", 379.160, 137.925],
  ["M9", 379.160, 141.925],
  ["M9", 369.160, 129.925],
  ["M9", 369.160, 133.925],
  ["M9", 369.160, 137.925],
  ["M9", 369.160, 141.925],
  ["M9", 379.160, 209.925],
  ["M9", 379.160, 213.925],
  ["M9", 379.160, 217.925],
  ["M9", 379.160, 221.925],
  ["M9", 369.160, 209.925],
  ["M9", 369.160, 213.925],
  ["M9", 369.160, 217.925],
  ["M9", 369.160, 221.925],
  ["M9", 379.160, 289.925],
  ["M9", 379.160, 293.925],
  ["M9", 379.160, 297.925],
  ["M9", 379.160, 301.925],
  ["M9", 369.160, 289.925],
  ["M9", 369.160, 293.925],
  ["M9", 369.160, 297.925],
  ["M9", 369.160, 301.925],
  ["M9", 419.160, 9.925],
  ["M9", 419.160, 13.925],
  ["M9", 419.160, 17.925],
  ["M9", 419.160, 21.925],
  ["M9", 409.160, 9.925],
  ["M9", 409.160, 13.925],
  ["M9", 409.160, 17.925],
  ["M9", 409.160, 21.925],
  ["M9", 419.160, 89.925],
  ["M9", 419.160, 93.925],
  ["M9", 419.160, 97.925],
  ["M9", 419.160, 101.925],
  ["M9", 409.160, 89.925],
  ["M9", 409.160, 93.925],
  ["M9", 409.160, 97.925],
  ["M9", 409.160, 101.925],
  ["M9", 419.160, 169.925],
  ["M9", 419.160, 173.925],
  ["M9", 419.160, 177.925],
  ["M9", 419.160, 181.925],
  ["M9", 409.160, 169.925],
  ["M9", 409.160, 173.925],
  ["M9", 409.160, 177.925],
  ["M9", 409.160, 181.925],
  ["M9", 419.160, 249.925],
  ["M9", 419.160, 253.925],
  ["M9", 419.160, 257.925],
  ["M9", 419.160, 261.925],
  ["M9", 409.160, 249.925],
  ["M9", 409.160, 253.925],
  ["M9", 409.160, 257.925],
  ["M9", 409.160, 261.925],
  ["M9", 459.160, 49.925],
  ["M9", 459.160, 53.925],
  ["M9", 459.160, 57.925],
  ["M9", 459.160, 61.925],
  ["M9", 449.160, 49.925],
  ["M9", 449.160, 53.925],
  ["M9", 449.160, 57.925],
  ["M9", 449.160, 61.925],
  ["M9", 459.160, 129.925],
  ["M9", 459.160, 133.925],
  ["M9", 459.160, 137.925],
  ["M9", 459.160, 141.925],
  ["M9", 449.160, 129.925],
  ["M9", 449.160, 133.925],
  ["M9", 449.160, 137.925],
  ["M9", 449.160, 141.925],
  ["M9", 459.160, 209.925],
  ["M9", 459.160, 213.925],
  ["M9", 459.160, 217.925],
  ["M9", 459.160, 221.925],
  ["M9", 449.160, 209.925],
  ["M9", 449.160, 213.925],
  ["M9", 449.160, 217.925],
  ["M9", 449.160, 221.925],
  ["M9", 459.160, 289.925],
  ["M9", 459.160, 293.925],
  ["M9", 459.160, 297.925],
  ["M9", 459.160, 301.925],
  ["M9", 449.160, 289.925],
  ["M9", 449.160, 293.925],
  ["M9", 449.160, 297.925],
  ["M9", 449.160, 301.925],
  ["M9", 499.160, 9.925],
  ["M9", 499.160, 13.925],
  ["M9", 499.160, 17.925],
  ["M9", 499.160, 21.925],
  ["M9", 489.160, 9.925],
  ["M9", 489.160, 13.925],
  ["M9", 489.160, 17.925],
  ["M9", 489.160, 21.925],
  ["M9", 499.160, 89.925],
  ["M9", 499.160, 93.925],
  ["M9", 499.160, 97.925],
  ["M9", 499.160, 101.925],
  ["M9", 489.160, 89.925],
  ["M9", 489.160, 93.925],
  ["M9", 489.160, 97.925],
  ["M9", 489.160, 101.925],
  ["M9", 499.160, 169.925],
  ["M9", 499.160, 173.925],
  ["M9", 499.160, 177.925],
  ["M9", 499.160, 181.925],
  ["M9", 489.160, 169.925],
  ["M9", 489.160, 173.925],
  ["M9", 489.160, 177.925],
  ["M9", 489.160, 181.925],
  ["M9", 499.160, 249.925],
  ["M9", 499.160, 253.925],
  ["M9", 499.160, 257.925],
  ["M9", 499.160, 261.925],
  ["M9", 489.160, 249.925],
  ["M9", 489.160, 253.925],
  ["M9", 489.160, 257.925],
  ["M9", 489.160, 261.925],
  ["M9", 539.160, 49.925],
  ["M9", 539.160, 53.925],
  ["M9", 539.160, 57.925],
  ["M9", 539.160, 61.925],
  ["M9", 529.160, 49.925],
  ["M9", 529.160, 53.925],
  ["M9", 529.160, 57.925],
  ["M9", 529.160, 61.925],
  ["M9", 539.160, 129.925],
  ["M9", 539.160, 133.925],
  ["M9", 539.160, 137.925],
  ["M9", 539.160, 141.925],
  ["M9", 529.160, 129.925],
  ["M9", 529.160, 133.925],
  ["M9", 529.160, 137.925],
  ["M9", 529.160, 141.925],
  ["M9", 539.160, 209.925],
  ["M9", 539.160, 213.925],
  ["M9", 539.160, 217.925],
  ["M9", 539.160, 221.925],
  ["M9", 529.160, 209.925],
  ["M9", 529.160, 213.925],
  ["M9", 529.160, 217.925],
  ["M9", 529.160, 221.925],
  ["M9", 539.160, 289.925],
  ["M9", 539.160, 293.925],
  ["M9", 539.160, 297.925],
  ["M9", 539.160, 301.925],
  ["M9", 529.160, 289.925],
  ["M9", 529.160, 293.925],
  ["M9", 529.160, 297.925],
  ["M9", 529.160, 301.925],
  ["M9", 579.160, 9.925],
  ["M9", 579.160, 13.925],
  ["M9", 579.160, 17.925],
  ["M9", 579.160, 21.925],
  ["M9", 569.160, 9.925],
  ["M9", 569.160, 13.925],
  ["M9", 569.160, 17.925],
  ["M9", 569.160, 21.925],
  ["M9", 579.160, 89.925],
  ["M9", 579.160, 93.925],
  ["M9", 579.160, 97.925],
  ["M9", 579.160, 101.925],
  ["M9", 569.160, 89.925],
  ["M9", 569.160, 93.925],
  ["M9", 569.160, 97.925],
  ["M9", 569.160, 101.925],
  ["M9", 579.160, 169.925],
  ["M9", 579.160, 173.925],
  ["M9", 579.160, 177.925],
  ["M9", 579.160, 181.925],
  ["M9", 569.160, 169.925],
  ["M9", 569.160, 173.925],
  ["M9", 569.160, 177.925],
  ["M9", 569.160, 181.925],
  ["M9", 579.160, 249.925],
  ["M9", 579.160, 253.925],
  ["M9", 579.160, 257.925],
  ["M9", 579.160, 261.925],
  ["M9", 569.160, 249.925],
  ["M9", 569.160, 253.925],
  ["M9", 569.160, 257.925],
  ["M9", 569.160, 261.925],
  ["M9", 619.160, 49.925],
  ["M9", 619.160, 53.925],
  ["M9", 619.160, 57.925],
  ["M9", 619.160, 61.925],
  ["M9", 609.160, 49.925],
  ["M9", 609.160, 53.925],
  ["M9", 609.160, 57.925],
  ["M9", 609.160, 61.925],
  ["M9", 619.160, 129.925],
  ["M9", 619.160, 133.925],
  ["M9", 619.160, 137.925],
  ["M9", 619.160, 141.925],
  ["M9", 609.160, 129.925],
  ["M9", 609.160, 133.925],
  ["M9", 609.160, 137.925],
  ["M9", 609.160, 141.925],
  ["M9", 619.160, 209.925],
  ["M9", 619.160, 213.925],
  ["M9", 619.160, 217.925],
  ["M9", 619.160, 221.925],
  ["M9", 609.160, 209.925],
  ["M9", 609.160, 213.925],
  ["M9", 609.160, 217.925],
  ["M9", 609.160, 221.925],
  ["M9", 619.160, 289.925],
  ["M9", 619.160, 293.925],
  ["M9", 619.160, 297.925],
  ["M9", 619.160, 301.925],
  ["M9", 609.160, 289.925],
  ["M9", 609.160, 293.925],
  ["M9", 609.160, 297.925],
  ["M9", 609.160, 301.925],
  ["M9", 659.160, 9.925],
  ["M9", 659.160, 13.925],
  ["M9", 659.160, 17.925],
  ["M9", 659.160, 21.925],
  ["M9", 649.160, 9.925],
  ["M9", 649.160, 13.925],
  ["M9", 649.160, 17.925],
  ["M9", 649.160, 21.925],
  ["M9", 659.160, 89.925],
  ["M9", 659.160, 93.925],
  ["M9", 659.160, 97.925],
  ["M9", 659.160, 101.925],
  ["M9", 649.160, 89.925],
  ["M9", 649.160, 93.925],
  ["M9", 649.160, 97.925],
  ["M9", 649.160, 101.925],
  ["M9", 659.160, 169.925],
  ["M9", 659.160, 173.925],
  ["M9", 659.160, 177.925],
  ["M9", 659.160, 181.925],
  ["M9", 649.160, 169.925],
  ["M9", 649.160, 173.925],
  ["M9", 649.160, 177.925],
  ["M9", 649.160, 181.925],
  ["M9", 659.160, 249.925],
  ["M9", 659.160, 253.925],
  ["M9", 659.160, 257.925],
  ["M9", 659.160, 261.925],
  ["M9", 649.160, 249.925],
  ["M9", 649.160, 253.925],
  ["M9", 649.160, 257.925],
  ["M9", 649.160, 261.925],
  ["M9", 699.160, 49.925],
  ["M9", 699.160, 53.925],
  ["M9", 699.160, 57.925],
  ["M9", 699.160, 61.925],
  ["M9", 689.160, 49.925],
  ["M9", 689.160, 53.925],
  ["M9", 689.160, 57.925],
  ["M9", 689.160, 61.925],
  ["M9", 699.160, 129.925],
  ["M9", 699.160, 133.925],
  ["M9", 699.160, 137.925],
  ["M9", 699.160, 141.925],
  ["M9", 689.160, 129.925],
  ["M9", 689.160, 133.925],
  ["M9", 689.160, 137.925],
  ["M9", 689.160, 141.925],
  ["M9", 699.160, 209.925],
  ["M9", 699.160, 213.925],
  ["M9", 699.160, 217.925],
  ["M9", 699.160, 221.925],
  ["M9", 689.160, 209.925],
  ["M9", 689.160, 213.925],
  ["M9", 689.160, 217.925],
  ["M9", 689.160, 221.925],
  ["M9", 699.160, 289.925],
  ["M9", 699.160, 293.925],
  ["M9", 699.160, 297.925],
  ["M9", 699.160, 301.925],
  ["M9", 689.160, 289.925],
  ["M9", 689.160, 293.925],
  ["M9", 689.160, 297.925],
  ["M9", 689.160, 301.925],
  ["M9", 739.160, 9.925],
  ["M9", 739.160, 13.925],
  ["M9", 739.160, 17.925],
  ["M9", 739.160, 21.925],
  ["M9", 729.160, 9.925],
  ["M9", 729.160, 13.925],
  ["M9", 729.160, 17.925],
  ["M9", 729.160, 21.925],
  ["M9", 739.160, 89.925],
  ["M9", 739.160, 93.925],
  ["M9", 739.160, 97.925],
  ["M9", 739.160, 101.925],
  ["M9", 729.160, 89.925],
  ["M9", 729.160, 93.925],
  ["M9", 729.160, 97.925],
  ["M9", 729.160, 101.925],
  ["M9", 739.160, 169.925],
  ["M9", 739.160, 173.925],
  ["M9", 739.160, 177.925],
  ["M9", 739.160, 181.925],
  ["M9", 729.160, 169.925],
  ["M9", 729.160, 173.925],
  ["M9", 729.160, 177.925],
  ["M9", 729.160, 181.925],
  ["M9", 739.160, 249.925],
  ["M9", 739.160, 253.925],
  ["M9", 739.160, 257.925],
  ["M9", 739.160, 261.925],
  ["M9", 729.160, 249.925],
  ["M9", 729.160, 253.925],
  ["M9", 729.160, 257.925],
  ["M9", 729.160, 261.925],
  ["M9", 779.160, 49.925],
  ["M9", 779.160, 53.925],
  ["M9", 779.160, 57.925],
  ["M9", 779.160, 61.925],
  ["M9", 769.160, 49.925],
  ["M9", 769.160, 53.925],
  ["M9", 769.160, 57.925],
  ["M9", 769.160, 61.925],
  ["M9", 779.160, 129.925],
  ["M9", 779.160, 133.925],
  ["M9", 779.160, 137.925],
  ["M9", 779.160, 141.925],
  ["M9", 769.160, 129.925],
  ["M9", 769.160, 133.925],
  ["M9", 769.160, 137.925],
  ["M9", 769.160, 141.925],
  ["M9", 779.160, 209.925],
  ["M9", 779.160, 213.925],
  ["M9", 779.160, 217.925],
  ["M9", 779.160, 221.925],
  ["M9", 769.160, 209.925],
  ["M9", 769.160, 213.925],
  ["M9", 769.160, 217.925],
  ["M9", 769.160, 221.925],
  ["M9", 779.160, 289.925],
  ["M9", 779.160, 293.925],
  ["M9", 779.160, 297.925],
  ["M9", 779.160, 301.925],
  ["M9", 769.160, 289.925],
  ["M9", 769.160, 293.925],
  ["M9", 769.160, 297.925],
  ["M9", 769.160, 301.925],
  ["M9", 819.160, 9.925],
  ["M9", 819.160, 13.925],
  ["M9", 819.160, 17.925],
  ["M9", 819.160, 21.925],
  ["M9", 809.160, 9.925],
  ["M9", 809.160, 13.925],
  ["M9", 809.160, 17.925],
  ["M9", 809.160, 21.925],
  ["M9", 819.160, 89.925],
  ["M9", 819.160, 93.925],
  ["M9", 819.160, 97.925],
  ["M9", 819.160, 101.925],
  ["M9", 809.160, 89.925],
  ["M9", 809.160, 93.925],
  ["M9", 809.160, 97.925],
  ["M9", 809.160, 101.925],
  ["M9", 819.160, 169.925],
  ["M9", 819.160, 173.925],
  ["M9", 819.160, 177.925],
  ["M9", 819.160, 181.925],
  ["M9", 809.160, 169.925],
  ["M9", 809.160, 173.925],
  ["M9", 809.160, 177.925],
  ["M9", 809.160, 181.925],
  ["M9", 819.160, 249.925],
  ["M9", 819.160, 253.925],
  ["M9", 819.160, 257.925],
  ["M9", 819.160, 261.925],
  ["M9", 809.160, 249.925],
  ["M9", 809.160, 253.925],
  ["M9", 809.160, 257.925],
  ["M9", 809.160, 261.925],
  ["M9", 859.160, 49.925],
  ["M9", 859.160, 53.925],
  ["M9", 859.160, 57.925],
  ["M9", 859.160, 61.925],
  ["M9", 849.160, 49.925],
  ["M9", 849.160, 53.925],
  ["M9", 849.160, 57.925],
  ["M9", 849.160, 61.925],
  ["M9", 859.160, 129.925],
  ["M9", 859.160, 133.925],
  ["M9", 859.160, 137.925],
  ["M9", 859.160, 141.925],
  ["M9", 849.160, 129.925],
  ["M9", 849.160, 133.925],
  ["M9", 849.160, 137.925],
  ["M9", 849.160, 141.925],
  ["M9", 859.160, 209.925],
  ["M9", 859.160, 213.925],
  ["M9", 859.160, 217.925],
  ["M9", 859.160, 221.925],
  ["M9", 849.160, 209.925],
  ["M9", 849.160, 213.925],
  ["M9", 849.160, 217.925],
  ["M9", 849.160, 221.925],
  ["M9", 859.160, 289.925],
  ["M9", 859.160, 293.925],
  ["M9", 859.160, 297.925],
  ["M9", 859.160, 301.925],
  ["M9", 849.160, 289.925],
  ["M9", 849.160, 293.925],
  ["M9", 849.160, 297.925],
  ["M9", 849.160, 301.925]
]
sources.VSS = [
  ["M9", 24.160, 49.925],
  ["M9", 24.160, 53.925],
  ["M9", 24.160, 57.925],
  ["M9", 24.160, 61.925],
  ["M9", 14.160, 49.925],
  ["M9", 14.160, 53.925],
  ["M9", 14.160, 57.925],
  ["M9", 14.160, 61.925],
  ["M9", 24.160, 129.925],
  ["M9", 24.160, 133.925],
  ["M9", 24.160, 137.925],
  ["M9", 24.160, 141.925],
  ["M9", 14.160, 129.925],
  ["M9", 14.160, 133.925],
  ["M9", 14.160, 137.925],
  ["M9", 14.160, 141.925],
  ["M9", 24.160, 209.925],
  ["M9", 24.160, 213.925],
  ["M9", 24.160, 217.925],
  ["M9", 24.160, 221.925],
  ["M9", 14.160, 209.925],
  ["M9", 14.160, 213.925],
  ["M9", 14.160, 217.925],
  ["M9", 14.160, 221.925],
  ["M9", 24.160, 289.925],
  ["M9", 24.160, 293.925],
  ["M9", 24.160, 297.925],
  ["M9", 24.160, 301.925],
  ["M9", 14.160, 289.925],
  ["M9", 14.160, 293.925],
  ["M9", 14.160, 297.925],
  ["M9", 14.160, 301.925],
  ["M9", 64.160, 9.925],
  ["M9", 64.160, 13.925],
  ["M9", 64.160, 17.925],
  ["M9", 64.160, 21.925],
  ["M9", 54.160, 9.925],
  ["M9", 54.160, 13.925],
  ["M9", 54.160, 17.925],
  ["M9", 54.160, 21.925],
  ["M9", 64.160, 89.925],
  ["M9", 64.160, 93.925],
  ["M9", 64.160, 97.925],
  ["M9", 64.160, 101.925],
  ["M9", 54.160, 89.925],
  ["M9", 54.160, 93.925],
  ["M9", 54.160, 97.925],
  ["M9", 54.160, 101.925],
  ["M9", 64.160, 169.925],
  ["M9", 64.160, 173.925],
  ["M9", 64.160, 177.925],
  ["M9", 64.160, 181.925],
  ["M9", 54.160, 169.925],
  ["M9", 54.160, 173.925],
  ["M9", 54.160, 177.925],
  ["M9", 54.160, 181.925],
  ["M9", 64.160, 249.925],
  ["M9", 64.160, 253.925],
  ["M9", 64.160, 257.925],
  ["M9", 64.160, 261.925],
  ["M9", 54.160, 249.925],
  ["M9", 54.160, 253.925],
  ["M9", 54.160, 257.925],
  ["M9", 54.160, 261.925],
  ["M9", 104.160, 49.925],
  ["M9", 104.160, 53.925],
  ["M9", 104.160, 57.925],
  ["M9", 104.160, 61.925],
  ["M9", 94.160, 49.925],
  ["M9", 94.160, 53.925],
  ["M9", 94.160, 57.925],
  ["M9", 94.160, 61.925],
  ["M9", 104.160, 129.925],
  ["M9", 104.160, 133.925],
  ["M9", 104.160, 137.925],
  ["M9", 104.160, 141.925],
  ["M9", 94.160, 129.925],
  ["M9", 94.160, 133.925],
  ["M9", 94.160, 137.925],
  ["M9", 94.160, 141.925],
  ["M9", 104.160, 209.925],
  ["M9", 104.160, 213.925],
  ["M9", 104.160, 217.925],
  ["M9", 104.160, 221.925],
  ["M9", 94.160, 209.925],
  ["M9", 94.160, 213.925],
  ["M9", 94.160, 217.925],
  ["M9", 94.160, 221.925],
  ["M9", 104.160, 289.925],
  ["M9", 104.160, 293.925],
  ["M9", 104.160, 297.925],
  ["M9", 104.160, 301.925],
  ["M9", 94.160, 289.925],
  ["M9", 94.160, 293.925],
  ["M9", 94.160, 297.925],
  ["M9", 94.160, 301.925],
  ["M9", 144.160, 9.925],
  ["M9", 144.160, 13.925],
  ["M9", 144.160, 17.925],
  ["M9", 144.160, 21.925],
  ["M9", 134.160, 9.925],
  ["M9", 134.160, 13.925],
  ["M9", 134.160, 17.925],
  ["M9", 134.160, 21.925],
  ["M9", 144.160, 89.925],
  ["M9", 144.160, 93.925],
  ["M9", 144.160, 97.925],
  ["M9", 144.160, 101.925],
  ["M9", 134.160, 89.925],
  ["M9", 134.160, 93.925],
  ["M9", 134.160, 97.925],
  ["M9", 134.160, 101.925],
  ["M9", 144.160, 169.925],
  ["M9", 144.160, 173.925],
  ["M9", 144.160, 177.925],
  ["M9", 144.160, 181.925],
  ["M9", 134.160, 169.925],
  ["M9", 134.160, 173.925],
  ["M9", 134.160, 177.925],
  ["M9", 134.160, 181.925],
  ["M9", 144.160, 249.925],
  ["M9", 144.160, 253.925],
  ["M9", 144.160, 257.925],
  ["M9", 144.160, 261.925],
  ["M9", 134.160, 249.925],
  ["M9", 134.160, 253.925],
  ["M9", 134.160, 257.925],
  ["M9", 134.160, 261.925],
  ["M9", 184.160, 49.925],
  ["M9", 184.160, 53.925],
  ["M9", 184.160, 57.925],
  ["M9", 184.160, 61.925],
  ["M9", 174.160, 49.925],
  ["M9", 174.160, 53.925],
  ["M9", 174.160, 57.925],
  ["M9", 174.160, 61.925],
  ["M9", 184.160, 129.925],
  ["M9", 184.160, 133.925],
  ["M9", 184.160, 137.925],
  ["M9", 184.160, 141.925],
  ["M9", 174.160, 129.925],
  ["M9", 174.160, 133.925],
  ["M9", 174.160, 137.925],
  ["M9", 174.160, 141.925],
  ["M9", 184.160, 209.925],
  ["M9", 184.160, 213.925],
  ["M9", 184.160, 217.925],
  ["M9", 184.160, 221.925],
  ["M9", 174.160, 209.925],
  ["M9", 174.160, 213.925],
  ["M9", 174.160, 217.925],
  ["M9", 174.160, 221.925],
  ["M9", 184.160, 289.925],
  ["M9", 184.160, 293.925],
  ["M9", 184.160, 297.925],
  ["M9", 184.160, 301.925],
  ["M9", 174.160, 289.925],
  ["M9", 174.160, 293.925],
  ["M9", 174.160, 297.925],
  ["M9", 174.160, 301.925],
  ["M9", 224.160, 9.925],
  ["M9", 224.160, 13.925],
  ["M9", 224.160, 17.925],
  ["M9", 224.160, 21.925],
  ["M9", 214.160, 9.925],
  ["M9", 214.160, 13.925],
  ["M9", 214.160, 17.925],
  ["M9", 214.160, 21.925],
  ["M9", 224.160, 89.925],
  ["M9", 224.160, 93.925],
  ["M9", 224.160, 97.925],
  ["M9", 224.160, 101.925],
  ["M9", 214.160, 89.925],
  ["M9", 214.160, 93.925],
  ["M9", 214.160, 97.925],
  ["M9", 214.160, 101.925],
  ["M9", 224.160, 169.925],
  ["M9", 224.160, 173.925],
  ["M9", 224.160, 177.925],
  ["M9", 224.160, 181.925],
  ["M9", 214.160, 169.925],
  ["M9", 214.160, 173.925],
  ["M9", 214.160, 177.925],
  ["M9", 214.160, 181.925],
  ["M9", 224.160, 249.925],
  ["M9", 224.160, 253.925],
  ["M9", 224.160, 257.925],
  ["M9", 224.160, 261.925],
  ["M9", 214.160, 249.925],
  ["M9", 214.160, 253.925],
  ["M9", 214.160, 257.925],
  ["M9", 214.160, 261.925],
  ["M9", 264.160, 49.925],
  ["M9", 264.160, 53.925],
  ["M9", 264.160, 57.925],
  ["M9", 264.160, 61.925],
  ["M9", 254.160, 49.925],
  ["M9", 254.160, 53.925],
  ["M9", 254.160, 57.925],
  ["M9", 254.160, 61.925],
  ["M9", 264.160, 129.925],
  ["M9", 264.160, 133.925],
  ["M9", 264.160, 137.925],
  ["M9", 264.160, 141.925],
  ["M9", 254.160, 129.925],
  ["M9", 254.160, 133.925],
  ["M9", 254.160, 137.925],
  ["M9", 254.160, 141.925],
  ["M9", 264.160, 209.925],
  ["M9", 264.160, 213.925],
  ["M9", 264.160, 217.925],
  ["M9", 264.160, 221.925],
  ["M9", 254.160, 209.925],
  ["M9", 254.160, 213.925],
  ["M9", 254.160, 217.925],
  ["M9", 254.160, 221.925],
  ["M9", 264.160, 289.925],
  ["M9", 264.160, 293.925],
  ["M9", 264.160, 297.925],
  ["M9", 264.160, 301.925],
  ["M9", 254.160, 289.925],
  ["M9", 254.160, 293.925],
  ["M9", 254.160, 297.925],
  ["M9", 254.160, 301.925],
  ["M9", 304.160, 9.925],
  ["M9", 304.160, 13.925],
  ["M9", 304.160, 17.925],
  ["M9", 304.160, 21.925],
  ["M9", 294.160, 9.925],
  ["M9", 294.160, 13.925],
  ["M9", 294.160, 17.925],
  ["M9", 294.160, 21.925],
  ["M9", 304.160, 89.925],
  ["M9", 304.160, 93.925],
  ["M9", 304.160, 97.925],
  ["M9", 304.160, 101.925],
  ["M9", 294.160, 89.925],
  ["M9", 294.160, 93.925],
  ["M9", 294.160, 97.925],
  ["M9", 294.160, 101.925],
  ["M9", 304.160, 169.925],
  ["M9", 304.160, 173.925],
  ["M9", 304.160, 177.925],
  ["M9", 304.160, 181.925],
  ["M9", 294.160, 169.925],
  ["M9", 294.160, 173.925],
  ["M9", 294.160, 177.925],
  ["M9", 294.160, 181.925],
  ["M9", 304.160, 249.925],
  ["M9", 304.160, 253.925],
  ["M9", 304.160, 257.925],
  ["M9", 304.160, 261.925],
  ["M9", 294.160, 249.925],
  ["M9", 294.160, 253.925],
  ["M9", 294.160, 257.925],
  ["M9", 294.160, 261.925],
  ["M9", 344.160, 49.925],
  ["M9", 344.160, 53.925],
  ["M9", 344.160, 57.925],
  ["M9", 344.160, 61.925],
  ["M9", 334.160, 49.925],
  ["M9", 334.160, 53.925],
  ["M9", 334.160, 57.925],
  ["M9", 334.160, 61.925],
  ["M9", 344.160, 129.925],
  ["M9", 344.160, 133.925],
  ["M9", 344.160, 137.925],
  ["M9", 344.160, 141.925],
  ["M9", 334.160, 129.925],
  ["M9", 334.160, 133.925],
  ["M9", 334.160, 137.925],
  ["M9", 334.160, 141.925],
  ["M9", 344.160, 209.925],
  ["M9", 344.160, 213.925],
  ["M9", 344.160, 217.925],
  ["M9", 344.160, 221.925],
  ["M9", 334.160, 209.925],
  ["M9", 334.160, 213.925],
  ["M9", 334.160, 217.925],
  ["M9", 334.160, 221.925],
  ["M9", 344.160, 289.925],
  ["M9", 344.160, 293.925],
  ["M9", 344.160, 297.925],
  ["M9", 344.160, 301.925],
  ["M9", 334.160, 289.925],
  ["M9", 334.160, 293.925],
  ["M9", 334.160, 297.925],
  ["M9", 334.160, 301.925],
  ["M9", 384.160, 9.925],
  ["M9", 384.160, 13.925],
  ["M9", 384.160, 17.925],
  ["M9", 384.160, 21.925],
  ["M9", 374.160, 9.925],
  ["M9", 374.160, 13.925],
  ["M9", 374.160, 17.925],
  ["M9", 374.160, 21.925],
  ["M9", 384.160, 89.925],
  ["M9", 384.160, 93.925],
  ["M9", 384.160, 97.925],
  ["M9", 384.160, 101.925],
  ["M9", 374.160, 89.925],
  ["M9", 374.160, 93.925],
  ["M9", 374.160, 97.925],
  ["M9", 374.160, 101.925],
  ["M9", 384.160, 169.925],
  ["M9", 384.160, 173.925],
  ["M9", 384.160, 177.925],
  ["M9", 384.160, 181.925],
  ["M9", 374.160, 169.925],
  ["M9", 374.160, 173.925],
  ["M9", 374.160, 177.925],
  ["M9", 374.160, 181.925],
  ["M9", 384.160, 249.925],
  ["M9", 384.160, 253.925],
  ["M9", 384.160, 257.925],
  ["M9", 384.160, 261.925],
  ["M9", 374.160, 249.925],
  ["M9", 374.160, 253.925],
  ["M9", 374.160, 257.925],
  ["M9", 374.160, 261.925],
  ["M9", 424.160, 49.925],
  ["M9", 424.160, 53.925],
  ["M9", 424.160, 57.925],
  ["M9", 424.160, 61.925],
  ["M9", 414.160, 49.925],
  ["M9", 414.160, 53.925],
  ["M9", 414.160, 57.925],
  ["M9", 414.160, 61.925],
  ["M9", 424.160, 129.925],
  ["M9", 424.160, 133.925],
  ["M9", 424.160, 137.925],
  ["M9", 424.160, 141.925],
  ["M9", 414.160, 129.925],
  ["M9", 414.160, 133.925],
  ["M9", 414.160, 137.925],
  ["M9", 414.160, 141.925],
  ["M9", 424.160, 209.925],
  ["M9", 424.160, 213.925],
  ["M9", 424.160, 217.925],
  ["M9", 424.160, 221.925],
  ["M9", 414.160, 209.925],
  ["M9", 414.160, 213.925],
  ["M9", 414.160, 217.925],
  ["M9", 414.160, 221.925],
  ["M9", 424.160, 289.925],
  ["M9", 424.160, 293.925],
  ["M9", 424.160, 297.925],
  ["M9", 424.160, 301.925],
  ["M9", 414.160, 289.925],
  ["M9", 414.160, 293.925],
  ["M9", 414.160, 297.925],
  ["M9", 414.160, 301.925],
  ["M9", 464.160, 9.925],
  ["M9", 464.160, 13.925],
  ["M9", 464.160, 17.925],
  ["M9", 464.160, 21.925],
  ["M9", 454.160, 9.925],
  ["M9", 454.160, 13.925],
  ["M9", 454.160, 17.925],
  ["M9", 454.160, 21.925],
  ["M9", 464.160, 89.925],
  ["M9", 464.160, 93.925],
  ["M9", 464.160, 97.925],
  ["M9", 464.160, 101.925],
  ["M9", 454.160, 89.925],
  ["M9", 454.160, 93.925],
  ["M9", 454.160, 97.925],
  ["M9", 454.160, 101.925],
  ["M9", 464.160, 169.925],
  ["M9", 464.160, 173.925],
  ["M9", 464.160, 177.925],
  ["M9", 464.160, 181.925],
  ["M9", 454.160, 169.925],
  ["M9", 454.160, 173.925],
  ["M9", 454.160, 177.925],
  ["M9", 454.160, 181.925],
  ["M9", 464.160, 249.925],
  ["M9", 464.160, 253.925],
  ["M9", 464.160, 257.925],
  ["M9", 464.160, 261.925],
  ["M9", 454.160, 249.925],
  ["M9", 454.160, 253.925],
  ["M9", 454.160, 257.925],
  ["M9", 454.160, 261.925],
  ["M9", 504.160, 49.925],
  ["M9", 504.160, 53.925],
  ["M9", 504.160, 57.925],
  ["M9", 504.160, 61.925],
  ["M9", 494.160, 49.925],
  ["M9", 494.160, 53.925],
  ["M9", 494.160, 57.925],
  ["M9", 494.160, 61.925],
  ["M9", 504.160, 129.925],
  ["M9", 504.160, 133.925],
  ["M9", 504.160, 137.925],
  ["M9", 504.160, 141.925],
  ["M9", 494.160, 129.925],
  ["M9", 494.160, 133.925],
  ["M9", 494.160, 137.925],
  ["M9", 494.160, 141.925],
  ["M9", 504.160, 209.925],
  ["M9", 504.160, 213.925],
  ["M9", 504.160, 217.925],
  ["M9", 504.160, 221.925],
  ["M9", 494.160, 209.925],
  ["M9", 494.160, 213.925],
  ["M9", 494.160, 217.925],
  ["M9", 494.160, 221.925],
  ["M9", 504.160, 289.925],
  ["M9", 504.160, 293.925],
  ["M9", 504.160, 297.925],
  ["M9", 504.160, 301.925],
  ["M9", 494.160, 289.925],
  ["M9", 494.160, 293.925],
  ["M9", 494.160, 297.925],
  ["M9", 494.160, 301.925],
  ["M9", 544.160, 9.925],
  ["M9", 544.160, 13.925],
  ["M9", 544.160, 17.925],
  ["M9", 544.160, 21.925],
  ["M9", 534.160, 9.925],
  ["M9", 534.160, 13.925],
  ["M9", 534.160, 17.925],
  ["M9", 534.160, 21.925],
  ["M9", 544.160, 89.925],
  ["M9", 544.160, 93.925],
  ["M9", 544.160, 97.925],
  ["M9", 544.160, 101.925],
  ["M9", 534.160, 89.925],
  ["M9", 534.160, 93.925],
  ["M9", 534.160, 97.925],
  ["M9", 534.160, 101.925],
  ["M9", 544.160, 169.925],
  ["M9", 544.160, 173.925],
  ["M9", 544.160, 177.925],
  ["M9", 544.160, 181.925],
  ["M9", 534.160, 169.925],
  ["M9", 534.160, 173.925],
  ["M9", 534.160, 177.925],
  ["M9", 534.160, 181.925],
  ["M9", 544.160, 249.925],
  ["M9", 544.160, 253.925],
  ["M9", 544.160, 257.925],
  ["M9", 544.160, 261.925],
  ["M9", 534.160, 249.925],
  ["M9", 534.160, 253.925],
  ["M9", 534.160, 257.925],
  ["M9", 534.160, 261.925],
  ["M9", 584.160, 49.925],
  ["M9", 584.160, 53.925],
  ["M9", 584.160, 57.925],
  ["M9", 584.160, 61.925],
  ["M9", 574.160, 49.925],
  ["M9", 574.160, 53.925],
  ["M9", 574.160, 57.925],
  ["M9", 574.160, 61.925],
  ["M9", 584.160, 129.925],
  ["M9", 584.160, 133.925],
  ["M9", 584.160, 137.925],
  ["M9", 584.160, 141.925],
  ["M9", 574.160, 129.925],
  ["M9", 574.160, 133.925],
  ["M9", 574.160, 137.925],
  ["M9", 574.160, 141.925],
  ["M9", 584.160, 209.925],
  ["M9", 584.160, 213.925],
  ["M9", 584.160, 217.925],
  ["M9", 584.160, 221.925],
  ["M9", 574.160, 209.925],
  ["M9", 574.160, 213.925],
  ["M9", 574.160, 217.925],
  ["M9", 574.160, 221.925],
  ["M9", 584.160, 289.925],
  ["M9", 584.160, 293.925],
  ["M9", 584.160, 297.925],
  ["M9", 584.160, 301.925],
  ["M9", 574.160, 289.925],
  ["M9", 574.160, 293.925],
  ["M9", 574.160, 297.925],
  ["M9", 574.160, 301.925],
  ["M9", 624.160, 9.925],
  ["M9", 624.160, 13.925],
  ["M9", 624.160, 17.925],
  ["M9", 624.160, 21.925],
  ["M9", 614.160, 9.925],
  ["M9", 614.160, 13.925],
  ["M9", 614.160, 17.925],
  ["M9", 614.160, 21.925],
  ["M9", 624.160, 89.925],
  ["M9", 624.160, 93.925],
  ["M9", 624.160, 97.925],
  ["M9", 624.160, 101.925],
  ["M9", 614.160, 89.925],
  ["M9", 614.160, 93.925],
  ["M9", 614.160, 97.925],
  ["M9", 614.160, 101.925],
  ["M9", 624.160, 169.925],
  ["M9", 624.160, 173.925],
  ["M9", 624.160, 177.925],
  ["M9", 624.160, 181.925],
  ["M9", 614.160, 169.925],
  ["M9", 614.160, 173.925],
  ["M9", 614.160, 177.925],
  ["M9", 614.160, 181.925],
  ["M9", 624.160, 249.925],
  ["M9", 624.160, 253.925],
  ["M9", 624.160, 257.925],
  ["M9", 624.160, 261.925],
  ["M9", 614.160, 249.925],
  ["M9", 614.160, 253.925],
  ["M9", 614.160, 257.925],
  ["M9", 614.160, 261.925],
  ["M9", 664.160, 49.925],
  ["M9", 664.160, 53.925],
  ["M9", 664.160, 57.925],
  ["M9", 664.160, 61.925],
  ["M9", 654.160, 49.925],
  ["M9", 654.160, 53.925],
  ["M9", 654.160, 57.925],
  ["M9", 654.160, 61.925],
  ["M9", 664.160, 129.925],
  ["M9", 664.160, 133.925],
  ["M9", 664.160, 137.925],
  ["M9", 664.160, 141.925],
  ["M9", 654.160, 129.925],
  ["M9", 654.160, 133.925],
  ["M9", 654.160, 137.925],
  ["M9", 654.160, 141.925],
  ["M9", 664.160, 209.925],
  ["M9", 664.160, 213.925],
  ["M9", 664.160, 217.925],
  ["M9", 664.160, 221.925],
  ["M9", 654.160, 209.925],
  ["M9", 654.160, 213.925],
  ["M9", 654.160, 217.925],
  ["M9", 654.160, 221.925],
  ["M9", 664.160, 289.925],
  ["M9", 664.160, 293.925],
  ["M9", 664.160, 297.925],
  ["M9", 664.160, 301.925],
  ["M9", 654.160, 289.925],
  ["M9", 654.160, 293.925],
  ["M9", 654.160, 297.925],
  ["M9", 654.160, 301.925],
  ["M9", 704.160, 9.925],
  ["M9", 704.160, 13.925],
  ["M9", 704.160, 17.925],
  ["M9", 704.160, 21.925],
  ["M9", 694.160, 9.925],
  ["M9", 694.160, 13.925],
  ["M9", 694.160, 17.925],
  ["M9", 694.160, 21.925],
  ["M9", 704.160, 89.925],
  ["M9", 704.160, 93.925],
  ["M9", 704.160, 97.925],
  ["M9", 704.160, 101.925],
  ["M9", 694.160, 89.925],
  ["M9", 694.160, 93.925],
  ["M9", 694.160, 97.925],
  ["M9", 694.160, 101.925],
  ["M9", 704.160, 169.925],
  ["M9", 704.160, 173.925],
  ["M9", 704.160, 177.925],
  ["M9", 704.160, 181.925],
  ["M9", 694.160, 169.925],
  ["M9", 694.160, 173.925],
  ["M9", 694.160, 177.925],
  ["M9", 694.160, 181.925],
  ["M9", 704.160, 249.925],
  ["M9", 704.160, 253.925],
  ["M9", 704.160, 257.925],
  ["M9", 704.160, 261.925],
  ["M9", 694.160, 249.925],
  ["M9", 694.160, 253.925],
  ["M9", 694.160, 257.925],
  ["M9", 694.160, 261.925],
  ["M9", 744.160, 49.925],
  ["M9", 744.160, 53.925],
  ["M9", 744.160, 57.925],
  ["M9", 744.160, 61.925],
  ["M9", 734.160, 49.925],
  ["M9", 734.160, 53.925],
  ["M9", 734.160, 57.925],
  ["M9", 734.160, 61.925],
  ["M9", 744.160, 129.925],
  ["M9", 744.160, 133.925],
  ["M9", 744.160, 137.925],
  ["M9", 744.160, 141.925],
  ["M9", 734.160, 129.925],
  ["M9", 734.160, 133.925],
  ["M9", 734.160, 137.925],
  ["M9", 734.160, 141.925],
  ["M9", 744.160, 209.925],
  ["M9", 744.160, 213.925],
  ["M9", 744.160, 217.925],
  ["M9", 744.160, 221.925],
  ["M9", 734.160, 209.925],
  ["M9", 734.160, 213.925],
  ["M9", 734.160, 217.925],
  ["M9", 734.160, 221.925],
  ["M9", 744.160, 289.925],
  ["M9", 744.160, 293.925],
  ["M9", 744.160, 297.925],
  ["M9", 744.160, 301.925],
  ["M9", 734.160, 289.925],
  ["M9", 734.160, 293.925],
  ["M9", 734.160, 297.925],
  ["M9", 734.160, 301.925],
  ["M9", 784.160, 9.925],
  ["M9", 784.160, 13.925],
  ["M9", 784.160, 17.925],
  ["M9", 784.160, 21.925],
  ["M9", 774.160, 9.925],
  ["M9", 774.160, 13.925],
  ["M9", 774.160, 17.925],
  ["M9", 774.160, 21.925],
  ["M9", 784.160, 89.925],
  ["M9", 784.160, 93.925],
  ["M9", 784.160, 97.925],
  ["M9", 784.160, 101.925],
  ["M9", 774.160, 89.925],
  ["M9", 774.160, 93.925],
  ["M9", 774.160, 97.925],
  ["M9", 774.160, 101.925],
  ["M9", 784.160, 169.925],
  ["M9", 784.160, 173.925],
  ["M9", 784.160, 177.925],
  ["M9", 784.160, 181.925],
  ["M9", 774.160, 169.925],
  ["M9", 774.160, 173.925],
  ["M9", 774.160, 177.925],
  ["M9", 774.160, 181.925],
  ["M9", 784.160, 249.925],
  ["M9", 784.160, 253.925],
  ["M9", 784.160, 257.925],
  ["M9", 784.160, 261.925],
  ["M9", 774.160, 249.925],
  ["M9", 774.160, 253.925],
  ["M9", 774.160, 257.925],
  ["M9", 774.160, 261.925],
  ["M9", 824.160, 49.925],
  ["M9", 824.160, 53.925],
  ["M9", 824.160, 57.925],
  ["M9", 824.160, 61.925],
  ["M9", 814.160, 49.925],
  ["M9", 814.160, 53.925],
  ["M9", 814.160, 57.925],
  ["M9", 814.160, 61.925],
  ["M9", 824.160, 129.925],
  ["M9", 824.160, 133.925],
  ["M9", 824.160, 137.925],
  ["M9", 824.160, 141.925],
  ["M9", 814.160, 129.925],
  ["M9", 814.160, 133.925],
  ["M9", 814.160, 137.925],
  ["M9", 814.160, 141.925],
  ["M9", 824.160, 209.925],
  ["M9", 824.160, 213.925],
  ["M9", 824.160, 217.925],
  ["M9", 824.160, 221.925],
  ["M9", 814.160, 209.925],
  ["M9", 814.160, 213.925],
  ["M9", 814.160, 217.925],
  ["M9", 814.160, 221.925],
  ["M9", 824.160, 289.925],
  ["M9", 824.160, 293.925],
  ["M9", 824.160, 297.925],
  ["M9", 824.160, 301.925],
  ["M9", 814.160, 289.925],
  ["M9", 814.160, 293.925],
  ["M9", 814.160, 297.925],
  ["M9", 814.160, 301.925],
  ["M9", 864.160, 9.925],
  ["M9", 864.160, 13.925],
  ["M9", 864.160, 17.925],
  ["M9", 864.160, 21.925],
  ["M9", 854.160, 9.925],
  ["M9", 854.160, 13.925],
  ["M9", 854.160, 17.925],
  ["M9", 854.160, 21.925],
  ["M9", 864.160, 89.925],
  ["M9", 864.160, 93.925],
  ["M9", 864.160, 97.925],
  ["M9", 864.160, 101.925],
  ["M9", 854.160, 89.925],
  ["M9", 854.160, 93.925],
  ["M9", 854.160, 97.925],
  ["M9", 854.160, 101.925],
  ["M9", 864.160, 169.925],
  ["M9", 864.160, 173.925],
  ["M9", 864.160, 177.925],
  ["M9", 864.160, 181.925],
  ["M9", 854.160, 169.925],
  ["M9", 854.160, 173.925],
  ["M9", 854.160, 177.925],
  ["M9", 854.160, 181.925],
  ["M9", 864.160, 249.925],
  ["M9", 864.160, 253.925],
  ["M9", 864.160, 257.925],
  ["M9", 864.160, 261.925],
  ["M9", 854.160, 249.925],
  ["M9", 854.160, 253.925],
  ["M9", 854.160, 257.925],
  ["M9", 854.160, 261.925]
]
