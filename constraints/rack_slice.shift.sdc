# rack_slice, scan shift (ps, fF)

# shift clock
# In shift the top feeds the slice's clk pin from ref_clk at 100 MHz, through
# the PLL bypass, so the clock keeps that name here.
create_clock -name ref_clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks ref_clk]
set_clock_uncertainty -hold 8 [get_clocks ref_clk]

# Shift mode: clock gates held open, the reset copy bypassed and every scan
# mux on its chain.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register files come with a typical view only, so they carry 10%.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_*]

# port drivers and loads
set inputs [get_ports {rst_n wake ack_valid ack_desc app_valid app_conn app_kind app_slot app_record
                       loss_credit cfg_valid cfg_write cfg_slice_reg cfg_conn cfg_reg cfg_wdata scan_in}]
set outputs [get_ports {ack_credit app_credit loss_valid loss_report cfg_resp_valid cfg_rdata scan_out}]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports clk]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R $inputs
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R [get_ports copy_clear_n]
set_load 4 $outputs

# Shift budgets: the outside takes 4 ns of the 10 ns period at every pin, and
# the slice keeps the other 6.
source /opt/signoff/sdc.tcl
set shift [at_mean_arrival ref_clk]

set_input_delay {*}$shift -max 4000 $inputs
set_input_delay {*}$shift -min 0 $inputs

set_output_delay {*}$shift -max 4000 $outputs
set_output_delay {*}$shift -min 0 $outputs

# reset copy clear
# The top holds copy_clear_n high in test mode, and the copy is bypassed.
set_case_analysis 1 [get_ports copy_clear_n]
