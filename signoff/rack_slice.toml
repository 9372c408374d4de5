# Sign-off configuration of the hardened slice
include = "signoff/rack_slice.limits.toml"
design = "designs/rack_slice.json"

[files]
synth = "build/rack_slice/synth/rack_slice.v"
def = "build/rack_slice/final/rack_slice.def"
gds = "build/rack_slice/final/rack_slice.gds"

# macros
[[macro]]
name = "fakeregfile_128x64"
model = ["ip/fakeregfile/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["ip/fakeregfile/fakeregfile_32x46.v"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/rack_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rack_slice.shift.sdc"]

# Slice port budgets. One spine hop is a single core cycle from a top register
# to a slice port register or back. The outside takes 650 ps of an input and
# 600 ps of an output, and the slice keeps the rest of the 1,111 ps period
# (derived in the functional SDC).
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.650]
output_ns = [0.0, 0.600]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flip-flops are swapped in after the floorplan and the chains stitched after global placement"

# Supply feed points, where the top's M7 straps cross the slice's M6 straps,
# taken every 40 um or so. A VDD point is the crossing nearest (20 + 40 i,
# 20 + 40 j), with top VDD straps at x = 3.08 + 10.24 k as an unmirrored slice
# sees them and slice VDD straps at y = 1.977 + 5.4 n. Each VSS point sits on
# the neighbouring VSS pair, 5.12 um east and 0.384 um south.
[power]
mode = "func"
sources.VDD = [
  ["M6", 23.56, 18.177], ["M6", 64.52, 18.177], ["M6", 95.24, 18.177], ["M6", 136.2, 18.177],
  ["M6", 23.56, 61.377], ["M6", 64.52, 61.377], ["M6", 95.24, 61.377], ["M6", 136.2, 61.377],
  ["M6", 23.56, 99.177], ["M6", 64.52, 99.177], ["M6", 95.24, 99.177], ["M6", 136.2, 99.177],
]
sources.VSS = [
  ["M6", 28.68, 17.793], ["M6", 69.64, 17.793], ["M6", 100.36, 17.793], ["M6", 141.32, 17.793],
  ["M6", 28.68, 60.993], ["M6", 69.64, 60.993], ["M6", 100.36, 60.993], ["M6", 141.32, 60.993],
  ["M6", 28.68, 98.793], ["M6", 69.64, 98.793], ["M6", 100.36, 98.793], ["M6", 141.32, 98.793],
]
