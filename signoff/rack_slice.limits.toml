# Nailsea-RACK slice: the specification's limits for the hardened partition
kind = "block"
kit = "asap7"

# planned 27,000 cells a slice, doubled as a ceiling
cells = 54000

[limits]
# the 2% static drop is shared out: 0.7% inside the slice, 1.3% at the top
ir_drop_pct = 0.7

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_128x64 = 0.8
macro_mw.fakeregfile_32x46 = 0.3

# functional core clock, 900 MHz; 35 ps setup uncertainty holds 12 ps of PLL jitter
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz with the PLL bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# outline at 53% utilization, 1.4:1
[[goal]]
figure = "die_area_um2"
max = 20800
