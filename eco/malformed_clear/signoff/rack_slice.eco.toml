# Sign-off configuration of the hardened slice after the MALFORMED clear ECO
include = ["signoff/rack_slice.limits.toml", "signoff/rack_slice.feed.toml"]
design = "designs/rack_slice.eco.json"

[files]
synth = "build/rack_slice_eco/synth/rack_slice.v"
def = "build/rack_slice_eco/final/rack_slice.def"
gds = "build/rack_slice_eco/final/rack_slice.gds"

# A metal-only change on the routed slice of release 1.2: spare gates are
# wired into the count's reset and the changed nets are routed again. The
# new nets run on M2 and M3, but the router trims and extends the nets that
# existed on the layers where their wires lie, and every pin it reaches gets
# a VIA12, so no metal layer is left untouched and none is listed.
[frozen]
start = "build/rack_slice/final/rack_slice.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
reason = "metal-only ECO of release 1.2: cells, their places, the base layers, pins and the clock tree stay"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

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
