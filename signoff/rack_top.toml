# Sign-off configuration of the subsystem
include = "signoff/rack_top.limits.toml"
design = "designs/rack_top.json"

# The merged GDS holds all eight slices, about 345,000 cells, for the decks.
patience = 3

[files]
synth = "build/rack_top/synth/rack_top.v"
def = "build/rack_top/final/rack_top.def"
gds = "build/rack_top/final/rack_top.gds"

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
lef = "build/rack_slice/views/rack_slice.lef"
gds = "build/rack_slice/views/rack_slice.gds"
lib = { slow = "build/rack_slice/views/rack_slice_ss.lib", typical = "build/rack_slice/views/rack_slice_tt.lib", fast = "build/rack_slice/views/rack_slice_ff.lib" }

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
modes = ["func"]
reason = "both resets and PLL lock clear the reset synchronizers asynchronously and are released on the clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "rst_axil_n"]
modes = ["shift"]
reason = "in test mode the reset synchronizers are bypassed, and the tester drives both resets as data on ref_clk"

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

# Supply feed points. VDD bumps sit at (20 + 40 i, 20 + 40 j) um and VSS bumps
# at (40 + 40 i, 40 + 40 j) um, i = 0..9, over the 405.5 x 559.3 um die, each on
# the nearest M7 strap of its net (VDD straps at x = 8.2 + 10.24 k, VSS straps at
# x = 3.08 + 10.24 k). A bump north of where its strap stops short of the PLL
# ring is left out, which drops two VDD bumps and one VSS bump. The PLL pair has
# one bump each, at the south end of its own M7 strap, 5 um south of the ring.
[power]
mode = "func"
sources.VDD = [
  ["M7", 18.44, 20], ["M7", 18.44, 60], ["M7", 18.44, 100], ["M7", 18.44, 140], ["M7", 18.44, 180], ["M7", 18.44, 220], ["M7", 18.44, 260], ["M7", 18.44, 300], ["M7", 18.44, 340], ["M7", 18.44, 380], ["M7", 18.44, 420], ["M7", 18.44, 460], ["M7", 18.44, 500], ["M7", 18.44, 540],
  ["M7", 59.4, 20], ["M7", 59.4, 60], ["M7", 59.4, 100], ["M7", 59.4, 140], ["M7", 59.4, 180], ["M7", 59.4, 220], ["M7", 59.4, 260], ["M7", 59.4, 300], ["M7", 59.4, 340], ["M7", 59.4, 380], ["M7", 59.4, 420], ["M7", 59.4, 460], ["M7", 59.4, 500], ["M7", 59.4, 540],
  ["M7", 100.36, 20], ["M7", 100.36, 60], ["M7", 100.36, 100], ["M7", 100.36, 140], ["M7", 100.36, 180], ["M7", 100.36, 220], ["M7", 100.36, 260], ["M7", 100.36, 300], ["M7", 100.36, 340], ["M7", 100.36, 380], ["M7", 100.36, 420], ["M7", 100.36, 460], ["M7", 100.36, 500], ["M7", 100.36, 540],
  ["M7", 141.32, 20], ["M7", 141.32, 60], ["M7", 141.32, 100], ["M7", 141.32, 140], ["M7", 141.32, 180], ["M7", 141.32, 220], ["M7", 141.32, 260], ["M7", 141.32, 300], ["M7", 141.32, 340], ["M7", 141.32, 380], ["M7", 141.32, 420], ["M7", 141.32, 460], ["M7", 141.32, 500], ["M7", 141.32, 540],
  ["M7", 182.28, 20], ["M7", 182.28, 60], ["M7", 182.28, 100], ["M7", 182.28, 140], ["M7", 182.28, 180], ["M7", 182.28, 220], ["M7", 182.28, 260], ["M7", 182.28, 300], ["M7", 182.28, 340], ["M7", 182.28, 380], ["M7", 182.28, 420], ["M7", 182.28, 460], ["M7", 182.28, 500],
  ["M7", 223.24, 20], ["M7", 223.24, 60], ["M7", 223.24, 100], ["M7", 223.24, 140], ["M7", 223.24, 180], ["M7", 223.24, 220], ["M7", 223.24, 260], ["M7", 223.24, 300], ["M7", 223.24, 340], ["M7", 223.24, 380], ["M7", 223.24, 420], ["M7", 223.24, 460], ["M7", 223.24, 500],
  ["M7", 264.2, 20], ["M7", 264.2, 60], ["M7", 264.2, 100], ["M7", 264.2, 140], ["M7", 264.2, 180], ["M7", 264.2, 220], ["M7", 264.2, 260], ["M7", 264.2, 300], ["M7", 264.2, 340], ["M7", 264.2, 380], ["M7", 264.2, 420], ["M7", 264.2, 460], ["M7", 264.2, 500], ["M7", 264.2, 540],
  ["M7", 294.92, 20], ["M7", 294.92, 60], ["M7", 294.92, 100], ["M7", 294.92, 140], ["M7", 294.92, 180], ["M7", 294.92, 220], ["M7", 294.92, 260], ["M7", 294.92, 300], ["M7", 294.92, 340], ["M7", 294.92, 380], ["M7", 294.92, 420], ["M7", 294.92, 460], ["M7", 294.92, 500], ["M7", 294.92, 540],
  ["M7", 335.88, 20], ["M7", 335.88, 60], ["M7", 335.88, 100], ["M7", 335.88, 140], ["M7", 335.88, 180], ["M7", 335.88, 220], ["M7", 335.88, 260], ["M7", 335.88, 300], ["M7", 335.88, 340], ["M7", 335.88, 380], ["M7", 335.88, 420], ["M7", 335.88, 460], ["M7", 335.88, 500], ["M7", 335.88, 540],
  ["M7", 376.84, 20], ["M7", 376.84, 60], ["M7", 376.84, 100], ["M7", 376.84, 140], ["M7", 376.84, 180], ["M7", 376.84, 220], ["M7", 376.84, 260], ["M7", 376.84, 300], ["M7", 376.84, 340], ["M7", 376.84, 380], ["M7", 376.84, 420], ["M7", 376.84, 460], ["M7", 376.84, 500], ["M7", 376.84, 540],
]
sources.VSS = [
  ["M7", 44.04, 40], ["M7", 44.04, 80], ["M7", 44.04, 120], ["M7", 44.04, 160], ["M7", 44.04, 200], ["M7", 44.04, 240], ["M7", 44.04, 280], ["M7", 44.04, 320], ["M7", 44.04, 360], ["M7", 44.04, 400], ["M7", 44.04, 440], ["M7", 44.04, 480], ["M7", 44.04, 520],
  ["M7", 85, 40], ["M7", 85, 80], ["M7", 85, 120], ["M7", 85, 160], ["M7", 85, 200], ["M7", 85, 240], ["M7", 85, 280], ["M7", 85, 320], ["M7", 85, 360], ["M7", 85, 400], ["M7", 85, 440], ["M7", 85, 480], ["M7", 85, 520],
  ["M7", 115.72, 40], ["M7", 115.72, 80], ["M7", 115.72, 120], ["M7", 115.72, 160], ["M7", 115.72, 200], ["M7", 115.72, 240], ["M7", 115.72, 280], ["M7", 115.72, 320], ["M7", 115.72, 360], ["M7", 115.72, 400], ["M7", 115.72, 440], ["M7", 115.72, 480], ["M7", 115.72, 520],
  ["M7", 156.68, 40], ["M7", 156.68, 80], ["M7", 156.68, 120], ["M7", 156.68, 160], ["M7", 156.68, 200], ["M7", 156.68, 240], ["M7", 156.68, 280], ["M7", 156.68, 320], ["M7", 156.68, 360], ["M7", 156.68, 400], ["M7", 156.68, 440], ["M7", 156.68, 480], ["M7", 156.68, 520],
  ["M7", 197.64, 40], ["M7", 197.64, 80], ["M7", 197.64, 120], ["M7", 197.64, 160], ["M7", 197.64, 200], ["M7", 197.64, 240], ["M7", 197.64, 280], ["M7", 197.64, 320], ["M7", 197.64, 360], ["M7", 197.64, 400], ["M7", 197.64, 440], ["M7", 197.64, 480],
  ["M7", 238.6, 40], ["M7", 238.6, 80], ["M7", 238.6, 120], ["M7", 238.6, 160], ["M7", 238.6, 200], ["M7", 238.6, 240], ["M7", 238.6, 280], ["M7", 238.6, 320], ["M7", 238.6, 360], ["M7", 238.6, 400], ["M7", 238.6, 440], ["M7", 238.6, 480], ["M7", 238.6, 520],
  ["M7", 279.56, 40], ["M7", 279.56, 80], ["M7", 279.56, 120], ["M7", 279.56, 160], ["M7", 279.56, 200], ["M7", 279.56, 240], ["M7", 279.56, 280], ["M7", 279.56, 320], ["M7", 279.56, 360], ["M7", 279.56, 400], ["M7", 279.56, 440], ["M7", 279.56, 480], ["M7", 279.56, 520],
  ["M7", 320.52, 40], ["M7", 320.52, 80], ["M7", 320.52, 120], ["M7", 320.52, 160], ["M7", 320.52, 200], ["M7", 320.52, 240], ["M7", 320.52, 280], ["M7", 320.52, 320], ["M7", 320.52, 360], ["M7", 320.52, 400], ["M7", 320.52, 440], ["M7", 320.52, 480], ["M7", 320.52, 520],
  ["M7", 361.48, 40], ["M7", 361.48, 80], ["M7", 361.48, 120], ["M7", 361.48, 160], ["M7", 361.48, 200], ["M7", 361.48, 240], ["M7", 361.48, 280], ["M7", 361.48, 320], ["M7", 361.48, 360], ["M7", 361.48, 400], ["M7", 361.48, 440], ["M7", 361.48, 480], ["M7", 361.48, 520],
  ["M7", 402.44, 40], ["M7", 402.44, 80], ["M7", 402.44, 120], ["M7", 402.44, 160], ["M7", 402.44, 200], ["M7", 402.44, 240], ["M7", 402.44, 280], ["M7", 402.44, 320], ["M7", 402.44, 360], ["M7", 402.44, 400], ["M7", 402.44, 440], ["M7", 402.44, 480], ["M7", 402.44, 520],
]
sources.VDDPLL = [["M7", 190.604, 507.208]]
sources.VSSPLL = [["M7", 214.604, 507.208]]
