include = "signoff/redondo_ppe.limits.toml"
design = "design.json"

[files]
synth = "build/redondo_ppe/synth/redondo_ppe.v"
def = "build/redondo_ppe/final/final.def"
gds = "build/redondo_ppe/final/redondo_ppe.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/redondo_ppe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/redondo_ppe_shift.sdc"]

# register files, with the kit's LEF and Liberty
[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

# Resets are searched in functional mode alone. Shift mode only moves the chains and is not searched,
# and scan_mode holds the synchronizer clears off there.
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous at the pins, each through its own two-stage synchronizer"

# register ring handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.command_request*"]
reason = "ring command request, one bit through ppe_sync into core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_control.command_acknowledge*", "u_control.core_ready*"]
reason = "core acknowledge and initialization done, one bit each through ppe_sync into ring_clk"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.command_op*", "u_ring_node.command_index*", "u_ring_node.command_data*"]
reason = "command fields are held stable while the request is high and read only under the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_control.command_result*"]
reason = "the result changes only while the acknowledge is low and is copied only under the synchronized acknowledge"

# scan is stitched in the layout
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis, and functional mode holds scan_en and scan_mode low"

# Feed points lie on the M9 supply straps under the chip's bumps. The bumps stand on a 43.2 um grid, every
# second strap of each rail, in staggered rows 43.2 um apart, and each 16 um pad feeds its strap at three points.
[power]
mode = "func"
sources.VDD = [
  ["M9", 7.76, 16.2], ["M9", 7.76, 21.6], ["M9", 7.76, 27.0], ["M9", 50.96, 16.2], ["M9", 50.96, 21.6], ["M9", 50.96, 27.0],
  ["M9", 94.16, 16.2], ["M9", 94.16, 21.6], ["M9", 94.16, 27.0], ["M9", 137.36, 16.2], ["M9", 137.36, 21.6], ["M9", 137.36, 27.0],
  ["M9", 180.56, 16.2], ["M9", 180.56, 21.6], ["M9", 180.56, 27.0], ["M9", 223.76, 16.2], ["M9", 223.76, 21.6], ["M9", 223.76, 27.0],
  ["M9", 7.76, 102.6], ["M9", 7.76, 108.0], ["M9", 7.76, 113.4], ["M9", 50.96, 102.6], ["M9", 50.96, 108.0], ["M9", 50.96, 113.4],
  ["M9", 94.16, 102.6], ["M9", 94.16, 108.0], ["M9", 94.16, 113.4], ["M9", 137.36, 102.6], ["M9", 137.36, 108.0], ["M9", 137.36, 113.4],
  ["M9", 180.56, 102.6], ["M9", 180.56, 108.0], ["M9", 180.56, 113.4], ["M9", 223.76, 102.6], ["M9", 223.76, 108.0], ["M9", 223.76, 113.4],
  ["M9", 29.36, 59.4], ["M9", 29.36, 64.8], ["M9", 29.36, 70.2], ["M9", 72.56, 59.4], ["M9", 72.56, 64.8], ["M9", 72.56, 70.2],
  ["M9", 115.76, 59.4], ["M9", 115.76, 64.8], ["M9", 115.76, 70.2], ["M9", 158.96, 59.4], ["M9", 158.96, 64.8], ["M9", 158.96, 70.2],
  ["M9", 202.16, 59.4], ["M9", 202.16, 64.8], ["M9", 202.16, 70.2], ["M9", 245.36, 59.4], ["M9", 245.36, 64.8], ["M9", 245.36, 70.2],
]
sources.VSS = [
  ["M9", 25.76, 16.2], ["M9", 25.76, 21.6], ["M9", 25.76, 27.0], ["M9", 68.96, 16.2], ["M9", 68.96, 21.6], ["M9", 68.96, 27.0],
  ["M9", 112.16, 16.2], ["M9", 112.16, 21.6], ["M9", 112.16, 27.0], ["M9", 155.36, 16.2], ["M9", 155.36, 21.6], ["M9", 155.36, 27.0],
  ["M9", 198.56, 16.2], ["M9", 198.56, 21.6], ["M9", 198.56, 27.0], ["M9", 241.76, 16.2], ["M9", 241.76, 21.6], ["M9", 241.76, 27.0],
  ["M9", 25.76, 102.6], ["M9", 25.76, 108.0], ["M9", 25.76, 113.4], ["M9", 68.96, 102.6], ["M9", 68.96, 108.0], ["M9", 68.96, 113.4],
  ["M9", 112.16, 102.6], ["M9", 112.16, 108.0], ["M9", 112.16, 113.4], ["M9", 155.36, 102.6], ["M9", 155.36, 108.0], ["M9", 155.36, 113.4],
  ["M9", 198.56, 102.6], ["M9", 198.56, 108.0], ["M9", 198.56, 113.4], ["M9", 241.76, 102.6], ["M9", 241.76, 108.0], ["M9", 241.76, 113.4],
  ["M9", 4.16, 59.4], ["M9", 4.16, 64.8], ["M9", 4.16, 70.2], ["M9", 47.36, 59.4], ["M9", 47.36, 64.8], ["M9", 47.36, 70.2],
  ["M9", 90.56, 59.4], ["M9", 90.56, 64.8], ["M9", 90.56, 70.2], ["M9", 133.76, 59.4], ["M9", 133.76, 64.8], ["M9", 133.76, 70.2],
  ["M9", 176.96, 59.4], ["M9", 176.96, 64.8], ["M9", 176.96, 70.2], ["M9", 220.16, 59.4], ["M9", 220.16, 64.8], ["M9", 220.16, 70.2],
]
