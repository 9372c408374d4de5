# rack_slice, functional mode (ps, fF)

# core clock
create_clock -name core_clk -period 1111 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Functional mode: clock gates follow their enables and every scan mux
# passes functional data.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files come with a typical view only, so they carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# port drivers and loads
# Leave the drivers out (NO_PORT_DRIVERS=1) while the slice's timing views are
# written, because the view would otherwise count the clock port's driver into
# every arc.
set inputs [get_ports {rst_n wake ack_valid ack_desc app_valid app_conn app_kind app_slot app_record
                       loss_credit cfg_valid cfg_write cfg_slice_reg cfg_conn cfg_reg cfg_wdata scan_in}]
set outputs [get_ports {ack_credit app_credit loss_valid loss_report cfg_resp_valid cfg_rdata scan_out}]

if {![info exists ::env(NO_PORT_DRIVERS)] || !$::env(NO_PORT_DRIVERS)} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $inputs
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports copy_clear_n]
}
set_load 4 $outputs

# Spine hop budgets. A hop runs from a top spine register to a slice port
# register (or back) in one cycle, which leaves 1,111 - 35 = 1,076 ps to share
# between the two levels. The top's registers are balanced to the slices' port
# registers, so the skew between them is counted on the top's side.
#
# Northbound the top needs about 290 ps (90 clock to output, 100 for some
# 30 um of spine wire forking to both slices of the row, 100 of skew) and the
# slice about 100 (setup and hold buffers in front of the port register, or
# the valid into the clock gate of the data registers). Southbound the slice
# needs about 110 (clock to output of the port register and its wire to the
# pin) and the top about 250 (wire, the merge logic ahead of the row register
# or the clock gate that the report valid enables, skew).
#
# Sharing the spare time about evenly, in round figures, gives the outside
# 650 ps of every input and 600 ps of every output. The slice keeps 426 ps
# from an input pin and 476 ps to an output pin, over 300 ps more than it
# needs either way.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival core_clk]

# ACK, append, configuration and scan inputs
set_input_delay {*}$core -max 650 $inputs
set_input_delay {*}$core -min 0 $inputs

# credit, loss report, configuration and scan outputs
# The scan outputs keep the functional budget, which holds each chain's last
# register near the pins.
set_output_delay {*}$core -max 600 $outputs
set_output_delay {*}$core -min 0 $outputs

# reset copy clear
# copy_clear_n falls only when the PLL loses lock, after the lock gate has
# stopped the clock, and rises again before the gate opens. It clears the
# slice's reset copy between edges. We bound it to 1 ns, as the top bounds
# LOCK, and drop the hold and removal checks, which have no meaning for it.
set_max_delay 1000 -ignore_clock_latency -from [get_ports copy_clear_n]
set_false_path -hold -from [get_ports copy_clear_n]
