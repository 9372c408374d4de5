# Sign-off configuration of the hardened slice
include = ["signoff/rack_slice.limits.toml", "signoff/rack_slice.feed.toml"]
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

# asynchronous inputs
[[crossing]]
scheme = "reset"
from = ["copy_clear_n"]
to = ["u_reset_copy.stage*"]
modes = ["func"]
reason = "the reset copy's clear, low only while the PLL is out of lock and the clock stopped; the copy asserts without an edge and releases on the clock"

# Supply feed points: every crossing of a top M7 strap with a slice M6 strap
# of the same net carries a via array, so each is a feed point. The points
# are generated from the routed DEFs into the included feed file.
[power]
mode = "func"
