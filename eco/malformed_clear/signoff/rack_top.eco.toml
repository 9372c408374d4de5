# Sign-off configuration of the subsystem with the slice of the MALFORMED clear ECO
include = ["signoff/rack_top.limits.toml", "signoff/rack_top.sources.toml"]
design = "designs/rack_top.eco.json"

# The merged GDS holds all eight slices, about 345,000 cells, for the decks.
patience = 3

[files]
synth = "build/rack_top/synth/rack_top.v"
def = "build/rack_top_eco/final/rack_top.def"
gds = "build/rack_top_eco/final/rack_top.gds"

# The ECO edits nothing of the top's own layout: its database, DEF, netlist
# and parasitics are release 1.2's, and only the GDS is merged again with the
# slice of the ECO. This configuration therefore has no [frozen] table and no
# goals on cell changes; the slice's ECO configuration holds both, and the
# project's own check top-eco-frozen holds the top's database, DEF, netlist
# and SPEF to release 1.2's byte for byte.

# macros
[[macro]]
name = "fakeregfile_128x64"
model = ["ip/fakeregfile/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["ip/fakeregfile/fakeregfile_32x46.v"]

[[macro]]
name = "rack_pll"
lef = "ip/rack_pll/rack_pll.lef"
lib = { slow = "ip/rack_pll/rack_pll_ss.lib", typical = "ip/rack_pll/rack_pll_tt.lib", fast = "ip/rack_pll/rack_pll_ff.lib" }
model = ["ip/rack_pll/rack_pll.v"]

[[macro]]
name = "rack_slice"
lef = "build/rack_slice_eco/views/rack_slice.lef"
gds = "build/rack_slice_eco/views/rack_slice.gds"
lib = { slow = "build/rack_slice_eco/views/rack_slice_ss.lib", typical = "build/rack_slice_eco/views/rack_slice_tt.lib", fast = "build/rack_slice_eco/views/rack_slice_ff.lib" }
report = "build/signoff/rack_slice.eco/report.json"

# modes
[[mode]]
name = "func"
sdc = ["constraints/rack_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rack_top.shift.sdc"]

# port drivers and loads, and the budgets that the specification leaves open
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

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
scheme = "synchroniser"
from = ["u_clocking.u_pll.LOCK"]
to = ["u_reg_port.u_lock_sync.meta"]
reason = "PLL lock into the two-stage synchronizer behind the STATUS register"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_axil_n", "u_clocking.u_pll.LOCK"]
to = ["u_clocking.u_core_reset.stage*", "u_clocking.u_axil_reset.stage*", "u_clocking.u_divider_reset.stage*",
      "u_clocking.u_lock_sync.stage*", "u_clocking.u_core_reset_copy.stage*", "u_clocking.u_axil_reset_copy.stage*"]
modes = ["func"]
reason = "both resets and PLL lock clear the reset synchronizers asynchronously, and PLL lock also the reset copies behind them while it stops their clocks; all are released on their clock"

[[crossing]]
scheme = "other"
from = ["u_clocking.u_pll.LOCK"]
to = ["u_slice_*.copy_clear_n"]
modes = ["func"]
reason = "each slice's reset copy clear, low while the PLL is out of lock and its clock stopped; inside the slice it reaches only the two-stage reset copy, which the slice's own run checks as a reset crossing"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_axil_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers and copies are bypassed, and the tester drives both resets as data on ref_clk"

# reserved port bits
[[allow]]
what = "unread_input"
names = ["ack_desc[300]", "ack_desc[301]", "ack_desc[302]", "ack_desc[303]", "ack_desc[304]", "ack_desc[305]", "ack_desc[306]", "ack_desc[307]", "ack_desc[308]", "ack_desc[309]",
         "ack_desc[310]", "ack_desc[311]", "ack_desc[312]", "ack_desc[313]", "ack_desc[314]", "ack_desc[315]", "ack_desc[316]", "ack_desc[317]", "ack_desc[318]", "ack_desc[319]"]
reason = "reserved ACK descriptor bits, zero by definition and never read"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]"]
reason = "every register is a word, so the byte offset within it is not decoded"

# Supply sources: every bump of the plan in flow/top_settings.tcl, placed on
# the routed M7 straps. The points are generated from the routed DEF into the
# included sources file.
[power]
mode = "func"
