# rack_top, functional mode (ps, fF)

# PLL reference
create_clock -name ref_clk -period 10000 [get_ports ref_clk]
set_clock_uncertainty -setup 35 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# core clock
# Created on the PLL output pin, since the PLL's Liberty has no arc from REF
# to CLK.
create_clock -name core_clk -period 1111 [get_pins u_clocking.u_pll/CLK]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# AXI clock
# The divided clock is defined on the bypass mux after the divider register,
# because the clock tree builder fails on a clock defined at a register output.
set divider_out [get_pins u_clocking.u_axil_div.u_bypass.u_mux/Y]
create_generated_clock -name axil_clk -source [get_pins u_clocking.u_pll/CLK] -master_clock core_clk \
  -divide_by 2 $divider_out
set_clock_uncertainty -setup 35 [get_clocks axil_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_clk]

# The AXI4-Lite master is clocked from clk_axil, so its ports are timed
# against the clock at that pin.
create_generated_clock -name axil_fwd_clk -source $divider_out -master_clock axil_clk -divide_by 1 \
  [get_ports clk_axil]
set_clock_uncertainty -setup 35 [get_clocks axil_fwd_clk]
set_clock_uncertainty -hold 8 [get_clocks axil_fwd_clk]

# forwarded core clock
# clk_core is the chip's source for the neighbours' trees. No data is timed
# against it: the ACK, append and loss budgets below stay against the mean
# register arrival, and the chip matches that arrival from this pin.
create_generated_clock -name core_fwd_clk -source [get_pins u_clocking.u_pll/CLK] -master_clock core_clk \
  -divide_by 1 [get_ports clk_core]
set_clock_uncertainty -setup 35 [get_clocks core_fwd_clk]
set_clock_uncertainty -hold 8 [get_clocks core_fwd_clk]

# Functional mode: the core root takes the gated PLL clock, the divider is not
# bypassed, the reset synchronizers and copies are in use and every scan mux
# passes functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# ACK intake: the parser abuts the subsystem
set ack_in [get_ports {ack_valid ack_desc}]
set_input_delay {*}$core -max 445 $ack_in
set_input_delay {*}$core -min 0 $ack_in
set_output_delay {*}$core -max 445 [get_ports ack_ready]
set_output_delay {*}$core -min 0 [get_ports ack_ready]

# append port: the transmit engine is across the die
set app_in [get_ports {app_valid app_conn app_kind app_slot app_record}]
set_input_delay {*}$core -max 610 $app_in
set_input_delay {*}$core -min 0 $app_in
set_output_delay {*}$core -max 610 [get_ports app_ready]
set_output_delay {*}$core -min 0 [get_ports app_ready]

# loss reports to the retransmit scheduler
set_input_delay {*}$core -max 500 [get_ports loss_ready]
set_input_delay {*}$core -min 0 [get_ports loss_ready]
set loss_out [get_ports {loss_valid loss_report}]
set_output_delay {*}$core -max 500 $loss_out
set_output_delay {*}$core -min 0 $loss_out

# AXI4-Lite, against the forwarded clock at clk_axil
set axil_in [get_ports {axil_awvalid axil_awaddr axil_wvalid axil_wdata axil_wstrb axil_bready
                        axil_arvalid axil_araddr axil_rready}]
set axil_out [get_ports {axil_awready axil_wready axil_bvalid axil_bresp axil_arready axil_rvalid
                         axil_rdata axil_rresp}]
set_input_delay -clock axil_fwd_clk -max 1000 $axil_in
set_input_delay -clock axil_fwd_clk -min 0 $axil_in
set_output_delay -clock axil_fwd_clk -max 1000 $axil_out
set_output_delay -clock axil_fwd_clk -min 0 $axil_out

# resets and PLL lock
# rst_n, rst_axil_n and the PLL's LOCK are asynchronous. They reach the clear
# pins of the reset synchronizers, LOCK also those of the reset copies and,
# through the slices' copy_clear_n pins, the slices' copies. Through those
# clears they reach the handshake outputs and, from the copies, the reset of
# every register and the slices' rst_n pins. We bound each to 1 ns, about
# one core cycle, and drop the hold and removal checks, which have no meaning
# for them. Beyond the copies the bound is tighter than needed, because the
# clocks have stopped when LOCK falls.
set async_ports [get_ports {rst_n rst_axil_n}]
set lock [get_pins u_clocking.u_pll/LOCK]
set_max_delay 1000 -ignore_clock_latency -from $async_ports
set_false_path -hold -from $async_ports
set_max_delay 1000 -ignore_clock_latency -from $lock
set_false_path -hold -from $lock

# scan ports
set_input_delay {*}$core -max 500 [get_ports scan_in]
set_input_delay {*}$core -min 0 [get_ports scan_in]
set_output_delay {*}$core -max 500 [get_ports scan_out]
set_output_delay {*}$core -min 0 [get_ports scan_out]

# The chain ends are sampled only in shift mode. In functional mode they carry
# a slice register across the die to a test pin that nobody reads.
set_false_path -to [get_ports scan_out]
