include = "signoff/redondo_ppe_1200.limits.toml"
design = "design_1200.json"

# The 1,200 MHz grade, release 2.3: release 2.2's finished layout changed in metal alone. Its bench runs
# at the grade's period from design_1200.json. The layout files are the grade's own build folder, and the
# synthesized netlist is release 2.3's RTL synthesized again, which is compared and never laid out.
# -D synth=... -D def=... -D gds=... times another layout against the grade's limits and constraints.
[vars]
synth = "build/redondo_ppe_1200/metal_synth/redondo_ppe.v"
def = "build/redondo_ppe_1200/metal/metal.def"
gds = "build/redondo_ppe_1200/metal/redondo_ppe.gds"

[files]
synth = "$synth"
def = "$def"
gds = "$gds"

# Release 2.2's finished layout, which the grade's make target builds first from release 2.2's files: the
# change may move no cell, fill included, nor any port, pin or clock-tree cell. Release 2.2's pins and
# outline are release 1.1's abstract, which the committed views hold.
[frozen]
start = "build/redondo_ppe_1200/final/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "base_layers"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/redondo_ppe_1200_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/redondo_ppe_1200_shift.sdc"]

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

# byte count without its top bit
[[fault]]
patch = "tests/faults/byte_count_39_bits.patch"
fails = "bench"

# ring node of release 1.0, caught by the release cases of the ring_reset run
[[fault]]
patch = "tests/faults/ring_node_release_1_0.patch"
fails = "bench"

# ring node wait after a ring reset (release 1.1), each caught by the ring_reset run
[[fault]]
patch = "tests/faults/ring_wait_reset_to_header.patch"
fails = "bench:run/test=ring_reset"

[[fault]]
patch = "tests/faults/ring_wait_reset_to_lower.patch"
fails = "bench:run/test=ring_reset"

[[fault]]
patch = "tests/faults/ring_wait_not_held.patch"
fails = "bench:run/test=ring_reset"

[[fault]]
patch = "tests/faults/ring_wait_valid_passed.patch"
fails = "bench:run/test=ring_reset"

[[fault]]
patch = "tests/faults/ring_wait_never_decoded.patch"
fails = "bench:run/test=ring_reset"

[[fault]]
patch = "tests/faults/ring_wait_not_ended_by_idle.patch"
fails = "bench:run/test=ring_reset"

# yellow threshold of the grade's engine, taken in cycle 4, each caught by the policer run
[[fault]]
patch = "tests/faults/yellow_full_in_cycle_3.patch"
fails = "bench:run/test=policer"

[[fault]]
patch = "tests/faults/yellow_full_unsigned.patch"
fails = "bench:run/test=policer"

# release 2.3's rules: release 2.2's refill rule put back in the RTL, one bit of the revision word wrong,
# and engine 3's saturation flag taken from its spare group's low tie in the final layout
[[fault]]
patch = "tests/faults/rate_zero_refills.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/revision_bit_wrong.patch"
fails = "bench"

[[fault]]
name = "engine_flag_stuck_low"
build = "python3 tests/faults/engine_flag_stuck_low.py build/redondo_ppe_1200/metal/metal.def"
fails = "gatesim"

# Feed points lie on the M9 supply straps under the chip's bumps. Each rail's bumps stand on a 43.2 um grid in
# staggered rows 43.2 um apart, and each 16 um pad feeds every strap of its net under it at five points along
# its height. The lists below are written by scripts/bump_sources from the release 1.1 final DEF,
# whose outline and supply grid the grade keeps.
# macro port gates and the idle gates of the delay line and egress, one of each kind; run 31 saw
# each fail 6 to 12 of the 12 runs
[[fault]]
patch = "tests/faults/bank_read_gate_shut_for_snapshot.patch"
fails = "bench:run/test=ring"

[[fault]]
patch = "tests/faults/bank_write_gate_shut_in_init.patch"
fails = "bench:run/test=init"

[[fault]]
patch = "tests/faults/line_write_gate_drops_second_beat.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/line_read_gate_on_write_enable.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/carry_gate_on_context.patch"
fails = "bench:run/test=workload"

