# CLOCKS
create_clock -name clk -period 914 [get_ports clk]
create_clock -name reg_clk -period 5000 [get_ports reg_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk reg_clk}]

# TEST CONTROLS
# Functional mode holds the scan controls low. The implementation flow leaves them free
# (XC_FLOW set), so that hold repair also covers the shift paths. They only switch in
# shift mode, at 10 ns, so the flow drops their setup checks at this period.
if {![info exists ::env(XC_FLOW)]} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
} else {
  set_false_path -setup -from [get_ports {scan_en scan_mode}]
}

# DESIGN RULES
# Repair splits nets of more than 40 loads. The estimates count no router vias, which
# carry half of the routed resistance. The worst slew of build s, 340 ps at SS against
# 320 ps, was on a 59-load net that placement estimated at 62 ps, routed with 375 vias.
if {[info exists ::env(XC_FLOW)]} {
  set_max_fanout 40 [current_design]
}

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

# SHIM LANES
set shim_inputs [get_ports {rx*_data[*] rx*_valid rx*_round}]
set_input_delay {*}$core -max 365 $shim_inputs
set_input_delay {*}$core -min 0 $shim_inputs
set_input_delay {*}$core -max 410 [get_ports tx*_ready]
set_input_delay {*}$core -min 0 [get_ports tx*_ready]
set shim_outputs [get_ports {tx*_data[*] tx*_valid tx*_round}]
set_output_delay {*}$core -max 365 $shim_outputs
set_output_delay {*}$core -min 0 $shim_outputs

# REGISTER PORT
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set_input_delay {*}$register -max 2500 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_output_delay {*}$register -max 2500 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# RESETS
# Both resets are asserted asynchronously at the pins and enter a two-stage
# synchronizer in their own domain. Each keeps a bound of one period of its clock
# and no hold check.
set_input_delay {*}$core 0 [get_ports rst_n]
set_max_delay 914 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay {*}$register -max 2500 [get_ports reg_rst_n]
set_input_delay {*}$register -min 0 [get_ports reg_rst_n]
set_max_delay 5000 -ignore_clock_latency -from [get_ports reg_rst_n]
set_false_path -hold -from [get_ports reg_rst_n]

# REGISTER PORT CROSSINGS
# Request, acknowledge and the core's reset state cross between reg_clk and clk
# through two-stage synchronizers. The held address, write flag and write data are
# stable from the request until its acknowledge is taken. The read data has no reset
# and changes only as the acknowledge rises, and the next access, which changes it
# again, starts only after the request has fallen, so it stays stable while the
# acknowledge crosses, also across a core reset. Each crossing is bounded by one clk
# period, which keeps the skew between a held bus and its request or acknowledge
# below one synchronizer stage, and has no hold check.
set_max_delay 914 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
set_max_delay 914 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]

# SCAN
# The tester uses the scan ports in shift mode only. In functional mode their bound
# keeps the long wires between the west edge and the far partitions buffered: 200 ps
# outside leaves 684 ps for up to 470 um inside.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$core -max 200 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# PARTITION CHAIN EXITS
# Each partition's chains leave it through a lockup latch that opens on the falling
# edge, so a path from a partition's scan_out into the scan input of the top's next
# flip-flop has half a cycle here. Functional mode never uses it: scan_en is 0, every
# scan flip-flop selects D, and the value at its scan input is not captured.
# Sign-off's equiv proves every top register's next state equal to that of the
# synthesized netlist, which has no scan, with scan_en held at 0. Shift mode
# (the shift constraints, 10 ns) times these paths in full, and their hold check
# stays here.
set_false_path -setup -through [get_pins {u_port*/scan_out[*]}]

# PARTITION CHAIN ENTRIES
# Each top chain enters a partition through an entry lockup latch that opens on the
# falling edge, so its path into the partition's scan_in has half a cycle here too.
# A partition reads scan_in only with scan_en at 1: its own equiv proves every
# register's next state equal to that of the scan-free netlist with scan_en held at
# 0, and the top's equiv holds these pins at 0. Shift mode times these paths in full,
# and their hold check stays here.
set_false_path -setup -through [get_pins {u_port*/scan_in[*]}]
