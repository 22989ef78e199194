# CLOCKS
# The tester runs both clocks in step during shift.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# TEST CONTROLS
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# LOADS AND DRIVERS
set_load 5 [all_outputs]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival reg_clk]

# PORTS
# The tester drives and samples every port at a quarter of the shift period.
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] reg_rst_n}]
set core_inputs [get_ports {rst_n rx*_data[*] rx*_valid rx*_round tx*_ready scan_en scan_mode scan_in[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set core_outputs [get_ports {tx*_data[*] tx*_valid tx*_round scan_out[*]}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$register -max 2500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$register -max 2500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# RESETS
# As in functional mode, both resets are asynchronous at the pins and enter a
# two-stage synchronizer in their own domain; the tester holds them inactive
# through shift, so they keep no hold check, and a bound of one shift period.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {rst_n reg_rst_n}]

# REGISTER PORT CROSSINGS
# In shift mode every scan flop takes its scan input, so the functional crossings
# from the register port's request and held address, write flag and data (reg_clk)
# into the core's synchroniser and registers (clk) capture nothing, and their hold
# checks are dropped, as in functional mode. The two clock trees differ by about
# 500 ps of insertion, which the tester's common edge cannot remove. These flops'
# scan outputs reach clk only through a lockup latch of their own clock, whose
# paths start at the latch and stay timed. (A drop through every D pin served as
# well but slowed the sign-off timer's path listing by over an hour.)
set_false_path -hold -from [get_cells {u_reg_port.u_front.request* u_reg_port.u_front.held_*}] -to [get_clocks clk]
