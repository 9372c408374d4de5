# Nailsea-RACK subsystem: the specification's limits for the top level
kind = "block"
kit = "asap7"

# planned 14,000 cells in the top, doubled as a ceiling
cells = 28000

[limits]
# the 2% static drop is shared out: 1.3% at the top, 0.7% inside a slice
ir_drop_pct = 1.3

[routing]
top_layer = "M7"
top_supply_layer = "M7"

# The register files lie inside the slices, and each slice counts at the top
# with its own run's power.
[power]
# 4 mA from VDDPLL at the typical corner's 0.70 V
macro_mw.rack_pll = 2.8

# core clock from the PLL, 900 MHz, and its copy for the neighbours at clk_core;
# 35 ps setup uncertainty holds 12 ps of PLL jitter
[[timing.clock]]
name = "core_*"
modes = ["func"]
period_ns = 1.111
uncertainty_ns = [0.008, 0.035]

# AXI4-Lite clock, core divided by two, and its forwarded copy
[[timing.clock]]
name = "axil_*"
modes = ["func"]
period_ns = 2.222
uncertainty_ns = [0.008, 0.035]

# PLL reference, 100 MHz
[[timing.clock]]
name = "*"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# scan shift at 100 MHz with the PLL bypassed
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ACK intake: the parser abuts the subsystem
[[timing.port]]
name = "ack_*"
modes = ["func"]
input_ns = [0.0, 0.445]
output_ns = [0.0, 0.445]

# append port: the transmit engine is across the die
[[timing.port]]
name = "app_*"
modes = ["func"]
input_ns = [0.0, 0.610]
output_ns = [0.0, 0.610]

# loss reports to the retransmit scheduler
[[timing.port]]
name = "loss_*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# AXI4-Lite, timed against the forwarded AXI clock at its pin
[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 1.0]
output_ns = [0.0, 1.0]
against = "pin"

# sustained full-window workload against 200 GbE's 298 million minimum frames a second
[[goal]]
figure = "bench_ack_rate_mpps"
min = 298

# outline from the slices at 53% utilization, the spine and the row channels
[[goal]]
figure = "die_area_um2"
max = 227500
