# CLOCKS
create_clock -name clk -period 914 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
# The SRAM macro has a typical view only, so it carries twice the cell derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# LOADS AND DRIVERS
set_load 5 [all_outputs]
# The abstract views are written without drivers, because write_timing_model would
# fold the driver into every arc of the partition.
if {![info exists ::env(XC_ABSTRACT)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# PORT MARGINS (flow only)
# A port budget counts from one register at the mean clock arrival, and such a path
# gets no common-path credit, so both latencies carry their whole OCV derate. Before
# the tree the clocks are ideal: the tx_ready path of build u met by 0.2 ps after
# placement, and that of build t missed by 2.1 ps at sign-off. Until the tree is built
# the flow asks 25 ps more of every budget. With the top's trunk in the latencies, flat timing of run t read hold
# on inputs from the top at -19.5 ps at FF (rx4_data[67] into u_inbound), where
# sign-off's view of the partition read it as met, so the flow asks 30 ps more hold of
# every input.
set setup_margin 0
set hold_margin 0
if {[info exists ::env(XC_FLOW)]} {
  set hold_margin 30
  if {!([info exists ::clock_tree_built] && $::clock_tree_built)} {
    set setup_margin 25
  }
}

# SHIM LANES
# The top feeds the shim pins straight across a channel of at most 12 um, so each
# budget is the top's (365 ps, ready 410 ps) plus 20 ps for that wire.
set shim_inputs [get_ports {rx_data[*] rx_valid rx_round}]
set_input_delay {*}$outside -max [expr {385 + $setup_margin}] $shim_inputs
set_input_delay {*}$outside -min [expr {-$hold_margin}] $shim_inputs
set_input_delay {*}$outside -max [expr {430 + $setup_margin}] [get_ports tx_ready]
set_input_delay {*}$outside -min [expr {-$hold_margin}] [get_ports tx_ready]
set shim_outputs [get_ports {tx_data[*] tx_valid tx_round}]
set_output_delay {*}$outside -max [expr {385 + $setup_margin}] $shim_outputs
set_output_delay {*}$outside -min 0 $shim_outputs

# FABRIC
# fab_in, fab_round and fab_swap come from the top's last register stage beside the
# partition: clock to output 60 ps, wire and one buffer 80 ps, skew across the
# hierarchy 100 ps, rounded up to 300 ps. fab_out is captured by the top's plane
# input register beside the partition: wire and buffer 80 ps, setup 30 ps, skew
# 100 ps, rounded up to 300 ps. Either way the partition keeps 584 ps.
set fabric_inputs [get_ports {fab_in[*] fab_round fab_swap}]
set_input_delay {*}$outside -max [expr {300 + $setup_margin}] $fabric_inputs
set_input_delay {*}$outside -min [expr {-$hold_margin}] $fabric_inputs
set_output_delay {*}$outside -max [expr {300 + $setup_margin}] [get_ports {fab_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {fab_out[*]}]

# CONFIGURATION BUS
# One registered bus runs along the spine from its west end, up to 400 um to the
# farthest partition: clock to output 60 ps, buffered wire 350 ps, skew 100 ps,
# rounded up to 550 ps each way. The bus is registered on this side too.
set config_inputs [get_ports {cfg_req cfg_write cfg_addr[*] cfg_wdata[*]}]
set_input_delay {*}$outside -max [expr {550 + $setup_margin}] $config_inputs
set_input_delay {*}$outside -min [expr {-$hold_margin}] $config_inputs
set config_outputs [get_ports {cfg_ack cfg_rdata[*]}]
set_output_delay {*}$outside -max [expr {550 + $setup_margin}] $config_outputs
set_output_delay {*}$outside -min 0 $config_outputs

# RESET
# rst_n leaves the top's reset pipeline from a stage beside the partition's clock pin.
set_input_delay {*}$outside -max [expr {300 + $setup_margin}] [get_ports rst_n]
set_input_delay {*}$outside -min [expr {-$hold_margin}] [get_ports rst_n]

# SCAN
# The chains run through the top's spine like the configuration bus. Each scan_out
# leaves through a lockup latch that opens half a cycle after the last flop's edge,
# so the outside keeps 200 ps, enough for the next partition's or the top's scan input.
set scan_inputs [get_ports {scan_en scan_mode scan_in[*]}]
set_input_delay {*}$outside -max 550 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 200 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
