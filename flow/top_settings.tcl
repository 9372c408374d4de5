# rack_top layout settings, by stage (lengths in um)

# every stage
set corners {ss}
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# floorplan: outline
# The die is built around the slice outline read from its LEF, with four rows
# of mirrored pairs either side of the spine, a channel along the south edge
# for the intakes and the merge, and a margin at the other edges. The row gap
# is an upper bound, taken down to the macro grid. The placed slice of
# 169.9 x 122.0 um gives 2 * 169.9 + 55 + 2 * 5 = 405 um by
# 30 + 4 * 122.0 + 3 * 12 + 5 = 559 um, and snapping to the grids gives a die
# of 405.5 x 559.3 um.
set slice_master rack_slice
set pll_master rack_pll
set slice_rows 4
set spine_width 55.0
set row_gap 12.0
set south_channel 30.0
set edge_margin 5.0
set north_margin 5.0
set core_margin 1.08
set site asap7sc7p5t

# Slice origins sit on a common multiple of the track pitches (M3 to M7), so
# that the slices' tracks and pins line up with the top's.
set macro_grid_x 0.576
set macro_grid_y 0.192

# floorplan: rows and taps
# Rows are cut far enough round the slices to leave none in the gaps between
# the rows of slices, and none in the slivers beside the PLL.
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set row_halo_x 1.0
set row_halo_y 6.6
set row_min_width 10.0

# floorplan: PLL keep-out
set pll_ring 6.0
set pll_opening_margin 0.5
set pll_blocked_layers {M1 M2 M3 M4 M5 M6 M7}

# floorplan: power grid
set rail_width 0.018
set m5_straps {-width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.5}
set m6_straps {-width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504}
# The M7 straps are the slices' feed: each crossing with a slice's M6 strap
# is a via array. At a 10.24 um pitch the state macros' VSS current ran 4 um
# along the slice's M6 straps to the nearest crossing (IR drop 1.5% there,
# run signoff-whole); at 5.12 um each net's nearest strap is half as far.
set m7_straps {-width 0.544 -pitch 5.12 -offset 2.0}
set slice_grid_halo 1.0

# Cuts between M6 and M7 are spread to 0.08 um, because the default via arrays
# break the V6 spacing rule of the sign-off deck.
set v6_cut_pitch 0.08

# The PLL supplies run on M7 straps of their own from the PLL pins through the
# ring to the two PLL bumps just south of it, as wide as the 6 um pins. Each
# is eight wires of 0.608 um that continue the pin's fingers, 4.9 um of metal,
# since the kit allows no M7 wider than 0.64 um. The bump's pad covers the
# south 8 um of its strap. From there to the pin is about 8.5 um of strap,
# about 0.75 ohm, which is 3 mV at the PLL's 4 mA. The core grid keeps this
# far off them.
set pll_strap_layer M7
set pll_strap_reach 10.0
set pll_bump_length 8.0
set pll_grid_keepout 2.0

# floorplan: bumps
# VDD and VSS bumps each stand on a 40 um grid over the whole die, the VSS
# grid shifted by half a pitch both ways from the VDD grid. Each bump's 16 um
# pad meets every M7 strap of its net under it, which is three straps at the
# 5.12 um pitch, and feeds each over the pad's length. The core straps stop
# short of the PLL ring, because only the PLL's own nets may cross it, so the
# bumps that fall on the ring are left out (two VDD and one VSS on this die).
# The PLL pair has one bump each, on the south end of its own strap. No flow
# step reads these settings. scripts/bump_sources.py places them on the
# routed grid for the IR check, one point every 2 um along each strap under a
# pad.
set bump_pitch 40.0
set bump_offsets {VDD {20.0 20.0} VSS {40.0 40.0}}
set bump_pad 16.0
set bump_point_step 2.0
set pll_bump_nets {VDDPLL VSSPLL}

# North of the ring no M5 strap comes this close to the line of the REF pin.
set ref_track_keepout 1.2

# floorplan: ports
# South ports go in this order from west to east, alternating between M5 and
# M7, centred on the spine. clk_core stands between the ACK and append
# groups, near the middle of the row. ref_clk comes in from the north,
# straight above the PLL's REF pin.
set port_layers {M5 M7}
set port_step 0.096
set port_depth 0.3
set port_groups {
  ack_valid ack_ready ack_desc
  clk_core
  app_valid app_ready app_conn app_kind app_slot app_record
  loss_valid loss_ready loss_report
  axil_awvalid axil_awready axil_awaddr axil_wvalid axil_wready axil_wdata axil_wstrb
  axil_bvalid axil_bready axil_bresp
  axil_arvalid axil_arready axil_araddr axil_rvalid axil_rready axil_rdata axil_rresp
  clk_axil rst_n rst_axil_n test_mode scan_en scan_in scan_out
}
set north_ports {ref_clk}

# placement
set place_density 0.55

# The reference clock is buffered under its port, north of the PLL ring, so
# that the REF pin sees a short net from a strong driver and the port one
# load. The buffer drives REF through the ring's north opening and the
# bypass mux south of the ring.
set ref_clock_port ref_clk
set ref_clock_buffer BUFx12_ASAP7_75t_L

# Cells on the PLL's clock output, and the cells that drive them or that they
# drive, are held in a strip this deep along the south edge of the ring. The
# clock output may carry 12 fF, and the lock synchronizer's clear must reach
# it within the 1 ns bound from LOCK.
set pll_side_depth 8.0

# placement: spares
# The same groups as in the slice, about 1% of the cells, on the spine alone
# and clear of the PLL ring and the strip beside it.
set spare_tie TIELOx1_ASAP7_75t_R
set spare_recipe {INVx2_ASAP7_75t_R 2 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 AO22x1_ASAP7_75t_R 1 SDFHx1_ASAP7_75t_R 2}
set spare_pitch {18.0 44.0}

# scan
# Chain k starts at scan_in[k], runs through slice k's own four chains, which
# the RTL already links, and then through a share of the top's flip-flops to
# scan_out[k].
set scan_chains 8
set scan_enable_port scan_en

# Ports held by case analysis in both modes
set case_ports {test_mode scan_en}
set scan_in_port scan_in
set scan_out_port scan_out
set scan_flop_pattern {DFFHQN*}
set slice_scan_out_pin {scan_out[3]}
