# DETAILED ROUTE OF THE FUNCTIONAL ECO
# A session without timing libraries, to keep the router's memory down. Only the
# nets that flow/eco_fault.tcl left with guides are routed.
source $::env(SCRIPTS_DIR)/util.tcl
set_thread_count $::env(NUM_CORES)
read_db $::env(RESULTS_DIR)/5_eco_fault_placed.odb

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_fault_drc.rpt -verbose 1 {*}$route_args

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(RESULTS_DIR)/5_route.odb
