# rack_top settings of the clock tree, routing and finish (times in ps, lengths in um)

# clock tree
# From the tree on, every stage loads both corners: setup is repaired at SS
# and hold at FF. Shift is timed beside the functional mode, so that its
# hold and removal paths are repaired too.
set timing_corners {ss ff}
set sdc_modes {func shift}
set mode_sdc {shift constraints/rack_top.shift.sdc}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_gate_pattern ICG*

# Trunk down the spine
# The root is the core clock mux beside the PLL. A repeater halfway takes the
# trunk to the middle of the spine, from where two branches of equal length
# reach the four row taps, each level the same length to every tap. A tap
# stands on the spine's centre line level with its row's slice clock pins.
set trunk_buffer BUFx12_ASAP7_75t_L
set core_clock_mux u_clocking.u_core_mux.u_mux
set axil_clock_mux u_clocking.u_axil_div.u_bypass.u_mux
set axil_clock_port clk_axil
set slice_clock_pin clk

# Forwarded core clock
# clk_core leaves the root through its own buffer beside the core clock mux
# and runs straight down the spine to its pin on repeaters this far apart.
# The tree builder and the repairs leave the whole route alone, so its pin
# leads the registers by the trunk, the taps and the padding.
set core_clock_port clk_core
set core_port_step 100.0

# The slices' port registers sit behind the slice's own tree, which the slice
# Liberty gives as clock insertion delay. A row's own registers are padded
# until their mean arrival comes within the tolerance of the slices' clock
# pins plus this delay.
set slice_insertion {ss 300 ff 170}
set pad_buffer BUFx4_ASAP7_75t_L
set pad_tolerance 15
set pad_limit 12

# The PLL's clock output may carry 12 fF.
set pll_clock_pin CLK
set pll_clock_load_limit 12.0

# Hold at the slices' inputs reads a few ps better at the top than in flat
# timing, so the top keeps this much in hand.
set setup_margin 5
set hold_margin 5

# Inputs with a minimum delay of 0 at the mean register arrival need about
# 40 ps of hold delay each at FF, over 1,600 endpoints in all, which runs past
# the repair's default cap of a fifth of the cells in buffers.
set hold_buffer_percent 40

# Scan enable and test mode are under case analysis in both modes, so the
# functional case is lifted while the design is repaired, with some slew in
# hand for the hold buffers that come after.
set slew_margin 5

# routing
# Detailed routing starts only with no overflow in the global route and setup
# within this much of met at SS on its parasitics.
set route_setup_allowance 10
set antenna_margin 10

# finish
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
