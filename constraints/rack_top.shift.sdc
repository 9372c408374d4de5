# rack_top, scan shift (ps, fF)

# shift clock
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 35 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# The PLL keeps running from ref_clk in shift, and its own clock still reaches
# the lock synchronizer and the lock gate ahead of the bypass mux.
create_clock -name core_clk -period 1111 [get_pins u_clocking.u_pll/CLK]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# The forwarded AXI clock is ref_clk itself here, through both bypass muxes.
create_generated_clock -name axil_fwd_clk -source [get_ports ref_clk] -master_clock ref_clk -divide_by 1 \
  [get_ports clk_axil]
set_clock_uncertainty -setup 35 [get_clocks axil_fwd_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_fwd_clk]

# clk_core carries ref_clk from the core root, behind the PLL bypass mux.
create_generated_clock -name core_fwd_clk -source [get_ports ref_clk] -master_clock ref_clk -divide_by 1 \
  [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks core_fwd_clk]
set_clock_uncertainty -hold 8 [get_clocks core_fwd_clk]

# Shift mode: ref_clk drives the core root and the AXI clock through the
# bypass muxes, the reset synchronizers and copies are bypassed, so rst_n and
# rst_axil_n reach the logic and the handshake outputs as data on ref_clk,
# clock gates are held open and every scan mux is on its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# Shift budgets: the tester gets 4 ns of the 10 ns period each way.
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival ref_clk]

# data and scan ports on the core root
set core_in [get_ports {rst_n rst_axil_n ack_valid ack_desc app_valid app_conn app_kind app_slot app_record
                        loss_ready scan_in}]
set core_out [get_ports {ack_ready app_ready loss_valid loss_report scan_out}]
set_input_delay {*}$shift -max 4000 $core_in
set_input_delay {*}$shift -min 0 $core_in
set_output_delay {*}$shift -max 4000 $core_out
set_output_delay {*}$shift -min 0 $core_out

# AXI4-Lite, against the forwarded clock at clk_axil
set axil_in [get_ports {axil_awvalid axil_awaddr axil_wvalid axil_wdata axil_wstrb axil_bready
                        axil_arvalid axil_araddr axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp axil_arready axil_rvalid
                         axil_rdata axil_rresp}]
set_input_delay -clock axil_fwd_clk -max 4000 $axil_in
set_input_delay -clock axil_fwd_clk -min 0 $axil_in
set_output_delay -clock axil_fwd_clk -max 4000 $axil_out
set_output_delay -clock axil_fwd_clk -min 0 $axil_out