[[fault]]
patch = "tests/faults/data_gate_on_first_beat.patch"
fails = "bench:run/test=workload"

[power]
mode = "func"
sources.VDD = [
  ["M9", 5.360, 14.4], ["M9", 5.360, 18.0], ["M9", 5.360, 21.6], ["M9", 5.360, 25.2], ["M9", 5.360, 28.8], ["M9", 10.760, 14.4],
  ["M9", 10.760, 18.0], ["M9", 10.760, 21.6], ["M9", 10.760, 25.2], ["M9", 10.760, 28.8], ["M9", 43.160, 14.4], ["M9", 43.160, 18.0],
  ["M9", 43.160, 21.6], ["M9", 43.160, 25.2], ["M9", 43.160, 28.8], ["M9", 48.560, 14.4], ["M9", 48.560, 18.0], ["M9", 48.560, 21.6],
  ["M9", 48.560, 25.2], ["M9", 48.560, 28.8], ["M9", 53.960, 14.4], ["M9", 53.960, 18.0], ["M9", 53.960, 21.6], ["M9", 53.960, 25.2],
  ["M9", 53.960, 28.8], ["M9", 86.360, 14.4], ["M9", 86.360, 18.0], ["M9", 86.360, 21.6], ["M9", 86.360, 25.2], ["M9", 86.360, 28.8],
  ["M9", 91.760, 14.4], ["M9", 91.760, 18.0], ["M9", 91.760, 21.6], ["M9", 91.760, 25.2], ["M9", 91.760, 28.8], ["M9", 97.160, 14.4],
  ["M9", 97.160, 18.0], ["M9", 97.160, 21.6], ["M9", 97.160, 25.2], ["M9", 97.160, 28.8], ["M9", 129.560, 14.4], ["M9", 129.560, 18.0],
  ["M9", 129.560, 21.6], ["M9", 129.560, 25.2], ["M9", 129.560, 28.8], ["M9", 134.960, 14.4], ["M9", 134.960, 18.0], ["M9", 134.960, 21.6],
  ["M9", 134.960, 25.2], ["M9", 134.960, 28.8], ["M9", 140.360, 14.4], ["M9", 140.360, 18.0], ["M9", 140.360, 21.6], ["M9", 140.360, 25.2],
  ["M9", 140.360, 28.8], ["M9", 172.760, 14.4], ["M9", 172.760, 18.0], ["M9", 172.760, 21.6], ["M9", 172.760, 25.2], ["M9", 172.760, 28.8],
  ["M9", 178.160, 14.4], ["M9", 178.160, 18.0], ["M9", 178.160, 21.6], ["M9", 178.160, 25.2], ["M9", 178.160, 28.8], ["M9", 183.560, 14.4],
  ["M9", 183.560, 18.0], ["M9", 183.560, 21.6], ["M9", 183.560, 25.2], ["M9", 183.560, 28.8], ["M9", 215.960, 14.4], ["M9", 215.960, 18.0],
  ["M9", 215.960, 21.6], ["M9", 215.960, 25.2], ["M9", 215.960, 28.8], ["M9", 221.360, 14.4], ["M9", 221.360, 18.0], ["M9", 221.360, 21.6],
  ["M9", 221.360, 25.2], ["M9", 221.360, 28.8], ["M9", 226.760, 14.4], ["M9", 226.760, 18.0], ["M9", 226.760, 21.6], ["M9", 226.760, 25.2],
  ["M9", 226.760, 28.8], ["M9", 21.560, 57.6], ["M9", 21.560, 61.2], ["M9", 21.560, 64.8], ["M9", 21.560, 68.4], ["M9", 21.560, 72.0],
  ["M9", 26.960, 57.6], ["M9", 26.960, 61.2], ["M9", 26.960, 64.8], ["M9", 26.960, 68.4], ["M9", 26.960, 72.0], ["M9", 32.360, 57.6],
  ["M9", 32.360, 61.2], ["M9", 32.360, 64.8], ["M9", 32.360, 68.4], ["M9", 32.360, 72.0], ["M9", 64.760, 57.6], ["M9", 64.760, 61.2],
  ["M9", 64.760, 64.8], ["M9", 64.760, 68.4], ["M9", 64.760, 72.0], ["M9", 70.160, 57.6], ["M9", 70.160, 61.2], ["M9", 70.160, 64.8],
  ["M9", 70.160, 68.4], ["M9", 70.160, 72.0], ["M9", 75.560, 57.6], ["M9", 75.560, 61.2], ["M9", 75.560, 64.8], ["M9", 75.560, 68.4],
  ["M9", 75.560, 72.0], ["M9", 107.960, 57.6], ["M9", 107.960, 61.2], ["M9", 107.960, 64.8], ["M9", 107.960, 68.4], ["M9", 107.960, 72.0],
  ["M9", 113.360, 57.6], ["M9", 113.360, 61.2], ["M9", 113.360, 64.8], ["M9", 113.360, 68.4], ["M9", 113.360, 72.0], ["M9", 118.760, 57.6],
  ["M9", 118.760, 61.2], ["M9", 118.760, 64.8], ["M9", 118.760, 68.4], ["M9", 118.760, 72.0], ["M9", 151.160, 57.6], ["M9", 151.160, 61.2],
  ["M9", 151.160, 64.8], ["M9", 151.160, 68.4], ["M9", 151.160, 72.0], ["M9", 156.560, 57.6], ["M9", 156.560, 61.2], ["M9", 156.560, 64.8],
  ["M9", 156.560, 68.4], ["M9", 156.560, 72.0], ["M9", 161.960, 57.6], ["M9", 161.960, 61.2], ["M9", 161.960, 64.8], ["M9", 161.960, 68.4],
  ["M9", 161.960, 72.0], ["M9", 194.360, 57.6], ["M9", 194.360, 61.2], ["M9", 194.360, 64.8], ["M9", 194.360, 68.4], ["M9", 194.360, 72.0],
  ["M9", 199.760, 57.6], ["M9", 199.760, 61.2], ["M9", 199.760, 64.8], ["M9", 199.760, 68.4], ["M9", 199.760, 72.0], ["M9", 205.160, 57.6],
  ["M9", 205.160, 61.2], ["M9", 205.160, 64.8], ["M9", 205.160, 68.4], ["M9", 205.160, 72.0], ["M9", 237.560, 57.6], ["M9", 237.560, 61.2],
  ["M9", 237.560, 64.8], ["M9", 237.560, 68.4], ["M9", 237.560, 72.0], ["M9", 242.960, 57.6], ["M9", 242.960, 61.2], ["M9", 242.960, 64.8],
  ["M9", 242.960, 68.4], ["M9", 242.960, 72.0], ["M9", 248.360, 57.6], ["M9", 248.360, 61.2], ["M9", 248.360, 64.8], ["M9", 248.360, 68.4],
  ["M9", 248.360, 72.0], ["M9", 5.360, 100.8], ["M9", 5.360, 104.4], ["M9", 5.360, 108.0], ["M9", 5.360, 111.6], ["M9", 5.360, 115.2],
  ["M9", 10.760, 100.8], ["M9", 10.760, 104.4], ["M9", 10.760, 108.0], ["M9", 10.760, 111.6], ["M9", 10.760, 115.2], ["M9", 43.160, 100.8],
  ["M9", 43.160, 104.4], ["M9", 43.160, 108.0], ["M9", 43.160, 111.6], ["M9", 43.160, 115.2], ["M9", 48.560, 100.8], ["M9", 48.560, 104.4],
  ["M9", 48.560, 108.0], ["M9", 48.560, 111.6], ["M9", 48.560, 115.2], ["M9", 53.960, 100.8], ["M9", 53.960, 104.4], ["M9", 53.960, 108.0],
  ["M9", 53.960, 111.6], ["M9", 53.960, 115.2], ["M9", 86.360, 100.8], ["M9", 86.360, 104.4], ["M9", 86.360, 108.0], ["M9", 86.360, 111.6],
  ["M9", 86.360, 115.2], ["M9", 91.760, 100.8], ["M9", 91.760, 104.4], ["M9", 91.760, 108.0], ["M9", 91.760, 111.6], ["M9", 91.760, 115.2],
  ["M9", 97.160, 100.8], ["M9", 97.160, 104.4], ["M9", 97.160, 108.0], ["M9", 97.160, 111.6], ["M9", 97.160, 115.2], ["M9", 129.560, 100.8],
  ["M9", 129.560, 104.4], ["M9", 129.560, 108.0], ["M9", 129.560, 111.6], ["M9", 129.560, 115.2], ["M9", 134.960, 100.8], ["M9", 134.960, 104.4],
  ["M9", 134.960, 108.0], ["M9", 134.960, 111.6], ["M9", 134.960, 115.2], ["M9", 140.360, 100.8], ["M9", 140.360, 104.4], ["M9", 140.360, 108.0],
  ["M9", 140.360, 111.6], ["M9", 140.360, 115.2], ["M9", 172.760, 100.8], ["M9", 172.760, 104.4], ["M9", 172.760, 108.0], ["M9", 172.760, 111.6],
  ["M9", 172.760, 115.2], ["M9", 178.160, 100.8], ["M9", 178.160, 104.4], ["M9", 178.160, 108.0], ["M9", 178.160, 111.6], ["M9", 178.160, 115.2],
  ["M9", 183.560, 100.8], ["M9", 183.560, 104.4], ["M9", 183.560, 108.0], ["M9", 183.560, 111.6], ["M9", 183.560, 115.2], ["M9", 215.960, 100.8],
  ["M9", 215.960, 104.4], ["M9", 215.960, 108.0], ["M9", 215.960, 111.6], ["M9", 215.960, 115.2], ["M9", 221.360, 100.8], ["M9", 221.360, 104.4],
  ["M9", 221.360, 108.0], ["M9", 221.360, 111.6], ["M9", 221.360, 115.2], ["M9", 226.760, 100.8], ["M9", 226.760, 104.4], ["M9", 226.760, 108.0],
  ["M9", 226.760, 111.6], ["M9", 226.760, 115.2],
]
sources.VSS = [
  ["M9", 24.260, 14.4], ["M9", 24.260, 18.0], ["M9", 24.260, 21.6], ["M9", 24.260, 25.2], ["M9", 24.260, 28.8], ["M9", 29.660, 14.4],
  ["M9", 29.660, 18.0], ["M9", 29.660, 21.6], ["M9", 29.660, 25.2], ["M9", 29.660, 28.8], ["M9", 35.060, 14.4], ["M9", 35.060, 18.0],
  ["M9", 35.060, 21.6], ["M9", 35.060, 25.2], ["M9", 35.060, 28.8], ["M9", 67.460, 14.4], ["M9", 67.460, 18.0], ["M9", 67.460, 21.6],
  ["M9", 67.460, 25.2], ["M9", 67.460, 28.8], ["M9", 72.860, 14.4], ["M9", 72.860, 18.0], ["M9", 72.860, 21.6], ["M9", 72.860, 25.2],
  ["M9", 72.860, 28.8], ["M9", 78.260, 14.4], ["M9", 78.260, 18.0], ["M9", 78.260, 21.6], ["M9", 78.260, 25.2], ["M9", 78.260, 28.8],
  ["M9", 110.660, 14.4], ["M9", 110.660, 18.0], ["M9", 110.660, 21.6], ["M9", 110.660, 25.2], ["M9", 110.660, 28.8], ["M9", 116.060, 14.4],
  ["M9", 116.060, 18.0], ["M9", 116.060, 21.6], ["M9", 116.060, 25.2], ["M9", 116.060, 28.8], ["M9", 121.460, 14.4], ["M9", 121.460, 18.0],
  ["M9", 121.460, 21.6], ["M9", 121.460, 25.2], ["M9", 121.460, 28.8], ["M9", 153.860, 14.4], ["M9", 153.860, 18.0], ["M9", 153.860, 21.6],
  ["M9", 153.860, 25.2], ["M9", 153.860, 28.8], ["M9", 159.260, 14.4], ["M9", 159.260, 18.0], ["M9", 159.260, 21.6], ["M9", 159.260, 25.2],
  ["M9", 159.260, 28.8], ["M9", 164.660, 14.4], ["M9", 164.660, 18.0], ["M9", 164.660, 21.6], ["M9", 164.660, 25.2], ["M9", 164.660, 28.8],
  ["M9", 197.060, 14.4], ["M9", 197.060, 18.0], ["M9", 197.060, 21.6], ["M9", 197.060, 25.2], ["M9", 197.060, 28.8], ["M9", 202.460, 14.4],
  ["M9", 202.460, 18.0], ["M9", 202.460, 21.6], ["M9", 202.460, 25.2], ["M9", 202.460, 28.8], ["M9", 207.860, 14.4], ["M9", 207.860, 18.0],
  ["M9", 207.860, 21.6], ["M9", 207.860, 25.2], ["M9", 207.860, 28.8], ["M9", 240.260, 14.4], ["M9", 240.260, 18.0], ["M9", 240.260, 21.6],
  ["M9", 240.260, 25.2], ["M9", 240.260, 28.8], ["M9", 245.660, 14.4], ["M9", 245.660, 18.0], ["M9", 245.660, 21.6], ["M9", 245.660, 25.2],
  ["M9", 245.660, 28.8], ["M9", 251.060, 14.4], ["M9", 251.060, 18.0], ["M9", 251.060, 21.6], ["M9", 251.060, 25.2], ["M9", 251.060, 28.8],
  ["M9", 45.860, 57.6], ["M9", 45.860, 61.2], ["M9", 45.860, 64.8], ["M9", 45.860, 68.4], ["M9", 45.860, 72.0], ["M9", 51.260, 57.6],
  ["M9", 51.260, 61.2], ["M9", 51.260, 64.8], ["M9", 51.260, 68.4], ["M9", 51.260, 72.0], ["M9", 56.660, 57.6], ["M9", 56.660, 61.2],
  ["M9", 56.660, 64.8], ["M9", 56.660, 68.4], ["M9", 56.660, 72.0], ["M9", 89.060, 57.6], ["M9", 89.060, 61.2], ["M9", 89.060, 64.8],
  ["M9", 89.060, 68.4], ["M9", 89.060, 72.0], ["M9", 94.460, 57.6], ["M9", 94.460, 61.2], ["M9", 94.460, 64.8], ["M9", 94.460, 68.4],
  ["M9", 94.460, 72.0], ["M9", 99.860, 57.6], ["M9", 99.860, 61.2], ["M9", 99.860, 64.8], ["M9", 99.860, 68.4], ["M9", 99.860, 72.0],
  ["M9", 132.260, 57.6], ["M9", 132.260, 61.2], ["M9", 132.260, 64.8], ["M9", 132.260, 68.4], ["M9", 132.260, 72.0], ["M9", 137.660, 57.6],
  ["M9", 137.660, 61.2], ["M9", 137.660, 64.8], ["M9", 137.660, 68.4], ["M9", 137.660, 72.0], ["M9", 143.060, 57.6], ["M9", 143.060, 61.2],
  ["M9", 143.060, 64.8], ["M9", 143.060, 68.4], ["M9", 143.060, 72.0], ["M9", 175.460, 57.6], ["M9", 175.460, 61.2], ["M9", 175.460, 64.8],
  ["M9", 175.460, 68.4], ["M9", 175.460, 72.0], ["M9", 180.860, 57.6], ["M9", 180.860, 61.2], ["M9", 180.860, 64.8], ["M9", 180.860, 68.4],
  ["M9", 180.860, 72.0], ["M9", 186.260, 57.6], ["M9", 186.260, 61.2], ["M9", 186.260, 64.8], ["M9", 186.260, 68.4], ["M9", 186.260, 72.0],
  ["M9", 218.660, 57.6], ["M9", 218.660, 61.2], ["M9", 218.660, 64.8], ["M9", 218.660, 68.4], ["M9", 218.660, 72.0], ["M9", 224.060, 57.6],
  ["M9", 224.060, 61.2], ["M9", 224.060, 64.8], ["M9", 224.060, 68.4], ["M9", 224.060, 72.0], ["M9", 229.460, 57.6], ["M9", 229.460, 61.2],
  ["M9", 229.460, 64.8], ["M9", 229.460, 68.4], ["M9", 229.460, 72.0], ["M9", 24.260, 100.8], ["M9", 24.260, 104.4], ["M9", 24.260, 108.0],
  ["M9", 24.260, 111.6], ["M9", 24.260, 115.2], ["M9", 29.660, 100.8], ["M9", 29.660, 104.4], ["M9", 29.660, 108.0], ["M9", 29.660, 111.6],
  ["M9", 29.660, 115.2], ["M9", 35.060, 100.8], ["M9", 35.060, 104.4], ["M9", 35.060, 108.0], ["M9", 35.060, 111.6], ["M9", 35.060, 115.2],
  ["M9", 67.460, 100.8], ["M9", 67.460, 104.4], ["M9", 67.460, 108.0], ["M9", 67.460, 111.6], ["M9", 67.460, 115.2], ["M9", 72.860, 100.8],
  ["M9", 72.860, 104.4], ["M9", 72.860, 108.0], ["M9", 72.860, 111.6], ["M9", 72.860, 115.2], ["M9", 78.260, 100.8], ["M9", 78.260, 104.4],
  ["M9", 78.260, 108.0], ["M9", 78.260, 111.6], ["M9", 78.260, 115.2], ["M9", 110.660, 100.8], ["M9", 110.660, 104.4], ["M9", 110.660, 108.0],
  ["M9", 110.660, 111.6], ["M9", 110.660, 115.2], ["M9", 116.060, 100.8], ["M9", 116.060, 104.4], ["M9", 116.060, 108.0], ["M9", 116.060, 111.6],
  ["M9", 116.060, 115.2], ["M9", 121.460, 100.8], ["M9", 121.460, 104.4], ["M9", 121.460, 108.0], ["M9", 121.460, 111.6], ["M9", 121.460, 115.2],
  ["M9", 153.860, 100.8], ["M9", 153.860, 104.4], ["M9", 153.860, 108.0], ["M9", 153.860, 111.6], ["M9", 153.860, 115.2], ["M9", 159.260, 100.8],
  ["M9", 159.260, 104.4], ["M9", 159.260, 108.0], ["M9", 159.260, 111.6], ["M9", 159.260, 115.2], ["M9", 164.660, 100.8], ["M9", 164.660, 104.4],
  ["M9", 164.660, 108.0], ["M9", 164.660, 111.6], ["M9", 164.660, 115.2], ["M9", 197.060, 100.8], ["M9", 197.060, 104.4], ["M9", 197.060, 108.0],
  ["M9", 197.060, 111.6], ["M9", 197.060, 115.2], ["M9", 202.460, 100.8], ["M9", 202.460, 104.4], ["M9", 202.460, 108.0], ["M9", 202.460, 111.6],
  ["M9", 202.460, 115.2], ["M9", 207.860, 100.8], ["M9", 207.860, 104.4], ["M9", 207.860, 108.0], ["M9", 207.860, 111.6], ["M9", 207.860, 115.2],
  ["M9", 240.260, 100.8], ["M9", 240.260, 104.4], ["M9", 240.260, 108.0], ["M9", 240.260, 111.6], ["M9", 240.260, 115.2], ["M9", 245.660, 100.8],
  ["M9", 245.660, 104.4], ["M9", 245.660, 108.0], ["M9", 245.660, 111.6], ["M9", 245.660, 115.2], ["M9", 251.060, 100.8], ["M9", 251.060, 104.4],
  ["M9", 251.060, 108.0], ["M9", 251.060, 111.6], ["M9", 251.060, 115.2],
]

# hand-off views as committed against those just built by make views-1200
[[rebuilt]]
committed = "views/redondo_ppe_1200/redondo_ppe.lef"
built = "build/redondo_ppe_1200/views/redondo_ppe.lef"

[[rebuilt]]
committed = "views/redondo_ppe_1200/redondo_ppe_*.lib"
built = "build/redondo_ppe_1200/views/redondo_ppe_*.lib"

[[rebuilt]]
committed = "views/redondo_ppe_1200/redondo_ppe_*.sdc"
built = "build/redondo_ppe_1200/views/redondo_ppe_*.sdc"

[[rebuilt]]
committed = "views/redondo_ppe_1200/redondo_ppe.pins"
built = "build/redondo_ppe_1200/views/redondo_ppe.pins"
