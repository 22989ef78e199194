# FILL OF THE ROUTED ECO
# The spliced database needs no timing libraries here.
read_db $::env(RESULTS_DIR)/5_eco_fault_routed.odb

# The technology LEF has no antenna rules and the kit no diode, so repair_antennas
# has nothing to repair and no cell to repair with. A violation stops the stage.
set antenna_nets [check_antennas -report_file $::env(REPORTS_DIR)/5_eco_fault_antennas.log]
if {$antenna_nets > 0} {
  utl::error FLW 988 "ECO: $antenna_nets nets break the antenna rules"
}

filler_placement $::env(FILL_CELLS)
check_placement
global_connect
utl::info FLW 989 "ECO: fill placed on the routed ECO"
write_db $::env(RESULTS_DIR)/5_route.odb
