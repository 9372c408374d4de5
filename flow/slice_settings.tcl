# rack_slice layout settings, by stage

# every stage
set corners {ss}
set min_routing_layer M2
set max_routing_layer M6
set min_clock_layer M4

# floorplan: outline
# The core was sized at RTL freeze from the synthesized cell area (every
# flip-flop counted as its scan twin, and the area that placement adds on top)
# at 53% and 1.4:1, which gave 167.724 x 119.880 um. The outline is a locked
# goal since, so it stays, and a netlist whose area would need more than the
# ceiling below stops the floorplan.
set core_width 167.724
set core_height 119.880
set core_utilization 0.53
set core_aspect 1.4
set core_utilization_ceiling 0.57
set placement_growth 0.06
set core_margin 1.08
set site asap7sc7p5t

# floorplan: macros
# Banks stand in two rows, north and south, as facing pairs around the
# channel of their lane. Lanes run round the slice in ring order, so that each
# lane sits next to the one whose end sequence it takes: north row west to
# east, then south row east to west.
set bank_master fakeregfile_128x64
set state_master fakeregfile_32x46
set bank_index_regexp {g_bank\\?\[(\d+)\\?\]}
set lanes 8
set north_lanes {0 1 2 3}
set south_lanes {7 6 5 4}
set spine_end_width 34.0

# The state macros stand a whole number of M4 tracks (0.048 um) apart, or the
# pins of all but the first lie between tracks and the router cannot reach
# them.
set state_macro_gap 0.576

# The outer edge of each bank's pins lies this far east of an M5 track: 26 nm
# on pins facing east and 10 nm on pins facing west, as on the banks that
# routed clean.
set bank_pin_track_layer M5
set bank_pin_phase_east 0.026
set bank_pin_phase_west 0.010

# Rows are cut this far around each macro. Every macro has its pins on an
# east or west edge, where the router needs room to leave them on M4, so the
# halo is wider east and west. The backs of the banks abut, and the north and
# south edges meet the core edge or the middle band.
set macro_halo_x 1.62
set macro_halo_y 0.54

# floorplan: taps
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25

# floorplan: power grid
set rail_width 0.018
set strap_layers {M5 M6}
set strap_widths {0.12 0.288}
set strap_spacings {0.072 0.096}
set strap_pitch 5.4
set strap_offsets {0.3 0.513}
# Over each state macro, M5 straps at a fifth of the core pitch, tied to the
# macro's M4 rails and to the M6 straps above. With the core pitch alone, one
# or two straps of each net crossed its 6 um and carried all of its current
# through a few cuts (IR drop 1.1% on VDD and 1.5% on VSS at these macros,
# run signoff-whole). The banks, wider and further from the spine, keep the
# core straps.
# The offset keeps them 0.6 um off the pin edge. Their grid keeps the core
# straps away only beside the macros, so that the rows just below and above
# them still get their vias.
set state_grid_straps {-width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.9}
set state_grid_halo [list $macro_halo_x 0 $macro_halo_x 0]

# floorplan: pins
# Every pin is on the spine-facing (west) edge, in its southern part, so that
# the north pair keeps clear of the PLL keep-out at the top. Buses run in this
# order from the south corner up. The span is a share of the edge.
set pin_edge left
set pin_layers {M4 M6}
set pin_span {0.02 0.5}
set pin_groups {
  {loss_valid loss_report*}
  {loss_credit ack_credit app_credit}
  {cfg_resp_valid cfg_rdata*}
  {cfg_valid cfg_write cfg_slice_reg cfg_conn* cfg_reg* cfg_wdata*}
  {app_valid app_kind app_conn* app_slot* app_record*}
  {clk rst_n copy_clear_n wake test_mode}
  {ack_valid ack_desc*}
  {scan_en scan_in* scan_out*}
}

# placement
set max_slvt_share 0.25

# Each port gets a buffer of its own, but for the clock and the test-mode
# inputs, which are constant in every mode.
set port_buffer BUFx4_ASAP7_75t_R
set unbuffered_ports {clk test_mode scan_en}

# Lane registers are held to their channel, reaching this far past the middle
# of the slice.
set place_density 0.62
set lane_index_regexp {^g_lane\\?\[(\d+)\\?\]\.}
set lane_reach 5.0

# placement: spares
# Groups of spare gates and flip-flops for metal-only ECOs, about 1% of the
# cells. The library has no mux, so the AO22 with one of the group's
# inverters on its select stands in for one.
set spare_tie TIELOx1_ASAP7_75t_R
set spare_recipe {INVx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2}
set spare_pitch {21.0 24.0}

# scan
set scan_chains 4
set scan_strips 4
set scan_enable_port scan_en

# Ports held by case analysis in the functional constraints
set case_ports {test_mode scan_en}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_pattern {DFFHQN*}
# The reset copy clears without a clock edge on loss of lock, which no scan
# flip-flop of the kit can, so it stays off the chains. Test mode bypasses it.
set unscanned_flop_patterns {u_reset_copy.*}
set sync_first_stage_patterns {*.meta *stage\[0\]*}

# clock tree
# From the tree on, every stage loads both corners: setup is repaired at SS
# and hold at FF. The register files have a typical view alone, which both
# corners take with the constraints' 10% derate.
set timing_corners {ss ff}
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew 30
set clock_gate_pattern ICG*

# Register files are hung on the tree by a buffer of their own and moved up
# while they come over 10 ps after the mean flip-flop, but never onto the
# first three levels below the root gate.
set macro_clock_pins {rclk wclk}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set macro_clock_tolerance 10
set macro_clock_min_depth 3

# Repairs keep 5 ps in hand. For hold this is needed, because hold inside the
# slice reads about 5 ps better than in flat timing across both levels.
set setup_margin 5
set hold_margin 5

# routing
# Detailed routing starts only with no overflow in the global route and setup
# within this much of met at SS on its parasitics.
set route_setup_allowance 10
set antenna_margin 10

# finish
# Rows are filled with plain fillers alone: a decap cell placed after detailed
# routing can break spacing to the wires beside it. Each threshold voltage
# needs its own, to continue its cells' implant.
set filler_cells {}
foreach vt {R L SL} {
  lappend filler_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# views: supply pins of the abstract
# The top's M7 straps cross the slice's M6 straps every 5.12 um a net, at
# x = 0.520 (VDD) and 3.080 (VSS) plus 5.12 k in an unmirrored slice and at
# 0.468 and 3.028 in a mirrored one. Cuts at 1.79 plus 5.12 k lie over 1.2 um
# from all four, so every via array lands whole on one piece.
set supply_pin_layer M6
set supply_pin_piece 5.12
set supply_pin_cut_phase 1.79
set supply_pin_cut_gap 0.048
